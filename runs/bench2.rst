First integrated bench run
==========================

The first run of the whole RTL (``bench1``) failed two of ten runs, both on
the STATUS read of dropped occasions::

   fail run/test=disabled: BENCH FAIL read 3: rdata 00000200 rresp 0, expected 00000100

The top passed the sequencer's and the ingress's one-bit drop events to the
event transfer as a two-bit number, so a sequencer drop counted as two. The
top now adds the two events. The next run (``bench2``, commit d9dc3d3)
passed all ten runs, and the workload printed ``FIGURE root_cycles 2184``
against the limit of 2,400.

The coverage and mutant run that followed (``mut1``) passed both bars, with
five survivors (noise map write enable stuck at 1, a reciprocal leading-one
bit, the second-test state decode in ``cfar_detector``, the AXI reset of the
write-address buffer, and a reciprocal finish decode). These still need
better tests.
