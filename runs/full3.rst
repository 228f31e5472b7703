=============================================================================
full3: set-sum membership, clock cells under the straps, post-route balancing
=============================================================================

Run full3 is ``make signoff`` in a new clone, 8 threads. Synthesis,
floorplan, placement and scan ran at commit 4f4172c. Its first tree and
global route (full3a) showed a fault of the new tree stage (below), and the
flow was taken up again from the tree stage at commit 647598b, with the
earlier databases' dates renewed so that make kept them (their inputs'
content is unchanged). The three changes over full2 each fix a cause that
full2 showed. Run route3 is the same flow without the clock cells moved
(commit 2c891a8, ECO stage of 4ebd7bb), and served as the first trial of
the new ECO stage.

Set-sum enables
===============

full2's worst five paths ran from the window tracker's boundary compare
through the odd bin's window number (``window_even + last[0]``), the
139-to-1 lookup of the window's detection flag and the membership AND into
the eight per-stream set-sum enables (-69.7 ps at SS). The odd bin's window
is either the even bin's or the next one, so ``cfar_detector`` now looks up
both flags from registers and lets the even bin's window end select between
them. The lookup then runs beside the compare instead of after it.

The change alters no function. ``scripts/check_rtl_equiv.sh`` proves the
new ``cfar_detector`` equal to the one at 435a64f (Yosys equivalence by
register matching, induction over two cycles), and fails on a copy with the
two selects swapped::

   Of those cells 1772 are proven and 0 are unproven.
   EQUIV PASS: cfar_detector equals 435a64f:rtl/cfar_detector.sv

   ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
   EQUIV FAIL: cfar_detector differs from 435a64f:rtl/cfar_detector.sv, or the proof did not run

The bench passes 16 of 16 on the new RTL. At placement (run place5, 4
threads, working folder) the worst path is now elsewhere::

   u_cfar_detector  u_result_egress  1  -1.1  -1  u_cfar_detector.report_index[2]$_SDFFE_PP0P_/QN -> u_result_egress.result_tdata[15]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - stage
     - full2
     - route3 / full3
   * - placement WNS
     - -16.0 ps (set-sum enables)
     - -1.05 ps (one endpoint)
   * - placement run time
     - 55 min
     - 30 min
   * - global route WNS after repair (route3)
     - not recorded
     - -18.9 ps, TNS -334 ps
   * - routed, extracted, before the ECO stage (route3)
     - -69.7 ps at sign-off
     - -11.8 ps, TNS -13.4 ps

Clock cells and static drop
===========================

full2's worst drop (VDD 2.17%, VSS 2.32%) sat at the clock buffers beside
bank set A. An OpenROAD drop run on place5's tree database (run drop1: the
design's Liberty power at an activity of 0.01, 122 mW with the macros'
own power, bumps on a 50 um grid) showed the cause::

   sram_clock_u_transform.u_set_a.u_bank_0.u_macro_wclk,VDD,M1,89.4510,67.7700,0.688196
   leaf_delay_3094087,VDD,M1,89.7750,67.7700,0.688352
   clkbuf_3_1_0_clk_ungated_net,VDD,M1,90.0720,67.7700,0.688620

These cells sit at the first sites of a row beside the register file's
halo (bank 0 ends at x = 87.1 um). The row's rails end there and are fed
from one side, by the core M5 strap at 94.4 um. The tree stage now moves
every clock buffer and clock gate under the nearest core M5 strap of its
row (756 cells after the tree, 1,352 after leaf balancing), and the same
drop run then read:

.. list-table::
   :header-rows: 1

   * - drop run on the tree database
     - VDD
     - VSS
     - worst at
   * - clock cells where the tree builder put them
     - 1.69%
     - 1.42%
     - the set A clock buffers above
   * - clock cells under the straps
     - 0.81%
     - 0.88%
     - register files of bank set B

This analysis is not the sign-off's: its power is lower (122 against
175 mW) and its bumps are the tool's own pattern. It was used to find the
cause and to compare the two placements.

Post-route leaf balancing
=========================

route3's extracted layout, before the ECO stage::

   axi_clk: 1071 register clock pins, arrival 586.8 / 597.5 / 636.2 ps (min / mean / max), spread 49.4 ps
   clk: 9646 register clock pins, arrival 540.2 / 591.9 / 639.6 ps (min / mean / max), spread 99.4 ps
   ECO: clk, 153 leaves, mean arrival 571.4 to 628.9 ps, target 615.6 ps (quantile 0.98)

The ECO stage now edits the clock first (gate sizing, clock pin buffers,
leaf delay buffers), routes and extracts that, and only then repairs slew
and hold. Its first two tries stopped in route3 on two faults of the new
code, each fixed before full3 reached the stage: ``insert_buffer`` drops
the given buffer name on a net with a single load (RSZ-0069), and the
timer has no arrival at a new pin until timing is updated.

