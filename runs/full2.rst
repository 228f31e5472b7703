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
instances. The sign-off run on this layout follows below once it ends.
