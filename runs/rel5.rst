=============================================================
rel5: scan chains regrouped by clock leaf, from a clean clone
=============================================================

Run rel5 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new
clone at commit ee0af86, with an empty build folder. It is rel4's design
with one change to the flow: ``SCAN_REORDER`` is on by default, so the tree
stage regroups every scan chain by clock leaf (run scan2). No file in the
clone was edited while it ran, except ``runs/signoff.csv``, which
``--record`` wrote.

Stage times (A0): synthesis 4 min, floorplan, grid and placement 22 min,
scan and tree 15 min, global route and repair 24 min, detailed route 31
min, post-route stage 67 min (one DRT-1231 retry), final stage and GDS 3
min.

Flow
====

The readings up to the repaired global route equal scan2's, which ran the
same tree stage on rel4's scan database on another machine.

.. list-table:: flow readings, SS unless stated (ps)
   :header-rows: 1

   * - stage
     - rel4
     - rel5
   * - tree stage end: setup WNS, TNS, worst hold
     - 0, 0, +0.58
     - -5.33, -6.48, +3.13
   * - hold buffers after the tree stage
     - 9,465
     - 6,104
   * - global route, before repair
     - -96.8, -9,454, -38.6
     - -75.6, -8,466, -35.4
   * - global route, after repair
     - -31.3, -486, -20.3
     - -27.0, -923, -7.6
   * - routed and extracted
     - -24.2, -60.4, -23.7
     - -7.18, -12.41, -10.71
   * - post-route round 1
     - 816 hold insertion points, 848 cells, 1,654 nets
     - 296 hold insertion points, 338 cells, 672 nets; +0.00, 0, +7.32 after
   * - post-route round 2
     - 5 hold insertion points, 10 cells, 31 nets
     - 6 hold insertion points, 7 cells, 14 nets; +5.32, 0, +10.04 after
   * - round 3
     - nothing to repair
     - nothing to repair

Global route had no overflow, and detailed route ended with 0 violations
and no antenna violation. The first repair route met a DRT-1231 on
``_088077_/A`` and routed clean in its second session. The final database
has 97,639 placed cells against rel4's 102,248, 4,609 fewer. The tree
stage accounts for 3,361 of them (hold buffers), and the final hold buffer
count of rel4 was not kept, so the rest is not split by kind.

A0 sign-off
===========

::

   PASS  slack        36 of 36 items passed, 238 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  drc          3 of 3 items passed, 1282 s
   SIGNOFF PASS prach_detector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst setup path reads +5.32 ps at SS (``window_even[1]`` to
``set_add[1]`` in the detector), hold +10.11, +11.43 and +10.04 ps at SS,
TT and FF (the worst at SS on a spare flop's shift link), no slew or
capacitance miss (worst slew 302 ps at SS against 320 ps), clock slew 43.7
ps at TT, port-register skew 32.6 ps for ``clk`` and 26.4 ps for
``axi_clk``, drop 1.903% on VDD and 1.921% on VSS (at bank set B's register
file 2), 0 router violations and 0 judged DRC markers. 173.5 mW at TT
(macros 140.2 mW), 49.97% utilization. ``--record`` wrote the level's
figures to ``runs/signoff.csv``.

Own checks
==========

Every own check passes but the register skew::

   CLOCK_TREE clk: 9646 register clock pins, insertion 546.5 / 596.7 / 630.0 ps (min / mean / max), skew 83.5 ps (limit 44.4)
   CLOCK_TREE clk: 29 macro clock pins, insertion 576.5 to 612.1 ps, skew 35.5 ps, -20.1 to +15.4 ps from the registers' mean (limit 44.4)
   CLOCK_TREE axi_clk: 1071 register clock pins, insertion 594.0 / 621.8 / 656.1 ps (min / mean / max), skew 62.2 ps (limit 88.9)
   CLOCK_TREE FAIL register skew

The scan flush passes on all 16 regrouped chains of the final netlist
(1,356 shifts, 687 or 688 bits each), which scan2 had not run. The others
pass as in rel4: RTL equivalence of the set-sum change, feed points, the
four-state reset check, SLVT 8.3%, floorplan and pin sides, the A1 map
(rounding 30 gates, sticky flag 10), the bin_power gate checker, spare
groups (94, largest gap 24.1 um), M7 bands (27) and scan chains (669 to 670
flops, 10 lockup latches).

A1
==

The A1 chain mapped both changes onto spares of the new database (rounding
12 spares and 18 rewired cells, sticky flag 9 spares and one rewired cell,
45 cells with changed inputs), rerouted the 59 touched nets and wrote A1's
GDS::

   SIGNOFF PASS prach_detector_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   BASE XOR PASS 16 layers below V0 equal

A1 reads setup +5.35 ps at SS and hold +4.36, +9.47 and +10.03 ps at SS, TT
and FF, the worst on the path from an overflow count bit into the sticky
flag flop, as in rel4 (+3.2 ps there). Equivalence with the patched RTL,
the frozen checks, coverage (98.8%, 98.2%), mutants (100%, 90%), the
gate-level simulation and the A1 bench (16 of 16 on the patched RTL) pass.
``make signoff`` exits non-zero because of the register skew alone.

After the run
=============

``signoff run --release`` was run on rel5's databases for both levels, in
rel5's clone with its new ``runs/signoff.csv``, each with its own output
folder and four cores, beside other runs (runs release5_a0 and
release5_a1). Both pass, the record check among them::

   SIGNOFF PASS prach_detector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The crossing margins (``make crossing-margins``), the spare map (``make
spare-map``, which regenerated ``doc/spare_map.rst``: 12 group positions
moved by 0.1 um, and the cells, leaves and A1's spares are as in rel4's map) and the views of both levels (``make -j 2
views``) were made from rel5's databases. The worst paths between the
clocks:

::

   CROSSING FF hold clk to axi_clk slack 14.1 ps, u_event_transfer.occasion_drop_count[2]$_SDFFE_PN0P_/QN to u_axil_regs.u_occasion_drops.count[3]$_SDFF_PN0_/D
   CROSSING FF hold axi_clk to clk slack 28.2 ps, u_axil_regs.ctx_table[863]$_DFF_P_/QN to u_sequencer.entry_table[38]$_DFF_P_/D
   CROSSING SS hold clk to axi_clk slack 4.4 ps, u_event_transfer.overflow_count[2]$_SDFFE_PN0P_/QN to spare_10_3_flop0/D   (A1)

so A0 allows ``axi_clk`` 14 ps late and 28 ps early at the pins (rel4: 10
and 20 ps), and A1 4 ps late (rel4: 3 ps).
