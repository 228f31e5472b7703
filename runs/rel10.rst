======================================
rel10: the readies gated by the reset
======================================

Run rel10 lays out the RTL of commit 05bf487 (the current RTL), in which
each input ready is its flop ANDed with the synchronized reset, together
with the standard preambles and window guards that rel9 laid out. It is
``make route NUM_CORES=12`` in a new clone at a9c3d5d with an empty build
folder, then ``make final NUM_CORES=12`` in the same clone fast-forwarded
to 2b00df7, which changes only the post-route stage, so no earlier stage
was rebuilt. The A1 synthesis and the A1 bench (``make a1-bench``, which
passes) ran beside the flow. The post-route stage stopped in its second
repair round, so rel10 has no final layout, no sign-off and no A1.

Commit 2b00df7 adds one step to the post-route data repair. In rel9 the
only setup miss (-17.52 ps, ``m_axis_result_tready`` to
``u_result_egress.result_tdata[59]``) ran through ``hold11931``, a 34 ps
buffer put in at global route, whose hold paths had 45.5 ps at FF on the
final layout. A hold buffer on a path within the repair's setup margin is
now taken out where every hold path through it keeps 10 ps without its
delay. On rel9's final database and parasitics the step took out
``hold11931`` and read +19.3 ps of setup and +25.0 ps of hold at that
endpoint, before any new routing.

Placement and the tree
======================

Synthesis gave 88,713 cells (rel9 89,724). Placement was much further
from timing than rel9's. After ``repair_design`` the placed design read::

   0* |    6478 | ... | -368.169 |  -136495.7 |  -210234.3 |   1823 | u_sequencer.entry_table\[9\]$_DFF_P_/D

against rel9's -373.6 ps and -27.7 ns, and the placement repair, which
took 82 minutes against rel9's 20, ended at -72.4 ps on 55 endpoints
(rel9 +0.06 ps). The tree stage ended at -100.2 ps on 40 endpoints with
3,987 hold buffers (rel9 -0.79 ps with 128), and global route at
-124.0 ps after repair with 0 overflow. Detailed routing left 0
violations. The extracted routed layout read -112.24 ps of setup
(TNS -4.76 ns) and -29.59 ps of hold.

The worst paths are the radix-4 butterfly's partial sums and results
(``u_transform.u_butterfly.part_sum``, ``result``). The RTL of the butterfly
is the same as rel9's, but synthesis mapped its adders differently: the
worst path to ``part_sum[76]`` has 24 logic cells and one buffer, 906 ps
from clock pin to data pin at SS after the tree, where rel9's final layout
has 20 cells, 734 ps and +76.5 ps of slack. On rel9 the same unit was already close
(``part_sum[24]`` +11.9 ps, ``result[74]`` +16.9 ps), so the adders'
margin depends on how the whole netlist is mapped. This is a fault of the
RTL's margin, not of the floorplan: the adders of the butterfly need a
structure that synthesis cannot map slower, or fewer operand bits per
cycle, before the next run.

The result slice lost setup at the tree stage too: its hold repair put two
buffers (``hold7851`` and ``hold7852``, 84 ps at SS) on the shared
``m_axis_result_tready`` net ahead of its 51 load enables, for the hold
of ``u_result_egress.res_ready``, and the tree stage read -77.3 ps at
``result_tdata[48]``.

Post-route stage
================

.. list-table:: The post-route stage's own figures (SS, extracted unless marked)
   :header-rows: 1

   * - database
     - setup WNS / TNS
     - hold
     - ``clk`` register spread
   * - routed, before the stage
     - -112.2 ps / -4.76 ns
     - -29.6 ps
     - 62.3 ps
   * - clock round 1, predicted (142 cells resized)
     - -105.1 ps / -4.64 ns
     - -16.1 ps
     - 55.3 ps
   * - clock round 1, routed
     - -103.0 ps / -4.54 ns
     - -18.3 ps
     - 53.4 ps
   * - clock round 2, predicted (31 cells resized)
     - -109.3 ps / -4.16 ns
     - -14.4 ps
     - 46.9 ps
   * - clock round 2, routed
     - -109.5 ps / -4.46 ns
     - -13.8 ps
     - 47.1 ps
   * - repair round 1, routed
     - -119.7 ps / -3.24 ns
     - +2.5 ps
     - 47.2 ps

Unlike rel9, the balancing kept its gain once routed (spread 62.3 to
47.1 ps). The first repair round removed the two hold buffers on the
result slice's ready net::

   ECO: repair, hold buffer hold13776 on a setup path, hold 24.0 ps through it, delay 16.1 ps, kept
   ECO: repair, hold buffer hold7852 on a setup path, hold 24.0 ps through it, delay 8.0 ps, removed
   ECO: repair, hold buffer hold7851 on a setup path, hold 22.4 ps through it, delay 9.1 ps, removed

Each was judged against the hold slack that the other also used, so
together they took about 17 ps from 24 and left about 7 ps, under the
10 ps wanted. The same round's hold repair (304 buffers) then put delay
back where it was needed. Commit 7b8fed1 takes the buffers out one at a
time and times the design again after each.

The second repair round sized 29 cells and swapped pins on 190 (setup
-87.5 ps predicted on 53 endpoints, still the butterfly), then stopped in
the incremental global route of the 798 nets that those edits touched::

   ECO: hold, 28 new or resized cells
   ECO: hold, 798 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The routed layout of the first repair round (``5_2_repair.odb``) is the
last database of rel10. Read with its parasitics at SS, its result slice
still misses by 67.2 ps (``m_axis_result_tready`` to
``result_tdata[40]``): the ready net still carries ``hold13776``, which
the first round kept, and ``hold14762`` from that round's hold repair
(53 ps together), the
path from the port takes 317 ps, and the slice's registers
(``port_clock_20``) are clocked at 462 ps against the reference register's
563 ps. About half of that 101 ps is the 5% derate on two unshared clock
paths of over 500 ps; the rest is the group itself, which the tree stage
had put near the mean (582.7 against 589.8 ps on its own estimate) and which
the extracted layout reads about 50 ps early. The post-route balancing only
resizes cells, and one size step of ``port_clock_20`` does not move its
group that far.

Crossings on the routed layout
==============================

With ``5_2_repair.odb`` standing in for the final database, ``signoff run
signoff/prach_detector.toml --only crossings`` reads::

   pass clocked/func 0 registers whose clock pin can switch and takes no clock of the SDC
   pass unlisted/func 0 crossings with no [[crossing]] entry
   pass reset/rst_n 2 crossings
   fail pending/* nothing fails under the pending row prach_detector:crossings: remove the row

so the readies gated by the synchronized reset pass the crossing check on
a laid-out, scan-stitched netlist, and the pending row was removed. The
A1 row stays, since no A1 was built on rel10.

Not run
=======

The A0 and A1 sign-off, the project's own checks on a final layout, the
views, the crossing margins and the spare map: rel10 has no final
database. The release stays 1.1 (rel5).

Next
====

The butterfly's adders need margin in the RTL before the next run, since
their depth changes with the mapping of the whole netlist. The incremental
global route of a repair round needs a way past local congestion. In a
trial on rel10's ``5_2_repair.odb``, the same second round with
``global_route -end_incremental -allow_congestion`` (in a worktree, flow
folder of its own, three threads for the edit and twelve for the route)
finished its global route with GRT-0115 as a warning, and the detailed
route of the changed nets went from 748 violations after its first pass
to 0 in 10 minutes. Commit d87ab83 lets the stage through that way;
the route part still fails when more violations remain than the route
stage left.
