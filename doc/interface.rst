=====================================
Basslet-PRACH detector: interface
=====================================

The detector has a tone input stream and a result output stream on ``clk``,
an AXI4-Lite control slave on ``axi_clk``, and scan ports. This document gives
everything that is seen at the ports and registers. The arithmetic behind
each result word is in the specification's Function section.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - datapath clock, 1.125 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - control clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - datapath reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``s_axis_tone_tdata``
     - in
     - 64
     - clk
     - two tones, lower tone in 31:0 (I 15:0, Q 31:16)
   * - ``s_axis_tone_tuser``
     - in
     - 8
     - clk
     - {occasion, stream[2:0], context[3:0]}
   * - ``s_axis_tone_tlast``
     - in
     - 1
     - clk
     - last (70th) beat of a stream
   * - ``s_axis_tone_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_tone_tready``
     - out
     - 1
     - clk
     - driven by a flop
   * - ``m_axis_result_tdata``
     - out
     - 64
     - clk
     - result word
   * - ``m_axis_result_tlast``
     - out
     - 1
     - clk
     - last word of a root's list
   * - ``m_axis_result_tvalid``
     - out
     - 1
     - clk
     -
   * - ``m_axis_result_tready``
     - in
     - 1
     - clk
     -
   * - ``s_axil_awaddr``
     - in
     - 8
     - axi_clk
     - byte address; an address that is not a multiple of 4 is unmapped
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axi_clk
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - axi_clk
     - no strobes: every write writes the whole word
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axi_clk
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - axi_clk
     - OKAY, or SLVERR for an unmapped address
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - axi_clk
     -
   * - ``s_axil_araddr``
     - in
     - 8
     - axi_clk
     - byte address; an address that is not a multiple of 4 is unmapped
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axi_clk
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - axi_clk
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - axi_clk
     - OKAY, or SLVERR for an unmapped address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - axi_clk
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, low until chains are stitched

Tone stream
===========

A stream is the 70 beats of one receive stream of one occasion. Beat ``n``
carries tones ``2n`` (bits 31:0) and ``2n+1`` (bits 63:32), so beat 69
carries tone 138 and a padding tone, which is ignored. ``tuser`` is constant
over a stream and ``tlast`` is high on beat 69 only. An occasion is streams 0
to 7 of one {context, occasion}, in order, each stream's beats together.

The ingress takes the first beat after ``rst_n`` ends, and the beat after
every ``tlast``, as a stream's first beat. It then checks:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``tlast`` before beat 69
     - stream dropped, one dropped stream counted; the next beat starts a
       stream
   * - no ``tlast`` on beat 69
     - stream dropped, one dropped stream counted; beats are discarded up to
       and including the next ``tlast``
   * - ``tuser`` changes inside a stream
     - as no ``tlast`` on beat 69, from the beat that changed
   * - first beat of stream 0
     - starts an occasion; an occasion in progress is dropped and counted
   * - first beat of stream ``s`` > 0, same {context, occasion}, ``s`` the
       next stream
     - continues the occasion
   * - any other first beat
     - an occasion in progress is dropped and counted; the stream is
       discarded, counted as nothing more
   * - a stream dropped while an occasion is in progress
     - the occasion is dropped too, and counted

A dropped stream or occasion is counted once each. Discarded beats are still
accepted (``tready`` high). An occasion is complete at the ``tlast`` of its
stream 7, and only complete occasions are processed.

The ingress fills one of two slots. ``tready`` is low while the slot it would
fill next still holds an occasion that has not been released. A slot is
released after the last root of its occasion has read it. ``tready`` is
computed from the slot flags as they stand for the beat in the port register,
so after the ``tlast`` that completes an occasion into the last free slot it
falls only in the second cycle after that ``tlast``. A beat taken in between
waits in the port register until a slot is released, and is checked then.
Nothing is lost or reordered. For example, with occasion A (K = 3) in slot 0
and occasion B (K = 1) completing into slot 1, a beat that follows B's
``tlast`` at once is taken, waits about 1,900 cycles for A's slot, and only
then counts its drops. The Resets section gives the edges at which ``tready``
falls and rises around ``rst_n``.

Result stream
=============

