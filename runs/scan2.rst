===========================================================
scan2: scan chains regrouped by clock leaf, to global route
===========================================================

Counted by the pins they pad (``make hold-buffer-causes``), most of the
tree stage's hold buffers in rel4 sit on shift links. The chains are
stitched by location before the tree exists, so 5,214 of the 10,681 links
from one flop to the next join two different clock leaves, and such a link
sees the leaf skew (clk register skew 89 ps in rel3) as hold. The tree
stage's hold repair then padded 4,906 endpoints with 9,465 buffers, where
its own line reads::

   [INFO RSZ-0032] Inserted 4155 hold buffers.

That line counts insertion points. The database holds 9,465 instances named
``hold*`` after the stage and none before it.

Fix tried
=========

A step in ``flow/cts.tcl``, after leaf balancing and the port register
moves and before timing repair, regroups every chain by clock leaf. Each
chain is split into runs of one clock domain between its ports and lockup
latches. Inside a run the flops are grouped by the net on their clock pin,
the leaves are visited in a short path from the run's first flop, and the
flops of a leaf in a short path towards the next leaf. The first and last
flop of each run keep their places, so the lockup latches and the chain
lengths do not change, and reset synchronizer pairs stay together. The
step is switched by ``SCAN_REORDER`` and is off by default.

Run scan2 took rel4's scan database (``3_scan.odb``, commit 7bdafd8) and
ran the tree stage with the step (four threads, 15 min 46 s), then the
route stage up to the repaired global route, which was stopped there.

Results
=======

.. list-table:: rel4 against scan2 (ps)
   :header-rows: 1

   * - reading
     - rel4
     - scan2
   * - shift links across leaves, of 10,681
     - 5,214
     - 1,154
   * - flop to flop scan wire (Manhattan)
     - 21,435 um
     - 25,564 um
   * - tree stage: hold endpoints found, hold buffers in the database
     - 4,906, 9,465
     - 2,478, 6,104
   * - of these, buffers on scan inputs alone, and shared with other loads
     - 4,135, 1,375
     - 1,038, 242
   * - tree stage end: setup WNS, TNS, worst hold
     - 0, 0, +0.58
     - -5.33, -6.48, +3.13
   * - global route before repair: setup WNS, TNS, worst hold
     - -96.8, -9,454, -38.6
     - -75.6, -8,466, -35.4
   * - global route after repair: setup WNS, TNS, worst hold, hold buffers
     - -31.3, -486, -20.3, 14
     - -27.0, -923, -7.6, 172
   * - placed area after the tree
     - 27,868 um2
     - 27,622 um2

``make check-scan-chains`` passes on scan2's tree database (16 chains of
669 to 670 flops, 10 lockup latches). The reorder leaves 1,154 leaf
crossings against a floor of 1,150 (the leaves of each run less one).

About 3,350 fewer hold buffers, and a better worst hold at global route,
come at a worse setup TNS after the global-route repair. The two setup
misses at the end of the tree stage are a reset synchronizer flop into
``u_cfar_detector.map_update`` (-5.33 ps), whose flop the repair left at
SDFHx2 where rel4 sized it to SDFHx4, and a twiddle adder bit (-1.15 ps).
Their cause was not found.

Not run: detailed routing, the post-route stage, sign-off, the scan shift
simulation on a netlist with the new order, and the clock tree script. The
step stays off until a full run shows its effect at sign-off.
