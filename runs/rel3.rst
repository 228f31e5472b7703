===============================================================
rel3: clean run with the post-route stage in separate sessions
===============================================================

Run rel3 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new
clone, started at commit 293ebb4 (eight M5 strap pairs over the register
files, the post-route stage in separate sessions, setup by sizing). Its
checkout was fast-forwarded while it ran, each time before the stage that
reads the changed files: to 326f621 and 303eb79 before the post-route
stage (``flow/eco*.tcl``: the route session's layer options, the second
repair round; the Makefile's route lock), and to f704545 before sign-off
(``signoff/pending`` only). The files that the stages up to routing read are
the same at all these commits. The run was stopped at the A1 steps, once
the A0 sign-off had failed on one endpoint (below).

Stage times: synthesis 3 min, floorplan, grid and placement 21 min, scan
and tree 12 min, global route and repair 27 min, detailed route 24 min,
post-route stage 50 min, final stage and GDS 2 min, sign-off 21 min, own
checks 13 min.

Flow
====

.. list-table:: flow readings, SS unless stated (ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - worst hold
     - hold buffers
   * - tree, placement parasitics
     - 0
     - 0
     - +0.58
     - 4,155
   * - global route, before repair
     - -96.8
     - -9,454
     - -38.6
     -
   * - global route, after repair
     - -31.3
     - -486
     - -20.3
     - 14
   * - routed and extracted
     - -26.3
     - -77.6
     - -23.3
     -
   * - post-route round 1 (12 slew buffers, 29 cells resized, 815 hold
       buffers, 1,652 nets routed again: 1,610, 84, 56, 0 violations)
     - 0
     - 0
     - +8.2
     - 815
   * - post-route round 2 (4 slew buffers, 12 resized, 11 hold buffers,
       66 nets: 160, 0 violations)
     - -3.21
     - -3.21
     - +9.96
     - 11

Global route had no overflow (13.95% used); M5 carried 7.5% of its
capacity with the new register file straps. Detailed route ended with 0
violations, and neither repair route met a DRT-1231.

Sign-off
========

::

   FAIL  slack        35 of 36 items passed, 339 s
           fail setup/func/SS: -0.003207 ns (at least 0), u_transform.u_butterfly.first_imag[1]$_DFF_P_/QN to u_transform.u_butterfly.result[149]$_DFF_P_/D; 1 of 23092 endpoints miss, by 0.003207 ns in all
   PASS  ir           2 of 2 items passed, 1049 s
   SIGNOFF FAIL prach_detector (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: electrical (worst slew within the limit at
every corner), hold (+10.1 ps SS, +10.8 ps TT, +9.96 ps FF), clock slew
42.7 ps at TT, port skew 36.8 ps for clk, static IR 1.904% (VDD) and
1.923% (VSS), still worst at bank set B's register file 2, routing, DRC
and LVS. Own checks: all pass but the register skew of
``scripts/check_clock_tree.tcl``, clk 89.0 ps against 44.4 ps (insertion
541.1 to 630.1 ps, mean 595.3); SRAM clocks -25.1 to +15.9 ps from the
register mean and axi_clk 57.6 ps pass. 102,253 placed cells, 50.6%, 173.7
mW at TT.

Cause and fix
=============

The flow read the missed endpoint exactly as sign-off did (-3.21 ps). The
second repair round resized for setup 5 ps inside the limit and then put
11 hold buffers in; the routes of their 66 nets took 8 ps from this
butterfly path. The stage now runs up to two more rounds while the
extracted layout misses setup, hold, slew or capacitance (8648dc5). Run
rel3e applies the third round to rel3's database after its second round.
