===============================================
rel11: lobe rule, part sums and port groups
===============================================

Run rel11 lays out the RTL of commit ff81a38: the standard preambles and
reset-gated readies that rel10 laid out, the lobe rule of the second test
(a window whose peak a bin of another window within five bins outweighs
does not detect), and the butterfly's part sums compressed in its first
stage. It is ``make place`` and ``make route`` with ``NUM_CORES=12`` (place
at 8) in a new clone at ff81a38 with an empty build folder, then ``make
final NUM_CORES=12`` in the same clone fast-forwarded to 8c3948f and,
after the post-route stage stopped, to 59495a7 with ``ECO_RESUME=1``. Both
fast-forwards change only the post-route scripts, tests and documents, so
no earlier stage was rebuilt. The A0 sign-off (``signoff run ... --record``,
6 jobs), the project's own checks and ``make signoff-a1`` then ran side by
side from the same clone.

Placement and the tree
======================

Synthesis gave 93,653 cells (rel10 88,713), the lobe rule and the wider
first stage of the butterfly being most of the difference. Placement
repair ended at -0.44 ps on two endpoints (rel10 -72.4 ps on 55), and the
tree stage at -2.72 ps, TNS -3.08 ps, with 3,225 hold buffers (rel10
-100.2 ps, 3,987). The worst endpoint at placement was still a part sum,
whose final 26-bit add synthesis had mapped as a ripple of majority gates::

   u_transform.u_butterfly.g_part_sum[3].part_carry_word[3] -> part_sum[77]   -0.44
   24 cells, 22 of them OR3/OA211/OA31/AO22/MAJx2 in a carry chain, 827 ps

At the tree stage the worst were the second-stage adds into the twiddle
multipliers (``result[159]`` to ``u_multiplier_3.imag_sum_q[13]``,
-2.72 ps) and a first-stage add (``first_real[77]`` to ``result[174]``,
-0.32 ps).

Routing
=======

Global route had no overflow. Its repair took setup from -65.35 ps to
-16.33 ps, and its hold repair put in 656 buffers and left -29.82 ps of
setup (TNS -1.93 ns). Detailed routing ended with 0 violations and the
antenna check with 0. The extracted routed layout read -18.09 ps of setup
(TNS -403 ps) and -15.57 ps of hold.

Post-route stage
================

The first clock round gave one port group a balance buffer
(``port_clock_16``, 14.2 ps early in ``axi_clk``), the new step of
9697dd5; the result slice's groups were within 10 ps of the mean this time.
Both clock rounds routed with 0 violations. The first repair round then
stopped::

   ECO: repair, hold buffer hold11718 on a setup path, hold 34.6 ps through it, delay 12.2 ps, removed
   ECO: repair, hold buffer hold11717 on a setup path, hold 30.2 ps through it, delay 11.7 ps, removed
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Each buffer sat on a two-pin net of its own, so it was not a pair in series.
The cause inside the incremental global route was not found. Commit 59495a7
runs a failed repair round again without taking hold buffers out, and lets
a stage take its routed clock rounds from an earlier run (``ECO_RESUME``).
With it the round ran, and the four rounds read:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold
   * - routed, extracted
     - -18.09 ps
     - -403 ps
     - -15.57 ps
   * - after the clock rounds
     - -27.32 ps
     - -899 ps
     - -13.62 ps
   * - after repair round 1
     - -57.53 ps
     - -142 ps
     - +8.15 ps
   * - after round 2
     - -28.69 ps
     - -47 ps
     - +10.01 ps
   * - after round 3
     - -37.12 ps
     - -75 ps
     - +10.01 ps
   * - final
     - -28.63 ps
     - -48 ps
     - +10.01 ps

The worst path on the final layout is a first-stage add of the butterfly,
again a ripple::

   u_transform.butterfly_point[175] -> u_transform.u_butterfly.first_imag[73]   -28.63
   21 cells, 17 of them MAJx2, 872 ps with the 5% late derate

