=====================================
Basslet-PRACH detector: specification
=====================================

The PRACH detector takes the tones of short preambles (139 tones) from eight
receive streams, correlates each stream against a Zadoff-Chu root, turns each
product into a 256-bin power delay profile, and searches the noise-normalized
sum of the eight profiles for preambles. One instance serves 16 cell contexts.
It is one flat block, ``prach_detector``, in ASAP7 at 1.125 GHz. The SoC
carries two instances.

The ports and registers are specified in the interface specification. This
document gives the function, bit for bit, the pipeline, the schedule and the
physical plan. The reference model (``model/prach_model.py``) implements the
arithmetic of the Function section exactly, and the testbench predicts every
result word from it.

Function
========

Roots of an occasion
--------------------

An occasion is the 139 tones of each of the eight streams for one context.
Its context entry gives the first logical root index ``i0``, the cyclic shift
``ncs``, the number of roots ``K``, the threshold and the minimum noise floor.
Root ``k`` (0 to K-1) uses the logical index ``i = (i0 + k) mod 138`` and the
physical root

.. code-block:: text

   u(i) = i/2 + 1          for even i
   u(i) = 138 - (i-1)/2    for odd i

so that logical indices 0, 1, 2, 3 give roots 1, 138, 2, 137. A context with
``K = 0`` is disabled.

Each root holds ``n_per`` preambles:

.. code-block:: text

   n_per = 1                   if ncs = 0 or ncs >= 139
   n_per = floor(139 / ncs)    otherwise

and preamble ``v`` of root ``k`` has the index ``k * n_per + v`` (modulo 256
in the result word). ``ncs`` values of 139 and above act as 0.

Reference sequence and correlation
----------------------------------

A preamble is defined in the time domain (TS 38.211, section 6.3.3.1): root
``u`` is ``x_u(i) = exp(-j pi u i (i+1) / 139)``, preamble ``v`` is its cyclic
shift ``x_u,v(n) = x_u((n + C_v) mod 139)`` with ``C_v = v ncs`` (0 for
``ncs = 0``), and the tones are its DFT,
``y_u,v(n) = sum over m of x_u,v(m) exp(-j 2 pi m n / 139)``. The DFT of a
Zadoff-Chu sequence is again one. With ``w = u^-1 mod 139`` (``u w mod 139 =
1``), the tones of ``x_u`` are ``y_u,0(n) = y_u,0(0) z_u(n)``, where the
reference of root ``u`` is

.. code-block:: text

   z_u(n)   = exp(-j 2 pi phi(n) / 139),  n = 0 to 138
   phi(n)   = 69 (w n^2 + n) mod 139

The generator steps the phase by recursion:

.. code-block:: text

   phi(0) = 0,  step(0) = 69 (w + 1) mod 139
   phi(n+1) = (phi(n) + step(n)) mod 139
   step(n+1) = (step(n) + 139 - w) mod 139

For example, logical index 87 gives root 95, with ``w = 60``,
``step(0) = 39`` and a step increment of 79. Its even neighbour 86 gives root
44, with ``w = 139 - 60 = 79``, because the inverse of ``139 - u`` is
``139 - w``.

The 139-entry table holds ``C(m) = round(16384 cos(2 pi m / 139))`` and
``S(m) = round(16384 sin(2 pi m / 139))`` as 16-bit signed values (round half
away from zero). A tone ``x = xi + j xq`` (16-bit signed each) is multiplied
by the conjugate reference ``C(phi) + j S(phi)``:

.. code-block:: text

   yi = (xi*C - xq*S) >>> 14
   yq = (xi*S + xq*C) >>> 14

where ``>>>`` is an arithmetic shift (floor). ``yi`` and ``yq`` are held as
32-bit signed values. Preamble ``v`` received with a delay of ``d`` samples
arrives as ``y_u,0(0) z_u(n) exp(j 2 pi n (C_v - d) / 139)``, so its
correlation peaks at delay position ``(d - C_v) mod 139``, which is bin
``256 ((d - C_v) mod 139) / 139`` of the profile, rounded to the nearest bin.

Transform
---------

The 139 products ``Y(n)`` are zero-padded to 256 points and transformed by an
inverse DFT without the 1/N factor, ``y(t) = sum Y(n) exp(+j 2 pi n t / 256)``,
in four radix-4 decimation-in-frequency stages, in place. Stage ``s`` (0 to 3)
has the span ``L = 4^(3-s)`` (64, 16, 4, 1). For every group base ``g`` (a
multiple of 4L) and offset ``j`` (0 to L-1) the butterfly reads the points at
``a_m = g + j + m L`` (m = 0 to 3) and writes back to the same addresses:

.. code-block:: text

   t0 = x0 + x2        t1 = x0 - x2
   t2 = x1 + x3        t3 = j (x1 - x3)
   z0 = t0 + t2        z1 = t1 + t3
   z2 = t0 - t2        z3 = t1 - t3
   y0 = z0
   y1 = tw(z1, 1 j 4^s)
   y2 = tw(z2, 2 j 4^s)
   y3 = tw(z3, 3 j 4^s)

with ``j (a + jb) = -b + ja``. The twiddle ``tw(z, e)`` multiplies by
``W(e mod 256) = Wc + j Ws`` with ``Wc = round(16384 cos(2 pi e / 256))`` and
``Ws = round(16384 sin(2 pi e / 256))``:

.. code-block:: text

   re = (zr*Wc - zi*Ws) >>> 14
   im = (zr*Ws + zi*Wc) >>> 14

For ``e = 0`` the twiddle is exactly 16384 + j0 and changes nothing, so stage
3 needs no multiplier. After stage 3 the output ``y(t)`` stands at the base-4
digit-reversed address of ``t``. No stage shift is applied. The correlator's
output is below 2^15.6 in magnitude, so a full-scale preamble grows to at most
139 x 2^15.6 < 2^23. Even a load that fills both 17-bit parts of the load port
(magnitude 2^16.5) stays below 139 x 2^16.5 < 2^24 in every stage, so each
part is held in 25 bits inside the engine and carried sign-extended to 32 bits
in the banks and on the drain port.

Addresses 139 to 255 read as zero in stage 0 and are never loaded.

Bin power
---------

For each bin ``b`` (0 to 255), with ``I`` and ``Q`` the real and imaginary
parts of ``y(b)``, each clamped to [-2^23, 2^23-1]:

.. code-block:: text

   P(b) = min((I*I + Q*Q) >> 12, 2^32 - 1)

The clamp never acts on data from the transform, so a squarer of 24 bits is
exact.

Windows
-------

Delay position ``p`` (0 to 138) begins at the bin nearest to it,
``round(256 p / 139)``, so bin ``b`` lies at the delay position
``q(b) = floor((139 b + 69) / 256)``. Preamble ``v`` of a root peaks at delay
``-v ncs mod 139``, and its window's search starts there. The main lobe and
first sidelobes of a peak reach about three delays back, so each window begins
with ``g = min(3, floor(ncs / 3))`` guard delays before that point. Guard bins
hold no peak but belong to their window in the noise sets. For ``ncs`` of 1
to 138, with ``p(b) = q(b) + g`` and ``G = ncs + (139 mod ncs)``:

