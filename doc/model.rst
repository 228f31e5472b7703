=================================
Basslet-PRACH detector: the model
=================================

The reference model (``model/prach_model.py``) computes every result word of
the detector bit for bit. Its arithmetic follows the Function section of the
specification, and a ``Detector`` class wraps it in the behaviour seen at the
ports: tone beats, AXI4-Lite accesses, the two resets and the STATUS
counters. The test cases under ``tests/cases`` are written from it by
``tests/gen_cases.py``, so the testbench never computes anything itself.

Transaction-level model
=======================

The model works on whole transactions and knows no clock. An occasion is
processed at the ``tlast`` of its stream 7, with the context entry as it
stands at that moment, and all its result words are appended to
``Detector.results`` at once. The block copies the entry later, when the
sequencer starts the occasion's first root, so the case generator places
context writes, resets and STATUS reads only where the two agree (see
below).

.. list-table::
   :header-rows: 1

   * - method
     - models
   * - ``beat(tdata, tuser, tlast)``
     - one accepted tone beat, with the ingress checks and drop counting
   * - ``axi_write(address, data)``
     - a write, returns ``bresp``
   * - ``axi_read(address)``
     - a read, returns ``(rdata, rresp)``; a read of STATUS clears it
   * - ``rst()``
     - ``rst_n``: ingress, slots and noise-map valid bits cleared
   * - ``axi_rst()``
     - ``axi_rst_n``: context table, staging register and STATUS cleared
   * - ``results``
     - expected result words as ``(tlast, data)``
   * - ``root_log``
     - one report per processed root: floors, their source, quotients,
       peaks and detecting windows of both tests

``Detector(revision="A1")`` rounds the reciprocal and sets STATUS bit 24 on
an overflow. A write to STATUS and any address that is not a multiple of 4
return SLVERR. A stream that is discarded because of its first beat is
never counted as a dropped stream, whatever its length.

Fixed point
===========

The transform works without stage shifts. A 16-bit tone times the 14-bit
reference gives a product below 2^15.6, and the 139 products add up to at
most 139 x 2^15.6 < 2^23 at any point of the four stages. We keep the full
growth because every value then fits the 32-bit word with eight bits to
spare, and because shifting inside the transform would throw away the weak
noise that the floors are measured on.

The bin power is ``(I*I + Q*Q) >> 12``, clamped to 32 bits. The shift of 12
puts a 32 LSB rms noise (per I and Q) at a mean power near 70, enough
resolution for the floor, while a preamble at full scale reaches
``|y| = 2^22.1`` and the clamp at 2^32 - 1 in its peak bin. The clamp of I and
Q to 2^23 never acts on transform data, so a 24-bit squarer is exact.

Check figures
=============

``python3 model/check_fixed_point.py`` compares the fixed-point correlation,
transform and bin power with a double-precision IDFT of the exact products,
for a full-scale preamble (amplitude 32767, root 25, its tones taken as the
DFT of the TS 38.211 sequence) at five delays, for
the corner tones that give the largest possible bin, and for 64 streams of
Gaussian noise at 32 LSB rms per I and Q. It exits with 1 when a figure
misses its limit.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - largest value in the transform
     - 2^22.46 (corner tones)
     - below 2^31
   * - largest output ``|I|``, ``|Q|``
     - 2^22.46
     - below 2^23
   * - preamble SQNR of ``y``
     - 85.3 to 87.5 dB
     - at least 60 dB
   * - preamble peak magnitude error
     - 1.8e-5 at most
     - 1e-4
   * - preamble maximum error
     - 109 LSB at ``|y|`` near 2^22
     -
   * - preamble bins in the power clamp
     - 1 (0 at delay 91.5)
     -
   * - noise SQNR of ``y``
     - 33.4 dB
     - at least 30 dB
   * - noise mean power error
     - -0.71 % (mean power 68.7)
     - within 2 %

The noise error comes mostly from the floor of the correlator's ``>>> 14``
and the power's ``>> 12``. It shrinks as the noise grows, and for weaker
noise the minimum floor of the context entry takes over.

To show that the check can fail, ``--stage-shift 2`` shifts every stage
output right by two bits. The noise SQNR drops to 6.9 dB, the mean noise
power is truncated to 0 and the script reports FAIL with exit code 1.

