================================================
place4: placed within 0.2 ps of the clock
================================================

RTL of commit f6323cf (87,883 cells synthesized), flow scripts of commit
9490891, on eight threads. Slow corner, placement parasitics, 5% derates,
25 ps of setup uncertainty, ideal clocks.

The change from place3 is the N1 sum in ``bin_power``: the first-word select
now comes after the 40-bit adder instead of ahead of it, so its fan-out to
all 40 bits is off the carry path. That path was the worst of place3 at
-34.87 ps. Spare flops now take the clock of their nearest flop, and three
groups in the east strip are on ``axi_clk``.

The floorplan grew by a few sites with the new netlist::

   Floorplan: cells 11486 um2, scan +765 um2 (10495 flops), growth x1.25, macros 13470 um2
   Floorplan: core 288.198 x 192.240 um, utilization 52.0%, arrangement stacked
   Place: 94 spare groups on a 12 x 8 grid, 91 on clk and 3 on axi_clk

Timing repair started from -362 ps over 1,625 endpoints (place3 started
from -454 ps) and took minutes instead of about 40::

   Design area 26470 um^2 48% utilization.
   wns max -0.16
   tns max -0.16
   worst slack min 20.94

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - endpoints
     - hold
   * - place3 (a45f111)
     - -34.87 ps
     - -129.36 ps
     - 9
     - +21.16 ps
   * - place4 (f6323cf)
     - -0.16 ps
     - -0.16 ps
     - 1
     - +20.94 ps

The one negative endpoint is a window-detect flag in ``cfar_detector``.
The scan stage on this database stitched 10,683 flops into 16 chains with
14 lockup latches.

Not run on this database: the fast corner, which the clock-tree stage
repairs.