One 64-bit word for each detection, in root order and, within a root, in
the order of the windows along the profile (window 0, then ``n_per - 1``
down to 1), with ``tlast`` on the last word of each root. A root with no
detection sends no word. The word is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - context
   * - 4
     - occasion bit of the tone stream
   * - 7:5
     - zero
   * - 15:8
     - preamble index
   * - 23:16
     - timing offset in bins from the first bin of the window's search range,
       where a preamble without delay peaks
   * - 39:24
     - metric, in 1/16 of the noise floor, saturated
   * - 63:40
     - mean noise floor of the eight streams, saturated

``tvalid`` stays high until the word is taken, and ``tdata`` and ``tlast``
hold while ``tvalid`` is high and ``tready`` low. ``tready`` may be held low
for any time. The detector then stops, and in turn ``s_axis_tone_tready``
falls once both slots are full. No word is lost or repeated.

Registers
=========

All registers are 32 bits. Reads and writes of unmapped addresses return
SLVERR, read data 0, and change nothing. STATUS is read-only, so a write to
it returns SLVERR too.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00 + 8c
     - ``CTX_LO[c]``
     - RW
     - context c, low word (c = 0 to 15)
   * - 0x04 + 8c
     - ``CTX_HI[c]``
     - RW
     - context c, high word
   * - 0x80
     - ``STATUS``
     - RO, read clears
     - counters and flags

Context entry
-------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - meaning
   * - LO
     - 7:0
     - ``root``
     - first logical root index ``i0``
   * - LO
     - 15:8
     - ``ncs``
     - cyclic shift (0, or 139 and above, for one window)
   * - LO
     - 22:16
     - ``roots``
     - roots per occasion ``K``; 0 disables the context
   * - LO
     - 31:23
     - reserved
     - read as 0
   * - HI
     - 15:0
     - ``threshold``
     - in 1/16 of the noise floor
   * - HI
     - 31:16
     - ``min_floor``
     - minimum noise floor, in power units

Every entry resets to 0, so every context is disabled until it is written.
A write to any ``CTX_LO`` address puts the data in one staging register
shared by all contexts. A write to ``CTX_HI[c]`` writes the staging register
and the high word into entry c together. A read returns the entry, never the
staging register. So writing ``CTX_LO[a]``, ``CTX_LO[b]`` and then
``CTX_HI[a]`` gives entry a the low word written for b.

An occasion uses the entry as it stands when the sequencer starts the
occasion's first root, and the whole entry, old or new, never a mix. The
entry is sampled two ``clk`` cycles before that start, so a write that takes
effect within two cycles of the start may or may not be seen. An entry
written while an occasion of that context is being processed changes only
later occasions. An occasion whose copied entry has ``roots = 0`` is dropped
and counted as a dropped occasion, and its slot is freed at once.

STATUS
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``stream_drops``
     - dropped streams, saturating at 255
   * - 15:8
     - ``occasion_drops``
     - dropped occasions, saturating at 255
   * - 23:16
     - ``overflows``
     - detections dropped from full lists, saturating at 255
   * - 24
     - reserved
     - 0 in A0, the sticky overflow flag in A1 (see Revision A1)
   * - 30:25
     - reserved
     - 0
   * - 31
     - ``datapath_reset``
     - 1 from the third ``clk`` edge after the ``rst_n`` pin falls to the
       third ``clk`` edge after it rises, as sampled when the read is done

A read of STATUS returns the counters and clears them. The clear takes effect
in the ``axi_clk`` cycle in which the read is done (see Read timing). An
event that reaches the register in that same cycle is not lost: it is
counted after the clear, so it shows in the next read. Events reach the
register one to three ``clk`` cycles after they happen. A drop reaches STATUS
at the third or fourth ``clk`` edge after the edge that takes the beat that
causes it, or later for a beat that waits in the port register (see Tone
stream).

Read timing
-----------

A read address is taken into a one-entry buffer, and the read is done from
that buffer in a later cycle. Doing the read means that the registers are
sampled, STATUS is cleared if it is the address, and the response enters the
read data channel. For a read whose address is accepted in ``axi_clk`` cycle
``n`` (``arvalid`` and ``arready`` both high) while the read data channel is
empty, the cycles are:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``arready``
     - ``rvalid``
     - the read
   * - ``n``
     - 1
     - 0
     - address accepted
   * - ``n + 1``
     - 0
     - 0
     - done
   * - ``n + 2``
     - 1
     - 1
     - response taken at the end of the cycle if ``rready`` is high

