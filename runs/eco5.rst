eco5: clock balancing by size on tree6's routed layout
======================================================

Run tree6 showed that the tree stage holds ``clk`` to 37.3 ps on its own
placement estimate, while the routed and extracted layout reads 75.0 ps.
eco5 tried the fifth attempt at the register skew target on a copy of
tree6's routed database, in a scratch work area with the ECO stage's clock
part of commit 18c7857. It ran the clock part twice, each with its detailed
route and a new extraction, at four threads, and stopped before the data
repair.

Cause
-----

A timing session on tree6's tree database (placement estimate, clock wires
on M5) and on its routed database (extracted) gives, per group of
registers, how far the extracted arrival lies from the estimate. The shift
is nearly the same for every register of a group (standard deviation 0.3
to 8.0 ps inside a group), but it differs between groups, from -54.4 ps at
the correlator's job gate to -14.0 ps at detection-list entry 13. Tracing the clock cells from the
port to the gates puts the difference on the long wires above the gates
and on the gated trees below them. Inside one leaf the registers stay
within 6 ps of the leaf's mean.

A different wire value in the estimate does not remove it. With the clock
wires on M6 or M7 the group shifts still spread as widely (standard
deviation 7.0 and 7.1 ps against 8.1 on M5), and global-route parasitics
on tree6's global route did no better (8.5 ps, -63.2 to -25.7 ps). The tree therefore has to be
balanced again on the extracted layout.

Fix
---

Delay buffers on the routed layout had failed before (trial eco3), since
the timer has no parasitics for a new net until it is routed. Resizing has
no such gap: a resized cell keeps its nets, and the extracted parasitics
stay on them. The clock part now tries every buffer and clock gate of a
tree, from the top down, at each size of its family, and keeps the size
that brings the clock pins below it closest to the clock's median arrival
(the worst deviation of any pin), within a slew limit at TT. The
registers' and macros' arcs are switched off during the tries, so that a
try times the clock tree only; 2,000 tries take about a minute.

A probe on one leaf buffer of the job gate (nine registers) shows the range
that sizes give::

   BUFx24 mean 540.4 slewTT 25.5    BUFx6f mean 540.9 slewTT 35.6
   BUFx16f mean 536.3 slewTT 26.2   BUFx5 mean 551.2 slewTT 40.9
   BUFx12f mean 534.5 slewTT 27.5   BUFx4 mean 559.5 slewTT 47.4
   BUFx8 mean 546.4 slewTT 33.2     BUFx2 mean 573.1 slewTT 77.9

Results
-------

eco5 ran its first round with a 12 ps window and a 45 ps slew limit, and
its second with the committed values of 10 ps and 50 ps. The ECO log::

   ECO: clock balancing, 81 of 1269 tree cells resized, 1969 sizes tried in 53 s
   ECO: clock, 0 router violations (changed nets routed), 0 after routing
   ECO: clock balancing, 54 of 1269 tree cells resized, 2031 sizes tried in 86 s
   ECO: clock2, 0 router violations (changed nets routed), 0 after routing

``make check-clock-tree`` on the second round's routed and extracted
database::

   CLOCK_TREE clk: 9646 register clock pins, insertion 568.1 / 587.6 / 606.2 ps (min / mean / max), skew 38.1 ps (limit 44.4)
   CLOCK_TREE clk: 29 macro clock pins, insertion 572.0 to 594.3 ps, skew 22.2 ps, -15.5 to +6.7 ps from the registers' mean (limit 44.4)
   CLOCK_TREE axi_clk: 1071 register clock pins, insertion 594.3 / 604.0 / 621.7 ps (min / mean / max), skew 27.3 ps (limit 88.9)
   CLOCK_TREE PASS

.. list-table:: ``clk`` register arrival at SS (ps)
   :header-rows: 1

   * - database
     - min / mean / max
     - skew
     - setup WNS
     - worst hold
   * - tree6 routed, extracted
     - 537.9 / 582.8 / 612.8
     - 75.0
     - -7.00
     - -14.90
   * - round 1, predicted on the old wires
     - 557.8 / 583.3 / 601.6
     - 43.8
     - 0.00
     - -14.72
   * - round 1, routed and extracted
     - 559.1 / 584.6 / 603.9
     - 44.8
     - -3.23
     - -17.15
   * - round 2, predicted on the old wires
     - 565.4 / 585.6 / 603.9
     - 38.5
     - -7.94
     - -14.43
   * - round 2, routed and extracted
     - 568.1 / 587.6 / 606.2
     - 38.1
     - not read
     - not read

The prediction held to about 1 ps in both rounds. No register clock pin
was over 60 ps at TT after either round. Not run in eco5: the data repair,
the final stage, sign-off and the project's own checks other than the
clock tree check. The full stage ran in run rel6 (runs/rel6.rst).
