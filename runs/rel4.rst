===========================================================
rel4: release run from a clean clone, both levels
===========================================================

Run rel4 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new
clone at commit 7bdafd8, with an empty build folder, on a newly set-up
machine. Nothing was changed in its checkout while it ran. It builds A0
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
