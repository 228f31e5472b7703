===================================================
flow1: bringing the place stage up on 121,683 cells
===================================================

Five placement runs of the first synthesis (commit 6d6a578, 121,683 cells),
on eight threads, decided how the place stage is built. The floorplan came
out at 310.5 x 207.1 um (52.0% planned, 46.7% placed) with 112 spare groups
on a 13 x 9 grid.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 1
     - ``remove_buffers``, timing-driven global placement
     - its repair was still in the first pass over 113,597 nets after 10
       minutes; stopped
   * - 2
     - synthesis buffers kept
     - -1,169 ps after legalization, one path through a chain of 19 ABC
       buffers (about 1.5 ns); repair stuck in its unbuffer step; stopped
   * - 3
     - ``remove_buffers``, placement not timing-driven
     - electrical repair 18 min with 4,564 buffers, -964 ps; stuck again in
       unbuffering; stopped
   * - 4
     - SI of each new scan flop on its own QN; timing repair without
       unbuffering, all endpoints
     - -965 ps to -567 ps, TNS -508.2 ns, repair 5 min; kept
   * - 5
     - gain buffering and clone and split moves in repair
     - -650 ps, TNS -552 ns, 5% more area; reverted

SI is tied to the flop's own QN until the chains are stitched, because SI on
D doubled the endpoints (7,556 against 3,827) and the load on every D net.
The worst paths of run 4 were all in the RTL (the combiner's operand select,
the noise estimator's shared divider and map update, bin_power's N1 sum, the
transform's product adds, the window tracker, the ingress ready), which
:doc:`area1`, :doc:`place1` and :doc:`place2` then took up.

Each check was seen to fail once: the floorplan check on a database with a
profile macro turned R180, a cut VDD pin, the clock pin on the north edge and
one M7 band removed, and on ``MAX_ROUTING_LAYER`` set to M8; the constraint
check on an SDC with a misspelt port (``s_axis_tone_tvalue``), on removed
input delays of ``m_axis_result_tready``, and on a database with a cut supply
and an illegal macro. On a scratch database that skipped the last
legalization, the floorplan check found 1,367 supply pins of repair cells
unconnected, which is why the place stage runs ``global_connect`` after
repair.

CI took about 26 minutes on this netlist with timing repair in the place
stage. CI now places without timing repair (``REPAIR_TIMING=0``).
