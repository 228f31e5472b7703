=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each row is a failing
case they showed, what the specification now says, and the bench run or
flow run that covers it. Rows C1 to C5 come from a second reading of the plan
and the requirements, in which nothing was run. "Bench run" names a run of
the top-level testbench (``+test=NAME``); those runs are written, and their
results are in the README's table once the RTL passes them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``ncs = 0`` leaves no unassigned bin, so the noise count is 0 and
       the reciprocal divides by zero; an all-zero stream does the same.
     - high
     - A stream with fewer than 16 noise bins takes its floor from the noise
       map, or the context's minimum. Every floor is clamped to the minimum
       and to one LSB. Valid bits are flops cleared by reset.
     - bench run ``noise``
   * - R2
     - At one lane the profile writer got every other cycle, so eight
       streams needed about 2,900 cycles against 2,400.
     - medium
     - The writer keeps 128-word bursts at full rate at both lane settings
       and the detector pauses while any macro is written.
     - bench run ``workload`` (``FIGURE root_cycles``)
   * - R3
     - With the result stream held off, the writer starts a root in a
       profile half that the detector's second test still reads.
     - medium
     - A busy flag per half, cleared when the detector has handed over its
       list; the sequencer waits for it and the stall reaches
       ``s_axis_tone_tready``.
     - bench run ``backpressure`` (``+ready=stall``)
   * - R4
     - A context entry written as two words mid-occasion gives a root half an
       entry; a lowered root count or an ``axi_rst_n`` alone leaves a slot
       busy for good.
     - medium
     - Shared staging register, entry committed by the high word. The
       sequencer copies the entry at the occasion's first root and counts
       roots against the copy.
     - bench run ``ctx_rewrite``
   * - R5
     - Beats of two streams interleaved get packed into one 128-bit word.
     - medium
     - A stream's 70 beats arrive together. The ingress checks the tag and
       the ``tlast`` position, drops a bad stream and its occasion, and
       counts both.
     - bench run ``malformed``
   * - R6
     - A registered ready on an output interface takes a word twice.
     - high
     - Each output interface ends in a register slice with a skid register,
       and the incoming ready drives only load enables.
     - bench run ``random_ready`` (``+ready=random``, overflowing lists among its occasions)
   * - R7
     - ``rst_n`` alone mid-stream: the rest of the stream is taken as a new
       one and wrong preambles are reported.
     - high
     - The first beat after a reset starts a stream; the length, tag and
       order checks drop the remainder of a cut stream.
     - bench run ``clk_reset``
   * - R8
     - The A1 sticky flag on a gated leaf is never clocked, a per-root level
       sets it again after a clearing read, and the nets it taps are
       optimized out of A0.
     - high
     - Overflow is a per-detection event that A0 counts in STATUS. The flag
       uses spare flops on ungated leaves, set wins over clear, and both A1
       patches are mapped to named spares before RTL freeze.
     - bench run ``random_ready`` (overflows), A1 run ``sticky``; ``make a1-map`` on the placed database
   * - R9
     - Standard-cell area was taken as 8,000 um2; with scan, growth and hold
       buffers it is 9,800 to 11,100 um2.
     - high
     - The plan is sized from 10,400 um2 and the outline is fixed at RTL
       freeze from measured areas.
     - first synthesis and placement, utilization by the floorplan check
   * - R10
     - The normalization and twiddle multipliers alone exceed the unit
       estimates; the block is about 60,000 cells at two lanes.
     - medium
     - Estimates raised; the lane setting nearest 50,000 cells is kept after
       the first synthesis.
     - first synthesis cell count per unit
   * - R11
     - Static IR fed along every M9 strap reads under 1% and shows nothing.
     - medium
     - The analysis is fed at the bump points of the integration notes, and
       the 2% is the block's whole on-die budget.
     - sign-off ``ir`` with ``power.sources`` at the bump points (run rel1:
       VDD 10.83%, VSS 15.23%, open)
   * - R12
     - Spare groups either side of a back-to-back macro pair are 41 um apart.
     - low
     - No two macros stand back to back without a channel of at least 14 um
       of rows.
     - floorplan check on the placed design; ``scripts/check_spares.tcl``
       on rel1 (largest gap 24.1 um)
   * - C1
     - With ``ncs = 17`` (and 34, 69, 0) fewer than 16 bins are unassigned,
       so no root ever measures noise and every floor stays at the minimum;
       noise 10 dB above it is reported as preambles.
     - high
     - The first test measures over all 256 bins when fewer than 16 are
       unassigned, and the second test over every bin outside the detecting
       windows (for ``ncs = 0``, outside 8 bins either side of the peak). So
       every root measures its floor and updates the map.
     - bench runs ``basic`` (``ncs = 17``) and ``noise`` (``ncs`` 0, 34, 69)
   * - C2
     - A result word does not say which occasion it belongs to, and a root
       with no detection sends nothing, so the scheduler cannot tell two
       occasions of one context apart.
     - medium
     - The occasion bit is carried with every root and put in bit 4 of the
       result word. The interface states that a root with no detection
       sends no word.
     - every bench run compares whole result words
   * - C3
     - Rounding the reciprocal gives 4096 for ``d = 32769``, which does not
       fit a 12-bit mantissa.
     - high
     - The quotient keeps 13 bits in A0. A quotient of 4096 becomes mantissa
       2048 with the shift one smaller, so A1 inherits the correction.
     - bench run ``noise`` (a floor of 32768 gives ``q = 4096`` in A0), and
       at A1 bench run ``floors`` (floors of 32769 to 32772, 16385 and 8193
       give ``q = 4096``)
   * - C4
     - After ``axi_rst_n`` alone an occasion copies an unconfigured entry,
       and a root count of 0 can run roots until the counter wraps or block
       the input.
     - high
     - Root count 0 disables a context and is the reset value. Such an
       occasion starts no root, frees its slot at once and is counted as
       dropped.
     - bench run ``ctx_rewrite`` (its first occasion is of a context never written)
   * - C5
     - The first complete occasion after every ``clk`` reset is dropped,
       because the ingress waited for a ``tlast`` before taking a stream.
     - medium
     - The first beat after reset starts a stream; the existing checks drop
       whatever a reset cut.
     - bench run ``clk_reset``

