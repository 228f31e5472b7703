=====================================================
rel17: prefix adders in kept joins, rounding taps
=====================================================

Run rel17 lays out the RTL of commit dfab8e5: rel11's RTL with the lobe
rule's flags cleared at every pass start, every butterfly add and the noise
floor total as a Sklansky adder whose joins are ``prefix_join`` instances
that synthesis keeps, and the reciprocal's rounding taps for A1. It is
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a new clone with an
empty build folder, started at 14:00 and fast-forwarded during placement to
408b3e5, which changes only tests, records, the A1 map and the Makefile's
equivalence list, so no stage was rebuilt. Until 14:20 it shared the
machine with run rel16 at a lower priority, and CI run ci30 ran beside its
synthesis and placement.

Synthesis and placement
=======================

Synthesis gave a cell area of 25,510.7 um2 (rel11 25,440.1 um2) and a
planned utilization of 53.8%. Each kept join maps to one AO21 cell. After
placement repair and legalization the worst endpoints are twiddle
multiplier sums, and the butterfly has room everywhere::

   u_transform.u_multiplier_1.real_sum_q[32]   -0.72 ps
   u_bin_power.square_sum_2[89]                -0.47 ps
   u_transform.u_multiplier_2.real_sum_q[31]   -0.07 ps

.. list-table:: Worst setup slack after placement, SS, placement parasitics
   :header-rows: 1

   * - endpoints
     - rel11 (ff81a38)
     - rel16 (7154215)
     - rel17 (dfab8e5)
   * - butterfly first stage
     - +2.7 ps
     - +4.3 ps
     - +318.3 ps
   * - butterfly second stage
     - +3.4 ps
     - +9.8 ps
     - +349.5 ps
   * - butterfly part sums
     - -0.4 ps
     - +38.7 ps
     - +354.9 ps
   * - noise floor total
     - not read
     - +44.4 ps
     - +49.7 ps
   * - whole block
     - -0.44 ps
     - -0.61 ps
     - -0.72 ps

The A1 map on the placed database takes ten rounding taps and five nets of
the divisor's mux as sources (scripts/a1_map.tcl of 408b3e5): 15 spares
and 15 moved flop pins, 30 gates, and no spare input on ``load``. The hold
plan would take 32. The sticky flag maps to 10.

Tree and global route
=====================

The tree stage repaired setup from -123.9 ps to -22.4 ps, on one endpoint
(``u_combiner.out_metric[25]``), and its hold repair put in 2,991 buffers
and left -20.79 ps of setup (TNS -163 ps), against -2.72 ps and 3,225
buffers on rel11.

Global route had no overflow (M2 32%, M3 28%). Its repair took setup from
-67.3 ps to -35.9 ps, again on ``u_combiner.out_metric[25]``, the metric
sum's final add behind four carry-save levels in one cycle (a path of 22
cells at the tree stage). The hold repair found 995 endpoints, put in only
2 buffers and left 22 endpoints under its margin, limited by setup; after
legalization the stage read -44.74 ps of setup (TNS -4.88 ns) and
-34.16 ps of hold. rel11 read -29.82 ps and -1.93 ns here, after 656 hold
buffers::

   [INFO RSZ-0046] Found 995 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Hold padding: 22 endpoints under 10 ps, 0 padded with 0 buffers, 22 limited by setup

The kept rounding taps show as one-pin nets (RSZ-0104), as intended.

Detailed routing and extraction
===============================

Detailed routing ended with 0 violations and the antenna check with 0. The
extracted routed layout, as the post-route stage reads it before its first
round (``5_eco_before.rpt``):

.. list-table::
   :header-rows: 1

   * - routed, extracted
     - rel11
     - rel17
   * - setup WNS
     - -27.34 ps
     - -26.08 ps
   * - setup TNS
     - -950.1 ps
     - -246.7 ps
   * - hold
     - -13.29 ps
     - -15.82 ps (profile macro write data)
   * - worst slew
     - 374.6 ps
     - 2,085.7 ps

The slew is new. Synthesis leaves one TIELO for the whole block, and the
kept joins read their constant bits through it (bit 1 of the three part-sum
adders, whose carry word has a constant low bit, and the top bits of the
floor total), so that net reaches across the core::

   u_transform.u_butterfly.g_part_sum[2].u_adder.g_level[0].g_bit[1].g_join.u_join/_0_/A2  320.00 2085.72
   u_noise_estimator.u_floor_adder.g_level[0].g_bit[33].g_join.u_join/_0_/A2               320.00 1534.63

Repair does not buffer a tie net, so the post-route stage will not mend it
and the sign-off's electrical check will fail on these nine pins. Commit
5c59ab6 gives each TIELO load a tie of its own after global placement
(60 ties on rel17's global placement); rel17 itself was built before it.
On rel17's routed database the same has to be done by a post-route ECO.

Not yet run
===========

The post-route stage started after routing and was still running when this
record was written; the final database, sign-off, the project's own checks
and A1 had not run. Scratch syntheses with more prefix adders (record
adders1) did not help the metric sum within the utilization bound.
