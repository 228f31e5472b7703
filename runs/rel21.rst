=====================================================================
rel21: layout of the single-window mend, with spares at the reciprocal
=====================================================================

``make signoff`` at b0948f0 in a new clone, 12 threads, started at 00:21.
The clone was brought to 8cb9d32 and to deae113 with ``git pull`` while the
place and route stages ran, so that the post-route stage ran with the
changes below. Those commits touch only the post-route scripts, the bench
cases and the documents, and no earlier stage was run again. Later rounds
of the post-route stage were added while it ran (7e1edf7, eb7b423): the
stage was stopped after its fifth round and run again with
``ECO_RESUME=1``, which takes the finished rounds from their databases.

Changes since rel20
===================

- RTL: at a single window the bins that a test pass reads before bin 0 are
  not searched (ebe341f; runs/ties.rst).
- Placement: up to eight spare groups around the noise reciprocal's
  remainder register (b0948f0). On the placed database the A1 map took 14
  of the rounding patch's 15 spares from them, each 2.7 to 18.0 um from the
  signals it joins, where rel11's map reached 46 um.
- Post-route repair (8cb9d32, deae113): from the third round, a setup miss
  that sizing leaves gets a repair with buffering and gate cloning, the
  endpoints under the hold margin are padded on the extracted layout before
  the hold repair runs, and a fifth round is allowed.

Stages
======

Synthesis and floorplan took 6 minutes. Placement ended at 00:57 with
setup met (+0.005 ps), 102 spare groups (94 on the grid and 8 around the
remainder register at (213.4, 88.0) um) and a placed utilization of 48.7%
(own script on the legalized database, which passes). The tree stage
ended at 01:14 at -15.28 ps of setup. Global routing had no overflow, and
its repair and hold repair ended at -24.43 ps and -38.89 ps in the
estimate. Detailed routing ended at 02:05; its two violations were cleared
by the route stage's first reroute round. Routed and extracted, setup read
-24.67 ps and hold -43.20 ps, with a ``clk`` register spread of 103.3 ps.

Post-route repair
=================

The post-route stage's clock rounds took the ``clk`` register spread
from 103.3 ps to 66.8 ps. Every later miss was on the result slice, where
``m_axis_result_tready`` reaches each ``result_tdata`` data pin through the
load enable's gate (``OA21x2``, 59 loads) and a few gates of the data
select. Its long paths want less delay at SS and its short paths more at
FF. The figures below are the stage's own, on each round's extracted
layout:

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS
     - hold at FF
     - what the round did
   * - routing (``5_eco_before.rpt``)
     - -24.67 ps
     - -43.20 ps
     -
   * - clock rounds
     - -38.23 ps
     - -31.32 ps
     - tree cells resized in two rounds, 3 balance buffers on port groups
   * - round 1
     - -69.03 ps (``result_tdata[39]``)
     - -5.46 ps (``result_tdata[11]``)
     - 482 cells, hold buffers among them on the enable's fanout
   * - round 2
     - -11.34 ps (``result_tdata[53]``)
     - -8.69 ps (``result_tdata[33]``)
     - 82 cells, sizing and hold repair
   * - round 3
     - +1.90 ps
     - -20.46 ps (``result_tdata[31]``)
     - sizing left -5.24 ps; buffering repair cloned the enable's gate
   * - round 4
     - +0.79 ps
     - -20.05 ps
     - 7 cells; endpoint padding limited by setup at 20 endpoints
   * - round 5
     - met
     - -19.69 ps
     - 2 cells
   * - branch round 1
     - met
     - -20.41 ps (``result_tdata[31]``, other input)
     - 23 buffers on 19 endpoints' short branches
   * - branch round 2
     - met
     - -0.26 ps (``result_tdata[33]``)
     - 6 buffers on 4 endpoints, 3 of them at ``result_tdata[31]``'s other input
   * - branch round 3 (``5_eco_after.rpt``)
     - +0.97 ps (``result_tdata[45]``)
     - +3.96 ps
     - 1 buffer

Sign-off of the third branch round
==================================