Findings from the first full layout
===================================

Run rel1 was read path by path after its sign-off run. Each row is a cause
found there, the fix and the run that shows its effect. "Open" means that no
full run has shown the fix yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - Clock insertion of 590 to 690 ps with 97 ps of register skew inside
       ``clk``. With 5% OCV on the unshared part of the tree every path
       loses tens of picoseconds both ways, and hold repair put in 1,355
       buffers at the tree stage and 3,741 at global route.
     - high
     - Gates on the trunk end and the ungated registers on a buffer of their
       own (the tree builder had put the gates at the ungated tree's leaf
       level), gates sized to ICGx4, a BUFx24 trunk, larger leaf clusters
       and leaf balancing. Targets derived in the plan's clock tree section.
       Insertion stays near 600 ps, so the target is still open.
     - trials cts3 to cts8 (216 hold buffers at the tree stage in cts7);
       route3 and full3: 99.4 and 112.1 ps of ``clk`` register spread
       routed, and post-route leaf balancing does not reduce it, because
       the earliest registers sit on tree nets that also clock a buffer
       (runs full3, eco3); rel2r 111.3 ps; rel4 88.9 ps (insertion 540.8
       to 629.8 ps); rel5 83.5 ps. Those buffers are the tree builder's
       dummy loads, and the group balancing delayed whole clocks from the
       trunk end: with both fixed, tree6 reads 37.3 ps at the tree stage
       and 75.0 ps routed (runs/tree6.rst). A fifth attempt resizes the
       tree cells on the extracted layout after routing, two routed
       rounds: 38.1 ps on tree6's layout (runs/eco5.rst), but 46.0 ps in
       rel6b, whose second round moved two ungated leaves and the result
       port registers 10 ps late (runs/rel6.rst), and 38.4 ps on rel6c's
       final layout with a 3 ps minimum gain, which passes. Listed in the
       pending file until a clean ``make signoff`` at the current commit
       confirms it
   * - F2
     - Hold buffers on nets that also feed setup-critical paths (the
       ``s_axil_araddr`` inputs), and hold repaired at SS and FF only.
     - medium
     - The read address now goes only to its own register (F3), so its
       buffers sit on that branch alone. The flow measured port budgets
       from a register picked before the parasitics were in, 46 ps before
       the mean at SS, so hold repair padded the ``m_axis_result_tready``
       cone with 62 buffers (four in series before its fan-out). The
       stages now read the SDC again with their parasitics. The
       post-route stage repairs hold at SS, TT and FF together. Counted by
       the pins they pad (``make hold-buffer-causes``), the tree stage's
       hold buffers in rel4 are mostly on shift links: of 9,465 buffers,
       4,135 pad scan inputs alone and 1,375 scan inputs shared with other
       loads, 1,444 pad SRAM inputs and 289 flop data inputs. The repair's
       own line (RSZ-0032) gives 4,155, the number of insertion points, and
       earlier run records quote that figure. Scan chains are regrouped
       by clock leaf after the tree (``SCAN_REORDER``, on by default since
       ee0af86), which takes this to 6,104.
     - full3so: -67.6 ps setup on 65 tready endpoints; rel2r, with the
       fix: the tready paths meet, worst setup -34.1 ps elsewhere; scan2:
       hold -7.6 ps against -20.3 ps after the global-route repair, setup
       TNS -923 ps against -486 ps; rel5, the full run with the regrouped
       chains: setup +5.32 ps and hold +10.0 ps at sign-off, 97,639 cells
       against rel4's 102,248, scan flush passes
   * - F3
     - ``s_axil_araddr`` ran from the port through the context-table read
       mux into the read slice (-217 ps at SS).
     - high
     - The read address is registered at the port, and reads take two
       ``axi_clk`` cycles (interface specification, read timing).
     - OpenSTA on the synthesized netlist finds no path from the port to
       the read slice; bench 16 of 16
   * - F4
     - One ``set_valid`` flop reached 8 x 40 accumulator bits through three
       levels of buffers (-53 ps at SS).
     - medium
     - One kept enable register per stream. In full2 the enables' own
       input path was then the worst (-69.7 ps): the odd bin's window
       number came out of the tracker's boundary compare and only then
       indexed the 139 detection flags. Both candidate flags are now looked
       up from registers and the window end selects between them, proven
       equal to the previous RTL by ``scripts/check_rtl_equiv.sh``.
     - place5: -1.05 ps after placement (full2 -16.0 ps); route3: -11.8 ps
       routed and extracted before the ECO stage
   * - F5
     - No repair after detailed routing: slew on 23 pins, clock slew on two
       pins, hold -14 ps on 16 scan inputs.
     - medium
     - Post-route repair stage (``flow/eco.tcl``).
     - run eco1 on rel1's layout: slew 0, clock slew 45.6 ps, hold -5.4 ps
       left on one endpoint at FF; full3so: electrical passes, hold -7.6 ps
       at FF on six macro address pins, and the stage's repair route left
       392 router violations unchecked; in rel2 the stage failed on 16 and
       then 93 violations that no route of every net removed, each time
       after a DRT-1231 error in the same session. Each route now has a
       session of its own, and the stage runs more rounds while anything
       is missed. rel4: electrical passes at every corner (worst slew
       301.6 ps against 320 ps at SS), clock slew 42.3 ps, hold +10.0 ps
       at FF, setup +0.69 ps, every repair route clean after one DRT-1231
       retry. Closed
   * - F6
     - Static IR 10.8% and 15.2% against 2%: M8 and M9 straps used 7% of
       their layers, VSS had 15 bumps against VDD's 24, and set A's
       register files were fed through stacks on a single strap.
     - high
     - M8 and M9 straps at their width and spacing limits, equal bumps per
       rail centred on the die, wide M5 straps over every macro bar aligned
       clear of the M7 bands, a drop budget per grid level in the plan.
     - run ir2: VDD 2.61%, VSS 2.76%; full2: 2.17%, 2.32%, worst at clock
       buffers at a row end beside bank set A, where the rails are fed from
       one side. Clock buffers and gates are now moved under the core M5
       straps: full3so and rel2r read VDD 2.016%, VSS 2.001%, worst at a
       set B register file (4 mV more than the worst standard cell); eight
       strap pairs over the register files read 1.98% and 1.996% in a
       trial (ir4), and 1.904% and 1.923% in the flow (rel3, rel4). Closed
   * - F7
     - M5-to-M8 stacks took the whole 1.6 um M8 width, so their M6 pads
       broke the M6 maximum width (205) and V7 enclosure (50).
     - medium
     - Stacks limited to 7 cut rows.
     - run ir2's grid-only stream shows neither class; full2 and full3so:
       sign-off DRC passes
   * - F8
     - Three mutants survived: the N2 pass read at half rate, the bin_power
       clock-gate enable and the root tag capture.
     - medium
     - A timed lone root in the bench run ``basic`` with a per-root cycle
       bound, a bound checker of the bin_power gate, and an equivalence
       argument for the tag capture (below).
     - run mut4 catches the N2 mutant; ``make check-clock-gate`` fails on
       the gate mutant, which the sign-off mutant run still lists