.. list-table::
   :header-rows: 1

   * - bins
     - belong to
   * - ``p(b) < ncs``
     - window 0
   * - ``ncs <= p(b) < G``
     - no window (unassigned)
   * - ``139 - v ncs <= p(b) < 139 - (v-1) ncs``
     - window ``v``, 1 to n_per-1
   * - ``p(b) >= 139``
     - window 0 (its guard)

In each window the first ``g`` delays of ``p`` are its guard and the rest is
its search range. Along the profile, window 0 is followed by the unassigned
bins, then by windows ``n_per - 1`` down to 1, and the profile ends with the
guard of window 0. For ``ncs = 0`` there is one window, holding every bin,
with no guard and no unassigned bin. ``B(v)`` is the lowest bin of the search
range of window v, and ``U`` is the number of unassigned bins. For example,
``ncs = 13`` gives ``n_per = 10``, ``g = 3``, ``G = 22``, ``U = 17``,
``B(0) = 0``, ``B(1) = 232`` and ``B(9) = 41``. A preamble without delay peaks
at ``B(v)``, so its timing offset is 0, and a delay of up to ``ncs - g - 1``
samples stays in its window. For ``ncs`` below 9 the guard is shorter than
three delays, and the lobe rule of the second test (below) keeps the lobes
of a peak that reach into the next window's search range from being
reported.

For ``ncs`` of 1 and 2 there is no guard, and the undelayed peak of window
``v`` lies less than half a bin from ``B(v)``, so its main lobe fills the
bin before ``B(v)``, the last bin of the window before it, about as much as
``B(v)`` itself. A window's last bin is therefore not searched when it lies
nearer the next delay than its own, that is when ``139 b mod 256`` is 128
to 186. It stays in its window for the noise sets. For example, with
``ncs = 2`` bin 16 is the last bin of window 66 and is not searched
(``139 x 16 mod 256 = 176``), because the undelayed peak of window 65 lies
at bin 16.58, between bin 16 and ``B(65) = 17``. The first bin of a delay is
never such a bin, so no window loses its only bin.

Noise sets
----------

The first test of a root measures each stream's noise over set N1: the
unassigned bins if ``U >= 16``, else all 256 bins. Set N1 is the same for the
eight streams and its count is ``C1``.

When any window detects in the first test, the root is measured again over set
N2 and tested a second time. Set N2 holds every bin that is not in a detecting
window, guard included. With ``ncs = 0``, set N2 holds every bin whose cyclic distance from
the first test's peak bin ``p`` exceeds 8, that is, all but the 17 bins
``p-8`` to ``p+8`` modulo 256. ``C2`` is its count.

For a set with sum ``S`` of one stream's powers and count ``C``:

.. code-block:: text

   measured = floor(S / C)             only where C >= 16
   floor    = measured                 if C >= 16
            = map(ctx, s)              else, if that map entry is valid
            = min_floor                else
   F        = max(floor, min_floor, 1)

Reciprocal
----------

For each stream the clamped floor ``F`` (32 bits, at least 1) is normalized:
``e`` is the position of its leading one (0 to 31), and
``d = F >> (e - 15)`` for ``e >= 15``, else ``d = F << (15 - e)``, so that
2^15 <= d < 2^16. The quotient is

.. code-block:: text

   q = floor(2^27 / d)                   A0 (truncates)
   q = floor((2^27 + floor(d/2)) / d)    A1 (rounds to nearest)

so 2048 <= q <= 4096. If ``q = 4096`` the reciprocal is ``mant = 2048`` with
``sh = e + 3``, otherwise ``mant = q`` with ``sh = e + 4``. ``q = 4096`` comes
from ``d = 32768`` in A0, and also from ``d = 32769`` to ``32772`` in A1,
which is why the quotient keeps 13 bits in both revisions.

Metric, detection and peak
--------------------------

Each stream's power is normalized and the eight are summed:

.. code-block:: text

   term_s(b) = min((P_s(b) * mant_s) >> sh_s, 2^24 - 1)
   M(b)      = sum over s of term_s(b)

``M`` is in units of 1/256 of the noise floor (27 bits). In each window the
peak is the largest ``M(b)`` of its search range, the lowest bin winning a
tie. A window detects
when its peak is greater than ``threshold * 16`` (the threshold is in units of
1/16 of the floor).

The first test only decides whether the root is tested again. If no window
detects, the root reports nothing. If any window detects, the second test
(floors from N2) gives the root's detection list. In the second test a
window whose peak is a lobe of a peak in another window does not detect.

The transform has no taper, so a peak at bin ``b`` has lobes whose power
falls off only as about ``1 / (pi 0.543 d)^2`` at a distance of ``d`` bins
(0.543 delays a bin). We bound a lobe against the bin that casts it by the
ratio ``2^-s(d)``, with ``s(1) = 0`` and, for ``d`` of 2 to 128,
``s(d) = 2 t + d[t-1] - 1``, where ``t`` is the position of the leading one
of ``d`` and ``d[t-1]`` the bit below it:

.. list-table::
   :header-rows: 1

   * - ``d`` (bins)
     - 1
     - 2
     - 3
     - 4-5
     - 6-7
     - 8-11
     - 12-15
     - 16-23
     - 24-31
     - 32-47
     - 48-63
     - 64-95
     - 96-127
     - 128
   * - ``s(d)``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13

Over every position of a peak between two bins, ``2^-s(d)`` is at least 4.4
times the largest lobe of the 256-point transform for ``d`` up to 95, and 3.2
times beyond. The margin covers noise that adds to a lobe.

The rule has two parts. In the second test's pass, a window does not
detect when its peak at bin ``c`` with metric ``P`` is a near lobe: a bin
``b`` of another window's search range lies ``d`` = 1 to 5 bins from ``c``,
cyclically, and ``M(b) >> s(d) > P``, or ``d = 1``, ``M(b) = P`` and
``b = c - 1``. The detecting windows are listed in the order in which they
lie along the profile (window 0, then ``n_per - 1`` down to 1). The list
holds at most 16 detections. A 17th and later detection is dropped and each
dropped detection counts one overflow event.

After the pass every listed peak is compared with every other listed peak.
A listed peak ``P`` at bin ``c`` is a far lobe, and is not reported, when
another listed peak ``Q`` lies ``d`` = 2 to 128 bins from ``c`` and
``len(Q) >= len(P) + s(d)``. Here ``len(x)`` is the bit length of
``x >> 4`` plus 4, which is the bit length of ``x`` for any peak over the
threshold unless the threshold is 0. Every listed peak is a source for every
other one, so the rule holds however many preambles a root carries. For
example, in one occasion of the bench three preambles of root 5 at ``ncs``
13 peak at bins 96, 153 and 199 with metrics of 22 to 23 bits, and a lobe
of the third, ten bins from it at bin 209, is listed with a metric of 14
bits. It is a far lobe because 22 >= 14 + ``s(10)`` = 19. The other words
are sent in list order and
``tlast`` goes with the last word sent. Far lobes keep their places in the
list and count towards its 16. Neither part needs to compare windows in the
RTL. Inside a window the peak is the lowest of its largest bins, so no
other bin of the window outweighs it or ties with it from below. The one
exception is a single window, where bin 255 lies just below bin 0 across
the wrap, so with one window the RTL does not search the bins that a pass
reads before bin 0.