``signoff run signoff/prach_detector.toml -j 12 --record`` on the final
database after three branch rounds (post-route stage: setup +0.97 ps, hold
+3.96 ps):

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 326 s
           fail setup/func/SS: -0.000599 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[45]$_DFFE_PP_/D; 1 of 24950 endpoints miss, by 0.000599 ns in all
   SIGNOFF OPEN prach_detector (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold passes at every corner (+2.99 ps). Every other check passes: bench 16
of 16 with the tie occasions, gate-level simulation 24 of 24, coverage,
mutants, equivalence, LVS, DRC, routing, IR drop, electrical, clocks and
power (175.39 mW at TT). The one setup miss, 0.60 ps on one endpoint, is
under the repair's 5 ps margin that the branch rounds kept on estimated
wires, so a sizing round without buffering follows the branch rounds
(852d06a, 26dd77a), and the stage was run again from the third branch
round's database. The project's own checks and the A1 chain were not run
on that database.

Last round and sign-off
=======================

The sizing round resized 4 cells and its hold repair added 2 buffers. Its
estimate read +4.44 ps, and the extracted result read:

.. code-block:: text

   u_result_egress.result_tdata[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1352.06 1351.34    0.72 (MET)
   worst slack min 4.80

``signoff run signoff/prach_detector.toml -j 12 --record`` on the final
database (written at 06:30):

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 396 s
           fail setup/func/SS: -0.000848 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[40]$_DFFE_PP_/D; 2 of 24950 endpoints miss, by 0.001187 ns in all
   SIGNOFF OPEN prach_detector (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold passes at every corner (+3.8 ps at FF, on ``result_tdata[33]``), setup
reads +118.7 ps at TT and +166.3 ps at FF, and every other check passes as
above: bench 16 of 16, gate-level simulation 24 of 24, coverage 99.24% and
98.48%, mutants 30 of 30 and 19 of 20, equivalence, LVS, DRC, routing,
IR drop 1.916% (13.4 mV), electrical, port-register skew 42.3 ps at FF
(limit 44.4), clock pin slew 53.3 ps and power 175.39 mW at TT. The lock
check is not applicable in the clone, which has no lock folder beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - rel20
     - rel21
   * - setup at SS (sign-off)
     - -9.66 ps, 33 endpoints
     - -0.85 ps, 2 endpoints
   * - hold (sign-off)
     - -2.7 ps at FF
     - +3.8 ps at FF
   * - post-route stage's last reading
     - -9.48 ps, -2.67 ps
     - +0.72 ps, +4.80 ps

The sign-off reads this path 1.3 to 1.6 ps below the post-route stage in
both of rel21's sign-offs, so a margin kept on the stage's own extraction
does not hold at under 2 ps. The result slice's window is narrow: the
enable's fanout from ``m_axis_result_tready`` must be fast at SS for setup
and slow enough at FF for hold, and each round that moved one side moved
the other (rounds 1, 3 and the branch rounds). The miss stays listed in
``signoff/pending``.

Own checks
==========

``make -k own-checks`` and its layout checks on the final database, from
the same clone:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - RTL equivalence of the set-sum change, prefix adders, rounding taps
     - pass
   * - power sources equal the bump points
     - pass
   * - scan shift on the final netlist, scan chains
     - pass, 16 chains of 727 to 728 flops, 703 s of simulation
   * - four-state reset, bin_power clock gate
     - pass
   * - SLVT share
     - 8.4% of 104,022 cells, pass
   * - floorplan
     - planned 53.9%, placed 51.1%, pass
   * - A1 spare map
     - pass, rounding 30 gates and sticky flag 10
   * - spare groups
     - 102 groups, largest gap 24.3 um, every row site within 18.7 um, pass
   * - M7 bands
     - 27 bands, 33.7% of the core width, pass
   * - clock tree (``scripts/check_clock_tree.tcl``)
     - fail: ``clk`` register skew 66.8 ps against 44.4 ps, SRAM clocks
       -24.6 to +7.3 ps from the registers' mean; ``axi_clk`` 39.1 ps

A1
==

``make signoff-a1 SIGNOFF_FLAGS=--record NUM_CORES=4`` was started on the
final database at 06:33, beside the A0 sign-off. On that database the
spare map takes 30 gates for the rounding patch (15 spares, 14 of them from
the groups around the remainder register, and 15 rewired cells) and 10 for
the sticky flag. The ECO route had 132 violations after its first
iteration and 0 at its end. The A1 sign-off's slack check reads:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 833 s
           fail setup/func/SS: -0.000518 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[40]$_DFFE_PP_/D; 2 of 24951 endpoints miss, by 0.000528 ns in all

The only miss is A0's own port path. The rounding patch, which cost
rel20's A1 53.97 ps through spares up to 46 um away, no longer binds.
Size, placement, structure, grid, crossings, design, frozen, LVS,
parasitics, electrical, corners, bench (16 of 16 on the patched RTL),
coverage, power, exceptions, constrained, clocks, sdc, equivalence to the
patched RTL, rtl, IR drop and routing passed before this record was
written. Gate-level simulation and DRC of A1, the base-layer XOR and the
A1 bench target had not finished and are not reported here.
