=====================================
lobes1: lobe rule by ratio and source
=====================================

Commits 1cdc1cc, e5da7b1 and 02dd752. Model runs, scratch syntheses and
bench runs on scratch copies of the tree; no layout.

Cause
=====

The lobe rule of the second test dropped a window whose peak was smaller
than any bin of another window's search range within five bins. Three
faults followed. A preamble 30 to 40 dB over the floor was reported again
from a sidelobe six or more bins away (``ncs`` 17 at threshold 500 gave
index 4 offset 25 beside index 3), because the 256-point transform has no
taper and its lobes fall off only as about ``1 / (pi d)^2``. Of two
preambles whose peaks were two or three delays apart the weaker was always
dropped, whatever the ratio. At two lanes the searched pair of the rule's
shift register was one bin late.

We computed the largest lobe of the transform at each distance over every
position of a peak between two bins (``max_f D(d + f) / D(f)`` with the
periodic kernel of 139 tones in 256 bins): 1.0 at one bin, 0.059 at two,
0.057 at three, 0.021 at four and five, 0.010 at six and seven, 0.0053 at
eight, and 5.2e-5 at 128. The rule's ratio ``2^-s(d)``, ``s = 2 t +
d[t-1] - 1``, lies 2.1 bits or more above that up to 95 bins and 1.7 bits
beyond.

Model study
===========

The model's detection was run on standard preambles (noise 50 per I and
Q, each stream its own phase, K = 1, min_floor 1). The scripts of the
study are not kept. ``model/check_lobes.py`` keeps its main cases.

.. list-table::
   :header-rows: 1

   * - rule
     - one preamble, every N_CS of the table
     - pairs 300/240, peaks two or more delays apart
     - note
   * - before (8cd3e2e)
     - 462 of 640 one word in ``check_lobes.py``, 178 two or more
     - 71 of 88 two words, 17 one word
     - no word from noise alone in 16 occasions
   * - ratio by distance, near bins and two sources, no late bins
     - 2,400 of 2,400 one word
     - 435 of 440 two words, the misses at ``ncs`` 2
     - the misses put the stronger peak in the bin before ``B(v)``
   * - as above with late bins not searched (``ncs`` 1 and 2)
     - 1,520 of 1,520
     - 220 of 220
     - four sources on keys of 9 bits
   * - bit lengths, two sources (committed)
     - 640 of 640 in ``check_lobes.py``
     - 88 of 88
     - three strong preambles: a far lobe of the third can pass

With four sources, three and four strong preambles (2,000 and 8,000 per
tone, threshold 500) gave the expected words in all but 3 of 78 occasions,
each a preamble weaker than the ratio beside a stronger one; with two
sources 9 of 78 failed. The two-source rule was kept for area (below).

Area
====

``cfar_detector`` alone in yosys and abc at 888.9 ps (RVT), and the whole
block through the flow's synthesis and floorplan (planned utilization by
``scripts/check_floorplan.py``, bound 54.0%):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``cfar_detector``
     - planned utilization
   * - 8cd3e2e (rule before)
     - 1,143.5 um2
     - 53.8% (run rel17)
   * - 1cdc1cc (four sources, keys)
     - 1,346.9 um2
     - 54.5%, fails
   * - two sources, bit lengths, no window compares, with the combiner's
       sum in two stages
     - about 1,180 um2
     - 54.1%, fails
   * - e5da7b1 (roll bins carry search flags only)
     - 1,093.1 um2
     - 53.8% (29,911 um2 over 55,554 um2)

The last step also mends a fault found by reading the RTL: bins 250 to 255
at the start of a pass took their labels from the previous pass, which at
a root's first test belonged to the previous root.

Bench
=====

On cases regenerated with the model of e5da7b1, the bench passes 12 of 12
runs at one lane (``signoff run --only design,bench``) and 12 of 12 at two
lanes (``scripts/bench_lanes.sh 2``). The cases of the three faults and
the mutant run are recorded with the cases' commit.
