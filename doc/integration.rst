=========================================
Basslet-PRACH detector: integration notes
=========================================

The SoC carries two instances of ``prach_detector``. Each is one flat hard
block in ASAP7, a die of 292.896 x 196.830 um with its own power grid up to
M9, and this note gives what the top must provide around it and what it
gets in the hand-off. Ports, registers and their behaviour are in the
interface specification, and the function is in the specification.

Figures from a layout name the run they come from. The released layout is
that of run rel5, one ``make signoff`` from a clean clone at commit ee0af86
(RTL of 1711990), which built A0 with its post-route repair and then A1 on
A0's final database.

Pins
====

Every signal pin has a flop at the boundary (the input readies after an AND
with their domain's synchronized reset), and the pins sit on the edge
that faces the logic they serve. The budget is the time the top may use
outside the block, counted from the mean arrival of the port's clock at the
block's flops, and it holds in both directions (input delay outside, and
output delay outside). Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R``
and outputs with a 5 fF load.

.. list-table:: Pins of rel5's database
   :header-rows: 1

   * - edge
     - ports
     - pins
     - clock
     - budget outside the block
   * - west
     - tone stream (``s_axis_tone_*``)
     - 75 on M4, y 176.3 to 183.4 um
     - ``clk``
     - 355 ps
   * - east
     - results (``m_axis_result_*``)
     - 67 on M4
     - ``clk``
     - 490 ps
   * - east
     - AXI4-Lite (``s_axil_*``)
     - 94 on M4
     - ``axi_clk``
     - 890 ps
   * - south
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - 4 on M5
     -
     - see Clocks and Resets
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34 on M5
     - shift
     - 4 ns of the 10 ns shift period

The 161 east pins lie between y 88.3 and 103.7 um, and the 38 south pins
between x 98.4 and 147.4 um. The tone extraction block is expected to abut
the west edge and the scheduler to sit across the cluster, which is why the
result budget is the larger one. In functional mode the scan pins are timed
against ``clk`` with half its period each way, because the functional
constraints give them no other budget.

Clocks
======

``clk`` (888.9 ps) and ``axi_clk`` (1777.8 ps) come from one source at the
top. ``axi_clk`` is ``clk`` divided by two, with rising edges aligned at the
block's pins, and the block times every path between the two as an ordinary
synchronous path. The top must therefore balance the two clocks to the
block's pins as it would balance two branches of one tree. There are no
asynchronous clocks.

Inside the block ``clk`` enters at the middle of the south edge and runs a
trunk to the centre before the tree fans out. ``axi_clk`` has its own small
tree in the east strip.

The paths between the two clocks tolerate a small offset between the
clocks at the pins, which the top's balance must stay within. If
``axi_clk`` arrives late by some amount, the hold slack of the
``clk``-to-``axi_clk`` paths and the setup slack of the ``axi_clk``-to-``clk``
paths shrink by that amount. If it arrives early, the other two shrink.

.. list-table:: Worst paths between the clocks, rel5 A0 (ps)
   :header-rows: 1

   * - paths
     - setup slack, SS
     - hold slack, SS / TT / FF
   * - ``clk`` to ``axi_clk``
     - 201.5
     - 20.9 / 18.3 / 14.1
   * - ``axi_clk`` to ``clk``
     - 331.5
     - 91.9 / 52.8 / 28.2

