=====================================================
tree6: latency balancing fixes in the tree stage
=====================================================

The register skew inside ``clk`` stood at 88.9 ps in rel4 and 83.5 ps in
rel5 against 44.4 ps. Reading rel5's tree database (``4_1_tree.odb``)
showed two faults in the balancing of ``flow/cts.tcl``, both present since
the balancing was written.

Leaves with a dummy load. The leaf balancing skips a net that drives a
buffer as well as registers, since a delay there moves a whole subtree.
The tree builder puts a dummy load (``clkload*``, a buffer or inverter whose
output drives nothing) on 297 of the 570 leaf nets, and the step took those
for branches, so more than half the leaves were never balanced. In rel5's
log the leaf rounds see 347 leaves, and with the fix 542.

The ungated group's entry. The tree builder also builds a tree on each
trunk end, so the trunk end drives one root buffer, above every gate and
the ungated buffer. The group balancing took that root buffer's input as
the ungated group's entry, and the delay buffers it put there moved every
group of the clock: two BUFx2 for ``clk`` and eleven for ``axi_clk``. The
group means read before the loop were then stale by up to 60 ps for
``clk`` and 230 ps for ``axi_clk``, and the loop overshot::

   CTS: u_correlator.u_job_gate.u_icg                  clk        74 registers, mean arrival  587.1 ->  650.0 ps,  1 buffers
   CTS: u_axil_regs.g_entry\[8\].u_entry_gate.u_icg    axi_clk    55 registers, mean arrival  381.5 ->  615.2 ps,  1 buffers

Fix
===

The tree stage now delays a whole clock at the root of its trunk-end tree
until its latest group is within 10 ps of the latest group of either clock
(``axi_clk`` takes eleven BUFx2 there, as before, now on purpose), pads the
ungated group at its own BUFx24 and each gated group at its gate, and takes
back a step that overshoots the target by more than it gains. The leaf
balancing counts dummy loads as loads. The port registers are moved and
padded after the leaf balancing, so that they sit at the mean arrival of
the balanced tree and not at the lower mean before it. The leaf trimming now
follows each round's insertions, since a buffer inserted on a net that a
trim had just changed stopped the estimator (EST-0104) in the first try.

Trials, each on a copy of rel5's scan database (commit ee0af86 with the
change, four threads): tree5 with the dummy-load fix alone, tree6 with all
of it. tree6 then ran the route stage and started the post-route stage. A first
try of each change was lost: tree5's first run stopped with EST-0104, and
its second with a Tcl error, because ``flow/cts.tcl`` had been edited in
its checkout while the session read it. tree6's first try stopped at a
buffer that ``insert_buffer`` had named differently (RSZ-0069), and its
second was stopped by hand once the trunk-end fault had been found.

Results
=======

``make clock-arrivals`` (``scripts/clock_arrivals.tcl``, slow corner, new
with this run and seen to fail on a missing database) on the tree database with the tree stage's own wire estimate, and on the
routed database with its extracted parasitics:

.. list-table:: ``clk`` register arrival (ps)
   :header-rows: 1

   * - database
     - rel5 min / mean / max
     - rel5 spread
     - tree6 min / mean / max
     - tree6 spread
   * - tree, placement estimate
     - 580.2 / 623.3 / 661.4
     - 81.2 (1% to 99%: 57.7)
     - 589.9 / 610.6 / 627.2
     - 37.3 (1% to 99%: 27.6)
   * - routed, extracted
     - 546.5 / 596.3 / 630.0
     - 83.6
     - 537.9 / 582.8 / 612.8
     - 75.0
   * - ``axi_clk``, routed, extracted
     - 594.0 / 621.8 / 656.2
     - 62.2
     - 595.4 / 605.9 / 626.3
     - 30.9

``scripts/check_clock_tree.tcl`` reads the same 75.0 ps on tree6's routed
layout (83.6 ps on rel5's), so the fourth attempt also misses 44.4 ps.
The balancing now holds the tree to 37 ps on the stage's own estimate, but
the extracted layout moves whole groups: the means of the 30 groups of
``clk`` spread from 553.0 ps (the correlator's job gate, 74 registers) to
606.0 ps (a detection-list entry gate), while inside any one group the
spread is at most 41.5 ps. The tree stage balances on M5 wire values, and the
wires from the trunk-end tree to the gates are routed on other layers and
lengths. The next step is to balance the group means again on the
extracted layout, at the gates' inputs, which takes about one edit per
group.

.. list-table:: flow readings, SS (ps)
   :header-rows: 1

   * - reading
     - rel5
     - tree6
   * - tree stage end: setup WNS, TNS, worst hold
     - -5.33, -6.48, +3.13
     - -4.41, -4.83, -15.16 (12 endpoints limited by setup)
   * - hold buffers after the tree stage
     - 6,104
     - 5,841
   * - global route, before repair
     - -75.6, -8,466, -35.4
     - -63.8, -10,046, -40.5
   * - global route, after repair
     - -27.0, -923, -7.6
     - -18.0, -506, -23.2 (25 endpoints limited by setup)
   * - routed and extracted
     - -7.18, -12.41, -10.71
     - -7.00, -10.00, -14.90

Global routing had no overflow in either run (tree6: 14.02% used). A
timing session on tree6's repaired global-route database, with placement
parasitics, puts the ``clk`` to ``axi_clk`` status counters
(``u_axil_regs.u_overflows.count``) among the worst hold endpoints of
``axi_clk``.

The post-route stage's first round (410 new or resized cells, 794 nets to
route again) met a DRT-1231 in its first repair route, which took 61
minutes at four threads, and its second attempt had not ended when these
records were written. Not run on tree6: the rest of the post-route stage,
the final stage, sign-off and the project's own checks.

The committed tree stage (commit 5b3f0ec, which drops one line that had no
effect in tree6) was run once more on the same scan database at eight
threads (run tree7). Its log repeats tree6's ``CTS:`` lines up to the
timing repair, and ``make clock-arrivals`` reads the same tree::

   ARRIVALS clk: 9641 registers, 589.9 / 610.6 / 627.2 ps (min / mean / max), spread 37.3 ps, 1% to 99% 596.0 to 623.6 ps

Its timing repair also ends as tree6's did, at -4.41 ps setup WNS, -4.83 ps
TNS and -15.16 ps worst hold, with the same 12 hold endpoints limited by
setup.