With those fixed, route3's ECO stage padded 136 ``clk`` leaves with 152
delay buffers and 30 ``axi_clk`` leaves with 32, routed them and extracted
again::

   axi_clk: 1071 register clock pins, arrival 585.0 / 607.1 / 639.6 ps (min / mean / max), spread 54.6 ps
   clk: 9646 register clock pins, arrival 540.3 / 599.4 / 642.2 ps (min / mean / max), spread 101.9 ps
   wns max -13.17   worst slack min -35.69

The spread did not shrink. A list of the earliest registers on the clock
database shows why: they are the tone buffer's read registers at 540 to
543 ps on ``clknet_leaf_0`` to ``_3`` of the ungated tree, nets that also
clock a BUFx4, so the stage had left them as branches. A second version
(trial eco3, not committed) moved the registers of such mixed nets to a
buffer of their own and padded that as a leaf (237 groups, 236 delay
buffers), but it reads each padding step with the edited nets' parasitics
gone, and it overshot::

   axi_clk: 1071 register clock pins, arrival 585.7 / 628.0 / 646.9 ps (min / mean / max), spread 61.2 ps
   clk: 9646 register clock pins, arrival 571.5 / 627.4 / 684.4 ps (min / mean / max), spread 112.9 ps
   wns max -60.22   tns max -2781.11   worst slack min -84.95

.. list-table:: ``clk`` register arrival at SS, route3's extracted layout
   :header-rows: 1

   * - ECO clock step
     - min
     - mean
     - max
     - spread
     - setup WNS
     - worst hold
   * - none (routed)
     - 540.2
     - 591.9
     - 639.6
     - 99.4
     - -11.8
     - -22.7
   * - leaves only (committed, full3)
     - 540.3
     - 599.4
     - 642.2
     - 101.9
     - -13.2
     - -35.7
   * - leaves and mixed nets (eco3)
     - 571.5
     - 627.4
     - 684.4
     - 112.9
     - -60.2
     - -85.0

Balancing on the routed database therefore needs each step judged on
parasitics extracted again, or a delay model for the new nets; reading the
timer after each edit is not enough. The mixed nets are the tree builder's
doing and are better split in the tree stage, where the leaf balancing can
see them.

Tree stage fault in full3a
==========================

With the clock cells moved, full3a's first tree and global route lost
setup badly::

   global route, before repair:  wns max -67.24   worst slack min -69.37
   global route, after repair:   wns max -104.82  tns max -6029.82

The worst hold endpoint was an output port register,
``u_result_egress.result_tdata[32]``, fed from ``m_axis_result_tready``.
Its clock came 143 ps after the register that the port budget counts from
(fast corner, tree database), because the leaf balancing had padded its
port-register buffer (``port_clock_18``) with two delay buffers towards the
90% quantile of all leaves, while port registers are meant to sit at the
mean arrival. ``repair_timing -hold`` stops when its worst endpoint is
limited by setup (RSZ-0064), so it put in 2 buffers and left the rest to
the project's hold padding. Between padding rounds the route stage then
estimated parasitics from placement, and the second round saw 2,821
endpoints under the margin where the first, on global-route parasitics,
saw 52. Its 5,633 buffers moved cells by up to 24.8 um and took setup from
+0.02 to -104.8 ps.

The fix (647598b): port-register buffers are left out of the tree stage's
leaf balancing, and the padding rounds keep the global-route parasitics.
On the same scan database the tree stage then reads::

   Hold padding: 237 endpoints under 10 ps, 224 padded with 283 buffers, 13 limited by setup
   wns max -1.83
   tns max -3.17
   worst slack min -20.35

full3 routed
============

full3 routed with 0 overflow (13.98% of the global-route capacity) and no
antenna violation. The router left one violation, an end-of-line keep-out
on M4 at a register file pin (nets ``_008015_`` and
``u_transform.u_set_b.u_bank_2.rdata[57]``, 119.017, 104.004 um), which the
stage did not act on. The ECO stage's first report,
on the routed and extracted layout, set against route3's::

   full3:  clk: 9646 register clock pins, arrival 535.0 / 597.3 / 647.1 ps (min / mean / max), spread 112.1 ps
           wns max -48.31   tns max -317.98   worst slack min -19.79
   route3: clk: 9646 register clock pins, arrival 540.2 / 591.9 / 639.6 ps (min / mean / max), spread 99.4 ps
           wns max -11.84   tns max -13.39    worst slack min -22.71

