================================================================
rel1: the whole flow from a clean checkout, with sign-off
================================================================

``make signoff`` in a new clone of commit c626b96 (RTL frozen at 787e26e),
with the scan stage of 7d37e24 pulled in before the stage ran, on eight
threads. It ran synthesis, floorplan, power grid, placement, scan, clock
trees, routing, the final stage and the stream-out, then ``signoff run``
with every check and the project's own checks.

Synthesis and placement
=======================

The reset synchronizers now assert through their two stages, and synthesis
gave 88,444 cells. The floorplan sizes the core from that netlist::

   Floorplan: cells 11552 um2, scan +765 um2 (10495 flops), growth x1.25, macros 13470 um2
   Floorplan: core 288.576 x 192.510 um, utilization 52.0%, arrangement stacked
   Place: 94 spare groups on a 12 x 8 grid, 91 on clk and 3 on axi_clk
   Design area 26512 um^2 48% utilization.
   wns max -0.12
   Scan: 16 chains, 12 lockup latches, scan links 25276 um

Clock trees
===========

The tree stage of this run adds two steps to route1's. The SRAM clocks hang
a level above the nearest leaf, and the 284 port registers move to buffers
of their own up the tree, padded to the mean arrival::

   CTS: 246 balancing buffers
   CTS: 284 port registers on 32 buffers of their own, 44 padding buffers

Hold repair found 5,680 endpoints and fixed them with 1,355 buffers, so the
padding found nothing left. The stage ended at setup -29.35 ps, TNS
-948.37 ps and hold -1.26 ps over both corners (route1: -13.89 ps and
-60.47 ps). The skew script reads the tree as::

   CLOCK_TREE clk: 9633 register clock pins, insertion 661.3 / 720.5 / 807.5 ps (min / mean / max), skew 146.1 ps (limit 44.4)
   CLOCK_TREE clk: 29 macro clock pins, insertion 643.1 to 797.6 ps, skew 154.4 ps, -77.4 to +77.0 ps from the registers' mean (limit 44.4)
   CLOCK_TREE axi_clk: 1062 register clock pins, insertion 681.8 / 707.9 / 739.1 ps (min / mean / max), skew 57.4 ps (limit 88.9)

Routing
=======

Global routing had no overflow, at 14.35% of the capacity. Setup read
-101.7 ps with global-route parasitics, and repair brought it to -63.5 ps
over 65 endpoints. Hold repair then inserted 3,741 buffers and took setup
back to -123.9 ps, with hold at -9.3 ps. Setting hold against setup this
way is the main open timing item.

Detailed routing took 18 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 579636 um.

The final stage extracted every net and read setup -217.18 ps, TNS
-5,613.50 ps and hold -15.12 ps over both corners, at 28,453 um2 of cells
(51% of the core).

Sign-off
========

``signoff run`` with every check (build/signoff/full in the clone)::

   figures: bench_root_cycles=2179 synth_cells=88423 die_area_um2=57651 core_area_um2=55554
            cell_area_um2=14720 wire_length_um=5.7964e+05 power_mw=174.88 period_ns=0.8889
            setup_slack_ns=-0.22702 hold_slack_ns=-0.013971

The clone carried the open-items list from before route1, so the checks
that route1 had just shown to pass (placement, grid, routing, antenna,
macros, LVS, equivalence, RTL, gate-level simulation, structure, crossings,
power, parasitics, corners, constraints and exceptions) each report a row
under which nothing fails. Every one of them passes. The list is brought up
to date with this run.

.. list-table::
   :header-rows: 1

   * - check
     - rel1
     - cause
   * - slack
     - setup -227.0 ps at SS over 166 endpoints (-6.16 ns); hold -14.0 ps at SS on 16 scan inputs, -7.0 ps at FF on 4
     - the AXI4-Lite read mux from ``s_axil_araddr`` to the read slice, lengthened by hold buffers on the address inputs; ``set_valid`` into the noise set sums (-53 ps)
   * - ir
     - VDD 10.83%, VSS 15.23%
     - M9 straps of 1.6 um every 21.6 um under point feeds; see below
   * - drc
     - M6.W.2 205, V7.M7.EN.1 50
     - the M5 to M8 via stacks take the M8 strap's full width
   * - electrical
     - 23 pins over 320 ps of slew at SS, 15 at FF
     - no repair after detailed routing
   * - clocks
     - two clock pins at 88.2 ps of slew at TT (60)
     - long leaf nets; the port registers' skew now passes
   * - sdc
     - the scan ports had no budget in ``func``
     - entries added to the configuration after this run

The IR trial on route1's database (build/signoff/irtest), with only the M9
straps changed to 4 um every 10.8 um and the feed points generated again
for them, read VDD 4.87% and VSS 5.97%, still worst at the register files of
bank set A. The drop beside a bump was about 40 mV in route1, so the M9
spread is about half of it and the rest lies in M8, the stacked vias and
the macros' connection.

The project's own checks then ran on the final layout. The power feed
points matched their generator, all 16 chains flushed on the final netlist
(``SCAN_SHIFT PASS``), the four-state reset check passed, the floorplan
check passed (50.7% placed without filler, aspect 1.499, pins and macros),
and the A1 map passed on the final database (sticky flag in group 10_3,
rounding 30 gates). The SLVT script counted filler and decap too and read
8.9%; it now leaves them out, and reads 10.2% of 107,080 cells on this
database. The checks added after the clone were run on its final database
from the working copy::

   SPARES largest gap to the nearest group 24.1 um, group 5_5, at (133.6, 134.5) (limit 25.0 um)
   SPARES PASS
   M7 27 bands, 33.7% of the core width
   M7 PASS
   CLOCK_TREE clk: 9633 register clock pins, insertion 591.4 / 652.7 / 688.4 ps (min / mean / max), skew 97.0 ps (limit 44.4)
   CLOCK_TREE FAIL register skew, macro arrival
   SCAN_CHAINS 667 to 668 flops, 0.15% of the mean (limit 5.0%)
   SCAN_CHAINS PASS

``make signoff`` ended with an error, as it must while the sign-off run
fails. It took 2 hours 12 minutes.

Not run: an ECO stage on the routed database for the last setup, hold and
slew misses; the A1 ECO.

Recorded run
============

With the open-items list brought up to date and the scan ports' budgets in
the configuration, ``signoff run --record`` on the same layout (run rec1, at
762ea1d) passed 22 checks, sdc among them, left IR, DRC, slack, clocks and
electrical open as listed, and wrote ``runs/signoff.csv``. Its only other
failure was the record row itself, which the run had just made stale.
