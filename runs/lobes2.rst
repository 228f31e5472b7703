===========================================
lobes2: far lobes against every listed peak
===========================================

Commits 51a9992 (RTL, model and cases), ff9b22b (documents) and 0372bd9
(two-stage comparison, one-lane list). Model runs, scratch syntheses,
floorplans of the new RTL, and bench, coverage and mutant runs on the RTL.
Run rel19 placed 51a9992 (runs/rel19.rst); run rel20 lays out 0372bd9.

Cause
=====

The far part of the lobe rule judged a second-test peak only against the
two lobe sources, the peak bins of the first test's two windows with the
longest peaks. With three preambles of one root at equal level the sources
were the first two along the profile, and nothing judged the lobes of the
third beyond five bins. In the bench occasion of root 5 at ``ncs`` 13
(``v`` 7, 5 and 3 at 300 per tone, delays 4, 9 and 8, threshold 500) the
old RTL sends a fourth word, index 2 offset 1 with metric 979, a lobe of
``v`` = 3 ten bins from its peak. Any fixed number of sources moves the
fault to one preamble more, and four sources did not fit the utilization
bound (lobes1).

Fix
===

The second test now lists every detecting window that is not a near lobe,
as before, and a new detector state compares every listed peak with every
other listed peak after the pass. A listed peak is dropped when another
listed peak ``d`` >= 2 bins away is at least ``s(d)`` longer in bits. Each
list entry keeps its peak bin (8 bits) and the bit length of the metric
bits above the 16 that it reports (3 bits); the comparison reads them
through the report index, one pair a cycle, registers the read peak's bin
and length, and compares in the next cycle, ``n (n + 1) + 1`` cycles for
``n`` listed peaks. Far lobes are skipped when the list is sent. The source
registers, their ranking and the state that read the source words again
were removed. In 51a9992 the read and the compare were one cycle, which
rel19's placement left at -116 ps (rel19.rst).

Model study
===========

The model's detection on standard preambles, noise 50 per I and Q, each
preamble with its own phase on each stream, ``ncs`` drawn from 10 to 34 of
the table, random whole delays in the windows' search ranges, threshold 500,
1,000 occasions a row. The script of this study is not kept;
``model/check_lobes.py`` keeps its main cases.

.. list-table::
   :header-rows: 1

   * - preambles, per tone
     - old rule (383d73b): occasions with an extra word
     - new rule: occasions with an extra word
     - occasions with a preamble missing
   * - 2, 300
     - not run
     - 0
     - 0
   * - 3, 300
     - 180
     - 1
     - 0
   * - 3, 150
     - not run
     - 0
     - 0
   * - 3, 600
     - not run
     - 0
     - 0
   * - 4, 5 and 6, 300
     - not run
     - 0 in each
     - 0

``model/check_lobes.py`` now also draws three to six preambles of one root
(396 occasions at its default seed). It passes on the new model and fails
68 of 1,140 occasions on a copy of the old one, all of them in the new
group. With ``--trials 20`` (5,636 occasions) it passes at seed 7, and at
seed 8 one occasion of five preambles at ``ncs`` 13 gives an extra window
5, where lobes of several peaks add up and none alone is long enough. At
seed 9 one preamble at 60 per tone, ``ncs`` 12, gives an extra window 9;
the old model gives the same word there. Both are listed as limits in the
README.

Size
====

A scratch synthesis of ``cfar_detector`` alone (Yosys, ASAP7 RVT at TT)
and the floorplan check on the flow's synthesis of the whole block:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``cfar_detector``, scratch
     - cells + scan, flow synthesis
     - planned utilization (bound 54.0%)
   * - 383d73b, before
     - 969.8 um2
     - 12,334 + 819 um2
     - 53.84%
   * - 51a9992, one-cycle comparison
     - 1,047.5 um2
     - 12,374 + 833 um2
     - 53.96%
   * - two-stage comparison alone
     - 1,056.8 um2
     - 12,418 + 834 um2
     - 54.08%, fails the floorplan check
   * - 0372bd9, two stages and the one-lane list
     - 1,013.2 um2
     - 12,341 + 834 um2
     - 53.89%

At one lane only the first segment loads list entries, but each entry
still selected between the two segments' words, and the constant second
word turned the select into an AND or OR gate on each of the 16 x 43 list
bits. Giving the entries the first segment's word directly saved 43.6 um2
in the scratch synthesis. The flow's synthesis moves by tens of um2 with
small RTL changes, so the figures of the scratch synthesis and of the flow
do not track each other closely.

Bench
=====

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``signoff run --only lock,design,bench``
     - 51a9992, 0372bd9
     - 16 of 16 items pass, ``bench_root_cycles`` 2180
   * - ``scripts/bench_lanes.sh 2``
     - 51a9992, 0372bd9
     - 12 of 12 runs pass
   * - bench with the new cases
     - ``cfar_detector`` of 383d73b
     - ``noise`` and ``nr_standard`` fail: the three-preamble occasion's
       index 2 offset 1, four of the eight crowded occasions with one
       extra word each, the far lobe that should be last (it carries
       ``tlast``), the far lobe that should be first, the full list's
       STATUS (0 against 0x00030000), and in ``noise`` three extra words
       of the threshold-0 tie occasion
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - 51a9992
     - mutants 100% of 30 and 95% of 20 control (survivor 109,
       ``bin_power``'s last drain word, equivalent), coverage 99.23% of
       lines and 98.47% of branches

Not checked
===========

The probe that forces one near-lobe search flag to 1 was not repeated on
the new RTL. Most near lobes of the ``nr_standard`` case at 2 to 5 bins are
far lobes of a listed peak too, so a fault in the near comparison at those
distances changes no word there unless the list is full.
