================================================
rel9: standard preambles, window guards, readies
================================================

Run rel9 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a new
clone at commit 2a60ffe with an empty build folder. It lays out the RTL
after three changes against the requirements:

* the correlator's reference is the DFT of the TS 38.211 root sequence,
  with phase ``69 (w n^2 + n) mod 139`` for ``w = u^-1 mod 139``, and
  window ``v`` starts where cyclic shift ``v ncs`` lands, at delay
  ``-v ncs mod 139`` (commit 15caae1);
* each window begins with ``min(3, floor(ncs / 3))`` guard delays, which
  hold no peak but stay with their window in the noise sets (086382e,
  2a60ffe);
* the input readies take their reset from the synchronizer's first stage,
  one edge ahead of the logic behind them (15caae1).

Two earlier runs of this work were stopped in placement.

rel7 and rel8
=============

rel7 (15caae1, 12 threads) was stopped in placement when the bench's new
standard-preamble case, written from the requirements beside it, showed
that a preamble without delay came back twice: the bin before its landing
bin holds a third of the peak power and fell into the window before it
along the profile, which then detected at its last bin. For
``v = n_per - 1`` that bin fell into the unassigned bins instead, raised
the N1 floors about a hundredfold, and the preamble was missed. In the
model, 78 of 100 random occasions of that case failed without a guard, 22
of 100 with two guard delays (the first sidelobes, about 1.6 and 2.6
delays back, still detected) and 1 of 300 with three, whose landing
position lies 0.004 bins from the middle of two bins and reads offset 1.

rel8 (086382e, the first guard version) was stopped at the start of its
placement timing repair. After ``repair_design`` the placed design read::

   0* |    6599 | ... | -376.354 |   -94814.0 |  -169605.5 |   1691 | u_cfar_detector.u_window_tracker.start_even\[3\]$_SDFFE_PP0P_/D

against rel7's -362.5 ps and -24.5 ns at ``u_sequencer.entry_table[9]``.
The guard ends were ``boundary + g``, with ``g`` decoded from ``ncs``, in
front of the compares that select the window start. Commit 2a60ffe keeps
the delays without the guard beside the shifted ones, so that a guard test
compares registers, and takes the window start in the detector's
running-peak stage instead of the tracker. rel9 then read at the same
point::

   0* |    6610 | ... | -373.593 |   -27706.1 |   -92217.3 |   1258 | _164328_/D

and after placement the worst placed path missed by 0.31 ps
(``u_bin_power`` squares, ``reports/3_place_units.rpt``).