The far part drops a peak at or below ``Q / 2^s(d)`` and may drop one up to
twice that, because it compares bit lengths only. As a result, one preamble
is reported once at any level, and of two preambles of one root the weaker
is still reported while its peak is above twice ``2^-s(d)`` of the
stronger's, at any ``d`` from 2. For example, peaks two delays apart (``d``
of 3 or 4) may differ by 3 to 6 dB, and peaks ten delays apart (``d = 18``)
by 18 dB. Two preambles whose peaks are less than two delays apart are not
always told apart.

The rule has three further limits. Only listed peaks are compared, so when
more than 16 windows detect, a far lobe can take the place of a preamble
further along the profile, and a far lobe whose source was not listed can
be reported. Each lobe is judged against one peak at a time, so where the lobes
of several strong peaks add up in one window, that window can pass the
threshold without being a far lobe of any one of them. In the model this
gave an extra word in 1 of 5,000 occasions with three to six preambles of
one root at 300 per tone and threshold 500 (runs/lobes2.rst).
The first test does not use the rule, so the bins of a lobe's window stay
out of set N2.

Result word
-----------

.. code-block:: text

   [3:0]    context
   [4]      occasion
   [7:5]    zero
   [15:8]   preamble index, (k * n_per + v) mod 256
   [23:16]  timing offset, peak bin - B(v)
   [39:24]  metric, min(peak >> 4, 65535), in 1/16 of the floor
   [63:40]  noise, min(floor((F_0 + ... + F_7) / 8), 2^24 - 1)

``F_s`` are the clamped floors of the second test. The last word of a root's
list carries ``tlast``. A root without detections sends no word.

Noise map
---------

The noise map holds one smoothed floor per context and stream, at address
``ctx * 8 + s``, bits 31:0 of the word (the upper bits are written as zero).
Its valid bits are flops, cleared by ``rst_n``. At the end of every root, for
each stream whose last set (N2 if the root was tested again, else N1) counts
at least 16 bins, with ``m`` that set's measured floor:

.. code-block:: text

   map(ctx, s) = m                                   if the entry is not valid
               = map + ((m - map) >>> 3)             if it is (signed, floor)

and the entry becomes valid. Every floor job reads the entries of the root's
context, and the update at the end of the root reads each entry again just
before it writes it. A root's floor jobs see the map updates of every earlier
root.

Pipeline
========

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - memories
   * - ``tone_ingress``
     - beat decode, tag and length checks, two-beat write assembly, slot
       allocation
     -
   * - ``tone_buffer``
     - two occasion slots
     - 4 x fakeram_256x128
   * - ``root_sequencer``
     - context copy, root and stream jobs, profile half flags, slot release
     -
   * - ``zc_generator``, ``correlator``
     - reference phase and table, complex multiply, one product a cycle
     -
   * - ``transform``
     - radix-4 engine on two bank sets, load and drain ports
     - 2 x 4 fakeregfile_64x64
   * - ``bin_power``
     - power of two bins a cycle, N1 sums, profile writes
     -
   * - ``profile_store``
     - one macro per stream, halves by root parity, write priority
     - 8 x fakeram_256x64
   * - ``noise_estimator``
     - N2 sums, floors, reciprocals, noise map
     - fakeram7_128x64
   * - ``combiner``
     - normalization of eight streams per lane, sum
     -
   * - ``cfar_detector``
     - windows, peaks, threshold, detection list, second-test control
     -
   * - ``result_egress``
     - result register slice
     -
   * - ``axil_regs``
     - AXI4-Lite slave, context table, status (``axi_clk``)
     -

Tone buffer
-----------

Each 128-bit word holds four tones: tone ``4w`` in bits 31:0 (I in 15:0, Q in
31:16), then ``4w+1``, ``4w+2`` and ``4w+3``. Beat ``2w`` fills the lower half
and beat ``2w+1`` the upper half, so a stream of 70 beats takes 35 words.
Slot ``t`` (0 or 1) is macros ``2t`` and ``2t+1``, with streams 0 to 3 in the
first and 4 to 7 in the second, stream ``s`` at words ``35 (s mod 4)`` to
``35 (s mod 4) + 34``. The ingress fills one slot while the correlator reads
the other, so the single ports never conflict. Slots are filled and processed
alternately, starting with slot 0 after reset.

Root sequencing
---------------

The sequencer copies an occasion's context entry when it starts the
occasion's first root (this is the only read of the context table for the
occasion) and computes ``n_per``. A
disabled context releases the slot at once and counts a dropped occasion.
Otherwise, for each root, the sequencer waits until the profile half of the
root's parity is free, marks it busy, and issues one job per stream, 0 to 7,
to the correlator. The root parity toggles with every root the sequencer
starts, across occasions, and is 0 after reset. A slot is released when the
correlator has read the last stream of its last root.

Correlator
----------

The correlator issues one tone a cycle from its word register, and each
product takes three register stages. The first holds the tone's radix-4 Booth
digits beside the reference from the generator. The second forms the 16 rows
of each output (eight per real product) and reduces them, with one correction
row, to a carry-save pair. The third adds the pair and keeps bits 30:14.

Each row keeps only its low 16 bits and its inverted sign bit. The rest of the
sign extension of all 16 rows is one constant, 0x55560000 modulo 2^31, and it
is placed in the unused upper bits of the correction row. The rows, the pair
and the final add are all 31 bits wide, which is exact for bits 30:14 because
every result is below 2^30 in magnitude.

Gated register groups
---------------------

A register group that loads in one cycle and holds otherwise has its own
``clock_gate`` instead of a load enable on every flop, because an enable
costs a mux per bit. This is used for the correlator's word and job
registers, the ingress port register and the two halves of its write word,
the detector's root fields and each of its 16 list entries, the profile read
capture register (512 bits) and each of the 16 context table entries, whose
gates on ``axi_clk`` also open during reset. ``root_sequencer`` and
``result_egress`` keep load enables.

Transform schedule
------------------

Each bank set holds one stream: 256 points in four 64x64 banks, point ``a`` in
bank ``(d3 + d2 + d1 + d0) mod 4`` (its base-4 digits) at word ``a >> 2``. The
four points of a butterfly differ in one digit, so they lie in four banks, and
the drain's two bins ``2w`` and ``2w+1`` differ in the lowest digit of ``t``,
which is the highest digit of their address, so they lie in two banks.

A set cycles through load (139 cycles), compute and drain (128 cycles). The
engine computes one set while the other drains and loads. A stage takes 64
cycles at one butterfly per cycle, and the next stage starts once the last
write-back of this stage is done, so compute takes ``4 x 64 + 3 x L`` cycles,
with ``L <= 10`` the read-to-write-back latency (SRAM read included). At
``L = 10`` that is 286 cycles, against 128 + 139 = 267 for drain and load, so
the engine sets the pace at about 290 cycles a stream and 2,320 a root, under
the 2,400 that the specification allows.

The engine's latency is exactly 10 cycles. The read address is registered, the
macro reads, and the word is captured at the macro's pins. The read crossbar
rotates the four words into butterfly legs and registers them, and two add
stages form the butterfly. Two stages of twiddle multipliers and the macro's input register
follow, and the macro writes on the next edge. The first read of a stage
waits eight idle cycles after the last read of the stage before, so a stream
takes 4 x 64 + 3 x 8 = 280 cycles.