Findings after release 1.1
==========================

Two defects against the requirements were found in the released RTL, and
the test written for the first found a third. A fourth was found in the
third's fix, and a fifth in the fourth's by the gate-level simulation. The
first four are fixed in the RTL, the model and the specification, each with
a bench run that fails on the old RTL. The fifth is fixed in the RTL alone
and is covered by the sign-off's gate-level simulation, since RTL
simulation starts the flags unknown and cannot show it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - A TS 38.211 preamble (root 95, tones the DFT of ``x_u``, 300 per
       tone, noise 50) gives no result word. The reference was the
       time-domain formula applied to the tone index, so the correlation
       was noise-like, and the cyclic shift landed at ``-v ncs``, not at
       ``v ncs``.
     - high
     - Reference ``z_u(n)`` with phase ``69 (w n^2 + n)``, ``w = u^-1 mod
       139``; window ``v`` starts where shift ``v ncs`` lands, at the
       nearest bin.
     - bench run ``nr_standard`` (twelve occasions, ``ncs`` 0, 10, 13, 16,
       26)
   * - P2
     - A beat is handshaken at the edge at which ``rst_n`` resets the
       ingress (and an AR, AW and W at the edge at which ``axi_rst_n``
       resets ``axil_regs``), so the transfer is lost although the port
       showed ready.
     - medium
     - Each input ready is its flop gated by the synchronized reset, so
       it falls in the cycle before the logic is reset. A first version
       took the readies' reset from the synchronizer's first stage, which
       the sign-off crossing check rejects (run rel9): that stage may be
       metastable and must feed only the second. The interface gives every
       ready and valid edge counted from the pin.
     - bench run ``reset_edges`` (several phases of each pin); sign-off
       crossings on a synthesized netlist
   * - P3
     - With P1's windows, a preamble without delay also shows in the
       window before it along the profile (the bin before the landing bin
       holds a third of the peak power), or, for ``v = n_per - 1``, raises
       the N1 floors a hundredfold through the unassigned bins and is
       missed.
     - high
     - A guard of ``min(3, floor(ncs / 3))`` delays at the start of each
       window, which holds no peak and stays with its window in the noise
       sets.
     - bench run ``nr_standard``
   * - P4
     - With P3's guards, a preamble at ``ncs`` 2 is also reported in the
       neighbouring window (``i0 = 26``, ``k = 1``, ``v = 62``: index 132
       offset 3 beside index 131 offset 0), and at ``ncs`` 4 in window 1
       across the profile's wrap (``i0 = 116``, ``k = 1``, ``v = 0``). The
       guard is 0 or 1 delay for ``ncs`` 1 to 5 and 2 for 6 to 8, shorter
       than the lobes, and a window of two delays cannot hold more.
     - high
     - In the second test a window's peak is a lobe, and does not detect,
       when a bin of another window's search range within five bins is
       greater (or equal and earlier). Search ranges are six bins apart
       from ``ncs`` 9 up, so the rule acts for ``ncs`` 1 to 8 only. A
       test pass reads three words past each end of the profile for the
       neighbours across the wrap.
     - bench run ``nr_standard`` (both inputs, fail on 171ea4e)
   * - P5
     - With P4's rule, the first test pass after power-up, or after an
       ``rst_n`` that cut a pass, can search up to five bins that belong
       to no pass, since the flags that mark the profile's own bins in
       the rule's window of eleven bins have no reset. The sign-off
       gate-level simulation of run rel11 failed 12 of 24 items from
       random and all-ones starts. RTL simulation starts the flags
       unknown, which neither branch takes.
     - high
     - The flags are cleared at every pass start.
     - sign-off gatesim on the synthesized netlist of the fixed RTL
   * - P6
     - With P4's rule, a preamble 30 to 40 dB over the floor is reported
       again in a window further along the profile, from a sidelobe more
       than five bins away (``ncs`` 17, threshold 500, 300 per tone:
       index 4 offset 25 beside index 3; ``ncs`` 10, 2,000 per tone: index
       10 offset 12 beside index 9). The transform's lobes fall off only
       as about ``1 / (pi d)^2``.
     - high
     - A bin outweighs a peak by the lobe ratio ``2^-s(d)`` of their
       distance: in the second test's pass a bin of another window within
       five bins, and after it every other listed peak at any distance, by
       bit length (P10).
     - bench run ``nr_standard``; ``model/check_lobes.py`` in CI
   * - P7
     - With P4's rule, of two preambles whose peaks are two or three
       delays apart the weaker is always dropped (``ncs`` 2, 300 and 240
       per tone: index 42 alone, 43 missing), although the stronger one's
       lobe holds at most 1/22 of its power there.
     - high
     - The ratio of P6. At ``ncs`` 1 and 2 a window's last bin that lies
       nearer the next delay is not searched, because it holds the next
       window's undelayed main lobe and otherwise took the weaker window's
       peak in about a quarter of such pairs in the model.
     - bench run ``nr_standard``; ``model/check_lobes.py`` in CI
   * - P8
     - With P4's rule and two lanes, the searched pair of the rule's shift
       register holds bins ``2w+1`` and ``2w+2``, so peaks, window starts
       and the N2 centre at ``ncs = 0`` are one bin off.
     - high
     - The searched bins sit a whole number of steps deep.
     - ``make bench-lanes2`` (every bench run at two lanes) in CI
   * - P9
     - With P6's rule, the six bins read before the profile took their
       labels from the previous pass, which at a root's first test was
       the previous root's, possibly of another ``ncs``; the first test's
       near lobes, which choose the lobe sources, could then differ from
       the specification. Found by reading the RTL, not by a failing run.
     - medium
     - Those bins carry only a search flag, taken from ``ncs`` and the
       guard.
     - bench runs with several ``ncs`` in sequence (``noise``,
       ``nr_standard``); two ``nr_standard`` occasions at ``ncs`` 2 whose
       lobe one bin across the wrap alone drops, which fail with either
       end's flags cleared
   * - P10
     - With P6's rule built with a fixed number of lobe sources (the first
       test's two largest windows), the far lobes of a third strong
       preamble of one root were reported (root 5, ``ncs`` 13, threshold
       500, ``v`` 7, 5 and 3 at 300 per tone: index 2 offset 1 beside
       indices 7, 5 and 3). In the model about one occasion in five with
       three to six such preambles gave an extra word, and four sources
       gave the same fault at five preambles.
     - high
     - After the second test's pass every listed peak is compared with
       every other listed peak, so each one is a lobe source. The list
       keeps each peak's bin and bit length. The comparison takes
       ``n (n + 1) + 1`` cycles for ``n`` listed peaks and reads no profile.
       Where more than 16 windows detect, peaks beyond the list are not
       compared.
     - bench run ``nr_standard`` (three to six preambles of one root, a
       far lobe first and last in the list, a full list; fail on
       383d73b); ``model/check_lobes.py`` in CI (fails 68 of 1,140 on the
       former rule)

