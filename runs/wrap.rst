===============================================
wrap: near lobes across the ends of the profile
===============================================

Bench runs on copies of the RTL of 0372bd9 (unchanged at 74d0672) with one
line of ``cfar_detector`` replaced by an empty statement, before and after
two new occasions of the ``nr_standard`` case, and a scratch bench run of
one single-window occasion. All runs at one lane unless stated.

Cause
=====

A test pass reads bins 250 to 255 before bin 0 and bins 0 to 5 again after
bin 255. Those bins are never searched themselves. They carry only a search
flag, so that a peak in the first or last five bins is compared with its
neighbours across the wrap. Two one-line faults clear these flags:

.. list-table::
   :header-rows: 1

   * - line of ``rtl/cfar_detector.sv``
     - flags cleared
     - bench with the cases of 74d0672
   * - 513, ``incoming[j].label.search = end_search[...]``
     - bins 250 to 255 read before bin 0
     - 12 of 12 runs pass
   * - 515, ``incoming[j].label.search = start_search[...]``
     - bins 0 to 5 read after bin 255
     - 12 of 12 runs pass

Only ``ncs`` 1 to 8 search any of bins 250 to 255 in another window than
bin 0's, since from ``ncs`` 9 up they are window 0's guard. No occasion of
the bench put a window's peak next to the wrap with a lobe that only a bin
across it decides. The lobe of the ``ncs`` 4 occasion (``v`` = 0, window 1
at bin 253) lies three bins from bin 0, where the far rule drops it as
well.

Fix
===

Two occasions in a new group of ``nr_standard`` (seed 12), both at
``ncs`` 2 with logical root 43 and threshold 500. The far rule does not
compare peaks one bin apart, so each lobe is dropped by one bin alone.

.. list-table::
   :header-rows: 1

   * - preamble
     - lobe over the threshold
     - dropped by
     - word
   * - ``v`` 1, delay 1.5, 1,000 per tone
     - window 0 at bin 0
     - bin 255, the earlier side
     - index 1, offset 3
   * - ``v`` 0, no delay, 1,000 per tone
     - window 1 at bin 255
     - bin 0, the later side
     - index 0, offset 0

The generator fails when either occasion's lobe is not decided by that one
bin across the wrap alone. With the first preamble at delay 1.0 instead of
1.5 it stops with "context 0: no window is a near lobe of one bin alone
earlier across the ends of the profile".

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``scripts/bench_lanes.sh 1``
     - line 513 removed
     - ``nr_standard`` fails: result word 156 is index 0 offset 0 of
       context 0, expected index 1 offset 3
   * - ``scripts/bench_lanes.sh 1``
     - line 515 removed
     - ``nr_standard`` fails: result word 157, index 0 offset 0 of context
       1, comes without ``tlast``, as an extra word follows
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - 74d0672
     - bench 16 of 16, mutants 100% of 30 and 95% of 20 control (survivor
       108, ``bin_power``'s last drain word, equivalent), coverage 99.24%
       of lines and 98.48% of branches; the draw holds neither line
   * - ``scripts/bench_lanes.sh 2``
     - 74d0672
     - 12 of 12 runs pass
   * - ``make a1-bench``
     - 74d0672 with the A1 patches
     - 16 of 16 items pass

Found on the way
================

Bin 255 is compared with bin 0 without a window label, also when both are
in one window (``ncs`` 0). When the second test's metric at bins 255 and 0
is equal and the highest of the window, the RTL takes bin 0 for a lobe of
bin 255 and sends no word, whereas the model reports the window. Every
bench run passes, so no case gives that tie. The four single-window roots of
``nr_standard`` peak at most at 3.78 M in the second test, far below the
saturated total of 8 x (2^24 - 1). A scratch case that is not kept shows
it: logical root 87 (``u`` = 95), ``ncs`` 0, ``min_floor`` 1, every stream
the tones that the correlator turns into a constant, times a raised-cosine
taper at 2,000 per tone, without noise. The second test's floors are 1, and bins 252 to 3 saturate.
The model gives one word (index 0, offset 0), and the bench at one and at
two lanes receives none. The copy without line 513 passes it. The RTL is
unchanged.
