================================================
rel9: standard preambles, window guards, readies
================================================

Run rel9 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a new
clone at commit 2a60ffe with an empty build folder. It lays out the RTL
after three changes against the requirements:

* the correlator's reference is the DFT of the TS 38.211 root sequence,
  with phase ``69 (w n^2 + n) mod 139`` for ``w = u^-1 mod 139``, and
  window ``v`` starts where cyclic shift ``v ncs`` lands, at delay
  ``-v ncs mod 139`` (commit 15caae1);
* each window begins with ``min(3, floor(ncs / 3))`` guard delays, which
  hold no peak but stay with their window in the noise sets (086382e,
  2a60ffe);
* the input readies take their reset from the synchronizer's first stage,
  one edge ahead of the logic behind them (15caae1).

Two earlier runs of this work were stopped in placement.

rel7 and rel8
=============

rel7 (15caae1, 12 threads) was stopped in placement when the bench's new
standard-preamble case, written from the requirements beside it, showed
that a preamble without delay came back twice: the bin before its landing
bin holds a third of the peak power and fell into the window before it
along the profile, which then detected at its last bin. For
``v = n_per - 1`` that bin fell into the unassigned bins instead, raised
the N1 floors about a hundredfold, and the preamble was missed. In the
model, 78 of 100 random occasions of that case failed without a guard, 22
of 100 with two guard delays (the first sidelobes, about 1.6 and 2.6
delays back, still detected) and 1 of 300 with three, whose landing
position lies 0.004 bins from the middle of two bins and reads offset 1.

rel8 (086382e, the first guard version) was stopped at the start of its
placement timing repair. After ``repair_design`` the placed design read::

   0* |    6599 | ... | -376.354 |   -94814.0 |  -169605.5 |   1691 | u_cfar_detector.u_window_tracker.start_even\[3\]$_SDFFE_PP0P_/D

against rel7's -362.5 ps and -24.5 ns at ``u_sequencer.entry_table[9]``.
The guard ends were ``boundary + g``, with ``g`` decoded from ``ncs``, in
front of the compares that select the window start. Commit 2a60ffe keeps
the delays without the guard beside the shifted ones, so that a guard test
compares registers, and takes the window start in the detector's
running-peak stage instead of the tracker. rel9 then read at the same
point::

   0* |    6610 | ... | -373.593 |   -27706.1 |   -92217.3 |   1258 | _164328_/D

and after placement the worst placed path missed by 0.31 ps
(``u_bin_power`` squares, ``reports/3_place_units.rpt``).

Through routing
===============

rel9 took 4 h 1 min from RTL to A0's GDS: synthesis 89,724 cells, placement
with the worst placed path 0.31 ps short, the tree stage at -0.79 ps setup
and +6.68 ps hold with 128 hold buffers, global route at -61.3 ps before
and -35.7 ps after repair with 0 overflow. Detailed routing stopped with
one end-of-line violation at two read-data pins of a bank-set register
file, which the route stage's two reroute rounds did not clear::

   violation type: Lef58EolKeepOut
           srcs: net:u_transform.u_set_b.u_bank_3.rdata\[53\] net:u_transform.u_set_b.u_bank_3.rdata\[57\]
   Route: 1 router violations left

The post-route stage's first route of the changed nets then read 0
violations, and so did every later route.

Post-route stage
================

.. list-table:: ``clk`` register arrival at SS (ps), from the post-route log
   :header-rows: 1

   * - database
     - min / mean / max, spread
   * - routed and extracted, before the stage
     - 499.0 / 527.1 / 554.6, 55.6
   * - clock round 1, predicted (173 cells resized)
     - 507.8 / 529.6 / 552.2, 44.4
   * - clock round 1, routed and extracted
     - 510.7 / 532.3 / 576.5, 65.8
   * - clock round 2, predicted (63 cells resized)
     - 492.8 / 532.3 / 557.5, 64.6
   * - clock round 2, routed and extracted
     - 495.1 / 533.0 / 557.9, 62.8

Unlike rel6c, the first round's routes moved the latest leaves 24 ps later
than predicted, and the second round did not bring the spread back. Before
the data repair the stage read -13.73 ps of setup and -35.48 ps of hold
(scan inputs). The repair rounds then read::

   ECO: round3, setup -15.31 ps, hold 7.47 ps, 0 slew or capacitance violations
   ECO: round4, setup -16.41 ps, hold 10.07 ps, 0 slew or capacitance violations
   ECO: round4, 0 new or resized cells