.. list-table:: route3 (clock cells where the tree builder put them) and full3 (under the straps)
   :header-rows: 1

   * - stage
     - route3
     - full3
   * - tree stage, after repair
     - -1.05 ps setup, -1.31 ps hold, 4,612 hold buffers
     - -1.83 ps setup, -20.35 ps hold (13 endpoints limited by setup), 296 hold buffers
   * - global route, before repair
     - -91.1 ps setup, -33.5 ps hold
     - -81.3 ps setup, -55.5 ps hold
   * - global route, after repair
     - -18.9 ps setup, 2,061 hold buffers
     - -34.6 ps setup, -35.3 ps hold (43 endpoints limited by setup)
   * - routed, extracted
     - -11.8 ps setup, -22.7 ps hold
     - -48.3 ps setup, -19.8 ps hold

Moving the clock cells costs setup. The worst hold endpoints in full3 are
output port registers such as ``u_result_egress.result_tdata[32]``, whose
clock comes late against the register that their budget counts from, and
``repair_timing -hold`` stops on them because their setup side has no
room. Leaving the port-register buffers out of the leaf balancing (full3a
to full3) took that hold miss from -69 to -55 ps at global route but did
not remove it. The tree stage's port-register step runs before the second
move of the clock cells and does not see its effect.

Static drop on full3's routed layout
====================================

The sign-off's own drop analysis was run on a copy of full3's routed
database (before the ECO stage, which adds only delay and hold buffers)::

   signoff run signoff/prach_detector.toml --only power,ir -D flow=<copy> -j 4

   fail drop/VDD: 2.0157 % (at most 2), 14.1 mV at u_transform.u_set_b.u_bank_2.u_macro (123.196, 112.368)
   fail drop/VSS: 2.0009 % (at most 2), 14 mV at u_transform.u_set_b.u_bank_2.u_macro (123.196, 112.368)
   figures: power_mw=173.69