Each twiddle multiplier forms three real products instead of four:

.. code-block:: text

   k  = (zr + zi) * Wc
   re = (k + zi * (-(Wc + Ws))) >>> 14
   im = (k + zr * (Ws - Wc)) >>> 14

The twiddle ROM holds ``Wc``, ``-(Wc + Ws)`` and ``Ws - Wc`` as radix-4 Booth
digits. The two sums stay within 23,171 in magnitude, so all three factors are
16-bit. The butterfly also forms ``zr + zi`` (26 bits) for legs 1 to 3, as
a sum of eight point parts that the first stage compresses to two words and
the second stage adds, so that the second stage holds one adder on every
path. No point or ``t`` of any stage reaches 2^24 in magnitude, so this sum
equals the one of the second stage's ``z``. The products are added modulo 2^39, which gives the same result as full
products because every result fits 25 bits after the shift. The first
multiplier stage reduces the Booth rows of all three products to carry-save
form for ``re`` and ``im``, and the second adds each pair.

Profiles and detector
---------------------

``bin_power`` writes stream ``s`` of root ``r`` to macro ``s``, half
``r mod 2``, word ``128 (r mod 2) + w`` holding bins ``2w`` (bits 31:0) and
``2w+1`` (bits 63:32). Writes come in bursts of 128 words, one a cycle, and
always win the port. The detector reads all eight macros at one address and
pauses while any macro is written, about 1,024 of each root's 2,400 cycles.

A root's detection starts once its eighth stream is written. The detector
needs, per root: floors and reciprocals for N1 (a floor job of 148 cycles,
see Noise estimator below), a test pass of ``268 / DETECTOR_LANES`` cycles,
and when anything detects, an N2 pass, a second floor job and a second test
pass. A test pass reads 134 words: words 125 to 127, the whole profile, and
words 0 to 2 again, so that the lobe rule sees five bins on either side of
every bin across the wrap. The window labels of the six bins read twice are
those that the window tracker gave them in the profile's own run of the
pass. At one lane the three passes take 664 of the 1,376 cycles that the
writes leave free, and at two lanes 396. The floor jobs, the far-lobe
comparison (``n (n + 1) + 1`` cycles for ``n`` listed peaks, at most 273) and
the map update read no profile, so they add to the detector's time per root
but not to its reads. When the detector has handed its list to the egress, the root's
profile half is free again. A stalled result stream therefore backs up
through the profile halves and the tone slots to ``s_axis_tone_tready``, and
never overwrites a profile in use.

``DETECTOR_LANES`` is 1 or 2. At one lane the detector takes bin ``2w`` and
then ``2w+1`` from one read.

Noise estimator
---------------

The noise estimator holds one 40-bit set sum per stream. A root's first floor
job loads the sums with the N1 sums, which ``bin_power`` delivered into a
second bank of eight registers, so the next root's N1 sums can arrive while
this root still uses its own. For N2 the sums are cleared and then take both
words of every profile read, all eight streams in parallel. Each adder is a
carry-save stage followed by four ripple parts of 10 bits. The carry out of a
part is held in a flop and added into the next part one cycle later, which
keeps the adders short. A sum is therefore exact only three cycles after its
last word.

A floor job then works through the streams in slots of 16 cycles, after three
cycles that let the held carries settle. In slot ``k`` stream ``k``'s sum is
divided by the set count in place, two restoring steps a cycle, so the sum
register ends up holding ``measured``. Each sum has its own two steps, so the
remainder never leaves its register. The result of the last step is also
copied into one register for the floor selection, because the stream select
would otherwise fan out to all eight sums in the same cycle. In slot ``k + 1``
the floor of stream ``k`` is chosen, clamped, added to the total for the mean
and normalized, and the shared reciprocal runs its 13 restoring steps while
stream ``k + 1`` divides. Slot ``k + 2`` opens by storing the
mantissa and shift of stream ``k``. Each output pair changes only when it is
stored, and the test pass that uses them starts after ``floor_done``.

.. list-table:: Floor job slot, stream ``k`` dividing
   :header-rows: 1

   * - cycle in slot
     - divider
     - floor and reciprocal
   * - 0
     - two quotient bits of stream ``k``
     - choose and clamp the floor of stream ``k - 1``, store the result of
       stream ``k - 2``
   * - 1
     - two quotient bits
     - leading one, add the floor to the total
   * - 2
     - two quotient bits
     - load the normalized divisor
   * - 3 to 15
     - two quotient bits, map read of stream ``k`` issued in cycle 13
     - one reciprocal step a cycle

Slots 0 to 7 divide, slots 1 to 8 run the reciprocals, and the job ends with
the first cycle of slot 9, which stores stream 7's result and the mean.
``floor_done`` is high 148 cycles after ``floor_start``: 3 settling cycles,
eight slots that divide, slot 8 and the first cycle of slot 9.

The map entry of stream ``k`` is read in slot ``k`` and captured in a flop, so
it is ready when slot ``k + 1`` chooses the floor. The map update at the end
of a root takes four cycles per stream: the read is issued, the macro reads,
the entry is captured, and the new value is written. The write reaches the
macro in the first cycle of the next stream, so reads and writes never meet
at the port. The smoothing is computed as ``floor((7 map + m) / 8)``, which
equals ``map + ((m - map) >>> 3)`` for all 32-bit values and needs one
carry-save stage and one 35-bit add. ``map_done`` is high 32 cycles after
``map_update``.

Unit interfaces
---------------

All are on ``clk``. ``valid``/``ready`` pairs transfer when both are high.

``tone_ingress`` to ``root_sequencer``: ``slot_full[1:0]`` (level, set when an
occasion completes in that slot), ``slot_context[1:0][3:0]``,
``slot_occasion[1:0]``; back, ``slot_release`` (pulse) with
``slot_release_id``. ``tone_ingress`` to ``tone_buffer``: ``wr_en``,
``wr_macro[1:0]``, ``wr_addr[7:0]``, ``wr_data[127:0]``. ``correlator`` to
``tone_buffer``: ``rd_en``, ``rd_macro[1:0]``, ``rd_addr[7:0]``, data
``rd_data[127:0]`` two cycles after the request.

``root_sequencer`` to ``correlator``: a job (``valid``/``ready``) with slot,
stream, the root's inverse ``w`` and a root tag; ``correlator`` to ``transform``: 139 loads
(``valid``/``ready``) with index, 64-bit point (I in 31:0, Q in 63:32), first
and last flags and the tag. ``transform`` to ``bin_power``: 128 drain words
(``valid``/``ready``) of two points, bins ``2w`` and ``2w+1``, with ``w``,
the tag and the stream. The tag carries the context, occasion, root index
``k``, root parity, ``ncs``, ``n_per``, the gap of unassigned delays
``139 mod ncs`` (0 for ``ncs = 0``), the threshold and the minimum floor.

``bin_power`` to ``profile_store``: ``pw_en``, ``pw_stream[2:0]``,
``pw_addr[7:0]``, ``pw_data[63:0]``. ``bin_power`` to ``noise_estimator``:
per stream, the N1 sum (40 bits) and count at the stream's last word, and
``root_written`` with the tag after stream 7. Detector to ``profile_store``:
``rd_req`` and ``rd_addr[7:0]``, granted when no write is in that cycle; data
for all eight macros two cycles after a grant. Detector to ``result_egress``:
result words (``valid``/``ready``) with ``last``. Detector to
``root_sequencer``: ``half_free`` (pulse) with the half.

