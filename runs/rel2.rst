===========================================================
rel2: release run, port budgets measured with parasitics
===========================================================

Run rel2 is ``make signoff SIGNOFF_FLAGS=--record`` in a new clone, 8
threads, started at commit ce89cbd as the release run. Its checkout was
fast-forwarded while it ran, each time before the stage that reads the
changed files: to e0b15de and 1c09700 before the post-route (ECO) stage
(``flow/eco.tcl``; the A1 map and A1 ECO scripts), to 420d5c8 when the
first ECO attempt stopped (below), after which ``make`` took the run up
again from the routed database, and to 191060b (``signoff/pending`` only).
The flow files that built the routed database are the same at all these
commits. The ECO stage stopped a second time, so rel2 is not a release
run and ``runs/signoff.csv`` was not written.

Stage times: synthesis 4 min, floorplan and grid 5 min, placement 18 min,
scan 1 min, tree 14 min, global route and repair 28 min, detailed route
26 min.

Port budgets with parasitics
============================

With the SDC read again after the parasitics (5cecbef), the stages measure
the port budgets as sign-off does. Placement is the same as full3's
(deterministic at 8 threads: -1.05 ps), and from the tree stage on:

.. list-table::
   :header-rows: 1

   * - stage
     - full3
     - rel2
   * - tree stage, after repair
     - -1.83 ps setup, -20.35 ps hold (13 endpoints limited by setup)
     - -1.83 ps setup, +2.32 ps hold (none limited)
   * - global route, before repair
     - -81.3 ps setup, -55.5 ps hold
     - -81.3 ps setup, -37.7 ps hold
   * - global route, after repair
     - -34.6 ps setup, -35.3 ps hold (43 limited by setup)
     - -34.6 ps setup, TNS -0.95 ns, -18.3 ps hold (19 limited by setup)
   * - routed, extracted
     - -48.3 ps setup, TNS -0.32 ns (flow reading; sign-off basis -68.2 ps, -1.82 ns), -19.8 ps hold
     - -34.1 ps setup, TNS -0.18 ns, -20.7 ps hold
   * - router violations after routing
     - 1
     - 0

The ``m_axis_result_tready`` paths, which set full3so's setup, are at
-2.7 ps on rel2's routed layout. The worst setup paths are now internal:
the result slice's data from ``u_cfar_detector.report_index`` (-34.1 ps),
whose fan-out of about 280 runs through a chain of six BUFx16f buffers
that the placement stage's repair built, and a twiddle multiplier sum
(-13.3 ps) behind a weak SDFHx1 with a 286 ps slew.

A trial on rel2's routed database (OpenSTA with its SPEF, incremental
global route) ran ``repair_timing -setup`` with sizing and Vt moves only::

   [INFO RSZ-0094] Found 28 endpoints with setup violations.
   [INFO RSZ-0051] Resized 14 instances: 9 up, 0 up match, 0 down, 5 VT
   wns max 0.00   tns max 0.00

so a sizing step in the ECO stage would close the routed setup. It is not
in rel2's ECO stage.

Post-route stage
================

The first attempt (flow files of e0b15de) padded 102 ``clk`` leaves with
126 delay buffers and 23 ``axi_clk`` leaves with 28. Its incremental route
stopped on a pin without access point, routed that net again, and ended at
16 violations, all between a new delay buffer's net and a neighbour::

   [ERROR DRT-1231] Pin u_result_egress.result_tdata\[43\]$_DFFE_PP_/D does not have access point
   ECO: clock, 16 router violations, 0 after routing
   ECO: clock, every signal net is routed again
   ECO: clock, 16 router violations after routing every net again
   Error: eco.tcl, 446 ECO: clock, 16 router violations left, 0 after routing

Leaf balancing after routing had not reduced the register skew in route3
(99.4 to 101.9 ps) or full3 (112.1 to 116.2 ps), so it was taken out
(420d5c8), and the fallback became a new global route and a detailed route
of every signal net, as in the route stage. A separate OpenROAD session
showed that the global route runs on the routed database once its wires
are gone (8 minutes at 4 threads).

The second attempt made no clock edit, and its data step put in 624 hold
buffers (644 new or resized cells, 1,244 nets). Its route again stopped on
a pin without access point, ended at 93 violations spread over the block
(M2 end-of-line and shorts, M3 spacing, 18 of them against VSS), and the
new global and detailed route of every net ended at the same 93::

   [ERROR DRT-1231] Pin u_transform.u_butterfly.result\[0\]$_DFF_P_/SI does not have access point
   ECO: repair, 93 router violations, 0 after routing
   ECO: repair, every signal net is routed again from a new global route
   ECO: repair, 93 router violations after routing every net again
   Error: eco.tcl, 345 ECO: repair, 93 router violations left, 0 after routing