The other three misses are ``first_imag[71]`` (-5.32 ps), ``first_imag[72]``
(-3.14 ps) and ``u_noise_estimator.floor_total[33]`` (-11.08 ps). Sizing
cannot close a ripple of this length, and synthesis produces it whenever
its own delay model, which has no wires, meets the period.

Sign-off and own checks
=======================

``signoff run signoff/prach_detector.toml --record`` on the final layout:
25 checks passed, slack is open (-28.63 ps at SS, 4 of 24,704 endpoints,
48.2 ps in all; TT +112.9 ps, FF +163.2 ps; hold +10.0 ps at FF), and
gatesim failed: 12 of 24 items, from random and all-ones starts
(``noise`` and ``nr_standard`` from three or four of the four starts on
both netlists, the other runs from seed 3 on the synthesized netlist only),
each at the first result word. The first test pass after power-up can
search up to five bins of no pass, because the main flags of the lobe
rule's window in ``cfar_detector`` have no reset, and RTL simulation starts
them unknown, which neither branch takes. Commit 8e0bf02 clears them at
every pass start, and on its synthesized netlist all twelve runs pass from
every start (run gatesim14, with rel11's final netlist failing as before). Crossings passed, with the reset rule of the gated
readies, as did clocks (port-register skew 40.3 ps), IR (1.931%), DRC and
LVS.

The own checks passed for the RTL equivalence of the set-sum change, the
power feed points, scan flush on the final netlist (16 chains), four-state
reset, SLVT (7.6%), floorplan and bin_power's clock gate. The A1 spare map
failed: the rounding patch needs 12 spare gates and 29 rewired cells, 41
against 30, because the tapped hold signal of the reciprocal now reaches
its loads through four buffered copies (``net557`` to ``net563``), each of
whose loads must be rewired. ``make signoff-a1`` stopped at the same
count, so rel11 has no A1 layout or A1 sign-off. The A1 bench on the
patched RTL passes (12 runs).

.. list-table::
   :header-rows: 1

   * - figure
     - rel10
     - rel11
   * - synthesized cells
     - 88,713
     - 93,653
   * - setup after placement repair
     - -72.4 ps
     - -0.44 ps
   * - setup after the tree stage
     - -100.2 ps
     - -2.72 ps
   * - setup, routed and extracted
     - -112.2 ps
     - -18.09 ps
   * - setup, final layout
     - none
     - -28.63 ps (4 endpoints)
   * - hold, final layout
     - none
     - +10.0 ps
   * - A0 sign-off
     - not run
     - 25 pass, slack open, gatesim fails
   * - A1
     - not built
     - spare map 41 gates against 30, not built

What follows
============

Commit 222d84b put every add of the butterfly through a Sklansky adder
whose prefix levels synthesis keeps, proven equal in function to the
butterfly of ff81a38 by ``scripts/check_rtl_equiv.sh``. Run rel13 placed that RTL (``make place``, 4 threads,
without the fix of 8e0bf02) and ended placement at -0.33 ps with a
correlator path as its only miss. The worst setup slack of the butterfly's
registers on the two placed databases (SS, placement parasitics, ideal
clocks, read by a short timing session outside the flow):

.. list-table::
   :header-rows: 1

   * - endpoints
     - rel11 (ripples)
     - rel13 (prefix adders)
   * - ``first_real``, ``first_imag`` (200)
     - +2.7 ps
     - +31.2 ps
   * - ``result`` (200)
     - +3.4 ps
     - +77.5 ps
   * - ``part_sum`` (78)
     - -0.4 ps
     - +93.0 ps
   * - twiddle multipliers (594)
     - +0.2 ps
     - +1.0 ps

Synthesis gave 96,615 cells, 2,962 more than rel11, and the floorplan
check of CI run ci27 then read a planned utilization of 54.2%, over its
bound around the 52% target, so the adders were reverted (3c54a2e) and the
butterfly's margin is still open. The A1 spare map needs the rounding patch's tap taken before the
buffers that repair put on that net.
