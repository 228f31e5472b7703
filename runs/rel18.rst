===========================================
rel18: the lobe rule and the two-stage sum
===========================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=11`` in a new clone at
02dd752 (RTL e5da7b1), build folder under /var/cache. The case files were
brought to 1681f94 in the clone before the sign-off step; they change no
input of the flow.

What changed against rel17
==========================

- RTL: the lobe rule by ratio and source with late bins (1cdc1cc,
  e5da7b1, record lobes1), and the combiner's eight-term sum in a
  carry-save stage and a carry-propagate stage (e5da7b1).
- Flow: each TIELO load gets its own tie after global placement
  (5c59ab6), so the kept adder joins no longer share one tie net.

Stages
======

Synthesis and floorplan took 7 minutes, and the planned utilization reads
53.8% (29,911 um2 over 55,554 um2). Placement ended at 20:41, 35 minutes
after the start, against 66 minutes in rel17. The placement log read:

.. code-block:: text

   [INFO RSZ-0042] Inserted 60 tie TIELOx1_ASAP7_75t_L instances.
          0* |    6930 | ... | -384.121 | ... | u_sequencer.entry_table\[12\]$_DFF_P_/D
       final |    6930 | ... |    0.034 | ... | u_transform.u_multiplier_3.imag_sum_q\[18\]$_DFF_P_/D

After the tree stage setup read -1.69 ps (rel17 -20.79 ps), so the
combiner's sum is no longer the limit. The global route has no overflow.
Its repair took setup from -74.84 ps to +0.088 ps, and hold repair then
left -39.71 ps (TNS -636 ps) in the re-estimate. Detailed routing ended
with 0 violations at 21:51.

Routed, extracted, before the post-route stage (reports/5_eco_before.rpt):

.. code-block:: text

   wns max -58.36
   tns max -177.79
   worst slack min -35.75
   u_correlator.u_generator.ref_cos[11]$_DFFE_PP_/D ... -58.36 (VIOLATED)
   24 slew violations

The worst path runs from the ZC generator's phase register (fanout 39)
through two buffer levels and an inverter whose output slew reads 160 ps
into the cosine table's mux tree. The slew violations (0.385 ns at most)
sit on the correlator's read address nets. The post-route stage fixed
both: after its repair round setup read -0.46 ps on one endpoint, and
after the hold round 0.00 ps with hold at +10.00 ps. The extracted layout
then read +4.00 ps before round three and +2.30 ps before round four,
both under the stage's own margin of 5 ps, with 0 slew or capacitance
violations, so both rounds ran. Every round routed with 0 router
violations.

Sign-off
========

The first A0 sign-off run failed only in two checks, each on a row of
``signoff/pending`` under which nothing failed any more
(``prach_detector:slack`` and ``prach_detector:gatesim``, "remove the
row"). The rows were removed (371e64d) and the run repeated on the same
databases with ``--record`` (``build/signoff/full2``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 1690 s
   SIGNOFF PASS prach_detector: 27 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults, record

``lock`` reads not applicable because the clone has no lock folder beside
it; the configuration includes the locked limits, and ``signoff lock``
passes in the checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - rel17 (routed, before the post-route stage)
     - rel11 (final)
     - rel18 (final)
   * - setup at SS
     - -26.08 ps
     - -28.63 ps
     - +3.04 ps (TT +98.9, FF +148.0)
   * - hold (SS, TT, FF)
     - -15.82 ps at SS
     - +10.2, +12.4, +10.0 ps
     - +10.6, +11.0, +10.0 ps
   * - gate-level simulation
     - not run
     - 12 of 24 fail
     - 24 of 24
   * - largest slew
     - 2.09 ns (TIELO net)
     - passes
     - passes
   * - cells placed, area
     - 
     - 102,072
     - 103,923, 14,863 um2
   * - IR drop, worst rail
     - 
     - 1.931%
     - 1.920% (13.4 mV)
   * - power at TT
     - 
     - 175.7 mW
     - 175.8 mW (macros 140.2 mW, estimates)
   * - ``clk`` register skew (own script)
     - 
     - 46.7 ps
     - 36.0 ps (limit 44.4)

Every own check of ``make own-checks`` passed on the final layout: the RTL
equivalences, power feed points, scan flush (16 chains of 714 and 715
flops), four-state reset, bin_power's clock gate, SLVT share (8.6%),
floorplan (planned 53.8%, placed 51.0%), A1 map (rounding 30 gates,
sticky flag 10), spare groups (94 complete, largest gap 24.2 um), M7 bands
(33.7% of the core width) and the clock trees.

A1
==

``make signoff-a1`` built A1 on the final database: the patched RTL's
synthesis, the A1 ECO stage (rounding patch on 15 spares and 15 rewired
cells, 30 gates; sticky flag 10) and its GDS. Its first sign-off run failed
only under three rows of ``signoff/pending`` that now pass
(``prach_detector_a1:slack``, ``electrical``, ``crossings``). With the
rows removed (8301f37) the repeated run reads:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 354 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 739 s
   PASS  gatesim      24 of 24 items passed, 1045 s
   SIGNOFF PASS prach_detector_a1: 28 passed; not applicable: lock,
     antenna, rebuilt, levels, faults, record

Setup at SS +3.17 ps (TT +98.8, FF +148.0), hold +10.8, +11.1 and +9.8 ps.
``make check-a1-xor`` reads ``BASE XOR PASS 16 layers below V0 equal`` and
``make a1-bench`` passes 12 of 12 runs on the patched RTL. Because the
first run was stopped, its own XOR and bench steps ran by hand from the
same clone.

Not done in this run: the hand-off views, the spare map and the
integration notes' figures were not regenerated.
