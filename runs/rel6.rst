========================================================
rel6: the new tree stage, and the clock balanced by size
========================================================

Run rel6 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new
clone at commit 983d464 with an empty build folder, the first full run of
the tree stage of 5b3f0ec (run tree6). Its synthesis, placement, tree and
routing read exactly as tree6's: the same timing at global route before
and after repair (-63.78 and -17.95 ps setup WNS), the same wire length
(563,706 um) and via count (953,561), 0 router violations, and 75.0 ps of
``clk`` register skew on the extracted layout. rel6 was stopped in its
post-route stage, since trial eco5 (runs/eco5.rst) had by then shown a
better post-route stage on the same layout.

The post-route stage onwards then ran twice on copies of rel6's routed
database, each in a new clone whose files were dated before the build, so
that ``make signoff`` started at the post-route stage:

* rel6b, commit 9c27d1e, seven threads: the clock part balances the tree
  by size in two routed rounds (``ECO_BALANCE_WINDOW`` 10 ps,
  ``ECO_BALANCE_SLEW`` 50 ps), then the data repair, the final stage,
  sign-off, the own checks and the A1 chain;
* rel6c, commit e5cd887, seven threads: as rel6b, but a new size is taken
  only for a gain of 3 ps (``ECO_BALANCE_GAIN``).

The stages before the post-route stage are the same at the three commits:
between 983d464 and e5cd887 only the post-route scripts, the post-route
settings in ``flow/stages.mk`` and the documents changed.

Clock balancing
===============

.. list-table:: ``clk`` register arrival at SS (ps), from the ECO log
   :header-rows: 1

   * - database
     - rel6b
     - rel6c
   * - routed and extracted, before the ECO
     - 537.9 / 582.8 / 612.8, 75.0
     - as rel6b
   * - round 1, predicted
     - 560.7 / 583.1 / 601.7, 41.0 (112 cells resized)
     - 560.0 / 583.9 / 601.0, 41.0 (126 cells resized)
   * - round 1, routed and extracted
     - 562.1 / 584.6 / 602.8, 40.7
     - 561.5 / 585.8 / 602.4, 40.9
   * - round 2, predicted
     - 562.9 / 586.6 / 603.6, 40.7 (28 cells resized)
     - 566.3 / 586.7 / 603.4, 37.1 (44 cells resized)
   * - round 2, routed and extracted
     - 564.1 / 588.9 / 610.0, 45.9
     - 566.6 / 586.8 / 603.7, 37.2

