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
Each rail has 24 bumps on a 50 um grid, six columns by four rows, with VSS
offset by 25 um in both directions from VDD and the whole array centred on
the die: VDD from (8.948, 10.915) um and VSS from (33.948, 35.915) um. Each
bump has a 16 um pad, and the drop analysis feeds the rail at the points
where the middle of a pad of that rail crosses the rail's M9 straps, one
point per strap and pad (64 per rail). Feeding every strap along its whole length would
read well under 1% and say nothing about the real feed.

SRAM power in the analysis is 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW
for each 64x64 register file and the 128x64 noise map.

Routing over the block
======================

Signals inside the block use M2 to M7, and power uses M1, M2, M5, M6, M8 and
M9. One third of the M7 tracks is left to the top's antenna-data buses, as
evenly spaced north-south bands over the whole block that hold no block wire.
A band is 3.6 um wide every 10.8 um (two pitches of the block's M5 straps),
placed midway between strap pairs so that no power via lands in it. The top
may route north-south on M7 inside the bands. M8 and M9 are the block's
power mesh (2 um straps 1 um apart), so the top routes nothing over the block
on them.

Scan
====

Every flop is a scan flop in one of 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), with lockup latches where a chain passes between the two
clock domains. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` high. Capture uses the functional clocks.

Hand-off views
==============

``make views`` writes the views of A0 from the flow's final database
(``build/flow/6_final.odb``) into ``build/views/a0/``. For A1 the same target
is pointed at the A1 flow folder, for example
``make views VIEW_FLOW_DIR=build/flow_a1 VIEW_NAME=a1``, and writes
``build/views/a1/``. The views are built, never committed, and each set comes
from one final database only. A1 changes metal and via layers only, so its
abstract has the same outline and pins as A0's.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
   * - ``prach_detector.gds``
     - layout
     - a copy of the flow's stream-out (``6_final.gds``)
   * - ``prach_detector.lef``
     - abstract
     - ``write_abstract_lef``, with the M7 bands opened (below)
   * - ``prach_detector_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models
     - ``write_timing_model``, one OpenROAD session for each corner with only
       that corner's libraries loaded
   * - ``prach_detector.v``
     - netlist
     - ``write_verilog``, without taps, filler and decap cells
   * - ``prach_detector.spef``
     - parasitics
     - ``extract_parasitics`` with the kit's extraction rules
   * - ``prach_detector_func.sdc``, ``_shift.sdc``
     - interface constraints
     - ``write_sdc`` after the mode's constraints are read on the final
       database

On the rel1 database the set took 3 minutes with ``make -j 4``. The LEF
(4.5 MB) and all three Liberty files were read back into a fresh OpenROAD
session and timed under a small wrapper netlist, and the arcs below are read
from the Liberty files.

Layout and netlist
------------------

The SRAMs and register files have no layout in the kit, so the GDS holds
their 21 instances as empty cells, and the top's stream-out must merge real
macro layouts in their place. The netlist instantiates them by their kit
names (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_64x64`` and
``fakeram7_128x64``).

Abstract
--------

The abstract is 292.896 x 196.83 um with 276 pins: the signal pins on M4 and
M5 at the edges, and ``VDD`` and ``VSS`` as the M9 straps. Every other shape
of the block on M1 to M9 is an obstruction, drawn as it is rather than as a
whole layer, so the top can route on M8 and M9 between the straps. On M7
the database holds the 27 reserved bands as obstructions for the block's own
router. For the abstract they are turned inside out: the bands are left open
and the M7 between them is one obstruction per gap, so the top's router can
use the bands and nothing else on M7. The cells' implant layers (``LVTN`` and the like) are listed as
obstructions too, which a router ignores. The abstract carries no antenna data,
so nets that the top joins to the block's pins are checked for antennas in
the top's full GDS only.

Timing models
-------------

Each model is written in the functional mode (``scan_en`` and ``test_mode``
at 0), with propagated clocks and the extracted parasitics, from the
functional interface constraints without their driving cells. With a driving
cell, ``write_timing_model`` would count its delay into every arc, the clock
arcs too, and the top would count its own drivers again. The command also
sets the port delays, the port loads and the derates aside, so the arcs are
the block's nominal delays at the corner, without the 5% OCV derate and
without the SRAMs' 10%. The top must derate the block's instance itself.

A model holds, for each clock, its earliest and latest insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``), setup and hold of each
input against its clock pin as single values, and clock to output for each
output as a table over the output load. Input slew is not an axis, so input
checks are for a sharp edge at the pin. Clock to output is the latest path
only, and the top uses it for hold too, which is optimistic where an output
also has a faster path. Shift mode has no model, and the scan
ports at the top are timed from the shift SDC. The models carry no power
and no slew or capacitance limits, and their ``area`` is not the footprint, which is the size in the LEF.

The SRAMs' Liberty models are typical only and serve all three corners, so
any figure that rests on them is an estimate. In functional mode no port
reaches an SRAM data pin and no SRAM output reaches a port (checked on the
rel1 database), so the SRAM models shape the block's internal timing, which
sign-off judges with the 10% derate, and none of the port arcs.

Some arcs of the rel1 views (ps, output arcs at 5.76 fF, rising output):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk`` insertion, earliest to latest
     - 516 to 689
     - 386 to 528
     - 309 to 442
   * - ``axi_clk`` insertion, earliest to latest
     - 573 to 699
     - 424 to 508
     - 339 to 404
   * - ``clk`` to ``m_axis_result_tdata[0]``
     - 728
     - 542
     - 436
   * - ``axi_clk`` to ``s_axil_rdata[0]``
     - 771
     - 566
     - 447
   * - ``s_axis_tone_tdata[0]`` setup, hold
     - -308, 383
     - -265, 308
     - -237, 273
   * - ``s_axil_araddr[0]`` setup, hold
     - 65, 417
     - 16, 329
     - -8, 276

The setup and hold values are counted from the clock at the block's pin, so
they hold the insertion delay. For example at SS ``s_axis_tone_tdata[0]``
may arrive 308 ps after the ``clk`` edge at the pin, and must then stay for
383 ps. A top whose tree clocks the block's pin early by the block's
insertion, as it would clock a flop with that insertion, meets both. As a
cross-check, the flat block at SS, read with the same SPEF and constraints
and with no derate and no driving cell, gives 729.7 ps from ``clk`` to
``m_axis_result_tdata[0]`` at the 5 fF load, against 729.2 ps in the model.

Parasitics
----------

ASAP7 has one set of extraction rules, so a single extraction stands for SS,
TT and FF alike, with nominal wires at every corner. On rel1 the SPEF equals
the one that sign-off extracts for each corner, apart from its date line.

Constraints
-----------

Each mode's SDC is read on the final database with all three corners loaded
and written back by ``write_sdc``, so every port budget becomes a number
with a ``-reference_pin``, the register nearest the mean clock arrival at
all three corners. It keeps the board assumptions (``BUFx2_ASAP7_75t_R`` on
every input, 5 fF on every output), the clock uncertainty, the derates and
the reset exceptions. The pin names are the block's own, so the top must
add the instance path before it uses them. The written file has no
comments, and the reasons for its exceptions stand in the block's
constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``).

Spare map
---------

The spare map is generated from the final database by ``make spare-map``.
It lists every spare group with its position, cells and flop clock leaf, and
the spares that the A1 map of that database takes. The committed copy is
from rel1 and must be generated again on the final database.
