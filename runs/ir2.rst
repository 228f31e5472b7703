============================================================
ir2: power grid for the macro currents, bumps centred
============================================================

rel1 read a static drop of 10.83% on VDD and 15.23% on VSS against 2%, worst
at the register files of bank set A, and its DRC run found M6.W.2 205 times
and V7.M7.EN.1 50 times in the stacked vias from M5 to M8. Each trial below
rebuilt the grid with ``flow/pdn.tcl`` on a copy of rel1's ``6_final.odb``
with the supply wires and pins removed (signal wires left as they were, so
shorts were not judged), regenerated the feed points with
``scripts/bump_points.tcl`` and ran::

   signoff run <config with those points> --only power,ir --out <trial>/so -D flow=<trial>/flow -j 4

Cause
=====

The power report of the first trial shows where the current goes. The drop
analysis adds the specification's SRAM figures to the macros' own Liberty
power, so the 21 macros draw 140.2 of 174.9 mW (a register file 7.69 mW) and
the standard cells only 34.7 mW. The current map of trial t3 showed the rest:
the analysis feeds each M4 bar of a macro at the macro's middle, and over
bank set A the macro grid's M5 straps at 79.28 and 81.98 um lay in an M7 band,
where pdngen puts no stack. Each bar ran 1.7 um to the one strap with stacks,
and the whole register file (11 mA) went up through four stacks of seven
cuts::

   M4,82.9660,113.1360,M4,84.6780,113.1360,9.140e-04
   VIA56_7_1_78_78 x=84678 4

The M6.W.2 markers came from the M8 strap's 1.6 um height reaching the M6
pad of the stack.

Fix
===

M8 and M9 are 2 um straps 1 um apart (their width and spacing limits), VDD
and VSS alternating, with M6 moved into the gaps between M8 straps (6 um
pitch) so that no stack pad meets an M6 strap. The stack from M5 to M8 is
limited to seven rows (M6 pad 0.522 um). Each macro has its own grid of
0.408 um M5 pairs, started 0.1 um east of each M7 band at a quarter (register
files) or a third (SRAMs) of the band pitch, with eight V4 cuts a bar and
stacks of 7 x 6 cuts. The bumps are 6 x 4 per rail, centred on the die. The
grid-building step prints its cuts (trial t7)::

   PDN: VDD cuts V1 1955569 V2 38433 V3 25622 V4 55566 V5 24942 V6 22652 V7 22692 V8 470016
   PDN: VSS cuts V1 1952159 V2 39378 V3 26252 V4 56674 V5 26284 V6 23936 V7 24026 V8 477081

and ``scripts/check_m7.tcl`` on t7 reads ``M7 PASS``.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
     - worst at
   * - rel1
     - M8/M9 1.6 um every 21.6 um, 24/15 bumps
     - 10.83%
     - 15.23%
     - set A register files
   * - t3
     - M8/M9 2 um every 6 um, M5 over macros 0.12 um every 2.7 um, 24/24 bumps
     - 5.09%
     - 4.84%
     - set A bank 2 (35.6 mV)
   * - t6
     - macro M5 pairs 0.504 um aligned to the bands
     - 2.61%
     - 2.75%
     - clock buffer beside set A (18.3 mV)
   * - t7
     - as t6 with 0.408 um macro straps (M5 width limit)
     - 2.61%
     - 2.76%
     - clock buffer beside set A (18.3 mV); set A bank 0 16.2 mV

DRC
===

A DRC of the grid alone was run with the kit's KLayout deck on a stream of
the power nets (DEF written without cells or signal wires, streamed with the
platform's layer map). On rel1's grid that stream showed M6.W.2 972 times
and no V7.M7.EN.1, so it counts differently from sign-off; the AUX.2 classes
(V4 to V7, tens of thousands) appear on rel1's grid as well and are taken to
come from the test stream. On t7 it shows no M6.W.2, no V6 or V7 spacing or
enclosure marker, and no M5.W.2 (t6's 0.504 um straps had 160), but M4.W.3
17,372 times: the M4 pads of the V4 arrays on the macro bars are 0.408 x
0.096 um. Whether the bars in the macros' own layout cover them was not
checked.

Not done
========

IR is still 0.61 and 0.76 points over the limit. No sign-off ``drc`` run on
a full GDS, no rerun of placement and routing with the new grid (signal
tracks on M5 over macros and on M6 change), and no check that the macro
straps leave the macros' M4 pins reachable. ``check-power-sources`` was not
run against a flow database built by ``make``.
