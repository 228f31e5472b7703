====
Runs
====

``runs/signoff.csv`` holds the main figures of the last recorded sign-off
run. It is written by ``signoff run --record`` (run rel9, A0 and A1) and
not by hand.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - bench2 (``signoff --only lock,design,bench``)
     - d9dc3d3
     - RTL bench, 10 of 10 runs pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut1 (``signoff --only mutants,coverage``)
     - d9dc3d3
     - coverage and mutants pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci1 (``.ci/run`` in a new clone)
     - 6d6a578
     - bench 10 of 10, mutants pass, 4 min 25 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - synth1 (:doc:`synth1`)
     - 6d6a578
     - synthesis, 121,683 cells at one lane, 144,098 at two
     - not run
     - not run
     - not run
     - not run
     - not run
     - 28,312 um2 with macros
   * - size1 (``signoff --only size``)
     - 6d6a578
     - size passes, 121,660 cells
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - synth2 to synth5 (:doc:`area1`)
     - 0a3990f, 1b8ba00, 85f964b, 407086d
     - synthesis, 98,949, 91,389, 86,904 (reverted) and 94,001 cells
     - not run
     - not run
     - not run
     - not run
     - not run
     - 25,529, 24,807, 24,302 and 25,106 um2 with macros
   * - mut2 (``signoff --only lock,design,bench,mutants,coverage``)
     - 0a3990f
     - 12 runs pass; lines 98.6%, branches 98.0%; mutants 29 of 30, control
       18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - place1 (:doc:`place1`)
     - 1b8ba00
     - placement, stopped at the place stage's supply check
     - -254 ps (repair not finished)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - place2 (:doc:`place2`)
     - 407086d
     - placement with timing repair, slow corner, ideal clocks
     - -1.19 ps
     - -1.35 ps
     - +19.71 ps
     - not run
     - not run
     - 26,859 um2, 43% of a 304.4 x 203.0 um core
   * - ci2 (``.ci/run`` in a new clone)
     - c090455
     - CI flow through placement without repair; failed the utilization
       check (46.5% planned), all else passed; 17 min 23 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci3 (``.ci/run`` in a new clone)
     - ee6fb81
     - failed in synthesis: two yosys runs on one ``mem.json`` under
       ``make -j``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - place3 (:doc:`place3`)
     - a45f111 (flow c090455 with ee6fb81's floorplan)
     - placement with timing repair on the 52% floorplan, slow corner,
       ideal clocks
     - -34.87 ps
     - -129.36 ps
     - +21.16 ps
     - not run
     - not run
     - 26,467 um2, core 288.0 x 192.0 um (52.0% planned, 48% placed)
   * - ci4 (``.ci/run`` in a new clone)
     - 4516df9
     - CI in 18 min 11 s; failed the floorplan check (south pins beside the
       tone columns), all else passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut3 (``signoff --only lock,design,bench,mutants,coverage``)
     - 768054f
     - 12 runs pass; lines 98.8%, branches 98.2%; mutants 30 of 30,
       control 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - scan1 (:doc:`scan1`)
     - c090455 on the place3 database
     - 16 chains of 667 to 668 flops, 14 lockup latches; shift check passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci5 (``.ci/run`` in a new clone)
     - 768054f
     - CI passes in 19 min 8 s: model, reset check, bench, mutants, flow
       through placement, constraint and floorplan checks, signoff --early
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci6 (``.ci/run`` in a new clone)
     - eed0187
     - CI passes in 20 min 27 s, coverage included
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci7 (``.ci/run`` in a new clone)
     - 3222b18
     - CI passes in 18 min 41 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - place4 (:doc:`place4`)
     - RTL f6323cf, flow 9490891
     - placed with timing repair, ideal clocks, SS
     - -0.16 ps
     - -0.16 ps
     - +20.94 ps
     - not run
     - not run
     - 26,470 um2 of cells (48% of the core)
   * - route1 (:doc:`route1`)
     - place4, then 8eca0d6, 84ab9c2, 9dd3cde, ead1c4a
     - routed, extracted, GDS; signoff run (full1, net1, pwr1)
     - -103.18 ps (signoff -96.7 ps)
     - -4,897.81 ps
     - -38.13 ps (signoff -36.3 ps at FF)
     - 0 at global route
     - 0 router violations
     - 28,269 um2 of cells (51%)
   * - ci8 (``.ci/run`` in a new clone)
     - b1bd237
     - CI passes in 20 min 49 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci9 (``.ci/run`` in a new clone)
     - e6cc867
     - CI passes in 19 min 32 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - irtest (``signoff --only power,ir`` on a copy of route1)
     - route1 with M9 straps of 4 um every 10.8 um
     - IR trial: VDD 4.87%, VSS 5.97% (route1: 10.86%, 15.35%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel1 (:doc:`rel1`, ``make signoff`` in a new clone)
     - c626b96 (RTL 787e26e), scan stage 7d37e24
     - GDS and signoff run with every check; IR, slack, DRC, slew, clock slew open
     - -227.0 ps (signoff, SS)
     - -6,164 ps (signoff, SS)
     - -14.0 ps (signoff, SS)
     - 0 at global route
     - 0 router violations; DRC 255 markers in the grid's vias
     - 28,453 um2 of cells (51%); die 57,651 um2
   * - rec1 (``signoff run --record`` on rel1's layout)
     - 762ea1d
     - 22 checks pass; IR, DRC, slack, clocks and electrical open as listed; wrote ``runs/signoff.csv``
     - -227.0 ps
     - -6,164 ps
     - -14.0 ps
     - not run
     - DRC 255 markers in the grid's vias
     - die 57,651 um2
   * - ci10 (``.ci/run`` in a new clone)
     - 05d5dfe
     - CI passes in 20 min 29 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - a1eco1 (:doc:`a1eco1`, ``make a1`` on a copy of rel1's database)
     - f9e3abf with the A1 ECO stage
     - A1 ECO routed and streamed; equiv and frozen pass, base-layer XOR
       empty
     - not run
     - not run
     - not run
     - not run
     - 0 router violations
     - no cell added, moved or resized
   * - ir2 (:doc:`ir2`, grid rebuilt on a copy of rel1's routed database)
     - f9e3abf and the grid changes
     - ``signoff --only power,ir``: VDD 2.61%, VSS 2.76% (limit 2)
     - not run
     - not run
     - not run
     - not run
     - grid-only test stream: M6.W.2 0, V7.M7.EN.1 0; M4.W.3 17,372 open
     - unchanged
   * - eco1 (:doc:`eco1`)
     - rel1's route database, stage ``flow/eco.tcl`` uncommitted
     - post-route repair, final stage, signoff slack, clocks, electrical
       and parasitics
     - -199.6 ps (signoff, SS, run eco1c)
     - -5,604 ps (signoff, SS, run eco1c)
     - -5.4 ps at FF on one endpoint (signoff, run eco1c)
     - not run
     - 0 router violations
     - 28,489 um2 of cells
   * - cts3 to cts8 (trees on rel1's scan database, see the plan's clock
       tree section)
     - ea804db (trials ran its working copy)
     - clock tree stage; cts7 and cts8 with repair
     - -12.9 ps (cts7, placement parasitics)
     - -87.9 ps (cts7)
     - -3.9 ps (cts7), 216 hold buffers at the tree stage (rel1 1,355)
     - not run
     - not run
     - not run
   * - ci11 (``.ci/run`` in a new clone)
     - d1fed24
     - passes in 17 min 37 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - bench3 (``signoff --only lock,design,bench``)
     - 25cf824
     - 12 runs pass; the timed lone root of ``basic`` takes 3,516 cycles
       against its bound of 3,603
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut4 (``signoff --only mutants,coverage``)
     - 25cf824
     - lines 98.8%, branches 98.2%; mutants 30 of 30, control 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - a1bench1 (``signoff prach_detector_a1 --only design,bench``)
     - 25cf824 with ``eco/``
     - the 12 A1 runs pass; on A0's RTL all 12 fail
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - a1mut1 (``signoff prach_detector_a1 --only mutants,coverage``)
     - 25cf824 with ``eco/``
     - lines 98.8%, branches 98.2%; mutants 30 of 30, control 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - full2 (:doc:`full2`, working build folder, earlier databases held)
     - 46c8c4e RTL, flow of ea804db to 970b253
     - GDS, ``signoff run`` with every check, own checks
     - -69.7 ps (SS, 31 endpoints)
     - -637 ps
     - +1.8 ps
     - 0 (14.11% used)
     - 0 router violations; sign-off DRC passes
     - 14,452 um2 of cells, 103,491 placed cells
   * - ci12 (``.ci/run`` in a new clone)
     - 7e87eef
     - passes in 22 min 53 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci13 (``.ci/run`` in a new clone)
     - 435a64f
     - passes in 21 min 37 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - place5 (:doc:`full3`, working build folder, 4 threads)
     - 1711990
     - placement with the set-sum membership lookup
     - -1.05 ps (1 endpoint; full2 -16.0 ps)
     - -1.05 ps
     - not run
     - not run
     - not run
     - 26,520 um2 design area (48%)
   * - drop1 (:doc:`full3`, OpenROAD drop run on place5's tree database)
     - 4f4172c
     - static drop with clock cells under the M5 straps
     - not run
     - not run
     - not run
     - not run
     - not run
     - VDD 1.69% -> 0.81%, VSS 1.42% -> 0.88% (not the sign-off analysis)
   * - a1eco2 (:doc:`a1eco2`, A1 chain on route3's routed database without post-route repair)
     - 1711990 with the A1 sign-off changes
     - A1 ECO, GDS, base XOR (16 layers equal), A1 bench 16 of 16, A1 sign-off: 25 pass; ir, slack, electrical, record fail
     - -161.7 ps (A1's rounding spares on the reciprocal's ``load`` net)
     - not recorded
     - -22.7 ps (from the start database)
     - not run
     - sign-off DRC passes
     - 41 cells with changed inputs, 72 nets rerouted
   * - route3 (:doc:`full3`, ``make signoff`` in a new clone, stopped in the ECO stage)
     - 2c891a8 to routing; ECO stage trials at 531cd27 and 4ebd7bb
     - routed, extracted; ECO clock step run, data step not finished (stopped for memory)
     - -11.8 ps before the ECO stage (full2 -69.7 ps at sign-off)
     - -13.4 ps
     - -22.7 ps
     - 0
     - 0 router violations
     - not recorded
   * - eco3 (:doc:`full3`, trial of balancing mixed clock nets on route3's routed database)
     - 4ebd7bb with an uncommitted ECO stage
     - ECO clock step, routed and extracted
     - -60.2 ps
     - -2,781 ps
     - -85.0 ps
     - not run
     - not run
     - ``clk`` register spread 112.9 ps (99.4 before)
   * - full3 (:doc:`full3`, ``make signoff`` in a new clone, taken up again from the tree stage)
     - 4f4172c to scan, 647598b from the tree stage
     - ECO stage done (flow figures); final stage and sign-off running at landing
     - -40.7 ps after the ECO stage (-48.3 ps before it)
     - -574 ps
     - -7.6 ps (flow reading)
     - 0 (13.98% used)
     - 1 router violation after routing, 392 after the ECO stage's repair route (not checked by the stage); 0 antenna, 0 slew violations
     - 28,140 um2 design area (51%); ``clk`` register spread 116.2 ps
   * - ir3 (:doc:`full3`, ``signoff --only power,ir`` on a copy of full3's routed database)
     - 647598b
     - power and static drop
     - not run
     - not run
     - not run
     - not run
     - not run
     - VDD 2.02%, VSS 2.00% (full2 2.17%, 2.32%); power 173.7 mW
   * - ci14 (``.ci/run`` in a new clone)
     - 6be3c66
     - passes in 20 min 39 s; coverage 98.8% and 98.2%, mutants 30 of 30 and 18 of 20 control on the RTL with the set-sum change
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - full3so (:doc:`full3`, stream-out, ``signoff run`` and own checks on full3's final database)
     - 7167388 (flow files of 647598b)
     - sign-off: FAIL (routing, clocks' stale pending row), open: ir, slack, record
     - -67.6 ps at SS, 70 endpoints (65 from ``m_axis_result_tready``)
     - -1.781 ns
     - -7.6 ps at FF (6 tone buffer macro addresses)
     - not run
     - 1 router violation (sign-off), DRC passes
     - 102,844 placed cells, 50.7%; 173.9 mW; drop 2.016% / 2.001%
   * - ci15 (``.ci/run`` in a new clone)
     - 7167388
     - passes in 22 min 35 s, beside the sign-off of full3so
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ir4 (:doc:`ir4`, ``signoff --only power,ir`` on a copy of full3's final database with more register file straps)
     - 5664e41
     - power and static drop
     - not run
     - not run
     - not run
     - not run
     - not run
     - drop VDD 1.98%, VSS 1.996% (full3so 2.016%, 2.001%)
   * - a1eco3 (:doc:`a1eco3`, A1 ECO on full3's final database, reworked rounding map)
     - 7167388 with the new map (committed after the run)
     - A1 routed; timing, electrical, equivalence and base XOR run
     - -67.5 ps (A0's tready paths); +62.3 ps through the changed cells
     - -1.776 ns
     - -7.6 ps at FF (A0's)
     - not run
     - 1 router violation (A0's)
     - 30 rounding gates (12 spares, 18 rewired), 10 sticky flag gates
   * - rel2 (:doc:`rel2`, ``make signoff SIGNOFF_FLAGS=--record`` in a new clone, the release run)
     - ce89cbd to routing; ECO stage at e0b15de and 420d5c8
     - routed; the post-route stage stopped twice on router violations (16, then 93)
     - -34.1 ps routed and extracted (flow reading)
     - -182 ps
     - -20.7 ps
     - 0 (13.98% used)
     - 0 router violations after routing
     - 101,231 placed cells after routing
   * - rel2r (:doc:`rel2`, final stage, ``signoff run`` and own checks on rel2's routed layout, no post-route repair)
     - b55eaa4 (flow of 420d5c8)
     - sign-off: FAIL (electrical), open: ir, slack, record
     - -34.1 ps at SS, 14 endpoints
     - -0.181 ns
     - -20.7 ps at SS, -15.0 ps at FF
     - 0
     - 0 router violations, routing and DRC pass; 17 slew pins at SS
     - 50.4%; 173.7 mW; drop 2.016% / 2.001%
   * - ci16 (``.ci/run`` in a new clone)
     - 75218a4
     - passes in 24 min 55 s, beside rel2's A1 steps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci17 (``.ci/run`` in a new clone)
     - 293ebb4
     - passes in 19 min 15 s, beside rel3's placement and eco4
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco4 (:doc:`eco4`, the post-route stage in separate sessions on a copy of rel2's routed database, final stage, ``signoff run``)
     - 303eb79 (stage), b55eaa4 (sign-off configuration)
     - sign-off: slack, electrical, routing, DRC and LVS pass; FAIL only on the stale slack and electrical rows; open: ir (rel2's grid), record
     - +1.07 ps at SS
     - 0
     - +9.9 ps at FF
     - 0
     - 0 router violations in both repair routes; 660 hold buffers
     - 28,071 um2 placed, 51%; 173.7 mW
   * - rel3 (:doc:`rel3`, ``make signoff SIGNOFF_FLAGS=--record`` in a new clone; stopped at the A1 steps)
     - 293ebb4 to routing; post-route stage at 303eb79; pending rows at f704545
     - sign-off: FAIL (slack), 26 checks pass, IR among them; own checks pass but register skew (89.0 ps)
     - -3.2 ps at SS, one endpoint
     - -3.2 ps
     - +9.96 ps at FF
     - 0 (13.95% used)
     - 0 router violations; routing, DRC and LVS pass
     - 50.6%, 102,253 cells; 173.7 mW; drop 1.904% / 1.923%
   * - ci18 (``.ci/run`` in a new clone, empty home, on a newly set-up machine)
     - 7bdafd8
     - passes in 23 min 27 s, beside rel4's placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - scan2 (:doc:`scan2`, chains regrouped by clock leaf after the tree, ``SCAN_REORDER=1``, on rel4's scan database; stopped after the global-route repair)
     - 7bdafd8 with the step (run again at the step's commit with the same result)
     - global route repaired
     - -27.0 ps at SS (rel4 -31.3)
     - -923 ps (rel4 -486)
     - -7.6 ps (rel4 -20.3)
     - not read
     - not run
     - 27,622 um2 after the tree; 6,104 hold buffers at the tree stage (rel4 9,465)
   * - rel4 (:doc:`rel4`, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new clone with an empty build folder; the release run)
     - 7bdafd8
     - A0: SIGNOFF PASS (27 checks); own checks pass but register skew (88.9 ps); A1: SIGNOFF PASS (28 checks), base XOR empty, A1 bench 16 of 16
     - +0.69 ps at SS (A1 +0.70)
     - 0
     - +10.0 ps at FF (A1 +3.2 ps at SS)
     - 0 (13.95% used)
     - 0 router violations, 0 judged DRC markers
     - 50.6%, 102,248 cells; 173.7 mW; drop 1.904% / 1.923%
   * - release_a0, release_a1 (``signoff run --release`` on rel4's databases)
     - 7bdafd8
     - A0: SIGNOFF PASS, 28 checks with record; A1: SIGNOFF PASS, 29 checks with record
     - as rel4
     - as rel4
     - as rel4
     - as rel4
     - as rel4
     - as rel4
   * - ci19 (``.ci/run`` in a new clone, empty home)
     - 032003c
     - passes in 24 min 38 s, beside the A1 release run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - synth5 (``make synth NUM_CORES=2`` at 25cf824 and at 1711990, on the machine of rel5)
     - 25cf824, 1711990
     - synthesis report: 88,329 cells before the set-sum lookup, 88,873 with it (the flow's report in rel5 at ee0af86: 88,873; sign-off's count there: 88,852)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,700 um2 and 24,800 um2 (synthesis report)
   * - rel5 (:doc:`rel5`, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new clone with an empty build folder; scan chains regrouped by clock leaf; the release run of 1.1)
     - ee0af86
     - A0: SIGNOFF PASS (27 checks); own checks pass but register skew (83.5 ps); A1: SIGNOFF PASS (28 checks), base XOR empty, A1 bench 16 of 16
     - +5.32 ps at SS (A1 +5.35)
     - 0
     - +10.0 ps at FF (A1 +4.4 ps at SS)
     - 0 (13.98% used)
     - 0 router violations, 0 judged DRC markers
     - 50.0%, 97,639 cells; 173.5 mW; drop 1.903% / 1.921%; 6,104 hold buffers at the tree stage
   * - tree5 (:doc:`tree6`, tree stage with the dummy-load fix alone, on rel5's scan database, four threads)
     - ee0af86 with the change
     - tree stage
     - -0.25 ps
     - -0.25 ps
     - +2.28 ps
     - not run
     - not run
     - clk spread 67.2 ps at the end of the tree stage (rel5 79.9 ps), 5,796 hold buffers
   * - tree6 (:doc:`tree6`, tree stage of 5b3f0ec on rel5's scan database, then route and post-route stages, four threads)
     - 5b3f0ec's tree stage on ee0af86
     - detailed route, extracted
     - -7.00 ps
     - -10.00 ps
     - -14.90 ps
     - 0 (14.02% used)
     - 0 router violations
     - clk spread 37.3 ps at the tree stage, 75.0 ps routed and extracted (rel5 81.2 and 83.6 ps); 5,841 hold buffers at the tree stage
   * - release5_a0, release5_a1 (``signoff run --release`` on rel5's databases, four cores each)
     - ee0af86
     - A0: SIGNOFF PASS, 28 checks with record; A1: SIGNOFF PASS, 29 checks with record
     - as rel5
     - as rel5
     - as rel5
     - as rel5
     - as rel5
     - as rel5
   * - ci20 (``.ci/run`` in a new clone, empty home)
     - 2bbc802
     - passes in 27 min 18 s, beside the release runs and tree6
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - tree7 (:doc:`tree6`, the committed tree stage on rel5's scan database, eight threads)
     - 7dd61b4
     - tree stage
     - -4.41 ps (as tree6)
     - -4.83 ps
     - -15.16 ps
     - not run
     - not run
     - clk spread 37.3 ps at the tree stage, the same tree as tree6's
   * - rel6 (:doc:`rel6`, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a new clone with an empty build folder)
     - 983d464
     - detailed route, extracted (as tree6); stopped in the post-route stage
     - -7.00 ps
     - -10.00 ps
     - -14.90 ps
     - 0 (14.02% used)
     - 0 router violations
     - clk skew 75.0 ps routed; wire length 563,706 um, 953,561 vias, as tree6
   * - eco5 (:doc:`eco5`, post-route clock balancing by size on tree6's routed database, clock part only, four threads)
     - 18c7857
     - two clock rounds, routed and extracted
     - -3.23 ps after round 1
     - -3.23 ps
     - -17.15 ps after round 1
     - not run
     - 0 router violations
     - clk skew 75.0 -> 44.8 -> 38.1 ps, CLOCK_TREE passes
   * - ci21 (``.ci/run`` in a new clone, empty home)
     - 9c27d1e
     - passes in 28 min 17 s, beside rel6b and rel6c
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel6b (:doc:`rel6`, ``make signoff`` from the post-route stage on rel6's routed database, balancing by size, seven threads)
     - 9c27d1e
     - post-route stage, stopped in its finish part on five nets without wires
     - +5.44 ps after the post-route stage
     - 0
     - -28.42 ps (result slice, limited by setup)
     - 0
     - 0 router violations in every post-route route
     - clk skew 40.7 ps after round 1, 46.0 ps after round 2 and repair
   * - rel6c (:doc:`rel6`, as rel6b with a 3 ps minimum gain)
     - e5cd887
     - A0 sign-off: 26 pass, slack fails (one endpoint); own clock tree check passes; other own checks and A1 not run
     - -0.05 ps at SS (result slice)
     - -0.05 ps
     - +8.7 ps at FF
     - 0
     - 0 router violations, DRC passes
     - clk skew 40.9 ps after clock round 1, 37.2 ps after round 2, 38.4 ps final; 49.9%, 97,545 cells; 173.2 mW; drop 1.919%
   * - rel7 (``make signoff``, 12 threads, new clone)
     - 15caae1
     - placement; stopped when the bench's standard-preamble case showed a second word per preamble
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 89,243 cells synthesized
   * - bench3, a1bench3, mut3 (``signoff --only lock,design,bench`` and ``mutants,coverage``, A1 bench on the patched copy)
     - 086382e with the cases of 59e1bbc
     - A0 and A1 benches pass 12 of 12 runs; mutants 30 of 30, control 18 of 20; coverage 99.16% lines, 98.37% branches
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel8 (``make signoff``, 12 threads, new clone)
     - 086382e
     - placement; stopped at the start of its timing repair: after repair_design the window tracker's start_even missed by 376 ps (1,691 endpoints, TNS -94.8 ns; rel7 -24.5 ns)
     - -376.4 ps placed, before repair
     - -94.8 ns
     - not reached
     - not reached
     - not reached
     - 89,200 cells synthesized
   * - rtlchk2 (``signoff --only design,bench`` in a worktree)
     - 2a60ffe
     - bench passes 12 of 12 runs (16 items) with the committed cases
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci22 (``.ci/run`` in a new clone, empty home, ``NUM_CORES=3``)
     - d7bce97
     - passes in 36 min 36 s, beside rel8 and rel9 at 12 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut4 (``signoff --only mutants,coverage`` in a worktree)
     - 2a60ffe
     - mutants 100%, control 90% (the two bin_power survivors); coverage 99.10% lines, 98.36% branches
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel9 (:doc:`rel9`, ``make signoff``, 12 threads, new clone; after the A0 GDS the sign-off, own checks and A1 chain side by side)
     - 2a60ffe
     - A0 sign-off: 25 pass, crossings and slack fail; own checks: clock tree fails (61.6 ps), gate checker could not open a folded case, all others pass
     - -17.52 ps at SS (result slice)
     - -17.52 ps
     - +10.0 ps at FF
     - 0
     - 0 router violations, DRC passes
     - clk skew 61.6 ps; 50.0%, 97,367 cells; 173.2 mW; drop 1.921%
   * - ci23 (``.ci/run`` in a new clone, empty home)
     - 66982b6
     - passes in 24 min 36 s, beside rel9's A1 chain
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel10 (:doc:`rel10`, ``make route`` then ``make final``, 12 threads, new clone)
     - a9c3d5d to routing, 2b00df7 after (post-route stage only)
     - post-route stage, stopped in its second repair round by GRT-0116 (congestion in the incremental global route); no final layout; crossings pass on the routed database (``--only crossings``, 5_2_repair.odb)
     - -112.2 ps routed, -119.7 ps after the first repair round (butterfly adders; result slice -67.2 ps)
     - -4.76 ns routed, -3.24 ns after the first repair round
     - -29.6 ps routed, +2.5 ps after the first repair round
     - 0
     - 0 router violations after routing and after each post-route route
     - 88,713 cells synthesized; clk spread 62.3 ps routed, 47.2 ps after balancing (post-route log)
   * - ci24 (``.ci/run`` in a new clone, empty home)
     - 2b00df7
     - passes in 20 min 40 s, beside rel10's placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci25 (``.ci/run`` in a new clone, empty home)
     - b240af3
     - passes in 29 min 21 s, beside the post-route trial on rel10's database at 12 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - bench11 (``signoff --only lock,design,bench``)
     - ff81a38
     - RTL bench, 12 of 12 runs pass (root_cycles 2180), before the lobe-rule occasions
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut5 (``signoff --only mutants,coverage``)
     - 03e92eb
     - mutants and coverage pass; survivors: one later-side compare of the lobe rule (104), the bin_power guard constant (29), the root tag capture (108)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut6 (``signoff --only mutants,coverage``, working tree of 1953c76)
     - 1953c76
     - mutants and coverage pass, 48 of 50 caught; survivors 29 and 108 (design review, Equivalent mutants)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ecotrial1 (first clock round of the post-route stage on rel10's routed database, routed and extracted, 4 threads)
     - working tree before 9697dd5 (padding timed on estimates)
     - port groups after routing: port_clock_20 from 35 ps early to 32 ps late with 3 buffers, port_clock_21 from 26 early to 2 early with 1; 0 router violations; led to one buffer per 22 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci26 (``.ci/run`` in a new clone, empty home)
     - c3a2e53
     - passes in 31 min 36 s, beside rel11's tree stage and routing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel12 (``make place``, 4 threads, new clone)
     - d76cb08 (Kogge-Stone part-sum adder)
     - stopped during placement once rel11's tree stage showed the result adds, not the part sums, as its worst paths; the change was reverted (038dfd4)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 94,940 cells synthesized (rel11 93,653)
   * - rel11 (:doc:`rel11`, ``make place`` at 8 threads, ``make route`` and ``make final`` at 12, new clone; A0 sign-off, own checks and ``make signoff-a1`` side by side)
     - ff81a38 to routing, 8c3948f and 59495a7 after (post-route stage only)
     - final layout and GDS; A0 sign-off 25 pass, slack open, gatesim fails (12 of 24 items, flags without reset); own checks pass but clock skew (46.7 ps) and the A1 spare map (41 gates); no A1
     - -18.09 ps routed, -28.63 ps final (4 endpoints, butterfly first-stage adds)
     - -0.40 ns routed, -0.048 ns final
     - -15.57 ps routed, +10.0 ps final
     - 0
     - 0 router violations after routing and after each post-route route; sign-off DRC passes
     - 93,632 cells synthesized, 102,072 placed, 51.4% utilization
   * - rel13 (``make place``, 4 threads, new clone)
     - 222d84b (prefix adders in the butterfly)
     - placement only: -0.33 ps after legalization, one correlator endpoint, no butterfly endpoint among the misses; routability congestion 1.031 (rel11 1.037)
     - -0.33 ps placed
     - -0.33 ps placed
     - not run
     - not run
     - not run
     - 96,615 cells synthesized
   * - gatesim14 (``signoff --only gatesim``, synthesized netlist of a new clone at 8e0bf02, final netlist of rel11)
     - 8e0bf02 (synthesis), ff81a38 (rel11's final netlist)
     - 22 of 24 items pass: all 12 runs from every start on the synthesized netlist of the fixed RTL; on rel11's final netlist ``noise`` and ``nr_standard`` fail as in rel11's sign-off
     - not run
     - not run
     - not run
     - not run
     - not run
     - 96,724 cells synthesized
   * - ci27 (``.ci/run`` in a new clone, empty home)
     - c609097 (with the prefix adders of 222d84b)
     - **fails** in 29 min 9 s: the floorplan check reads a planned utilization of 54.2% against the 52% target; model check, reset check, bench, coverage, mutants (48 of 50), constraint checks and the early sign-off pass; led to reverting the prefix adders (3c54a2e)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - bench_rtl5 (``signoff --only lock,design,bench``)
     - 6caed7b
     - RTL bench, 12 of 12 runs pass (root_cycles 2180), on rel11's RTL with the flags fix
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci28 (``.ci/run`` in a new clone, empty home)
     - 6caed7b
     - passes in 29 min 14 s (planned utilization 53.7%), beside a placement at 8 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel15 (``make route``, 8 threads, clone at 6caed7b, resumed from its legalized placement)
     - 6caed7b (rel11's RTL with the flags fix)
     - stopped in placement repair once the prefix adders of 7154215 were ready; a layout of its RTL would have repeated rel11's ripples
     - -283.4 ps at the start of placement repair
     - not run
     - not run
     - not run
     - not run
     - not run
   * - bfly1 (the butterfly alone, the flow's synthesis settings, scratch folder; :doc:`adders1`)
     - 7154215 and variants
     - synthesis and wire-free timing of five adder structures: ripple 725.0 um2, whole level words kept 900.2, join nets kept 769.1, Brent-Kung 755.0
     - first stage +469.7 ps (ripple) to +537.3 ps (Sklansky, join nets kept), wire-free
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci29 (``.ci/run`` in a new clone, empty home)
     - 78d7e80
     - passes in 32 min 20 s (planned utilization 53.8%), beside rel16's placement at 12 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - a1trial11 (:doc:`a1map1`; A1 stage and ``signoff --only slack,electrical,frozen,equiv,clocks`` on rel11's final database, 3 threads)
     - 387eaa9 (``scripts/a1_map.tcl``), ff81a38 (rel11)
     - A1 layout with 30 gates (15 spares, 15 moved flop pins), 0 router violations; electrical fails (slew 0.5498 ns on the reciprocal's load net), slack open with A0's miss, frozen, equiv and clocks pass
     - -28.63 ps (A0's)
     - -0.049 ns
     - +9.9 ps
     - not run
     - 0 router violations; sign-off DRC not run
     - not run
   * - bench_rtl6 (``signoff --only lock,design,bench``, new clone)
     - 52136cd (the root latency bound at 268-cycle passes)
     - RTL bench, 12 of 12 runs pass; with the bound lowered by 1,000 cycles the ``basic`` run fails on it (3,539 cycles, limit 2,627)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel16 (``make signoff``, 12 threads, new clone; :doc:`adders1`)
     - 7154215 (join nets kept), f9d2aeb for scripts and bench
     - stopped in detailed routing once 07bf5ff and dfab8e5 replaced its RTL; placement -0.61 ps (one correlator endpoint), butterfly first stage +4.3 ps through eleven majority gates; the A1 map on its tree stage takes each bit alone (the hold net loads a cell that needs hold on load)
     - -0.61 ps placed, -4.39 ps tree, -25.10 ps after global-route repair, -57.25 ps after its hold repair
     - -0.61 ps placed, -25.1 ps repaired global route
     - -6.58 ps tree
     - not run
     - not run
     - 95,020 cells synthesized, planned utilization 53.8%
   * - synth17 (``make synth`` and ``signoff --only design,bench``, scratch clone; :doc:`adders1`)
     - 07bf5ff (joins in kept modules)
     - synthesis 25,501.1 um2; first-stage adds 11 cells deep with 457.6 ps of wire-free slack (7154215: 23 cells, 126.0 ps); RTL bench 12 of 12 runs pass; A1 bench on the patched RTL of dfab8e5 passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - 93,550 cells synthesized
   * - ci30 (``.ci/run`` in a new clone, empty home)
     - dfab8e5
     - passes in 28 min 27 s (planned utilization 53.8%), beside rel17's placement at 12 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mut7 (``signoff --only lock,design,bench`` and ``--only mutants,coverage``, 3 jobs, the cases of de8c2d2 on the RTL of dfab8e5)
     - de8c2d2
     - bench 12 of 12 runs pass; mutants 30 of 30 and 19 of 20 control (survivor 108, equivalent), mutant 4 of ci30 now caught by ``floors``; coverage passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel17 (:doc:`rel17`, ``make signoff SIGNOFF_FLAGS=--record``, 12 threads, new clone)
     - dfab8e5 (joins in kept modules, rounding taps), 408b3e5 for tests and scripts
     - routed with 0 violations, in the post-route stage when recorded; placement leaves the butterfly +318 ps; the A1 map on the placed database takes 30 gates with no spare on load; the one TIELO net has 2.09 ns of slew (fixed for later runs by 5c59ab6)
     - -0.72 ps placed, -20.79 ps tree, -35.9 ps after global-route repair, -44.74 ps after its hold repair, -26.08 ps routed
     - -1.25 ps placed, -163 ps tree, -4.88 ns after global-route hold repair, -246.7 ps routed
     - -34.16 ps after global-route hold repair (2 buffers), -15.82 ps routed
     - 0
     - 0 router violations, 0 antenna violations; sign-off DRC not run yet
     - 25,510.7 um2 synthesized, planned utilization 53.8%, 92,946 cells placed
   * - ci31 (``.ci/run`` in a new clone, empty home)
     - fdc3a52
     - stopped after its bench to run again with the tie change of 5c59ab6
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci32 (``.ci/run`` in a new clone, empty home)
     - 5c59ab6
     - passes in 41 min 37 s (planned utilization 53.8%, 60 ties placed by the new step), beside rel17's post-route stage at 12 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - lobes1 (model study, scratch syntheses and benches; runs/lobes1.rst)
     - 1cdc1cc, e5da7b1
     - the lobe rule by ratio and source; planned utilization 54.5%, 54.1%, then 53.8% after the roll bins' labels were cut
     - not run
     - not run
     - not run
     - not run
     - not run
     - cfar_detector 1,143.5 um2 before, 1,093.1 um2 after
   * - ci33 (``.ci/run`` in a new clone, empty home)
     - 1681f94
     - passes in 33 min 25 s (model lobe check, bench at two lanes, planned utilization 53.8%), beside rel18's route and post-route stages at 11 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel18 (``make signoff`` in a new clone, 11 threads; runs/rel18.rst)
     - 02dd752 (RTL e5da7b1)
     - A0 final, SIGNOFF PASS on the second sign-off run (the first failed only on two stale pending rows), every own check passes; A1 built on it, A1 SIGNOFF PASS on its second run, base-layer XOR empty, A1 bench passes
     - +3.04 ps at SS (routed before the post-route stage -58.36 ps)
     - 0 (routed -177.8 ps)
     - +10.0 ps (routed -35.75 ps)
     - 0
     - 0 router violations, DRC passes
     - 14,863 um2 of cells, 103,923 placed cells
   * - lobes2 (model study, scratch synthesis, floorplan, bench, coverage and mutants; runs/lobes2.rst)
     - 51a9992
     - far lobes against every listed peak; planned utilization 53.96%; bench 16 of 16, mutants 30 of 30 and 19 of 20, coverage 99.23% and 98.47%
     - not run
     - not run
     - not run
     - not run
     - not run
     - cfar_detector 969.8 um2 before, 1,047.5 um2 after (scratch synthesis)
   * - ci34 (``.ci/run`` in a new clone, empty home)
     - ff9b22b
     - passes in 21 min 16 s (model lobe check with the crowded group, bench at two lanes, mutants, floorplan check), beside rel19's placement at 11 threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel19 (``make signoff`` in a new clone, 11 threads; runs/rel19.rst)
     - 51a9992
     - placement, stopped in the tree stage: the one-cycle far-lobe check misses at placement
     - -116.33 ps at placement
     - -2,349.6 ps
     - not judged
     - not judged
     - not judged
     - planned utilization 53.96%
   * - rel20 (``make signoff`` in a new clone, 12 threads; runs/rel20.rst)
     - 0372bd9
     - A0 final, SIGNOFF FAIL on slack alone (port paths), own checks pass but the clk register skew (88.1 ps); A1 built on it, SIGNOFF FAIL on slack alone (-53.97 ps in the rounding patch), base-layer XOR empty, A1 bench passes
     - -9.66 ps at SS (routed before the post-route stage -13.64 ps)
     - -184.6 ps (33 endpoints)
     - -2.7 ps at FF, one scan input (routed -6.85 ps)
     - 0
     - 0 router violations (2 after routing), DRC passes
     - 14,912 um2 of cells, 103,718 placed cells
   * - wrap (bench copies with one line of ``cfar_detector`` removed, ``signoff --only lock,design,bench,mutants,coverage``, ``make a1-bench``; runs/wrap.rst)
     - 74d0672 RTL, new ``nr_standard`` occasions
     - without line 513 or 515 every run passes on the old cases and ``nr_standard`` fails on the new; bench 16 of 16, two lanes 12 of 12, A1 bench 16 of 16, mutants 30 of 30 and 19 of 20, coverage 99.24% and 98.48%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci35 (``.ci/run`` in a new clone, empty home)
     - 173a9e8
     - passes in 26 min 43 s (model checks, bench at two lanes with the wrap occasions, bench, coverage, mutants with the one survivor 108, flow through placement, floorplan and constraint checks, early sign-off), nothing else running
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ties (bench copies with ``cfar_detector`` of 5d2ca2b and of ebe341f, ``signoff --only lock,design,bench``, ``scripts/bench_lanes.sh 2``, ``make a1-bench``; runs/ties.rst)
     - 7a063cd cases
     - with the old RTL ``nr_standard`` gets 157 of 159 words at one and two lanes and in the A1 bench; with the new every run passes; at 2aa4f1f bench 16 of 16, mutants 30 of 30 and 19 of 20, coverage 99.24% and 98.48%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci36 (``.ci/run`` in a new clone, empty home)
     - 2aa4f1f
     - passes in 31 min 29 s (model checks, bench at two lanes with the tie occasions, bench, coverage, mutants with the one survivor 108, flow through placement with the spare groups around the reciprocal, floorplan and constraint checks, early sign-off), at the lowest priority beside run rel21
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rel21 (``make signoff`` in a new clone, 12 threads, post-route stage run again with ``ECO_RESUME=1``; runs/rel21.rst)
     - ebe341f RTL, flow to 26dd77a
     - A0 final, SIGNOFF OPEN on slack alone (setup, 2 endpoints), own checks pass but the clk register skew (66.8 ps); after three branch rounds an earlier sign-off read -0.60 ps
     - -0.85 ps at SS (routed before the post-route stage -24.67 ps)
     - -1.19 ps (2 endpoints)
     - +3.8 ps at FF (routed -43.20 ps)
     - 0
     - 0 router violations (2 after detailed routing), DRC passes
     - 14,896 um2 of cells, 104,022 placed cells
