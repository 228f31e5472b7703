======================================================
rel20: layout of the far-lobe check against every peak
======================================================

``make signoff`` at 0372bd9 in a new clone, 12 threads, started at 08:09.
The sign-off banner came at 11:30; ``make`` was then stopped and the
project's own checks and the A1 chain were started by hand beside the A0
sign-off, from the same clone.

Changes since rel18
===================

- RTL: the far part of the lobe rule compares every listed peak with every
  other one after the second test, in a read stage and a compare stage
  (51a9992, 0372bd9; runs/lobes2.rst). At one lane the list entries take
  the first segment's word without a select.
- Flow: none.

Stages
======

Synthesis and floorplan took 6 minutes, and the planned utilization reads
53.89% (29,939 um2 over 55,554 um2). Placement ended at 08:40 with setup
met; the far-lobe flags that rel19 missed by 116 ps are no longer on the
worst paths:

.. code-block:: text

          0* |    6723 | ... | -375.046 | ... | u_cfar_detector.set_add\[3\]$_DFF_P_/D
       final |    6723 | ... |    0.050 | ... | u_correlator.u_multiplier.partial_i\[17\]$_DFFE_PP_/D

The tree stage ended at 08:51 with -0.52 ps setup and 2,704 hold buffers.
Global routing had no overflow; its repair took setup from -79.56 ps to
-6.88 ps, and hold repair left -33.70 ps of setup and -21.45 ps of hold in
the estimate. Detailed routing ended at 09:58 with two end-of-line
violations at read-data pins of a bank-set register file, which the route
stage's reroute rounds did not clear:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:u_transform.u_set_b.u_bank_2.rdata\[31\] net:u_transform.u_set_b.u_bank_2.rdata\[32\]
   Route: 2 router violations left

Routed and extracted, setup read -13.64 ps and hold -6.85 ps. The
post-route stage's first route of changed nets cleared both violations,
and every later route read 0. Its repair round stopped once on GRT-0703 and
ran again keeping the hold buffers, as in rel11 and rel18. The rounds read,
on the extracted layout:

.. list-table::
   :header-rows: 1

   * - before
     - setup at SS
     - hold
   * - routing (``reports/5_eco_before.rpt``)
     - -13.64 ps
     - -6.85 ps
   * - round 3
     - -11.94 ps (``result_tdata[55]``)
     - -2.67 ps (``rd_data[232]/SI``)
   * - round 4
     - -13.23 ps (``drain_point0[47]``)
     - -2.67 ps
   * - final (``reports/5_eco_after.rpt``)
     - -9.48 ps
     - -2.67 ps

Rounds 3 and 4 resized nothing: their sizing-only setup repair and their
hold repair both predicted the misses as met (-10.31 ps and +10.01 ps) and
changed only pin orders. The final database was written at 11:28.

Sign-off
========

``signoff run signoff/prach_detector.toml -j 12 --record`` on the final
database:

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 287 s
           fail setup/func/SS: -0.009656 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[55]$_DFFE_PP_/D; 33 of 24934 endpoints miss, by 0.1846 ns in all
           fail hold/func/SS: -0.002015 ns (at least 0), scan_in[6] to u_profile_store.rd_data[232]$_DFF_P_/SI; 1 of 24930 endpoints miss, by 0.002015 ns in all
           fail hold/func/FF: -0.002689 ns (at least 0), scan_in[6] to u_profile_store.rd_data[232]$_DFF_P_/SI; 1 of 24930 endpoints miss, by 0.002689 ns in all
   SIGNOFF FAIL prach_detector (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hold miss is also at TT (-0.66 ps) and in shift mode at every corner.
Every other check passes: bench 16 of 16 and gate-level simulation 24 of
24, coverage 99.24% and 98.48%, mutants 30 of 30 and 19 of 20 (the
survivor ``bin_power``'s last drain word, equivalent), equivalence, LVS,
DRC, routing with 0 router violations, static drop 1.917% (13.4 mV),
175.6 mW at TT, port-register skew 34.0 ps, clock pin slew 49.4 ps,
setup +92.3 ps at TT and +143.0 ps at FF, shift mode +4.51 ns.

Both misses are port paths. The setup misses all but two run from
``m_axis_result_tready`` through the result slice's load enables (input
delay 490 ps), and the hold miss runs from ``scan_in[6]`` to the first flop
of chain 6. rel18 met both (+3.04 ps, +10.0 ps) with the same flow; the
post-route stage's repair did not see them as misses on this layout, so
the rounds stopped. They are listed in ``signoff/pending``.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - RTL equivalence of the set-sum change, prefix adders, rounding taps
     - pass
   * - scan shift on the final netlist, scan chains
     - pass, 16 chains of 726 to 727 flops
   * - four-state reset, bin_power clock gate
     - pass
   * - SLVT share
     - 7.8% of 103,718 cells, pass
   * - floorplan
     - planned 53.9%, placed 51.1%, pass
   * - A1 spare map
     - pass
   * - spare groups
     - 94 groups, largest gap 24.1 um, every row site within 18.7 um, pass
   * - M7 bands
     - 27 bands, 33.7% of the core width, pass
   * - clock tree (``scripts/check_clock_tree.tcl``)
     - fail: ``clk`` register skew 88.1 ps against 44.4 ps, SRAM clocks
       up to +46.6 ps from the registers' mean; ``axi_clk`` 28.0 ps

A1
==

``make signoff-a1`` on the final database: the spare map took 30 gates for
the rounding patch (15 spares, 15 rewired cells) and 10 for the sticky
flag, the ECO route ended with 0 violations after four iterations (296 at
the first), and the A1 sign-off reads:

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 228 s
           fail setup/func/SS: -0.053974 ns (at least 0), u_noise_estimator.u_reciprocal.quotient[12]$_SDFFE_PP0P_/QN to u_noise_estimator.u_reciprocal.remainder[0]$_SDFFE_PP0P_/D; 35 of 24935 endpoints miss, by 0.2868 ns i...
   SIGNOFF FAIL prach_detector_a1 (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

Its hold misses are A0's ``scan_in[6]`` path (-2.1 ps at SS). Frozen,
equivalence to the patched RTL, LVS, DRC, routing and IR pass, the
base-layer XOR of the 16 layers below V0 is empty, and the A1 bench passes
16 of 16. rel18's A1 met setup by 3.17 ps with the same map script; here
the rounding patch's spares lie further from the reciprocal's registers.
The spare placement against the reciprocal was not examined further in
this run.