Clocks and resets
=================

``clk`` (888.9 ps) clocks everything but ``axil_regs``, which runs on
``axi_clk`` (1777.8 ps). Both come from one source at the SoC top, ``axi_clk``
divided by two with rising edges aligned, so every path between them is an
ordinary single-cycle path timed by the related clocks.

A one-cycle event on the ``clk`` side (a dropped stream, a dropped occasion,
an overflow) must be seen by exactly one ``axi_clk`` edge. ``axil_regs`` keeps
a toggle flop that flips on every ``axi_clk`` edge. The ``clk`` side samples
it, and in the ``clk`` cycle that begins with an ``axi_clk`` edge the two
differ. Events are counted on the ``clk`` side and the count is moved, in
that cycle, into a transfer register that holds for two ``clk`` cycles, so the
next ``axi_clk`` edge adds it exactly once.

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins and each is
synchronized by two flops in its own domain (``reset_sync``). Inside, resets
act synchronously, so every flop can be a scan flop without an asynchronous
reset. With ``test_mode`` high the synchronizer passes the pin through, so
scan controls the reset. What a reset of one domain alone does at the ports is
specified in the interface specification.

Modes and test
==============

Two modes are signed off. ``func`` holds ``scan_en`` and ``test_mode`` at 0.
``shift`` holds both at 1 and runs both clocks at 10 ns. Capture uses the
functional clocks, so ``func`` covers it. Every flop is a scan flop in one of
16 chains stitched by location, with lockup latches where a chain passes
between ``clk`` and ``axi_clk``. Every unit has a ``clock_gate`` (an ICG with
``scan_en`` on its test enable) on its datapath registers.

The scan stage cuts the core into 16 vertical strips with equal numbers of
flops, spare flops included. A chain runs north through the west half of its
strip and back south through the east half, so both ends are near the scan
pins on the south edge, and chain lengths differ by one flop at most. Inside
each half the ``clk`` flops and the ``axi_clk`` flops are stitched as two
runs, so a chain that holds both needs two lockup latches. A lockup latch
(DLLx1) is clocked by the launching flop's clock and is transparent while
that clock is low, which gives the capturing flop half a shift period of hold
margin against the skew between the two trees. SDFH has only a QN output, so
a bit that enters a chain of odd length comes out inverted. The two stages of
each reset synchronizer are stitched next to each other, so no chain ends on
a first stage.

Once the clock tree is built, the tree stage regroups each run of a chain by
clock leaf, since a shift link between two leaves sees the skew between them
as hold and needs buffers. Inside each run the leaves are visited in a short
path and the flops of a leaf in a short path towards the next leaf. The
first and last flop of a run keep their places, so the lockup latches and
the chain lengths do not change. In run rel5 this left 1,154 of the 10,681
shift links between leaves (5,214 before) and 6,104 hold buffers after the
tree stage (9,465 in rel4).

Timing plan
===========

At SS with 5% OCV and 25 ps of setup uncertainty a ``clk`` path has about
800 ps. Every SRAM output (218 ps clock-to-output in its typical-only view,
plus the 10% derate, 240 ps) goes straight to a flop at the macro's pin edge,
and every SRAM input comes from a flop. The twiddle multipliers (25 and 26 by
16 bits) and the normalization multipliers (32 x 12) are split into two
stages, and adder trees into stages of at most four inputs. Carry-save trees
are the exception. The normalization product, the eight-term metric sum and
the two squares of a bin power are each reduced to a sum word and a carry word
in one stage and resolved by one adder in the next.

Synthesis maps a wide add as a ripple of majority gates whenever its own
delay model, which has no wires, meets the period, and a 25-bit ripple of
the butterfly then missed the routed layout by 29 ps (run rel11). Every
butterfly add and the noise estimator's 35-bit floor total therefore use
``prefix_adder``, a Sklansky adder whose every join is a ``prefix_join``
instance that synthesis keeps as a hierarchy of its own, so the mapper
cannot fold the levels back into a ripple. A kept net does not do this,
since the mapper rebuilds the logic behind it (run rel16 placed a 25-bit
add with eleven majority gates in a row). With the joins kept, the
butterfly's first-stage registers have 457.6 ps of slack in the
synthesized netlist without wires, against 126.0 ps with kept nets, and
the block's cell area is 15.7 um2 smaller.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - budget
     - left inside at SS
   * - tone stream in
     - 355 ps
     - about 500 ps to the first flop
   * - results out
     - 490 ps
     - about 370 ps from the last flop
   * - AXI4-Lite
     - 890 ps
     - about 860 ps of the 1777.8 ps period