Every detailed route that stopped with violations this way ran in a
session in which the router had already failed once with DRT-1231 (full3's
repair route, both of rel2's attempts), and every one without that error
converged to the count after routing (rel2's route stage and its second
clock step with 0, the trial ecoT's clock step and a1eco3 with the one
violation that full3's routing left). Since a route of every net from a new
global route also stopped at the same 93, the router's state after the
error, not the edits, is the likely cause. The next change routes the
post-route stage's edits in a new OpenROAD session, from the database and
guides that the edit session writes, and finds why the pins of these
flops lose their access points.

Sign-off on rel2's routed layout (rel2r)
========================================

With the ECO stage stopped, rel2's routed database (0 router violations)
was taken as the ECO stage's output and through the final stage, the
stream-out, ``signoff run`` and the project's own checks, in the same
checkout (``make signoff -o build/flow/5_eco.odb``, no ``--record``)::

   SIGNOFF FAIL prach_detector (not signed off): 24 passed; failed: electrical; open: ir, slack, record
   fail slew/func/SS: 17 pins over; worst _111532_/A2 0.3243 ns (at most 0.32), _111194_/A2 0.3242 ns (at most 0.32)
   fail setup/func/SS: -0.034077 ns (at least 0), u_cfar_detector.report_index[1]$_SDFFE_PP0P_/QN to u_result_egress.result_tdata[36]$_DFFE_PP_/D; 14 of 23092 endpoints miss, by 0.1806 ns in all
   fail hold/func/SS: -0.020737 ns (at least 0), u_transform.pipe_set[6]$_DFF_P_/QN to u_transform.u_set_b.write_address_q[11]$_DFF_P_/SI; 51 of 23088 endpoints miss
   fail hold/func/FF: -0.015003 ns (at least 0), s_axil_wdata[8] to u_axil_regs.w_data[8]$_DFFE_PP_/D; 96 of 23088 endpoints miss, by 0.5777 ns in all
   fail drop/VDD: 2.0157 % (at most 2), 14.1 mV at u_transform.u_set_b.u_bank_2.u_macro (123.196, 112.368)
   fail drop/VSS: 2.0009 % (at most 2), 14 mV at u_transform.u_set_b.u_bank_2.u_macro (123.196, 112.368)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed

The slew and hold misses are those that the post-route stage repairs; the
layout has no post-route repair. Routing and DRC pass, and so do the
clock checks (port-register skew 41.1 ps, clock-pin slew 46.0 ps at TT).

.. list-table:: sign-off figures
   :header-rows: 1

   * - item
     - full3so
     - rel2r
   * - setup, SS
     - -67.6 ps, 70 endpoints, -1.78 ns
     - -34.1 ps, 14 endpoints, -0.18 ns
   * - hold (worst corner)
     - -7.6 ps at FF, 6 endpoints
     - -20.7 ps at SS, 51 endpoints; -15.0 ps at FF, 96 (no post-route repair)
   * - slew at SS
     - passes
     - 17 pins, worst 324.3 ps against 320 ps (no post-route repair)
   * - router violations
     - 1
     - 0
   * - drop VDD / VSS
     - 2.016% / 2.001%
     - 2.016% / 2.001%
   * - port-register skew, clock-pin slew
     - 41.4 ps, 44.8 ps
     - 41.1 ps, 46.0 ps
   * - placed cells, utilization, power
     - 102,844, 50.7%, 173.9 mW
     - 101,231, 50.4%, 173.7 mW

The project's own checks on rel2r's final database pass (scan shift flush
of all 16 chains, chain lengths 669 to 670, SLVT 8.1%, floorplan, M7 bands
33.2%, 94 spare groups, reset X, clock gate, power feed points, the A1 map,
the set-sum equivalence), except ``scripts/check_clock_tree.tcl``::

   CLOCK_TREE clk: 9646 register clock pins, insertion 534.8 / 597.4 / 646.1 ps (min / mean / max), skew 111.3 ps (limit 44.4)
   CLOCK_TREE clk: 29 macro clock pins, insertion 574.0 to 616.0 ps, skew 42.0 ps, -23.4 to +18.5 ps from the registers' mean (limit 44.4)
   CLOCK_TREE axi_clk: 1071 register clock pins, insertion 599.8 / 621.6 / 641.7 ps (min / mean / max), skew 41.9 ps (limit 88.9)

A first try of the own checks in the same ``make`` rebuilt the ECO stage,
because the sub-make does not take ``-o`` and ``flow/eco.tcl`` was newer
than the database put in its place. It was stopped in the clock step's
route before it wrote anything, the databases' dates were renewed in
order, and the checks were run again with ``make -k own-checks``.

A1 on rel2r's database
======================

``make signoff-a1`` in the same checkout then built A1 on rel2r's final
database with the rounding map of run a1eco3 (the same spares as there,
since the placement is the same)::

   A1 ECO rounding: 12 spare gates + 18 rewired cells = 30 gates (limit 30)
   A1 ECO sticky: 9 spare gates + 1 rewired cells = 10 gates (limit 30)
   A1 ECO touched nets: 57, wires removed: 37
   A1 ECO detailed route: 1053 s
   SIGNOFF OPEN prach_detector_a1 (not signed off): 25 passed; open: ir, slack, electrical, record
   BASE XOR PASS 16 layers below V0 equal
   PASS  bench        16 of 16 items passed

Equivalence with the patched RTL, the frozen checks, routing, DRC, LVS and
gate-level simulation pass. The open items are A0's: setup -34.0 ps from
``report_index``, hold -20.7 ps, 16 slew pins at SS and the drop, all of
a layout without post-route repair. The sticky flag's flop
(``spare_10_3_flop0``) takes the overflow event from the ``clk`` domain
with 6.1 ps of hold at SS and 18.9 ps at FF.

What was not run
================

``signoff run --record``: rel2 did not reach a final database of its own,
and rel2r has no post-route repair, so ``runs/signoff.csv`` still holds
rel1's figures. Release 1.0 is not made.
