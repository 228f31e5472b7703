=========================================
Basslet-PRACH detector: integration notes
=========================================

The SoC carries two instances of ``prach_detector``. Each is one flat hard
block in ASAP7 with its own power grid up to M9, and this note gives what the
top must provide around it. Ports, registers and their behaviour are in the
interface specification, and the function is in the specification.

Clocks
======

``clk`` (888.9 ps) and ``axi_clk`` (1777.8 ps) come from one source at the
top. ``axi_clk`` is ``clk`` divided by two, with rising edges aligned at the
block's pins, and the block times every path between the two as an ordinary
synchronous path. The top must therefore balance the two clocks to the
block's pins as it would balance two branches of one tree, and state the skew
between them to the block's owner. There are no asynchronous clocks.

Inside the block ``clk`` enters at the middle of the south edge and runs a
trunk to the centre before the tree fans out. ``axi_clk`` has its own small
tree in the east strip.

Resets
======

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low and asynchronous at the pins. Each enters a two-flop
synchronizer whose flops have no asynchronous reset, so a reset pulse must
stay low for at least two cycles of its own clock. Assertion and release
both reach the logic two cycles of that clock after the pin changes, so the
raw pin drives nothing but the synchronizer.
Either reset may be applied alone, and the interface specification gives what
each domain does while the other is in reset.

In scan mode (``test_mode`` high) both synchronizers are bypassed, so the
reset pins drive the logic directly.

Port budgets
============

Every port has a flop at the boundary. The budgets are counted from the mean
arrival of the port's clock at the block's flops, and each holds in both
directions (input delay outside, and output delay outside).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``s_axis_tone_*``
     - west
     - ``clk``
     - 355 ps
   * - ``m_axis_result_*``
     - east
     - ``clk``
     - 490 ps
   * - ``s_axil_*``
     - east
     - ``axi_clk``
     - 890 ps
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``, ``test_mode``
     - south
     - 
     - 

Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs with a
5 fF load. The tone extraction block is expected to abut the west edge and
the scheduler to sit across the cluster, which is why the result budget is
the larger one.

Power
=====

The block's supply pins are its M9 straps (``VDD`` and ``VSS``). The SoC's
bumps sit directly over the block's own M9, with no on-die level between, so
the block's 2% static drop budget per rail covers the whole on-die drop.
Bumps of each rail stand on a 50 um grid, the two rails offset by 25 um in
both directions. Each bump has a 16 um pad, and the drop analysis feeds the
rail at the points where the rail's M9 straps pass under a pad of that rail,
one point per strap and pad. Feeding every strap along its whole length would
read well under 1% and say nothing about the real feed.

SRAM power in the analysis is 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW
for each 64x64 register file and the 128x64 noise map.

Routing over the block
======================

Signals inside the block use M2 to M7, and power uses M1, M2, M5, M6, M8 and
M9. One third of the M7 tracks is left to the top's antenna-data buses, as
evenly spaced north-south bands over the whole block that hold no block wire.
A band is 3.6 um wide every 10.8 um (two pitches of the block's M5 and M6
straps), placed midway between strap pairs so that no power via lands in it.
The top may route north-south on M7 inside the bands, and on M8 and M9 only
between the block's straps.

Scan
====

Every flop is a scan flop in one of 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), with lockup latches where a chain passes between the two
clock domains. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` high. Capture uses the functional clocks.

Hand-off views
==============

For each revision (A0 and A1): GDS, LEF abstract, Liberty timing views at the
slow and fast corners, the netlist, SPEF and the SDC of each mode, and a map
of the spare cells with their positions and the nets they may be joined to.
A1 changes metal and via layers only, so the LEF abstract and pins are the
same for both revisions.