.. list-table::
   :header-rows: 1

   * - run
     - clock cells
     - VDD
     - VSS
     - worst at
   * - full2
     - where the tree builder put them
     - 2.17%
     - 2.32%
     - clock buffers beside bank set A
   * - a1eco2 (route3's cells and grid)
     - where the tree builder put them
     - 2.21%
     - 2.36%
     - SRAM clock buffer of set A, bank 0 (89.451, 67.77 um)
   * - full3
     - under the M5 straps
     - 2.02%
     - 2.00%
     - register file of set B, bank 2

The clock cells no longer set the drop. What is left is the macro path of
the register files in bank set B, 0.1 mV over on each rail, which the plan
gives 6.5 mV of the 14 mV (M5 straps over the bars, V4 and the M4 bars).

full3's ECO stage
=================

The committed ECO stage (leaves only) padded 103 ``clk`` leaves with 127
delay buffers and 24 ``axi_clk`` leaves with 31, and after its clock route
and extraction::

   axi_clk: 1071 register clock pins, arrival 610.7 / 626.9 / 659.4 ps (min / mean / max), spread 48.8 ps
   clk: 9646 register clock pins, arrival 535.0 / 602.8 / 647.3 ps (min / mean / max), spread 112.2 ps
   wns max -35.14   tns max -132.98   worst slack min -40.59

The data step then put in 15 hold buffers and 3 padding buffers (1,364 new
or resized cells with the slew repair), routed them and extracted again::

   after, corner slow / fast: 0 slew violations
   0 register clock pins over 60 ps at the typical corner
   axi_clk: 1071 register clock pins, arrival 611.4 / 627.7 / 657.3 ps (min / mean / max), spread 45.9 ps
   clk: 9646 register clock pins, arrival 533.2 / 602.8 / 649.4 ps (min / mean / max), spread 116.2 ps
   wns max -40.68   tns max -573.75   worst slack min -7.61
   Design area 28140 um^2 51% utilization.

Sign-off on full3
=================

The final stage had written full3's database at commit 647598b. The
stream-out, ``signoff run`` (8 threads, about 17 minutes) and the project's
own checks then ran on it with the checkout at 7167388, whose flow files
are those of 647598b (run full3so)::

   SIGNOFF FAIL prach_detector (not signed off): 23 passed; failed: routing, clocks; open: ir, slack, record
   fail setup/func/SS: -0.067578 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[35]$_DFFE_PP_/D; 70 of 23092 endpoints miss, by 1.781 ns in all
   fail hold/func/FF: -0.007607 ns (at least 0), u_correlator.rd_addr[4]$_DFFE_PP_/QN to u_tone_buffer.u_tone_1.u_macro/addr_in[4]; 6 of 23088 endpoints miss, by 0.03306 ns in all
   fail drop/VDD: 2.0161 % (at most 2), 14.1 mV at u_transform.u_set_b.u_bank_2.u_macro (123.196, 112.368)
   fail drop/VSS: 2.0013 % (at most 2), 14 mV at u_transform.u_set_b.u_bank_2.u_macro (123.196, 112.368)
   fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: _008015_ and u_transform.u_set_b.u_bank_2.rdata[57] at 119.017 104.004 um
   fail pending/*: nothing fails under the pending row prach_detector:clocks: remove the row

Electrical passes (F5's slew misses are gone), and so do the clock checks:
port-register skew 41.4 ps against 44.4 ps, clock-pin slew 44.8 ps at TT.
The clocks failure is only the pending row that full2 needed. Own checks:
scan shift, scan chains (669 to 670 flops), SLVT 8.0%, floorplan, M7 bands
(33.2%), spares (94 groups), reset X, clock gate, power sources and the
set-sum equivalence pass; ``scripts/check_clock_tree.tcl`` fails on clk
register skew 116.2 ps against 44.4 ps (SRAM clocks -27.8 to +12.8 ps from
the registers' mean, axi_clk 45.9 ps, both pass).

Port budgets measured without wires
-----------------------------------

65 of the 70 setup misses run from ``m_axis_result_tready`` to the result
register slice. The flow's own report on the same layout gave -21.3 ps
where sign-off gave -67.6 ps, with the same data path and capture clock.
They differ in the register that the input delay counts from. The SDC's
``at_mean_arrival`` picks the register at the mean clock arrival when it is
read, and every stage read the SDC before its parasitics: the flow counted
from ``u_correlator.word[115]``, at the mean without wires and 46 ps before
it with them, sign-off from ``u_profile_store.rd_data[347]`` at the mean of
the extracted layout. At FF the same fault made the flow ask 26 ps more
hold of the port inputs than sign-off does, so hold repair at global route
put 62 hold buffers into the tready cone (four of them in series before
its fan-out), which is where the setup went. Read again after the SPEF, the
flow reads::

   u_result_egress.result_tdata[35]$_DFFE_PP_/D  1382.48  1450.64  -68.16 (VIOLATED)
   hold from m_axis_result_tready at FF: worst 26.31 ps (was 0.2 ps)
   wns max -68.16   tns max -1818.25   (sign-off -67.6 ps, -1.781 ns)

The tree, route, ECO and final stages now read the SDC again once their
parasitics are in (5cecbef). With every hold buffer of the tready cone
taken out, a trial on this layout gave +41.7 ps of setup and -56.3 ps of
hold at FF on the tready endpoints, and padding each endpoint on its own
pin could not meet both (35 endpoints limited by setup). The window is
narrow because 5% OCV on about 600 ps of insertion costs 58 ps of setup at
SS and 37 ps of hold at FF on every port path, and because the result
slice's port registers come 20 ps after the mean at SS but 34 ps after it
at FF (their delay buffers scale unlike the tree's BUFx24 stages).

Router violations left by the ECO stage
---------------------------------------

The ECO stage's repair route (1,364 new or resized cells, 2,658 nets)
stopped on a pin without access point (DRT-1231), routed again, and ended
at 392 violations, mostly in the dense east strip::

   [INFO DRT-0199]   Number of violations = 392.

   Lef58EolKeepOut M2 120, Metal Spacing M3 67, Short M2 57, Recheck M2/M3/M4 67, others 81

The stage did not check the count, and the sign-off routing check, which
reruns the router's checks on sampled tiles, found only the route stage's
M4 violation. The route stage now routes the nets of any violation again
(two rounds), and the ECO stage does the same, then routes every signal
net again on the same guides if more violations remain than after routing,
and fails if that does not bring them down (ce89cbd).

.. list-table:: full3 at sign-off
   :header-rows: 1

   * - item
     - full2
     - full3
   * - setup, SS
     - -69.7 ps, 31 endpoints
     - -67.6 ps, 70 endpoints (65 from m_axis_result_tready), TNS -1.78 ns
   * - hold, FF
     - passes
     - -7.6 ps, 6 endpoints (tone buffer macro addresses)
   * - electrical
     - 23 slew pins at SS
     - passes
   * - clock checks (port skew)
     - 53.6 ps on 2 registers
     - passes, 41.4 ps
   * - register skew, own script
     - 118.5 ps
     - 116.2 ps
   * - static drop VDD / VSS
     - 2.17% / 2.32%
     - 2.016% / 2.001%
   * - router violations (sign-off)
     - 0
     - 1 (route stage); the ECO's router reported 392
   * - cells, utilization
     - not recorded
     - 102,844 placed, 50.7%
   * - power
     - not recorded
     - 173.9 mW (macros 140.2 mW)

What was not run
================

``signoff run --record`` did not run on full3. The A1 chain started on
full3's database in the same ``make signoff`` was stopped before its ECO
stage, since the A1 mapping is being reworked (a1eco2's slew miss), so A1
has no figure on full3.