In rel6b the first round held to its prediction, but the second round's
routed result put ``clknet_leaf_38`` and ``clknet_leaf_20`` of the ungated
tree 10 ps later than the first round had left them (592.5 to 600.0 ps
became 602.5 to 610.0 ps). That round had resized cells above 1,200 clock
pins for predicted gains of 1.5 to 2.3 ps (for example ``balance_123784``
at the ungated group's entry, BUFx2 to BUFx4, and ``delaybuf_15_clk``,
BUFx24 to BUFx3, above the transform's gate), and the new routes of their
nets moved the leaves below by more than that. rel6c therefore takes a size
only for a gain of 3 ps.

rel6c's second round held to its prediction (37.1 against 37.2 ps), and
the trial eco5 had read 38.1 ps on the same layout. Both rounds of both
runs routed with 0 router violations. rel6c's first round met a DRT-1231
at ``u_combiner.g_lane[0].term[30]`` and routed clean in its second
session, as rel6b's repair route did at ``_088077_/A``.

Port registers
==============

The port budgets count from the registers' mean arrival. The result
slice's registers (``u_result_egress.result_tdata``), on six port-register
buffers of the ungated tree, sit against that mean as follows (SS,
extracted, ps):

.. list-table::
   :header-rows: 1

   * - database
     - register mean
     - ``result_tdata`` registers
     - their mean
   * - tree6 / rel6, routed
     - 582.8
     - 569.7 to 588.2
     - 579.5 (-3.3)
   * - rel6b, after the clock rounds
     - 588.9
     - 585.7 to 601.2
     - 593.4 (+4.5)
   * - rel6c, after the clock rounds
     - 586.8
     - 575.2 to 593.9
     - 585.1 (-1.7)

The paths from ``m_axis_result_tready`` into these registers' load
enables are short of room at both ends. In rel6b, with the capture clock
later, the stage read -25.6 ps of hold after its clock rounds. The first
repair round's hold buffers took setup to -27.5 ps (``result_tdata[9]``)
while ``result_tdata[38]`` still missed hold by 21.1 ps, and after the
second round the stage read::

   ECO: round3, setup 2.20 ps, hold -28.44 ps, 0 slew or capacitance violations
   ECO: round4, setup 5.44 ps, hold -28.42 ps, 0 slew or capacitance violations
   ECO: round4, 0 new or resized cells

Hold repair stops on these endpoints because each is limited by setup.

rel6c kept the result registers near the mean, and still met the same
paths. Before its data repair it read -15.86 ps of setup (a transform
multiplier carry) and -17.11 ps of hold (``result_tdata[39]``); after the
first repair round, routed and extracted, ``clk`` read 38.4 ps of skew
and::

   max_delay/setup  u_result_egress.result_tlast$_SDFFE_PN0P_/D  -38.36 (VIOLATED)
   min_delay/hold   u_result_egress.result_tdata[39]$_DFFE_PP_/D -16.45 (VIOLATED)
   Hold padding: 10 endpoints under 10 ps, 0 padded with 0 buffers, 10 limited by setup

The second repair round's hold buffers closed hold, and the stage read
before its third round::

   ECO: round3, setup -9.80 ps, hold 5.99 ps, 0 slew or capacitance violations

with the worst setup endpoint at ``result_tdata[39]`` and ``clk`` still at
38.4 ps. The third round's sizing left::

   ECO: round4, setup 0.63 ps, hold 9.13 ps, 0 slew or capacitance violations
   ECO: round4, nothing to repair

End of rel6c
============

The final stage and A0 sign-off followed::

   FAIL  slack        35 of 36 items passed, 277 s
         fail setup/func/SS: -5e-05 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[25]$_DFFE_PP_/D; 1 of 23092 endpoints miss, by 5e-05 ns in all
   SIGNOFF FAIL prach_detector (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold reads +10.4, +11.9 and +8.7 ps at SS, TT and FF, clock slew 51.1 ps
at TT (rel5 43.7 ps, the balancing allows 50 ps on its nets), port-register
skew 22.9 ps, drop 1.919%, 97,545 placed cells and 173.2 mW. The flow read
+0.63 ps where sign-off reads -0.05 ps, and the stage stopped because its
third and later rounds ran only while setup was negative. They now run
while setup is under the repair's own 5 ps margin (commit f87bd4b).

``make check-clock-tree`` on rel6c's final database::

   CLOCK_TREE clk: 9646 register clock pins, insertion 566.7 / 586.9 / 605.1 ps (min / mean / max), skew 38.4 ps (limit 44.4)
   CLOCK_TREE clk: 29 macro clock pins, insertion 570.7 to 594.0 ps, skew 23.3 ps, -16.2 to +7.1 ps from the registers' mean (limit 44.4)
   CLOCK_TREE axi_clk: 1071 register clock pins, insertion 593.4 / 603.7 / 620.7 ps (min / mean / max), skew 27.4 ps (limit 88.9)
   CLOCK_TREE PASS

Before the run was stopped for these records, its own checks had passed
the RTL equivalence of the set-sum change, the power feed points, the scan
flush on the final netlist (16 chains, 1,356 shifts), the four-state reset
check, SLVT (8.2% of 97,545 cells), floorplan and pin sides, the A1 map and
the bin_power gate checker, and were in the spare check (94 complete
groups, largest gap 24.1 um). Not run on rel6c: the M7 band and scan chain
checks after it, and the A1 chain. The rel5 flow closed the same paths (+5.32 ps setup, +10.0 ps
hold), so the balanced tree leaves the result slice's ready paths less
room than the old one, and the next step is to find why these paths lose
at both ends at once.
The balancing moves port registers like any other leaf. It was off by
default from commit 0e35225 and is on by default again since f87bd4b.

End of rel6b
============

rel6b stopped in the post-route stage's finish part::

   ECO: round4, 0 new or resized cells
   ECO: round4, 0 nets to route again
   ECO: round4, nothing changed, no route
   Error: eco_edit.tcl, 549 ECO: the design has unrouted nets

Round 4 ran its repair, which changed no cell, but five nets of round 3's
routed database (``net3770``, ``_048940_``, ``_048996_``, ``net304``,
``net13628``, 6 to 11 pins each) had lost their wires in the edit session
while their pins stayed the same, so the stage did not route them again.
The likely cause is a hold buffer put in and taken out again by the hold
repair. The stage now routes again every net of two or more pins that has
no wire (commit 43578c9). Run on a copy of rel6b's round 3 database, the
fixed round 4 read the same (setup +5.44 ps, hold -28.42 ps), listed the
five nets to route again, and routed them with 0 router violations and no
net left without a wire. rel6b ran no final stage, sign-off or own checks,
and no A1 chain.
