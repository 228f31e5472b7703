=============================================
a1eco1: A1 metal-only ECO on rel1's database
=============================================

The ECO stage (``flow/a1_eco.tcl``) ran on a copy of rel1's final database
through ``make a1 A0_FINAL_ODB=<copy> NUM_CORES=4``, from commit f9e3abf with
the ECO scripts added. The eco/ patches and the RTL were the ones that rel1
was built from.

Edits
=====

The stage reads the A1 map of the database, which finds every tap from
register names, and makes its edits by odb. The spares took the same cells
as in the map of rel1's final database::

   A1 ECO sticky: 9 spare gates + 1 rewired cells = 10 gates (limit 30)
   A1 ECO rounding: 15 spare gates + 15 rewired cells = 30 gates (limit 30)
   A1 ECO touched nets: 73, wires removed: 50

.. list-table::
   :header-rows: 1

   * - change
     - spares
     - rewired
   * - sticky flag
     - group 10_3: NAND2, INV, AOI22, NOR2, AO22, flop0, mux INV, XOR2;
       AO22 of group 11_3
     - the driver of read data bit 24 (``_145700_``) moves to a new net
   * - rounding
     - AO22 of groups 6_3, 7_2, 7_3, 7_4, 8_2, 8_3, 8_4, 9_2, 9_3, 9_4; XOR2
       of groups 7_3, 8_2, 8_3, 8_4, 9_3
     - D of ``remainder[1:0]`` and ``quotient[12:0]``

Routing
=======

No filler was removed, because every spare pin had its access point. The
incremental global route gave guides to the 73 touched nets, and detailed
routing took 22 minutes on four threads (peak 18.3 GB), most of it in pin
access and the first two passes over the whole die::

   [INFO DRT-0199]   Number of violations = 218.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The whole stage took 23 min 31 s, and the stream-out about 20 s more.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/prach_detector_a1.toml --only equiv,frozen``
     - equiv passes: 10,619 registers, 108 outputs and 2,382 macro inputs
       proved equal to the patched RTL's synthesis
   * - same run, frozen
     - placement, clock tree, base layers, ports, pins and outline unchanged;
       the netlist differs only in the 41 listed cells; 0 cells added,
       moved or resized; 73 nets rerouted, exactly the touched ones
   * - ``make check-a1-xor`` against rel1's GDS
     - 16 layers below V0, no difference
   * - the XOR against rel1's GDS with one NAND2 moved by 0.432 um
     - fails on 11 of 16 layers

Not run: timing, DRC, LVS and the other sign-off checks of A1, and the A1
bench.