In A0, ``axi_clk`` may therefore arrive at most 14 ps after ``clk`` at the
pins (the hold of the occasion drop counter, ``u_axil_regs.u_occasion_drops``,
at FF) and at most 28 ps before it (at FF, the hold of a context table bit
into the root sequencer's copy of its entry). The slacks already hold the
8 ps hold uncertainty. They are printed by ``make crossing-margins``
(OpenSTA on the final database with its extracted parasitics and the
functional constraints, one corner a session).

In A1 the sticky flag's flop (``spare_10_3_flop0``) samples the overflow
count bits straight from the ``clk`` domain, and that path has 4.4 ps of
hold at SS (9.5 ps at TT, 11.5 ps at FF) on rel5's A1 database, so A1
allows at most 4 ps of late ``axi_clk``. Its early margin is 28.6 ps at FF.
A top that keeps ``axi_clk`` between 28 ps early and 4 ps late at the pins
serves both revisions.

Resets
======

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low and asynchronous at the pins. Each enters a two-flop
synchronizer whose flops have no asynchronous reset, so a reset pulse must
stay low for at least two cycles of its own clock. Assertion and release
both reach the logic two cycles of that clock after the pin changes. The
input readies are their flops gated by the synchronized reset, so that they
fall in the cycle before the logic is reset and no transfer is taken at the
edge at which it is. The raw pin drives nothing but the synchronizer. The pins are timed only into
their synchronizers, within one period of their own clock.

Either reset may be applied alone, and the interface specification gives what
each domain does while the other is in reset. In scan mode (``test_mode``
high) both synchronizers are bypassed, so the reset pins drive the logic
directly.

Power
=====

The block's supply pins are its M9 straps (``VDD`` and ``VSS``). The SoC's
bumps sit directly over the block's own M9, with no on-die grid level
between, so the block takes the whole on-die share of the static drop, 2%
of each rail, and the top's grid adds nothing under the block. The
specification's Drop budget section shares it out among the block's grid
levels.

Each rail has 24 bumps on a 50 um grid, six columns by four rows, with VSS
offset by 25 um in both directions from VDD and the whole array centred on
the die. VDD starts at (8.948, 10.915) um and VSS at (33.948, 35.915) um.
Each bump has a 16 um pad, and the drop analysis feeds the rail where the
middle of a pad of that rail crosses the rail's M9 straps, one point per
strap and pad (64 per rail on rel5's grid). Feeding every strap along its
whole length would read well under 1% and say nothing about the real feed.

The sign-off analysis of run rel5 reads 1.903% on VDD (13.3 mV) and 1.921%
on VSS (13.4 mV), worst at a register file of bank set B (bank 2 at 123.2,
112.4 um), at 173.5 mW in all. The margin to 2% is small, so a top that
moves a bump of either rail, or feeds the block through a grid level of
its own, must analyse the drop again with its own feed.

SRAM power in the analysis is 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW
for each 64x64 register file and the 128x64 noise map.

Routing over the block
======================

Signals inside the block use M2 to M7, and power uses M1, M2, M5, M6, M8 and
M9. One third of the M7 tracks is left to the top's antenna-data buses, as
evenly spaced north-south bands over the whole block that hold no block wire.
A band is 3.6 um wide every 10.8 um (two pitches of the block's M5 straps),
placed midway between strap pairs so that no power via lands in it. On
rel5's database there are 27 bands, 33.7% of the core width, and no block
wire or via lies in them (``make check-m7``). The top may route north-south on M7 inside the bands. M8 and M9 are the
block's power mesh (2 um straps 1 um apart), so the top routes nothing over
the block on them.

Scan
====

Every flop is a scan flop in one of 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), with lockup latches where a chain passes between the two
clock domains. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` high. Capture uses the functional clocks. The spare flops are
in the chains too, so the chain lengths are the same in A0 and A1.

Spare cells
===========

The block holds 94 spare groups on a grid of about 25 um, each with NAND2,
NOR2, two INV, XOR2, AOI22, AO22, two scan flops and a TIELO that ties
every spare input. The spare map (generated by ``make spare-map``) lists
each group with its position, cells and the clock leaf of its flops, and
the spares that the A1 map of the same database takes. On rel5's final
database every one of the 94 groups has both flops on an ungated leaf, and
A1 takes 21 spares. The rounding change takes 12 from groups 7_3, 8_2,
8_3, 8_4, 9_3 and 9_4 around the reciprocal, and the sticky flag takes 8
from group 10_3 (one of its flops among them) and an AO22 from group 11_3,
near the status register. A later metal fix can use any other spare, and the map says
which leaf a spare flop would be clocked from.

Revision A1
===========

A1 is a metal-only respin of A0. Its cells, their places, the clock tree,
every layer below V0 and the pins are A0's, so the abstract, the pin
positions and the port budgets do not change. Only the routing on M1 and
above and the logic behind two registers differ.

.. list-table:: What A1 changes at the ports and registers
   :header-rows: 1

   * - where
     - A0
     - A1
   * - ``STATUS`` bit 24 (0x80)
     - reserved, reads 0
     - ``overflow_sticky``, set by every overflow event, cleared by a read
       of STATUS, with the set winning in the same cycle
   * - metric and noise fields of a result word
     - the noise reciprocal's mantissa truncates
     - it rounds to nearest, which changes the low bits of some metrics
   * - pins, budgets, reset values, clocks
     - as above
     - unchanged

A1's own views are therefore needed only for timing, the netlist, the
parasitics and the GDS. In rel5 its models agree with A0's to 0.5 ps on the
arcs of the table under Timing models (``axi_clk`` to ``s_axil_rdata[0]`` at
SS 714.5 ps against 714.3, ``s_axil_araddr[0]`` hold 394.2 ps against
393.8), and the clock insertion figures differ by 1 ps at most.

A1 is signed off by the sign-off command in run rel5, on A0's final
database of the same run: all 28 checks that apply pass, among them
equivalence with the patched RTL, the frozen checks (no cell added, moved
or resized, clock tree and base layers unchanged, 45 cells with changed
inputs, each listed), routing, DRC, LVS and gate-level simulation, and the
base-layer XOR of ``make check-a1-xor`` finds no difference on the 16
layers below V0. The rounding change takes 30 gates (12 spares and 18
rewired cells) and the sticky flag 10 (9 spares and one rewired cell). The
A1 column of the README's table gives its figures.

Hand-off views
==============

``make views`` writes the views of A0 into ``build/views/a0/`` and those of
A1 into ``build/views/a1/``. The A0 set comes from the A0 final database
(``A0_FINAL_ODB``, by default ``build/flow/6_final.odb``) and the A1 set
from the A1 ECO's database in ``build/flow_a1``. ``make views-set
VIEW_FLOW_DIR=... VIEW_NAME=...`` writes one set from any flow folder. The
views are built, never committed, and each set comes from one final
database only.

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
   * - ``prach_detector_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - ``extract_parasitics`` with the kit's extraction rules
   * - ``prach_detector_func.sdc``, ``_shift.sdc``
     - interface constraints
     - ``write_sdc`` after the mode's constraints are read on the final
       database

The current sets come from run rel5: A0's from its final database, which
passed sign-off, and A1's from the A1 database built on it (``make -j 2
views`` in rel5's build, about 5 minutes a set).

Layout and netlist
------------------

The SRAMs and register files have no layout in the kit, so the GDS holds
their 21 instances as empty cells, and the top's stream-out must merge real
macro layouts in their place. The netlist instantiates them by their kit
names (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_64x64`` and
``fakeram7_128x64``).

Abstract
--------

The abstract is 292.896 x 196.83 um with the signal pins on M4 and M5 at the
edges, and ``VDD`` and ``VSS`` as the M9 straps. Every other shape of the
block on M1 to M9 is an obstruction, drawn as it is rather than as a whole
layer, so the top can route on M8 and M9 between the straps. On M7 the
database holds the reserved bands as obstructions for the block's own
router. For the abstract they are turned inside out: the bands are left
open and the M7 between them is one obstruction per gap, so the top's
router can use the bands and nothing else on M7. The cells' implant layers
(``LVTN`` and the like) are listed as obstructions too, which a router
ignores. The abstract carries no antenna data, so nets that the top joins to
the block's pins are checked for antennas in the top's full GDS only.

Timing models
-------------

Each model is written in the functional mode (``scan_en`` and ``test_mode``
at 0), with propagated clocks and the extracted parasitics, from the
functional interface constraints without their driving cells. With a driving
cell, ``write_timing_model`` would count its delay into every arc, the clock
arcs too, and the top would count its own drivers again. Each corner is
written in a session of its own, because with several corners loaded the
fast model gets the slow clock-to-output and hides hold misses at the top.
The command also sets the port delays, the port loads and the derates
aside, so the arcs are the block's nominal delays at the corner, without the
5% OCV derate and without the SRAMs' 10%. The top must derate the block's
instance itself.

A model holds, for each clock, its earliest and latest insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``), setup and hold of each
input against its clock pin as single values, and clock to output for each
output as a table over the output load. Input slew is not an axis, so input
checks are for a sharp edge at the pin. Clock to output is the latest path
only, and the top uses it for hold too, which is optimistic where an output
also has a faster path. Shift mode has no model, and the scan ports at the
top are timed from the shift SDC. The models carry no power and no slew or
capacitance limits, and their ``area`` is not the footprint, which is the
size in the LEF.

The SRAMs' Liberty models are typical only and serve all three corners, so
any figure that rests on them is an estimate. In functional mode no port
reaches an SRAM data pin and no SRAM output reaches a port (checked on the
rel1 database), so the SRAM models shape the block's internal timing, which
sign-off judges with the 10% derate, and none of the port arcs.

Some arcs of rel5's A0 views (ps, output arcs at 5.76 fF, rising output):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk`` insertion, earliest to latest
     - 458 to 555
     - 355 to 434
     - 294 to 371
   * - ``axi_clk`` insertion, earliest to latest
     - 503 to 584
     - 387 to 450
     - 317 to 371
   * - ``clk`` to ``m_axis_result_tdata[0]``
     - 655
     - 494
     - 400
   * - ``axi_clk`` to ``s_axil_rdata[0]``
     - 714
     - 536
     - 431
   * - ``s_axis_tone_tdata[0]`` setup, hold
     - -337, 379
     - -276, 304
     - -239, 261
   * - ``s_axil_araddr[0]`` setup, hold
     - -353, 394
     - -282, 308
     - -236, 255

As a cross-check on route3's views, the flat block at SS, read with the
same SPEF and constraints and with no derate, gave 681.2 ps from ``clk`` to
``m_axis_result_tdata[0]`` at 5 fF without the driving cells, against about
677 ps in that model, and 730.7 ps with them. The driving cell on the clock
port alone would thus have added about 50 ps to every arc of this block.
This cross-check was not repeated on the views of rel4 or rel5.

The setup and hold values are counted from the clock at the block's pin, so
they hold the insertion delay. For example at SS ``s_axis_tone_tdata[0]``
may arrive 337 ps after the ``clk`` edge at the pin, and must then stay for
379 ps. A top whose
tree clocks the block's pin early by the block's insertion, as it would
clock a flop with that insertion, meets both.

Parasitics
----------

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction, with nominal wires at every corner. They are named by corner so
that the top can read each with ``read_spef -corner``.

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