Every port has a flop at the boundary (the input readies after an AND with
their domain's synchronized reset). The output interfaces end in register
slices with a skid register, and the incoming ready of each drives only the
load enables of its slice.

Size
====

The requirements estimated about 50,000 cells, and the first review raised
that to about 51,000 at one lane. The frozen RTL synthesizes to 88,423 cells
at one lane, flat (run rel1), and 88,308 after the two changes after freeze
(commit 46c8c4e), under the ceiling of 100,000. The release run rel4
(commit 7bdafd8) synthesizes 88,852 cells, 82,364 without buffers and ties.
The 544 cells between the two counts are the set-sum lookup of 1711990, the
one RTL change after 46c8c4e. In the flow's synthesis report (run synth5)
the RTL of 46c8c4e gives 88,329 cells and that of 1711990 88,873, which is
544 more. The sign-off command counts 21 cells fewer than that report for
the same RTL (88,852 against 88,873 in run rel5). The
estimate counted the arithmetic at about a third of what the kit and a
speed-mapped synthesis give, and left out the inverters on the flops'
inverted outputs. This is the planned size from now on. One lane is kept,
because a second lane would add a second set of normalization products.
The changes after release 1.1 add to it: the RTL that run rel11 laid out
(ff81a38, with the lobe rule and the first-stage part sums) counts 93,632
cells at sign-off, under the ceiling.

A synthesis that keeps the units apart (``make unit-cells`` on the RTL of
46c8c4e) counts 102,895 cells, since nothing is shared across unit
boundaries there. By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - transform
     - 34,292
   * - combiner
     - 19,734
   * - noise estimator
     - 14,302
   * - bin power
     - 11,626
   * - correlator
     - 7,068
   * - CFAR detector
     - 5,477
   * - AXI4-Lite registers
     - 4,223
   * - root sequencer
     - 2,615
   * - profile store, tone buffer, ingress, egress and the rest
     - 3,558

Floorplan
=========

Data flows west to east in pipeline order. Macros cover 13,516 um2:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - 5,618
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - 1,873
   * - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - 5,618
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361

The first estimate took about 10,400 um2 of standard cells at routing, a
core near 263 x 175 um. The floorplan stage now sizes the core from the
synthesized netlist instead: every flop at its SDFH size, times a growth of
1.25 for repair, tree and hold buffers, plus the macros, at 52%. For the
frozen RTL that is (11,552 + 765) x 1.25 + 13,470 = 28,866 um2 and a core
of 288.6 x 192.5 um, with a die of 292.9 x 196.8 um (57,651 um2) after a
margin of eight rows on each side. The macros' channels alone need a core
304 um wide in a single tone row, which is why the tone macros stand in two
columns.

- West: the four tone macros as one facing pair of columns, two macros
  high, flush with the west and south edges, with ingress, generator and
  correlator in the channel between the columns and east of them, and the
  tone pins on the west edge above the macros. A row of four, as first
  planned, needs a core about 304 um wide, which leaves the core at about
  47% for the measured cell area instead of 52%. The flow takes a row when
  it fits, else the columns.
- Centre: the bank sets in two columns, set A facing east and set B facing
  west, with the engine between them.
- East-centre: the profile macros in two rows of four on the north and south
  edges, with ``bin_power``, combiner and detector in the band between, and
  the noise map at the band's west end.
- East strip: result egress and ``axil_regs`` with their pins on the east
  edge. Clock, reset and scan pins in the middle of the south edge.

fakeram pins are on one vertical edge (M4), so macros are placed R0 or MY with
that edge toward their logic, with halos of at least 2 um. A macro is flush
with a core edge or has at least 14 um of rows beside it, so every row keeps
its taps.

Power and layers
================

The grid is M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, with M7
used only for vias. Signals use M2 to M7. One third of the M7 tracks is kept
for the SoC's buses by evenly spaced north-south routing blockages over the
whole block. Static drop is at most 2% per rail, fed at the bump points of the
integration notes, with SRAM power of 4 mW per 256x128, 2.5 mW per 256x64
and 1.5 mW for the others.

Drop budget
-----------

The drop analysis adds those SRAM figures to the macros' own Liberty power,
so in rel1 the 21 macros drew 140.2 of the 174.9 mW (a register file 7.69 mW,
11.0 mA per rail, a 256x128 10.2 mA, a 256x64 8.1 mA, the noise map 6.7 mA)
and the standard cells 34.7 mW, 50 mA per rail or about 1.2 uA/um2. The
current is therefore in the macro columns, not under the cells: bank set A
alone draws 44 mA per rail in a strip 8.4 um wide and 112 um tall, as much as
four bumps deliver. The 14 mV of each rail is shared out as follows, the
macro path and the cell path sharing the first two levels.

.. list-table::
   :header-rows: 1

   * - level
     - carries
     - share
     - design
   * - M9 and M8 from the bumps
     - 250 mA per rail from 24 bumps, 44 mA into each bank column
     - 6 mV
     - 2 um straps 1 um apart on both layers, VDD and VSS alternating, so a
       rail has 1.2 ohm/sq in each direction; V8 arrays of 17 x 18 cuts
   * - stacks from M8 to M5
     - 40 uA under cells, up to 1 mA over a register file
     - 1.5 mV
     - 7 rows of V5 to V7 (M6 pad 0.52 um, under the 0.64 um limit), one
       column on a core strap (4.0 ohm), six on a macro strap (0.67 ohm)
   * - M5 and M6 under cells
     - 0.2 mA per core strap between stacks
     - 1.5 mV
     - the straps of the routing plan (0.12 um M5 every 5.4 um), M6 in the
       gaps between M8 straps
   * - M1 and M2 rails
     - 13 uA per rail between straps
     - 2 mV
     - rails on every row, stacked V1 to V4 at every M5 strap
   * - macro M5 straps, V4 and M4 bars
     - 0.58 mA per register-file bar, 0.09 to 0.23 mA per SRAM bar
     - 6.5 mV
     - 0.408 um M5 pairs aligned to the M7 bands, 8 V4 cuts a bar

The M5 width over macros is the widest under the 0.48 um M5 limit. The
analysis feeds each bar at the middle of the macro, so the bar drop depends on
how far that point lies from a strap with a stack, and stacks can't stand in
an M7 band. A pair therefore starts 0.1 um east of every band, and the pitch
is the band pitch divided by the number of pairs that the current per bar
needs: four for the register files (2.7 um), three for the others (3.6 um).
A bar of a register file whose middle falls in a band then runs at most
about 1.8 um to a stack on either side (0.58 mA x 5.07 ohm/um x 0.9 um is
2.6 mV).

The cell rails carry little on average, but a clock buffer draws several
times a logic cell's current from one point of its rail. In run full2 the
worst drop sat at a BUFx24 of the clock tree and an SRAM clock buffer at the
end of a row beside bank set A, where the rail stops at the macro's halo and
is fed from one side only, by a strap 5 um away. The tree stage therefore
moves every clock buffer and clock gate under the nearest core M5 strap of
its row, after the tree is built and again after leaf balancing. An
OpenROAD drop run on the tree database (the design's own Liberty power at
an activity of 0.01, bumps on a 50 um grid) read 1.69% on VDD and 1.42% on
VSS before the move and 0.81% and 0.88% after it, with the worst point then
on the register files of bank set B. The sign-off's analysis on run
full3's routed layout reads 2.02% and 2.00%, also worst at a register file
of bank set B, so the macro path of that bank set is now the level over its
share.

RTL freeze
==========

The RTL is frozen at commit 787e26e. Its synthesized netlist sizes the
floorplan to a core of 288.576 x 192.510 um and a die of 292.896 x 196.830
um (57,651 um2), at 52% utilization and 1.5:1, and that outline is fixed
from here on. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it.

Clock trees
===========

Targets
-------

The skew target is 5% of the period at SS: 44.4 ps for ``clk`` and 88.9 ps
for ``axi_clk``, among all registers of a clock, and the SRAM clock pins
within the same 44.4 ps of the ``clk`` registers' mean. The skew and the
part of the tree that launch and capture do not share both cost timing,
because OCV derates every non-common buffer by 5% each way. At a mean
insertion of 650 ps (run rel1) a path whose two ends part at the trunk end
loses about 2 x 0.05 x 500 = 50 ps of setup and hold, so the insertion
target is about half of rel1's, 330 ps at SS. A floor for this core is a
trunk of two BUFx24 (about 90 ps from the pin at SS), three tree levels
above a gate (about 30 ps each), the gate (40 ps) and three levels below
it, which comes to about 310 ps. Both figures are measured by
``scripts/check_clock_tree.tcl`` on the extracted layout.

Structure
---------

Each clock enters at its pin on the south edge and runs as a trunk of
BUFx24 buffers, no more than 80 um apart, north and then east to the middle
of its registers: about 150 um for ``clk`` to the core's centre and about
220 um for ``axi_clk`` to the east strip. The unit clock gates (sized from
the wrappers' ICGx1 to ICGx4, whose output took 80 ps at SS) hang on the
trunk end, and the ungated registers on a BUFx24 of their own beside it.
With gates and registers on one net the tree builder placed the gates at
the leaf level of the ungated registers' tree, so every gated tree started
five levels down. The tree builder then builds a tree on every net below
the trunk end, on clusters of at most 30 sinks within 40 um, with its
wires estimated on M5.

The SRAM clock pins are taken off the clock before the tree is built and
hung on the register tree after it. Each macro clock pin gets a buffer of
its own beside the pin, driven from the tree one level above the nearest
ungated leaf buffer. Hung at the leaves' own level, the macros came 40 to
80 ps after their registers, which the fakeram inputs' 50 ps of hold then
had to make up with buffers, and an earlier macro clock also gives the read
data more time.

Balancing is done in four steps. The tree builder also builds a tree on
each trunk end, above the gates and the ungated buffer, so a whole clock is
delayed with BUFx2 buffers at the root of that tree until its latest group
is within 10 ps of the latest group of either clock. Both clocks take one
target, because the top aligns their rising edges at the pins and the
paths between them are single-cycle paths. Then every group of registers
behind one gate, and the ungated group at its own BUFx24, is padded with
BUFx2 buffers at its entry until its mean arrival is within 10 ps of that
target, and a step that overshoots by more than it gains is taken back.
Next, every leaf net is brought to the 90% quantile of all leaves, one
BUFx2 at its driver's input per round for five rounds. A leaf net is a
buffer whose loads are registers, SRAM clock pins and the tree builder's
dummy loads (``clkload*`` cells, which drive nothing and sit on about half
the leaves). A delay buffer takes 20 ps into a small leaf buffer and 45 ps
into a BUFx24, so the count is not set ahead. Last, port budgets count
from the mean clock arrival, so every register that a data port reaches,
or that reaches one, moves from its leaf to a buffer of its own up the tree
and is padded to the mean arrival of all registers after the leaf
balancing. Spare flops are clocked from the port of the nearest flop's
clock, so the tree builder hangs them on an ungated leaf of that clock near
them.

Timing is then repaired at the slow and fast corners together, with the
port budgets read again from the mean arrival of the built tree, and hold
is repaired with a margin of 10 ps. Where ``repair_timing -hold`` stops
with endpoints left, each of them gets hold buffers at its own pin as far
as its setup slack allows.

The tree stage balances on placement estimates with the clock wires on
M5, and on the extracted layout whole groups move apart again (run tree6:
group means from 553 to 606 ps, 75 ps of register skew). The error is set
mostly on the long wires above and at the gates, which are routed on other
layers and lengths than the estimate assumes, while inside a leaf the
registers stay within 6 ps of each other. Delay buffers added on the routed
layout did not help (runs route3, full3 and rel2, 99.4 to 101.9 ps and 112.1
to 116.2 ps), because the timer has no parasitics for a new net until it is
routed. The post-route stage can therefore balance by size
(``ECO_CLOCK_BALANCE`` = 1). Each buffer and
clock gate of a tree, from the top down, is tried at every size of its
family, and keeps the size that brings the clock pins below it closest to
the clock's median arrival, as long as the slew on its nets stays under
50 ps at TT, and only for a gain of at least 3 ps, because the resized
cell's nets are routed again and a long net can come back a few
picoseconds off. A cell whose clock pins already lie within 10 ps of the
median is left, as are the trunk and any cell that carries more than half
of its clock. A resized cell keeps its nets, so every try is timed on the
extracted wires. This is done twice, the second time on the first one's
routed and extracted layout, and both are routed and extracted before hold
repair, so that hold is repaired against the final clock.

On tree6's routed layout this took ``clk`` from 75.0 to 38.1 ps (trial
eco5), and run rel6c's final layout reads 38.4 ps. Without the minimum
gain (run rel6b) the second round moved the result port registers about
10 ps later against the registers' mean, from which the port budgets
count, and the paths from ``m_axis_result_tready`` into the output
slice's load enables, which have little room at both ends, then missed
hold by 28 ps.

.. list-table:: Trees on rel1's scan database, placement parasitics, SS
   :header-rows: 1

   * - trial
     - change
     - group means
     - leaf means, first to last
     - hold buffers at the tree stage
   * - rel1
     - stock structure
     - 653 ps (extracted)
     - 591 to 688 ps (extracted)
     - 1,355
   * - cts3
     - gates apart from the ungated registers, BUFx24 trunk
     - 623 ps
     - not measured
     - not run
   * - cts4
     - ICGx4, clusters of 30 within 40 um
     - 564 ps
     - 516 to 594 ps
     - not run
   * - cts7
     - leaf balancing
     - 577 ps
     - not measured
     - 216
   * - cts8
     - leaf balancing one buffer a round
     - 607 ps
     - 578 to 610 ps
     - see runs/README.rst

The trials read group means from the flow's own placement estimate (M5
wire values), which is kinder than the extracted layout. The insertion
stays near 600 ps, twice the target: the tree builder's H-tree puts four
to five levels under the transform's gate (2,693 registers) and three above
the gates, each 30 to 45 ps at SS. Splitting the large gates into one clone
per region, so that each gated tree is two levels deep, is the next step.

