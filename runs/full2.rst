========================================================
full2: the session's changes together, synthesis to GDS
========================================================

The flow ran in the working build folder, synthesis to GDS, on commit
46c8c4e's RTL with the grid of e020ed7, the tree of ea804db (and the fixed
leaf target of the next commit) and the post-route stage of 970b253, eight
threads. It is not a clean-checkout release run: the floorplan, grid and
placement were built before the post-route commit changed ``flow/setup.tcl``,
and the later stages were started with those databases held (``make -o``).

Placement met within 16 ps. The worst placed path is the new set-sum
enable's input, which the RTL change moved there::

   u_cfar_detector  u_cfar_detector  4  -16.0  -52  u_cfar_detector.u_window_tracker.delay_odd[4]$_SDFFE_PP0P_/QN -> u_cfar_detector.set_add[1]$_DFF_P_/D

The tree stage balanced 45 gate groups and then 385 leaves to 647 ps in
the flow's estimate (537 leaf delay buffers, five rounds, the last leaf
659 ps). Global route had no overflow (14.11% of the capacity used), and
the detailed router ended with no violation, as did the post-route stage's
incremental route (1,110 markers after the first pass, 0 after the fourth).

.. list-table:: Flow figures (the flow's own timing, slow and fast corners)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - hold buffers
   * - placement
     - -16.0 ps
     - -53.5 ps
     - not repaired
     - 0
   * - clock tree (placement parasitics)
     - -64.3 ps
     - -1,734 ps
     - -0.2 ps
     - 1,206 (rel1 1,355)
   * - detailed route (extracted)
     - -82.2 ps
     - -2,082 ps
     - -17.6 ps
     - 1,976 at global route (rel1 3,741)
   * - post-route stage (extracted)
     - -69.7 ps
     - -880 ps
     - +3.3 ps
     - 779

The synthesized netlist has 88,329 cells and the final database 102,692
instances.

Sign-off
========

``signoff run`` with every check on this layout (``build/signoff/full``)
ended with::

   OPEN  slack   setup/func/SS: -0.069705 ns ... u_cfar_detector.u_window_tracker.boundary[0]$_DFFE_PP_/QN to u_cfar_detector.set_add[9]$_DFF_P_/D; 31 of 23092 endpoints miss
   OPEN  clocks  port_skew/func/SS/clk: 0.053647 ns (at most 0.044445), u_profile_store.rd_data[77]$_DFF_P_/CLK at 0.5012, mean 0.5549; 2 of 171 port registers over
   OPEN  ir      drop/VDD: 2.1729 % (at most 2); drop/VSS: 2.316 % (at most 2)
   FAIL  record  setup_slack_ns: -0.069705, recorded as -0.22702
   SIGNOFF FAIL prach_detector (not signed off): 23 passed; failed: drc, electrical, record; open: ir, slack, clocks

DRC and electrical failed only on their pending rows, which nothing failed
under any more, and record on the rel1 figures in ``runs/signoff.csv``.

.. list-table:: rel1 against full2, sign-off figures
   :header-rows: 1

   * - figure
     - rel1
     - full2
   * - setup, SS
     - -227.0 ps, 166 endpoints
     - -69.7 ps, 31 endpoints
   * - hold, worst of SS, TT and FF, both modes
     - -14.0 ps
     - +1.8 ps
   * - slew and capacitance
     - 23 pins at SS, 15 at FF
     - none
   * - clock pin slew at TT
     - 88.2 ps
     - 41.8 ps
   * - port skew
     - passes
     - 53.6 ps on 2 registers (limit 44.4)
   * - static IR, VDD / VSS
     - 10.83% / 15.23%
     - 2.17% / 2.32%
   * - DRC
     - M6.W.2 205, V7.M7.EN.1 50
     - passes
   * - clk insertion at SS (mean)
     - 653 ps
     - 555 ps
   * - register skew, own script, clk
     - 97.0 ps
     - 118.5 ps
   * - SRAM clocks from the register mean
     - -58.2 to +26.3 ps
     - -9.4 to +22.9 ps
   * - hold buffers
     - about 5,100
     - 3,961
   * - power at TT
     - 174.9 mW
     - 174.2 mW

The project's own checks all passed except the register skew: scan flush
through all 16 chains of the final netlist, four-state reset, bin_power's
clock gate, SLVT share, floorplan with the frozen outline, A1 map, spare
groups (largest gap 24.1 um), M7 bands, scan chains and the power feed
points. They were run one by one with the earlier databases held, because
``make signoff``'s own-check step started the floorplan again from the
changed ``flow/setup.tcl`` and was stopped.

What is left: the set-sum enables' input path (the replicated registers now
sit by their streams, so the membership logic reaches eight places), two
port registers clocked early, the register skew that leaf balancing on
placement estimates does not hold through hold repair and routing, and IR
about 0.3 points over at the clock buffers beside bank set A.