The read latency is therefore two cycles from the address to ``rvalid``, and
a master that keeps ``arvalid`` high gets one read every two cycles. The read
data channel holds two responses. While it is full, the buffered read is not
done and ``arready`` stays low, so at most three reads are outstanding (two
responses and one buffered address). A read that waits is done in the cycle
after a response is taken, and it samples the registers then, not when its
address was accepted.

Ordering
--------

The write and read channels are independent. A write takes effect at the
end of the ``axi_clk`` cycle after the later of its address and data is
accepted (later still if its response cannot yet be queued). The write
response channel holds two responses. While it is full, a write whose address
and data are in is not done and ``awready`` and ``wready`` stay low, so at
most three writes are outstanding. A write that waits takes effect at the end
of the cycle after a response is taken. A read returns
the registers as they stand in the cycle in which it is done. So a read done
in the cycle in which a write takes effect, or earlier, returns the value
before the write, and a read done in any later cycle returns the new value.
With both response channels free, a read accepted in the same cycle as the
later half of a write returns the value before the write, and a read
accepted one or more cycles later returns the new value. Responses on each
channel come back in request order. ``awready``, ``wready`` and ``arready``
come from flops, gated by the synchronized ``axi_rst_n``. ``bvalid`` and
``rvalid`` hold with their response until taken.

Resets
======

Each pin passes a two-flop synchronizer in its own clock domain. Edges are
counted from the pin: it falls after rising edge ``E`` of its clock, so
``E + 1`` is the first edge that samples it low, and it rises after edge
``R``. The outputs of the domain then change at these edges:

.. list-table::
   :header-rows: 1

   * - output
     - falls at
     - low from
     - may rise again at
   * - input readies (``s_axis_tone_tready``; ``s_axil_awready``,
       ``s_axil_wready``, ``s_axil_arready``)
     - ``E + 2``
     - ``E + 2`` on
     - ``R + 3``
   * - valid outputs (``m_axis_result_tvalid``; ``s_axil_bvalid``,
       ``s_axil_rvalid``)
     - ``E + 3``
     - ``E + 3`` on
     - with new data only

The logic behind the ports is reset from edge ``E + 3`` to edge ``R + 2`` and
runs from ``R + 3``. Each input ready is its flop gated by the synchronized
reset, so it falls just after edge ``E + 2`` and no transfer is taken at or
after ``E + 3`` while the pin is low. A handshake at ``E + 1`` or ``E + 2`` is
a transfer in progress and is lost. The readies rise at ``R + 3`` unless the
port is full, so the first transfer after a reset is taken at ``R + 4``. The
table gives what a domain does while it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The datapath returns to idle: the occasion being received, the
       occasions in the slots, the roots in flight and the results not yet
       taken are discarded, and the noise map's valid bits clear.
       STATUS bit 31 is 1. Events in flight to STATUS are lost. The context
       table and the counters keep their values. After the reset the first
       beat starts a stream.
   * - ``axi_rst_n`` alone
     - A transfer in progress is lost. The context table, the staging
       register and STATUS return to 0. Events that reach STATUS while
       ``axi_rst_n`` holds it may be lost or counted after the reset.
       Occasions already started keep their copied entries. An occasion
       started after the reset copies a disabled entry and is dropped, unless
       the entry has been written again.
   * - both
     - Both of the above.

Scan
====

``scan_en`` and ``test_mode`` are 0 in functional use. In test, the chains
run from ``scan_in[i]`` to ``scan_out[i]``, and with ``test_mode`` high both
resets come straight from their pins.

Revision A1
===========

A1 is A0 with two changes. The reciprocal rounds to nearest instead of
truncating, which changes the low bits of some metrics (the specification's
Function section gives the arithmetic). STATUS also gains a sticky overflow
flag:

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - set
     - cleared
   * - 24
     - ``overflow_sticky``
     - by every overflow event, and then held
     - by a read of STATUS, in the cycle in which the read is done

When an overflow event reaches STATUS in the same cycle as a clearing read,
the set wins. The event is also counted after the clear (see STATUS above),
so the next read shows both. As a result, bit 24 is set in exactly those
reads whose ``overflows`` field is not zero. ``axi_rst_n`` clears the flag.
