=====================================================
ties: a single window with equal bins 255 and 0
=====================================================

With one window (``ncs`` 0, or 139 and above) the six bins that a test pass
reads before bin 0 kept a search flag, through ``single_window`` and also
through ``window_1``, since the root tag carries ``ncs`` 0 for both and the
guard then starts at delay 139. The near-lobe rule's tie at ``d = 1``
(``M(b) = P`` and ``b = c - 1``) then compared bin 0 with bin 255 of its own
window. When the two were equal and the largest, the peak at bin 0 was
dropped and the window sent no word. ebe341f clears those flags at a
single window.

Cases
=====

Two occasions were added to ``nr_standard`` (7a063cd), each of one window:

- logical root 31 (``u`` 123) at ``ncs`` 0, threshold 500 and ``min_floor``
  1, with the standard preamble at 2,000 per tone, stream ``s`` turned by
  0.9 ``s`` radians and tone ``n`` weighted by 0.5 - 0.5 cos(2 pi (n + 1) /
  140), without noise. The second test's floors are 1 and every stream's
  term saturates from bin 254 to bin 2 (M = 134,217,720), so the word is
  index 0, offset 0, metric 65535, noise 1;
- root 5 at ``ncs`` 165, threshold 0 and ``min_floor`` 0, with noise of
  3 LSB rms only. The metric is 4,096 at bins 255 and 0, the largest of the
  profile, so the word is index 0, offset 0, metric 256, noise 1.

The generator fails when the tie or the floors of 1 are lost. It did so
once with amplitude 200 and once without the taper, and those inputs
were not kept. ``nr_standard`` now holds 99 roots and 159 words.

Runs
====

Bench copies of the tree, one with ``rtl/cfar_detector.sv`` of 5d2ca2b
(before the change) and one with the current RTL, each run with
``signoff run signoff/prach_detector.toml --only lock,design,bench``,
``scripts/bench_lanes.sh 2`` and ``make a1-bench``:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 5d2ca2b
     - RTL of ebe341f
   * - bench, one lane
     - fails: ``nr_standard`` receives 157 of 159 words, the other runs pass
     - 16 of 16 items pass
   * - bench, two lanes
     - 11 of 12 runs pass, ``nr_standard`` 157 of 159 words
     - 12 of 12 runs pass
   * - A1 bench
     - fails, 157 of 159 words
     - passes

Both new words are lost with the old RTL. On the tree at 2aa4f1f,
``signoff run --only lock,design,bench,mutants,coverage`` passes: bench 16
of 16, coverage 99.24% of lines and 98.48% of branches, mutants 30 of 30
and 19 of 20 control mutants (the survivor 108, ``bin_power``'s last drain
word, as before).