Test cases
==========

``python3 tests/gen_cases.py`` writes every case with fixed seeds, and
``--revision A1`` writes them for A1. Preambles are built as TS 38.211 does:
the time-domain root ``x_u``, shifted cyclically by ``C_v``, delayed by ``d``
and taken through a DFT, with a random complex gain per stream, Gaussian
noise and rounding to 16 bits. The padding tone is random. The generator
checks that every preamble lands in the search range of its own window. It
follows three rules so that the model and the block agree:

- A context is written only before an occasion of it completes, after one of
  its result words has been waited for, or when the block is idle.
- ``RST`` comes only after every result word so far has been waited for, so
  only roots that detect nothing can still be in flight.
- STATUS is read after waiting for every result word and an idle of
  3000 cycles plus 2600 for each trailing root without detections.

.. list-table::
   :header-rows: 1

   * - case
     - roots
     - words
     - covers
   * - ``basic``
     - 9
     - 11
     - ncs 13 (17 unassigned bins) and ncs 17 (floors over all bins)
   * - ``workload``
     - 12
     - 13
     - three occasions of four roots, every root detects, root period
   * - ``noise``
     - 26
     - 78
     - ncs 0 peak guard, power and term clamps, zero stream, q = 4096,
       ncs 69 and 34, noise field clamp, terms just past saturation at
       floors 1 and 12 (shifts 3 and 7), and a tie of the lobe rule at
       ``d = 1``: at ncs 2, threshold 0 and floors of 2000, a strong
       preamble clamps the metric of the first bin of window 63 and of the
       last bin of window 64, which is searched because it is not late, and
       only window 64 is reported, its neighbours' windows being far lobes
       of it
   * - ``backpressure``
     - 9
     - 13
     - run with ``+ready=stall``
   * - ``random_ready``
     - 10
     - 26
     - AXI accesses between streams, run with ``+ready=random +gaps``; 20
       detecting windows with four overflows, and the list in the order of
       the windows along the profile
   * - ``ctx_rewrite``
     - 10
     - 11
     - an occasion of a context never written, rewrites during and after an
       occasion, shared staging, ``AXI_RST``, including one after only the
       address or only the data of a write
   * - ``malformed``
     - 8
     - 9
     - interleaved, short, long and out-of-order streams, STATUS 0x0403
   * - ``clk_reset``
     - 8
     - 28
     - ``RST`` inside a stream, noise map valid bits cleared
   * - ``floors``
     - 16
     - 29
     - floors with every leading-one position from 0 to 24, and second-test
       floor totals around 2^27, where the noise field saturates. Six roots
       with every stream near 2^23 or 2^24 reach totals from 0.37 to 1.14 x
       2^27, the highest unsaturated one at 0.96 x 2^27, and their carries
       into bit 24 stop at bit 24, 25 or 26. In a seventh root the scale of
       stream 7 is tuned until the carry out of bit 15 of its add runs
       through bits 16 to 23 (total 0.625 x 2^27). The generator fails if
       either side of 2^27 or one of these carries is lost
   * - ``noise_map``
     - 11
     - 50
     - map contents over several roots and contexts, ncs 200, root index
       140, the logical-root wrap at 137, power saturation on an odd bin
   * - ``nr_standard``
     - 99
     - 159
     - standard preambles at noise 50 and ``min_floor`` 1, where every
       preamble must come back once, in its window's place in the list.
       Eighteen occasions carry one preamble each: twelve without delay at
       ncs 0, 10, 13, 16 and 26, two at ncs 2 (u = 125, v = 62) and ncs 4
       (u = 80, v = 0), and four at ncs 6 and 8 with a delay of 0 to
       ``ncs - 3`` samples, whose timing offset must be that of the bin
       nearest to the delay. Three are the inputs that the first lobe rule
       (8cd3e2e) got wrong, with their entries as written: u = 73 at ncs 17
       and u = 121 at ncs 10, each with a sidelobe over the threshold six
       bins from the peak (one word each), and at ncs 2 the pair y_8,42 at
       300 and y_8,43 at 240 per tone (index 43, then 42). Six carry
       neighbouring pairs at ncs 4, 6 and 8 at 300 and 240 per tone, both
       ways round, with offsets to within one bin. Seventeen carry one
       preamble at a random delay, at every ncs of the table from 10 to 69
       at threshold 500 and 300 per tone, and at ncs 10, 13, 17, 23, 34 and
       69 at threshold 4000 and 2,000 per tone. Ten occasions at ncs 1, 2
       and 3 each leave a window over the threshold that one bin alone makes
       a near lobe, so that every distance from 1 to 5 on both sides decides
       a word. The lobe comes from a single preamble, or from the stronger
       of a pair whose weaker one is dropped, with two preambles half as
       strong again far away. Most of these near lobes are far lobes of a
       listed peak as well. Two occasions at ncs 13 and 10 carry two
       preambles at threshold 500, and a listed peak alone drops a sidelobe
       six or more bins out, once listed before the lobe and once after
       it. The occasion of three preambles of root 5 at ncs 13 (v 7, 5
       and 3 at delays 4, 9 and 8) must give indices 7, 5 and 3 only, and
       eight occasions of three to six preambles of one root at random
       delays, ncs 10 to 34, must give the preambles sent. Three occasions
       put a far lobe last in the list (``tlast`` moves to the word before
       it), first in the list, and into a full list at ncs 6 and threshold
       100, where nine far lobes take places, three detections overflow
       and STATUS is read. In two pairs at
       ncs 2 and 1 a late bin decides the words, and with the late bins
       searched the model would give one word instead of two. Seven pairs
       at ncs 1 to 5 keep the weaker preamble only because an unsearched
       bin (a late bin before its peak, or the next window's guard after
       it) never counts for the lobe rule, at distances 1 to 3 before and
       1, 2, 3 and 5 after the peak. Two occasions at ncs 2 test the
       comparison across the ends of the profile: one preamble in window 1
       (delay 1.5) leaves a lobe at bin 0 that bin 255 alone drops, and one
       in window 0 without delay leaves a lobe at bin 255 that bin 0 alone
       drops, each one bin away, where the far rule does not compare. Two
       occasions of a single window, where nothing can drop the peak, tie
       bins 255 and 0 for the largest second-test metric at floors of 1,
       and each must give index 0 and offset 0 (bin 0) with noise 1: root
       123 at ncs 0 and threshold 500, at 2,000 per tone without noise,
       stream s turned by 0.9 s radians and tone n weighted by 0.5 - 0.5
       cos(2 pi (n + 1) / 140), whose terms saturate from bin 254 to bin 2
       (metric 65535), and noise alone of 3 LSB rms per I and Q at ncs 165
       for root 5, threshold 0 and ``min_floor`` 0 (metric 256). The
       generator fails if a side and distance, a far lobe decided from
       either side, the far lobes of the first two inputs, the
       three-preamble occasion's far lobe, the far lobes of the list
       places, a late-bin decision, an unsearched bin, a lobe across the
       ends or a tie of bins 255 and 0 is lost
   * - ``reset_edges``
     - 4
     - 2
     - ``rst_n`` and ``axi_rst_n`` alone, each falling at five phases of its
       clock into back-to-back traffic, with the port edges checked

Two-lane run
============

The block is built with ``DETECTOR_LANES`` = 1, but two lanes must give the
same result words, and the sign-off bench cannot override a parameter. We
therefore run the same testbench and cases on a copy of the RTL whose
``prach_detector`` defaults to two lanes. ``scripts/bench_lanes.sh 2 OUTDIR``
copies the files of ``design.json`` into ``OUTDIR``, sets the default there,
and builds the bench with the same files, top, timescale and Verilator options
as sign-off. It then runs it from the project root once for each plusargs
entry of ``design.json``, with the ``+period_ns`` of ``clk`` last. A run
passes only when its last line is ``BENCH PASS`` and no line holds
``BENCH FAIL``, a Verilator error or a failed assertion. A failed build, an
unreadable ``design.json``, a missing tool or a run that outlasts the bench's
whole time budget (``seconds`` in ``design.json``) fails the check.
``make bench-lanes2`` runs it into ``build/lanes2`` and is part of
``make ci``. With 1 as its first argument the script repeats the sign-off
bench, which is how the script itself is checked.