with the worst setup endpoint at ``u_result_egress.result_tdata[59]``, the
load enable from ``m_axis_result_tready`` that rel6c also missed.

A0 sign-off
===========

::

   FAIL  crossings    2 of 3 items passed, 155 s
         fail reset/rst_n: axi_rst_n to u_axi_reset.stages[0]: stage 1 of 2 (u_axi_reset.stages[0]) must feed one flip-flop of its own clock and nothing else, and feeds u_axi_reset.stages[1], u_axil_regs.arready, u_axil_regs.awready and 1 more, ...
   FAIL  slack        35 of 36 items passed, 307 s
         fail setup/func/SS: -0.01752 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[59]$_DFFE_PP_/D; 1 of 23255 endpoints miss, by 0.01752 ns in all
   SIGNOFF FAIL prach_detector (not signed off): 25 passed; failed: crossings, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The crossing check is right: the first stage of a synchronizer may be
metastable, and 15caae1 had taken the readies' reset from it, as the
correction first planned. Commit 05bf487 gates each ready flop with the
synchronized reset instead, which gives the same edges at assertion
(readies low from ``E+2``) and one cycle later at release (``R+3``). The
bench passes, and ``signoff run --only crossings`` on a synthesized
netlist of 05bf487 passes its reset rule (its shift-mode listing failed
there, as the synthesized netlist has no stitched chains; not judged).

Other A0 figures: hold +10.2, +11.2 and +10.0 ps at SS, TT and FF; setup
+92.3 ps at TT and +145.9 ps at FF; clock slew 56.9 ps at TT; port skew
17.8 ps; drop 1.921%; 0 router violations and DRC passes; 97,367 placed
cells at 50.0%; 173.2 mW.

Own checks
==========

The own checks ran in the clone after the A0 sign-off had started::

   EQUIV PASS: cfar_detector at 1711990 equals 435a64f:rtl/cfar_detector.sv
   SCAN_SHIFT PASS
   RESET_X PASS
   SLVT 7426 of 97367 cells, 7.6% (limit 35.0%)
   CHECK FLOORPLAN PASSED
   A1 PASS, table in build/flow/reports/a1_map_final.txt
   GATE_CHECK FAIL +test=overflow +ready=random +seed=7 did not pass (exit 0)
   SPARES PASS
   M7 PASS
   CLOCK_TREE clk: 9727 register clock pins, insertion 496.3 / 533.3 / 557.9 ps (min / mean / max), skew 61.6 ps (limit 44.4)
   CLOCK_TREE FAIL register skew
   SCAN_CHAINS PASS

The power feed points equal their generator. The gate checker still ran
the bench's former ``overflow`` case, which the new cases fold into
``random_ready``; it runs ``random_ready`` since 052c796 and passes on the
RTL there. Because that prerequisite failed, ``make -k own-checks`` did
not start the spare, M7, clock tree and scan chain checks, which were then
run by hand on the same database with the same settings.

A1
==

``make signoff-a1`` in the same clone built the patched RTL, its synthesis
(started beside the post-route stage), the A1 ECO on rel9's final database
(rounding 12 spare gates and 18 rewired cells, 30 gates; sticky flag 9
spare gates and 1 rewired cell), its GDS and sign-off::

   SIGNOFF FAIL prach_detector_a1 (not signed off): 26 passed; failed: crossings, slack; not applicable: lock, antenna, rebuilt, levels, faults, record
   BASE XOR PASS 16 layers below V0 equal

A1 fails the same two checks as A0: the synchronizers are A0's, and setup
reads -15.69 ps on the same endpoint. Equivalence to the patched RTL
proves 10,697 register next states, 108 outputs and 2,382 macro inputs;
the frozen check finds no change to placement, clock tree, base layers,
netlist or pins. Hold reads +10.1, +11.1 and +9.5 ps, the bench on the
patched RTL passes, and the A1 run of ``--record`` wrote A1's figures.

Not run on rel9: ``make views``, ``make crossing-margins`` and the
release runs, since the crossing failure makes rel9 unfit for a release.
The integration notes keep rel5's figures.
