=====================================================
eco1: repair after detailed routing on rel1's layout
=====================================================

The new stage ``flow/eco.tcl`` runs between routing and the final stage and
writes ``5_eco.odb``. It was run with ``make eco`` on a copy of rel1's
``5_route.odb`` in a scratch flow folder (four threads), followed by the
final stage and ``signoff run --only slack,clocks,electrical,parasitics``.

Stage
=====

The stage reads the routed database at SS, TT and FF, times it on parasitics
extracted in a session of its own (``flow/extract.tcl``), and then:

- removes the filler and repairs slew, capacitance and fanout with
  ``repair_design`` at a 5% margin, inside ``global_route -start_incremental``;
- gives the loads of a net that still miss at any corner a buffer of their
  own, since ``repair_design`` judges a net's loads only at the corner where
  its driver is slowest;
- sizes up a clock gate whose output breaks the slew limit, and gives each
  register clock pin over 55 ps at TT a BUFx4 beside it;
- repairs hold with ``repair_timing -hold`` and ``pad_hold`` at a 10 ps
  margin, 30 ps at the registers behind the new clock buffers;
- legalizes the new and resized cells with every other cell locked, destroys
  the wires of every net whose pins changed or moved, ends the incremental
  global route and runs the detailed router, then fills and checks.

The stage takes the lock file around the whole openroad run.

Cause of the first failure
==========================

The first run extracted parasitics in the stage's own session. The detailed
router then counted 1,052,664 violations at 30% of its first pass, against
3,775 at that point in rel1's routing, and was stopped. ``extract_parasitics``
rewrites the wires that it measures: on rel1's database the wire entries fell
from 4,423,822 to 803,442 in a session that only read and extracted it. The
extraction now runs in a separate session whose database is never written.

Results
=======

Run eco1b used the stage without the load split and the wider hold margin.
Run eco1c is the stage as committed. Figures are signoff's, from the runs
named.

.. list-table::
   :header-rows: 1

   * - figure
     - rel1 (full)
     - eco1b (so1)
     - eco1c (so2)
   * - setup, SS
     - -227.0 ps, 166 endpoints, -6.16 ns
     - -226.7 ps, 166 endpoints, -6.28 ns
     - -199.6 ps, 165 endpoints, -5.60 ns
   * - hold, SS / TT / FF
     - -14.0 / -6.2 / -7.0 ps
     - +7.9 / -0.8 / -5.4 ps (one endpoint)
     - passes / -0.8 / -5.4 ps (one endpoint)
   * - slew over 320 ps, SS / FF
     - 23 / 15 pins
     - 0 / 15 pins
     - 0 / 0 pins (electrical passes)
   * - register clock pin slew at TT
     - 88.2 ps, 2 pins over 60
     - 45.6 ps, 0 over
     - 45.6 ps, 0 over
   * - clock skew figure
     - 111 ps
     - 148 ps
     - 148 ps

The stage's own reports (``reports/5_eco_before.rpt`` and
``5_eco_after.rpt``) for eco1c read::

   before: wns -217.18, tns -5613.50, hold -15.12; slew misses SS 23, TT 0, FF 15; 2 clock pins over 60 ps
   after:  wns -189.58, tns -5061.25, hold  -5.35; slew misses SS 0, TT 0, FF 0;  0 clock pins over 60 ps

eco1c added 15 repair buffers, two load-split buffers (3 and 28 loads),
one clock gate sized from ICGx1 to ICGx2, two clock pin buffers and 468 hold
buffers, and routed 957 nets again. The stage took 28 min 38 s with a peak
of 21.4 GB, about half of it in the detailed router (0 violations).

Open
====

- ``u_profile_store.rd_data[249]`` still misses hold on its scan input by
  5.35 ps at FF after routing. It is the register behind the new clock pin
  buffer, and its padding at the wider margin did not hold after routing.
- The clock gate resize and the rerouted leaf nets moved the clock: the
  set_valid paths lost about 4 ps in eco1b, and signoff's skew figure rose
  from 111 to 148 ps.
- Not run: the stream-out, DRC, LVS, equivalence, gate-level simulation,
  the scan shift check on the new netlist and the project's own layout
  checks. The pending rows for ``clocks`` (eco1b) and ``electrical`` (eco1c) have
  nothing left under them on these layouts and goes once a whole run confirms it.