==================
Equivalent mutants
==================

A mutant that survives the bench is answered with a test, unless no input
can make it change a port. Those are listed here with the reason.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - mutant
     - change
     - reason no output can differ
   * - root tag capture within a stream
     - ``bin_power`` takes ``root_written_tag`` at words 0 to 126 of stream
       7 instead of at word 127 (``drain_word == 7'd127`` inverted in
       ``root_last_1``).
     - ``drain_tag`` is ``set_tag[drain_select]``. A bank set's tag is
       written only while that set is free, and ``drain_select`` changes
       only after word 127, so the tag is constant over a stream's 128
       words and the mutant captures the same value, only earlier. The sole
       reader is the detector's capture, which takes root r's tag one cycle
       after the later of ``root_written`` for r and ``half_free`` for
       r - 1. Root r + 1 starts only after that ``half_free``, so its stream
       7 drains at least 7 x 280 cycles after the capture. ``rst_n`` clears
       ``pending``, so a tag taken early before a reset is never captured.
       Nothing at the ports or in STATUS can differ.
   * - window guard of ``ncs`` 3 to 5 in ``bin_power``
     - The guard that ``bin_power`` computes for ``ncs`` 3 to 5 is 0
       instead of 1 (bit 0 of the constant in ``window_guard`` inverted in
       ``guard_1``).
     - The guard only shifts the N1 membership of the gap bins, and for
       ``ncs`` 3 to 5 the gap (``139 mod ncs``, 1, 3 or 4 delays) is under
       9 delays, so ``member_mode_1`` makes every bin a member whatever the
       guard. The window tracker has its own guard, which the mutant does
       not touch.
