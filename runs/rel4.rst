===========================================================
rel4: release run from a clean clone, both levels
===========================================================

Run rel4 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new
clone at commit 7bdafd8, with an empty build folder, on a newly set-up
machine. No committed file in its checkout was edited while it ran, except
that ``make spare-map``, run beside it once A0's final database existed,
rewrote ``doc/spare_map.rst`` there, and ``--record`` wrote
``runs/signoff.csv``. It builds A0
from RTL to GDS with the post-route stage and its later repair rounds,
signs A0 off, runs the project's own checks, and then builds and signs off
A1 on the new A0 database.

Stage times (A0): synthesis 4 min, floorplan, grid and placement 22 min,
scan and tree 16 min, global route and repair 29 min, detailed route 25
min, post-route stage 69 min (one DRT-1231 retry), final stage and GDS 2
min.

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
     - 9,465 (the log's RSZ-0032 counts 4,155 insertion points)
   * - global route, before repair
     - -96.8
     - -9,454
     - -38.6
     -
   * - global route, after repair
     - -31.3
     - -486
     - -20.3
     - 14 insertion points
   * - routed and extracted
     - -24.2
     - -60.4
     - -23.7
     -
   * - post-route round 1 (14 slew buffers, 28 cells resized, 816 hold
       insertion points, 848 new or resized cells, 1,654 nets routed
       again)
     - -1.94
     - -1.94
     - +7.98
     -
   * - post-route round 2 (2 slew buffers, 3 Vt swaps, 5 hold insertion
       points, 10 cells, 31 nets)
     - +0.69
     - 0
     - +10.01
     -
   * - round 3
     - nothing to repair
     -
     -
     -

Global route had no overflow (13.95% used, M5 7.52%), and detailed route
ended with 0 violations and no antenna violation. The first repair route
met a DRT-1231 (a pin without access point)::

   ECO route: DRT-1231 at u_combiner.product_2\[230\]$_DFF_P_/D, net _000733_ loses its wire in the next session
   ECO: repair, DRT-1231, route attempt 2
   ECO: repair, 0 router violations (changed nets routed), 0 after routing

and the second attempt, in a new session with that net's wire removed too,
routed clean (1,535 violations in its first pass, 0 at the end). The second
round routed its 31 nets from 85 violations to 0. The final database has
28,097 um2 of cells (51%).

The readings up to the repaired global route equal rel3's, which ran the
same files at the same thread count on another machine. The detailed route
then differs (rel3 read -26.3 ps, -77.6 ps and -23.3 ps routed and
extracted), and so does the repair after it (rel3: 29 cells resized, 815
hold buffers, no DRT-1231). The flow therefore repeats on one machine but
not exactly across machines from detailed routing on.

A0 sign-off
===========

::

   PASS  slack        36 of 36 items passed, 362 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1309 s
   SIGNOFF PASS prach_detector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst setup path reads +0.69 ps at SS
(``u_cfar_detector.u_window_tracker.window_even[1]`` to ``set_add[11]``),
hold +10.16, +10.19 and +10.01 ps at SS, TT and FF, no slew or capacitance
miss (worst slew 301.6 ps at SS against 320 ps), clock slew 42.3 ps at TT,
port-register skew 36.5 ps for ``clk`` (limit 44.4), drop 1.904% on VDD and
1.923% on VSS (13.3 and 13.5 mV, at bank set B's register file 2), 0 router
violations and 0 judged DRC markers. 102,248 placed cells (50.6%), 88,852
synthesized, 173.7 mW at TT (macros 140.2 mW). ``--record`` wrote the
level's figures to ``runs/signoff.csv``. The lock check reads N/A here,
because the clone has no lock folder beside it.

Own checks
==========

Every own check passes but one::

   CLOCK_TREE clk: 9646 register clock pins, insertion 540.8 / 594.9 / 629.8 ps (min / mean / max), skew 88.9 ps (limit 44.4)
   CLOCK_TREE clk: 29 macro clock pins, insertion 570.1 to 610.2 ps, skew 40.0 ps, -24.7 to +15.3 ps from the registers' mean (limit 44.4)
   CLOCK_TREE axi_clk: 1071 register clock pins, insertion 603.2 / 623.8 / 661.1 ps (min / mean / max), skew 57.9 ps (limit 88.9)
   CLOCK_TREE FAIL register skew

The others: RTL equivalence of the set-sum change, feed points against
their generator, scan flush of all 16 chains on the final netlist (1,356
shifts), four-state reset (0 outputs unknown), SLVT 8.0%, floorplan and
pin sides, the A1 map (rounding 30 gates, sticky flag 10), the bin_power
gate checker, spare groups (94, largest gap 24.1 um), M7 bands (27, no wire
in them) and scan chains (669 to 670 flops). The failing skew check makes
``make signoff`` exit non-zero, as it should.

A1
==

The A1 chain patched the RTL, synthesized it, mapped both changes onto
spares of the new A0 database (rounding 12 spares and 18 rewired cells,
sticky flag 9 spares and one rewired cell), rerouted the 59 touched nets
and wrote A1's GDS::

   SIGNOFF PASS prach_detector_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   BASE XOR PASS 16 layers below V0 equal

A1 reads setup +0.70 ps and hold +3.2 ps at SS, the hold on the path from
an overflow count bit into the sticky flag flop. Its bench (16 of 16 on the
patched RTL, the sticky case among them), gate-level simulation, coverage
(98.8%, 98.2%) and mutants (100%, 90%) pass, as do equivalence with the
patched RTL and the frozen checks.

After the run
=============

``signoff run --release`` was run on rel4's databases for both levels
(runs release_a0 and release_a1), each with its own output folder. A0's
gives SIGNOFF PASS with 28 checks, the record check passing against the
figures that rel4 had just written. A1's gives SIGNOFF PASS with 29 checks, record
included.

The views of both levels (``make views-set``, about 5 minutes each), the
spare map and the crossing margins were made from rel4's databases.
``scripts/crossing_margins.tcl`` and ``scripts/hold_buffer_causes.tcl``
were each seen to fail on a missing database before their first use.

The tree stage was run once more at commit ff8825c (``SCAN_REORDER`` off,
eight threads) on a copy of rel4's scan database. Its log equals rel4's but
for two lines of the last legalization: 33,677 instances mirrored against
33,674, and HPWL 488,079.2 um against 488,078.7 um. The slacks, the 4,155
hold insertion points and the 9,465 hold buffers are the same. The later
stages were not run at that commit.
