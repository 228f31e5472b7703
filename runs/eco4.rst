=====================================================================
eco4: post-route stage in separate sessions, on rel2's routed layout
=====================================================================

Run eco4 is the post-route stage of commits 293ebb4 to 303eb79
(``flow/eco.tcl``, ``flow/eco_edit.tcl``, ``flow/eco_route.tcl``) on a copy
of run rel2's routed database, 6 threads, followed by the final stage and a
full ``signoff run`` on the result (the sign-off configuration and pending
rows of b55eaa4, as in rel2r). It was run in three pieces: the clock and
repair parts, the repair route again after the layer options were taken
out of its ``detailed_route`` call (DRT-0509, "-bottom_routing_layer is
deprecated"), and the second repair round.

Cause
=====

In rel2 the post-route stage stopped twice. Both times a DRT-1231 ended a
detailed route, its net lost its wire, and the next detailed route in the
same OpenROAD session stopped with violations spread over the whole block
(16, then 93; shorts, spacing and end-of-line between nets that the edit
had not touched), which neither more iterations nor a route of every net
on a new global route removed. Every route that followed a DRT-1231 in the
same session ended that way; every route in a session of its own
converged. The stage now writes the database after each edit and routes it
in a new session, and a DRT-1231 ends that session and starts another.

Result
======

The tool's lines::

   [INFO RSZ-0038] Inserted 20 buffers in 11 nets.
   [INFO RSZ-0094] Found 28 endpoints with setup violations.
   [INFO RSZ-0051] Resized 14 instances: 9 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0046] Found 543 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 624 hold buffers.
   ECO: repair, 658 new or resized cells
   ECO: repair, 1291 nets to route again
   [INFO DRT-0199]   Number of violations = 1255.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 0.

After the first round the flow read setup met and no slew violation, but
hold at FF was -2.90 ps at ``u_tone_buffer.u_tone_0.u_macro/addr_in[0]``
once the 624 hold buffers had their wires. A second round (now part of the
stage) repaired what the first round's routes changed::

   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

No DRT-1231 came up in either route.

.. list-table:: sign-off on rel2's layout, without and with the stage
   :header-rows: 1

   * - figure
     - rel2r (no post-route repair)
     - eco4
   * - setup, SS
     - -34.1 ps, 14 endpoints
     - +1.07 ps
   * - hold, SS / TT / FF
     - -20.7 / -16.0 / -15.0 ps
     - +10.1 / +11.0 / +9.9 ps
   * - slew pins over the limit at SS
     - 17 (worst 324.3 ps)
     - 0 (worst 302.5 ps)
   * - clock pin slew at TT
     - 46.0 ps
     - 46.0 ps
   * - port skew, clk at SS
     - 41.1 ps
     - 42.9 ps (limit 44.4 ps)
   * - routing, DRC, LVS
     - pass
     - pass
   * - static IR, VDD / VSS
     - 2.016% / 2.001%
     - 2.016% / 2.001% (rel2's grid, four strap pairs over the register
       files)
   * - wire length
     - not recorded
     - 563,200 um

The sign-off verdict was FAIL only because the pending rows for slack and
electrical no longer had anything under them; the checks themselves
passed. IR and record stayed open, as rel2's grid predates the register
file straps. The register skew of the project's own script was not run on
this layout; the flow's report reads clk 533.3 to 646.2 ps (112.9 ps) as
before, since the stage does not touch the tree.
