=====================================================
adders1: prefix adders that synthesis keeps
=====================================================

Run rel11 missed setup by 28.63 ps at SS on three 25-bit first-stage adds
of the radix-4 butterfly and on ``u_noise_estimator.floor_total[33]``.
Synthesis had mapped each as a ripple of majority gates, because its delay
model has no wires and a ripple meets the 888.9 ps period there. The first
attempt (222d84b, run rel13) kept the whole carry word of every Sklansky
level and raised the planned utilization to 54.2%, over the floorplan
check's bound (CI run ci27). These runs looked for a structure that holds
and costs little.

The butterfly alone
===================

The butterfly was synthesized alone with the flow's synthesis settings
(``CORNER = WC``, LVT RVT SLVT, ABC at 888.9 ps, no adder map) and a clock
on its ports, in a scratch folder, and timed without wires.

.. list-table::
   :header-rows: 1

   * - adds
     - area (um2)
     - first stage slack (ps)
     - second stage
     - part sums
   * - ripple (rel11)
     - 725.0
     - 469.7
     - 396.1
     - 394.6
   * - Sklansky, whole level words kept (222d84b)
     - 900.2
     - 494.2
     - 435.5
     - 416.2
   * - Sklansky, each join net kept (7154215)
     - 769.1
     - 537.3
     - 471.7
     - 479.9
   * - Brent-Kung, each join net kept
     - 755.0
     - 503.5
     - 431.6
     - 410.2

Keeping whole words turns every passed-through bit into a buffer, which is
where 222d84b's area went. Commit 7154215 kept only the join nets and also
used the adder for the 35-bit floor total.

Run rel16
=========

Run rel16 (7154215) planned 53.8% utilization and passed CI (ci29), but at
placement the worst first-stage add had only 4.3 ps (rel11 2.7 ps), and
its path still ran through eleven majority gates in a row::

   butterfly_point[150]/QN  NOR2 INV MAJx2 x 11  OR3 NAND2
     -> g_add[4].u_first.g_level[3].g_bit[15].g_join.joined
     AO21 INV MAJx2 x 3 XOR2 -> first_real[72]/D      830.9 ps, slack 4.3 ps

A kept net only stays in the netlist. The mapper still rebuilds the logic
that reads it from the adder's inputs, and a ripple meets its own target.

Joins in a kept hierarchy
=========================

Commit 07bf5ff makes each join a ``prefix_join`` instance with
``keep_hierarchy``, so the mapper sees it as a black box. Timed without
wires in the block's synthesized netlist:

.. list-table::
   :header-rows: 1

   * - commit
     - cell area (um2)
     - first stage
     - second stage
     - part sums
     - floor total
   * - ff81a38 (rel11, ripples)
     - 25,440.1
     - 93.1 ps, 24 cells
     - 100.7 ps
     - 106.2 ps
     - 72.2 ps
   * - 222d84b (rel13, words kept)
     - 25,643.2
     - 153.1 ps, 24 cells
     - 159.4 ps
     - 217.4 ps
     - 165.4 ps
   * - 7154215 (rel16, join nets kept)
     - 25,516.8
     - 126.0 ps, 23 cells
     - 123.7 ps
     - 154.7 ps
     - 142.5 ps
   * - 07bf5ff (joins in modules)
     - 25,501.1
     - 457.6 ps, 11 cells
     - 480.0 ps
     - 449.9 ps
     - 276.7 ps

The ripples are gone and the area is 61 um2 over rel11's, which keeps the
planned utilization under the bound. ``check-rtl-equiv`` proves the
butterfly and the noise estimator equal to their versions at ff81a38, and
the RTL bench passes. After placement, run rel17 gives the butterfly
+318 ps and more (runs/rel17.rst).

Other wide adds
===============

At rel17's global route the worst endpoint was ``u_combiner.out_metric[25]``
(-35.9 ps after repair), the metric sum's final 27-bit add behind four
carry-save levels in the same cycle. Two scratch syntheses of dfab8e5 with
more adds as ``prefix_adder`` were timed without wires (not committed):

.. list-table::
   :header-rows: 1

   * - adds changed
     - cell area (um2)
     - metric sum
     - combiner products
     - bin power totals
     - twiddle products
   * - none (dfab8e5, rel17)
     - 25,510.7
     - 50.8 ps, 25 cells
     - 73.1 ps
     - 83.9 ps
     - 67.8 ps
   * - metric sum
     - 25,552.0
     - 41.4 ps, 19 cells
     - 106.5 ps
     - 111.4 ps
     - 108.0 ps
   * - metric sum, eight 44-bit products, two 48-bit totals
     - 25,631.7
     - 103.3 ps, 19 cells
     - 365.8 ps
     - 359.3 ps
     - 161.7 ps
   * - as above, with the butterfly's second stage and part sums as plain adds
     - 25,643.4
     - 108.8 ps, 19 cells
     - 365.8 ps
     - 359.3 ps
     - 181.4 ps

The mapper takes a kept join's output as a fresh input and its input as an
output with the whole period, so the carry-save levels in front of the
metric adder were mapped for area and the path got slower. Paths that the
change did not touch also move by 30 ps and more between syntheses. The
third row would raise the planned utilization by about 0.27 points to
54.1%, over the floorplan check's bound of 54.0%. Giving the butterfly's
second stage and part sums back to plain adds, which had over 300 ps at
rel17's placement, did not pay for it (fourth row: the mapper spent more
area on them). None of it was kept.
