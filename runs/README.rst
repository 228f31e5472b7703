====
Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - bench2 (``signoff --only lock,design,bench``)
     - d9dc3d3
     - RTL bench, 10 of 10 runs pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut1 (``signoff --only mutants,coverage``)
     - d9dc3d3
     - coverage and mutants pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

No synthesis, placement or timing run of the full design has finished yet.