Post-route repair
=================

``make eco`` repairs the routed database in a chain of OpenROAD sessions, each
reading the database written by the one before:

1. clock edits: with ``ECO_CLOCK_BALANCE`` on, the tree cells are resized
   to balance the clock (above); a clock gate over its slew limit is sized
   up, and register clock pins over 55 ps at TT get a buffer beside them;
2. detailed route of the clock edits, and with the balancing on, steps 1
   and 2 once more on the extracted result;
3. data repair on the extracted layout at SS, TT and FF: slew and
   capacitance 5% inside their limits; a hold buffer on a path within 5 ps
   of missing setup is taken out where the hold paths through it keep
   10 ps without its delay; setup by sizing, Vt and pin swaps alone (5 ps
   margin, no buffers), then hold with a 10 ps margin;
4. detailed route of the repair, then steps 3 and 4 once more for what the
   new wires changed, and up to twice again while the extracted layout
   still misses setup, hold, slew or capacitance at any corner (in run
   rel3 the second round's hold buffers took 8 ps from a butterfly path
   that the first round had closed);
5. filler and decap, placement and connection checks, extraction.

Only new and resized cells move, and only nets whose pins changed or that
touch such a cell lose their wires. Their incremental global route lets
local congestion through to the detailed route, which counts what is left. Each detailed route has a session of
its own, since in run rel2 every route that followed a DRT-1231 (a pin
without an access point) in the same session stopped with violations that
no further route removed. A DRT-1231 ends the session; the pins' nets lose
their wires too and the route runs again in a new one. A route that leaves
more violations than the route stage did is run once more with every
signal wire removed, on the same guides, and the stage fails if that too
leaves more.

A1 revision
===========

A1 is a metal-only change of A0, built from spare cells. Its two changes are
the rounding of the noise reciprocal (above) and a sticky overflow flag in
status bit 24, set by any overflow event, cleared by a status read, with the
set winning. Each change is at most 30 gates. A0's placement, clock tree and
base layers stay as they are.

A gate of a change is a spare cell brought into use or an existing cell with
a pin moved. A spare group on the 25 um grid holds NAND2, NOR2, INV, XOR2,
AOI22, AO22 with its own INV (the pair standing for a MUX2), two SDFH flops
and a TIELO that ties every spare input.

Rounding on spares
------------------

In A0 the remainder and quotient load constants, so synthesis folds ``load``
into their next-state logic as a synchronous reset, and on the load cycle the
A0 next state of every bit that A1 changes is 0. The new value can therefore
be ORed in. It is already on the divisor's D pins, because the divisor loads
``normalized[31:16]`` in the same cycle: while ``load`` is high, divisor bit
``k``'s next value is ``normalized[16 + k]``.

