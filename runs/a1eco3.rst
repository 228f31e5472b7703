==============================================================
a1eco3: A1 rounding mapped without spares on the load net
==============================================================

In a1eco2 the rounding change hung nine spare AO22 inputs and six XOR2
inputs on the reciprocal's ``load`` net, driven by one AND3x1 over up to
61 um, and A1 missed setup by 161.7 ps with a 0.70 ns slew. ``load`` has
no buffered copy in the netlist, so no nearer tap exists. The map now uses
the A0 D gates of the 15 flops instead. Each is an OA211 whose clear pin
sits on not-load. When that pin takes a net that is 1 off load and the
divisor bit's D on load, and the keep input is 1 on load, the gate loads
the rounded value itself. One spare AO22 drives the divider's hold net
with hold and not-load, and the hold gate (OR3x1) and one buffer of the
hold tree move to a net of their own for the cells that need hold on load.
The plan's A1 section gives the table per bit.

The chain ran from a work folder at 7167388 with the reworked
``scripts/a1_map.tcl`` and ``flow/a1_eco.tcl``, on run full3's final
database, 4 threads::

   A1 ECO rounding: 12 spare gates + 18 rewired cells = 30 gates (limit 30)
   A1 ECO sticky: 9 spare gates + 1 rewired cells = 10 gates (limit 30)
   A1 ECO cells with changed inputs: 45, listed in build/flow_a1/a1_frozen.toml
   A1 ECO touched nets: 57, wires removed: 37
   A1 ECO detailed route: 1721 s
   BASE XOR PASS 16 layers below V0 equal

Rounding takes the spares of groups 7_3, 8_2, 8_3, 8_4 and 9_3 (AO22,
XOR2, INV, NOR2), and rewires the OR3x1 and one buffer of the hold tree,
14 OA211 D gates, one keep NAND2 and the ``quotient[12]`` flop.

``signoff run signoff/prach_detector_a1.toml --only timing,electrical,equiv``
on the result::

   PASS  equiv        6 of 6 items passed
   fail pending/*: nothing fails under the pending row prach_detector_a1:electrical: remove the row
   fail setup/func/SS: -0.067481 ns (at least 0), m_axis_result_tready to u_result_egress.result_tdata[35]$_DFFE_PP_/D; 70 of 23093 endpoints miss
   fail hold/func/FF: -0.007607 ns (at least 0), u_correlator.rd_addr[4]$_DFFE_PP_/QN to u_tone_buffer.u_tone_1.u_macro/addr_in[4]
   PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - a1eco2 (route3's database)
     - a1eco3 (full3's database)
   * - worst setup through the changed cells, SS
     - -161.7 ps
     - +62.3 ps (``remainder[1]`` D); +92.5 ps on the new hold net
   * - worst slew on changed pins, SS
     - 0.70 ns
     - 0.152 ns
   * - electrical check
     - fails (29 pins)
     - passes

The setup and hold misses left are A0's own (full3so), and the one router
violation is the one that full3's route stage left. The figures through
the changed cells come from an OpenSTA session on the sign-off run's
database, parasitics and constraints.

Not run: the A1 checks other than timing, electrical and equivalence
(frozen, DRC, LVS, antenna, drop, bench, record), and ``make a1-bench``.
The A1 synthesis was taken from an earlier A1 work folder after its
patched RTL was compared with the current one.