Each bit's A0 D gate is an OA211: an OR pair with the divider's hold
control (1 on the load cycle), a keep input from a NAND2 of the bit's own QN
and hold, and a clear pin on not-load, which makes the next state 0 on load.
If the clear pin takes a net that is 1 off load and the divisor bit's D on
load, and the keep input is 1 on load, the gate itself loads the new value.
The keep input is 1 on load when its hold input is hold & not-load, so one
spare AO22 drives the hold net with that, the hold gate (an OR3x1) moves to
its own net, and the OR pairs of the changed bits move to the unchanged hold.
``scripts/a1_map.tcl`` keeps a buffer of the hold tree on the unchanged hold
where a cell below it needs hold on load (the buffer towards
``remainder[15:13]`` and ``quotient[12]``), and checks on every combination
of the control leaves that no register within three gates of a changed hold
net loads another value.

.. list-table:: Rounding on run full3's database, 30 gates
   :header-rows: 1

   * - bits
     - clear pin takes
     - gates
   * - ``quotient[6,5,2,1]``
     - the divisor mux's own ``~load | normalized`` net (the OA21 bits)
     - D gate; ``quotient[1]``'s keep NAND2 too, as it hangs on the kept
       buffer
   * - ``quotient[4,3,0]``
     - a spare inverter of the mux's ``load & ~normalized`` net (the AOI21
       bits)
     - spare, D gate
   * - ``remainder[0]``, ``quotient[11:7]``
     - a spare XOR2 or AO22 of not-load and the mux's ``load & normalized``
       net (the AO21 bits)
     - spare, D gate
   * - ``remainder[1]``
     - a spare AO22 of not-load and the divisor bit's D
     - spare, D gate
   * - ``quotient[12]``
     - its D gate has the OR pair on the step control, so a spare XOR2 ORs
       ``load & normalized[29]`` into the A0 next state and its flop's D moves
     - spare, flop
   * - hold
     - spare AO22 of hold and not-load on the hold net; the OR3x1 and one
       buffer of the tree move to the unchanged hold
     - spare, OR3x1, buffer

In this plan no spare input hangs on ``load``, whose AND3x1 already drives
the divisor's mux at 0.21 ns slew. The spares sit on the not-load and divisor
nets, which settle before hold, and not between the late hold path and the
flops.

Repair can buffer the hold net into copies that also feed registers which
must keep hold on load. Those copies then stay on the unchanged hold, and
every keep NAND2 below them needs a moved pin, which took the plan to 41
gates on run rel11's layout. The script therefore counts the plan's gates
before it takes spares, and when they exceed two a bit it maps each bit
alone: a spare XOR2 or AO22 ORs a net of ``load & normalized`` into the A0
next state, and the flop's D moves to the spare, 30 gates in all. The
divisor's mux has such a net for only some bits, and a spare AO22 on
``load`` for the others broke the slew limit on rel11 (0.55 ns at SS
against 0.32 ns in an A1 trial on that layout). So ``reciprocal`` keeps a rounding tap
``round_tap[k] = load & normalized[k + 17]`` for each low dividend bit,
which A0 does not read, and the script takes that net first.

``remainder[1]`` always loads 1 (``normalized[31]`` is the leading one), but
it is tapped from divisor bit 15 like the others, so that the A1 netlist
stays combinationally equivalent to the A1 RTL.

Sticky flag on spares
---------------------

The flag is set by the event input of the overflow status counter (the
event transfer's ``overflow_count``, 3 bits) and cleared by the counters'
own clear, which is high in the cycle in which a read of STATUS is done. It
resets with the counters. Its flop is ``flop0`` of the group nearest the taps
whose two flops are both on ``axi_clk`` with no clock gate, and ``flop1``
stays spare. The read slice takes bit 24 of the read word only in the cycle
in which a read is done, and in that cycle the STATUS decode of the buffered
address and the clear are equal, so the flag is ANDed with the clear and
ORed into the A0 bit 24 (0 for STATUS, ``min_floor`` bit 8 for ``CTX_HI``).

.. list-table:: Sticky flag, 9 spares and 1 moved pin
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - NAND2
     - ``overflow_count[0]`` and ``[1]`` (QN)
     - either bit set
   * - INV
     - the NAND2
     - neither bit set
   * - AOI22
     - the INV and ``overflow_count[2]`` (QN), B inputs tied
     - set: any event bit
   * - NOR2
     - flag (QN) and the clear
     - hold: flag and no clear
   * - AO22
     - reset (high runs) with set, reset with hold
     - next flag
   * - SDFH ``flop0``
     - next flag on D
     - flag (QN)
   * - INV (``mux_inv``)
     - flag (QN)
     - flag
   * - XOR2
     - flag and hold
     - flag and clear
   * - AO22, next group
     - flag and clear on A1 and A2, A0 bit 24 on B1 and B2
     - read word bit 24

The moved pin is the output of the A0 bit 24 driver, which goes to a new net
that feeds the last AO22, and the AO22 drives the old net. The change is
10 gates.

Checking the mapping
--------------------

``make a1-map`` (``scripts/a1_map.tcl``) maps both changes on the placed
database and writes the gate table to ``build/flow/reports/a1_map.txt``. The
synthesized netlist renames internal nets but keeps register names, so every
tap is found by tracing back from named registers and checked with the
cells' Liberty functions. A control net such as ``load`` is checked on every
combination of its own leaves, because synthesis may decode it once for each
polarity. The script fails when a tap is not unique, when no group has both
flops on ungated ``axi_clk``, when spares run out or when a change exceeds 30
gates.

On the current placement and on its clock-tree database the map passes, with
the same spares. Rounding takes ten AO22s and five XOR2s from ten groups
around the reciprocal, the farthest 64 um from a pin it joins, and adds ten
loads to ``load``. The flag's group lies 0.5 um from the middle of its taps,
and the last AO22 is 25 um away in the next group. On a database whose
spare flops are all on ``clk`` the map fails, as it must.

After the scan stage the flag's QN is also its chain's link to the next flop,
so the flag joins that net, and the chain is unchanged.

ECO stage
---------

``make a1`` runs ``flow/a1_eco.tcl`` on A0's final database and writes A1's
database, netlist, DEF, SPEF and GDS to ``build/flow_a1``. The stage reads
the map above on that database and makes its edits by odb: spare inputs
leave their TIELO for the tapped nets, each spare output gets a new net, and
the moved pins change net. No cell is added, moved or resized. The wires of
every touched net are removed, the incremental global route gives them new
guides, and the detailed router routes them. Fillers stay, because the spare
pins keep their access points.

``make a1-rtl`` applies the patches in ``eco/`` to a copy of the RTL in
``build/a1/rtl``, and ``make a1-synth`` synthesizes that copy with A0's
settings. That netlist is A1's functional reference. The A1 sign-off
configuration compares the layout with it (equiv), and its [frozen] table
holds A0's placement, clock tree, base layers, ports, pins, outline and
netlist, apart from the cells that the ECO rewires. ``make check-a1-xor``
compares every GDS layer below V0 of A1 with A0's.

On rel1's database (run a1eco1) both changes mapped as above, the router
ended with no violation, equivalence and the frozen table passed, and the
base-layer XOR was empty. Timing of the A1 paths and the rest of A1's
sign-off have not been run yet.
