#!/usr/bin/env python3
# Generates tests/cases/NAME.cmd.hex and NAME.res.hex from the reference model,
# or with --revision A1 the A1 cases in tests/cases/a1/.
# The files are outputs of this script: edit the cases here and run it again.

import argparse
import contextlib
import dataclasses
import os
import sys
import traceback

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import prach_model as model  # noqa: E402

MAX_LINES = 65536
NOISE_RMS = 300.0
THRESHOLD = 448
QUIET_CYCLES = 3000
ROOT_CYCLES = 2600
EDGE_BINS = (20, 85, 150, 215)

OP_END = 0x00
OP_BEAT = 0x01
OP_AXI_WRITE = 0x02
OP_AXI_READ = 0x03
OP_WAIT_RESULTS = 0x04
OP_RST = 0x05
OP_AXI_RST = 0x06
OP_IDLE = 0x07
OP_MEASURE = 0x08
OP_AXI_ADDRESS = 0x09
OP_AXI_DATA = 0x0A
OP_AXI_SYNC = 0x0B
OP_ROOT_TIME = 0x0C
OP_STATUS_POLL = 0x0D
OP_HOLD_RESULTS = 0x0E

POSTED = 1 << 80
COMPLETES = 1 << 81

# Reset commands: cycles in bits 31:0, then these flags, and for a phased
# reset the pin's fall and rise in ps after a rising edge of its own clock
TEST_MODE = 1 << 32
TRAFFIC = 1 << 33
RESULTS_HELD = 1 << 34
PHASED = 1 << 35
READS_FIRST = 1 << 36
FALL_PS_SHIFT = 40
RISE_PS_SHIFT = 52

# AXI4-Lite traffic around a phased axi_rst_n, as the bench drives it
TRAFFIC_READ_ADDRESS = 0x00
TRAFFIC_WRITE_ADDRESS = 0x7C
TRAFFIC_WRITE_DATA = 0x0123_4567


# Stimulus

def preamble_tones(u, shift, delay):
    """Tones of magnitude 1: the DFT of root u, cyclically shifted by C_v and delayed.

    Whole samples of the delay move the time-domain sequence. A fraction is
    applied as the DFT's phase ramp, which is the same delay for whole samples.
    """
    i = np.arange(model.TONES)
    root = np.exp(-1j * np.pi * u * i * (i + 1) / model.TONES)
    whole = int(np.floor(delay))
    sequence = root[(i - whole + shift) % model.TONES]
    tones = np.fft.fft(sequence) / np.sqrt(model.TONES)
    return tones * np.exp(-2j * np.pi * i * (delay - whole) / model.TONES)


def preambles_per_root(ncs):
    ncs = 0 if ncs >= model.TONES else ncs
    return model.TONES // ncs if ncs else 1


def landing_bin(ncs, v, delay):
    """Bin nearest to where preamble v with this delay peaks, 139 - v ncs + delay."""
    position = (delay - v * ncs) % model.TONES
    return int(np.floor(model.BINS * position / model.TONES + 0.5)) % model.BINS


def at_position(ncs, k, position, amplitude):
    """Preamble (k, v, delay, amplitude) that peaks at a delay position of the profile.

    The position must lie in a window's search region, after the window's
    guard delays, which occasion_tones checks.
    """
    ncs = 0 if ncs >= model.TONES else ncs
    if ncs == 0 or position < ncs:
        return (k, 0, position, amplitude)
    v = int(np.ceil((model.TONES - position) / ncs))
    return (k, v, position - (model.TONES - v * ncs), amplitude)


def occasion_tones(rng, entry, preambles, noise_rms=NOISE_RMS, zero_streams=(),
                   uniform_noise=False, gain_range=(0.5, 1.2), noise_spread=(0.8, 1.25),
                   scales=None):
    """Tones (8 x 140 x I/Q) with preambles given as (k, v, delay, amplitude).

    scales, one factor a stream, multiplies both the preambles and the noise.
    """
    tones = np.zeros((model.STREAMS, 2 * model.BEATS, 2), dtype=np.int64)
    ncs = 0 if entry.ncs >= model.TONES else entry.ncs
    plan = model.window_plan(ncs)
    sequences = []
    for k, v, delay, amplitude in preambles:
        assert 0 <= v < preambles_per_root(ncs) and delay >= 0

        # A delay of ncs - g or more lands in the next window's guard or in
        # the unassigned bins, where no peak is searched
        b = landing_bin(ncs, v, delay)
        assert plan.window[b] == v and plan.search[b], \
            f"preamble {v} delay {delay} lands outside its search region"
        sequences.append((model.physical_root((entry.root + k) % 138), v * ncs, delay, amplitude))
    for s in range(model.STREAMS):
        signal = np.zeros(model.TONES, dtype=complex)
        for u, shift, delay, amplitude in sequences:
            gain = rng.uniform(*gain_range) * np.exp(2j * np.pi * rng.uniform())
            signal += amplitude * gain * preamble_tones(u, shift, delay)
        if uniform_noise:
            signal += rng.uniform(-32768, 32767, model.TONES) + 1j * rng.uniform(-32768, 32767,
                                                                                  model.TONES)
        else:
            level = noise_rms * rng.uniform(*noise_spread)
            signal += level * (rng.standard_normal(model.TONES)
                               + 1j * rng.standard_normal(model.TONES))
        if scales is not None:
            signal *= scales[s]
        tones[s, :model.TONES, 0] = np.clip(np.round(signal.real), -32768, 32767)
        tones[s, :model.TONES, 1] = np.clip(np.round(signal.imag), -32768, 32767)
        tones[s, model.TONES, :] = rng.integers(-32768, 32768, 2)
        if s in zero_streams:
            tones[s] = 0
    return tones


def tapered_tones(rng, u, amplitude, turn):
    """Tones (8 x 140 x I/Q) of root u with C_v = 0 and no delay, without noise.

    Stream s is turned by a phase of s turn radians, and tone n is weighted
    by 0.5 - 0.5 cos(2 pi (n + 1) / 140), which keeps the far lobes of the
    transform low. The padding tone is random.
    """
    n = np.arange(model.TONES)
    taper = 0.5 - 0.5 * np.cos(2 * np.pi * (n + 1) / (model.TONES + 1))
    tones = np.zeros((model.STREAMS, 2 * model.BEATS, 2), dtype=np.int64)
    for s in range(model.STREAMS):
        signal = amplitude * np.exp(1j * turn * s) * taper * preamble_tones(u, 0, 0)
        tones[s, :model.TONES, 0] = np.clip(np.round(signal.real), -32768, 32767)
        tones[s, :model.TONES, 1] = np.clip(np.round(signal.imag), -32768, 32767)
        tones[s, model.TONES, :] = rng.integers(-32768, 32768, 2)
    return tones


def occasion_beats(context, occasion, tones):
    return [model.stream_beats(context, occasion, s, tones[s, :, 0], tones[s, :, 1])
            for s in range(model.STREAMS)]


def flat(streams):
    return [beat for stream in streams for beat in stream]


# Command list built against the model

class Case:
    def __init__(self, name, seed, revision):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = model.Detector(revision)
        self.commands = []
        self.pending_address = None
        self.pending_data = None
        self.held = None
        self.held_overflows = 0
        self.ingress_unknown = False
        self.counters_unknown = False

    def _command(self, opcode, payload=0):
        self.commands.append((opcode << 88) | payload)

    def reseed(self, seed):
        """Draws from here on start from seed, so that a change before them leaves them alone."""
        self.rng = np.random.default_rng(seed)

    def write(self, address, data, posted=False):
        assert self.pending_address is None and self.pending_data is None
        response = self.model.axi_write(address, data)
        self._command(OP_AXI_WRITE, (POSTED if posted else 0) | (response << 40)
                      | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF))
        return response

    def write_address(self, address):
        """The address half of a write alone; the data half may come first."""
        assert self.pending_address is None
        self._half(OP_AXI_ADDRESS, address, self.pending_data)

    def write_data(self, data):
        assert self.pending_data is None
        self._half(OP_AXI_DATA, self.pending_address, data)

    def _half(self, opcode, address, data):
        if address is None or data is None:
            self.pending_address = address
            self.pending_data = data
            payload = 0
        else:
            response = self.model.axi_write(address, data)
            self.pending_address = None
            self.pending_data = None
            payload = COMPLETES | (response << 40)
        self._command(opcode, payload | (((address or 0) & 0xFF) << 32) | ((data or 0) & 0xFFFFFFFF))

    def read(self, address, posted=False):
        data, response = self.model.axi_read(address)
        self._command(OP_AXI_READ, (POSTED if posted else 0) | (response << 72)
                      | ((address & 0xFF) << 32) | data)
        return data

    def sync(self):
        """Wait for every posted response."""
        self._command(OP_AXI_SYNC)

    def context(self, index, root, ncs, roots, threshold=THRESHOLD, min_floor=500, check=False):
        entry = model.ContextEntry(root, ncs, roots, threshold, min_floor)
        self.write(8 * index, entry.low_word())
        self.write(8 * index + 4, entry.high_word())
        if check:
            self.read(8 * index)
            self.read(8 * index + 4)
        return entry

    def send(self, beats):
        """Beats in order; returns the reports of the roots they completed."""
        assert not self.ingress_unknown, "beats after reset traffic need an rst first"
        start = len(self.model.root_log)
        for tdata, tuser, tlast in beats:
            self.model.beat(tdata, tuser, tlast)
            self._command(OP_BEAT, (tlast << 72) | (tuser << 64) | tdata)
        return self.model.root_log[start:]

    def occasion(self, context, occasion, preambles, entry=None, **options):
        """A complete occasion; returns its root reports."""
        entry = entry or self.model.entry(context)
        tones = occasion_tones(self.rng, entry, preambles, **options)
        reports = self.send(flat(occasion_beats(context, occasion, tones)))
        if entry.roots:
            assert self.model.occasion_log[-1][2] == entry, "occasion used another entry"
        return reports

    def wait_results(self, count=None):
        count = len(self.model.results) if count is None else count
        self._command(OP_WAIT_RESULTS, count)

    def idle(self, cycles):
        self._command(OP_IDLE, cycles)

    def hold_results(self):
        """m_axis_result_tready low from here to the next rst, which drops the words held back."""
        self.wait_results()
        self.held = len(self.model.results)
        self.held_overflows = self.model.totals["overflows"]
        self._command(OP_HOLD_RESULTS)

    @staticmethod
    def _reset_payload(cycles, phases, traffic):
        assert phases is not None or not traffic, "reset traffic needs phases"
        payload = cycles | (TRAFFIC if traffic else 0)
        if phases is not None:
            fall, rise = phases
            assert 0 < fall < 4096 and 0 < rise < 4096
            payload |= PHASED | (fall << FALL_PS_SHIFT) | (rise << RISE_PS_SHIFT)
        return payload

    def rst(self, cycles, test_mode=False, phases=None, traffic=False):
        """rst_n low for cycles clk edges.

        phases (fall, rise) puts the pin's edges that many ps after a rising
        edge of clk. With traffic the bench streams beats of stream 0 of
        context 0 across the reset, which the model does not follow.
        """
        payload = self._reset_payload(cycles, phases, traffic)
        if self.held is None:
            self.wait_results()
        else:
            # The model delivered these words, but the port never took them
            assert len(self.model.results) > self.held, "no result word waits at the reset"
            assert self.model.totals["overflows"] == self.held_overflows
            del self.model.results[self.held:]
            self.held = None
            payload |= RESULTS_HELD
        self.model.rst()
        self.ingress_unknown = traffic
        self.counters_unknown |= traffic
        self._command(OP_RST, payload | (TEST_MODE if test_mode else 0))

    def axi_rst(self, cycles, phases=None, traffic=False, reads_first=False):
        """axi_rst_n low for cycles axi_clk edges; phases and traffic as for rst.

        The traffic reads CTX_LO[0], which must be 0, and writes CTX_HI[15],
        whose last write after the reset the model applies. Reads and writes
        start a cycle apart, the reads first if reads_first is set.
        """
        if traffic:
            assert self.model.axi_read(TRAFFIC_READ_ADDRESS) == (0, model.RESP_OKAY)
        self.model.axi_rst()
        self.counters_unknown = False
        self.pending_address = None
        self.pending_data = None
        if traffic:
            self.model.axi_write(TRAFFIC_WRITE_ADDRESS, TRAFFIC_WRITE_DATA)
        self._command(OP_AXI_RST, self._reset_payload(cycles, phases, traffic)
                      | (READS_FIRST if reads_first else 0))

    def measure(self, on):
        self._command(OP_MEASURE, int(on))

    def root_time(self):
        """Times the root that ends with the last result word so far."""
        self._command(OP_ROOT_TIME, len(self.model.results))

    def status_poll(self):
        """Back-to-back STATUS reads until every result word so far is taken.

        The bench checks these reads by rule and their overflow counts by sum,
        so the model takes them as one clearing read.
        """
        assert not self.counters_unknown
        total = self.model.overflows
        assert total < model.COUNTER_MAX and not (self.model.stream_drops or self.model.occasion_drops)
        self.model.axi_read(model.STATUS_ADDRESS)
        self._command(OP_STATUS_POLL, (total << 32) | len(self.model.results))
        return total

    def quiet(self):
        """Wait until no event can still reach STATUS."""
        self.wait_results()
        silent = 0
        for report in reversed(self.model.root_log):
            if report.words:
                break
            silent += 1
        self.idle(QUIET_CYCLES + ROOT_CYCLES * silent)

    def status(self):
        assert not self.counters_unknown, "STATUS after reset traffic needs an axi_rst first"
        self.quiet()
        return self.read(model.STATUS_ADDRESS)

    def end(self):
        self._command(OP_END)

    def save(self, folder):
        assert self.held is None and not self.ingress_unknown
        assert len(self.commands) <= MAX_LINES and len(self.model.results) < MAX_LINES
        with open(os.path.join(folder, f"{self.name}.cmd.hex"), "w") as handle:
            for command in self.commands:
                handle.write(f"{command:024x}\n")
        with open(os.path.join(folder, f"{self.name}.res.hex"), "w") as handle:
            handle.write(f"{len(self.model.results):017x}\n")
            for tlast, data in self.model.results:
                handle.write(f"{(tlast << 64) | data:017x}\n")

    def summary(self):
        totals = self.model.totals
        return (f"{self.name:13s} roots {len(self.model.root_log):3d}"
                f"  results {len(self.model.results):3d}"
                f"  stream drops {totals['stream_drops']}"
                f"  occasion drops {totals['occasion_drops']}"
                f"  overflows {totals['overflows']}"
                f"  commands {len(self.commands)}")


class WordsDiffer(AssertionError):
    """The model's words contradict the stimulus, but the case is still written.

    The bench then runs the case against the model's words, and the generator
    exits with an error after writing every case.
    """


def detections(reports):
    return [len(report.words) for report in reports]


def sources(report):
    passes = [report.first] + ([report.second] if report.second else [])
    return {source for test in passes for source in test.source}


# Cases

def case_basic(case):
    case.context(2, root=5, ncs=13, roots=3, min_floor=500, check=True)
    case.context(5, root=20, ncs=17, roots=2, min_floor=300, check=True)

    first = case.occasion(2, 0, [(0, 1, 2, 300), (0, 6, 7.5, 200), (1, 0, 9, 400), (2, 9, 4, 250)])
    second = case.occasion(5, 1, [(0, 3, 4, 300), (1, 7, 10, 350), (1, 1, 0.5, 200)])
    third = case.occasion(2, 1, [(1, 4, 6, 300), (2, 2, 1, 600)])

    # Lone root in an idle block, timed from the last beat to its tlast. With
    # a second test the schedule gives the first stream's load (139), the
    # eight streams at the throughput goal (2,400), the last stream's drain
    # (128), two floor jobs (2 x 148), two test passes (2 x 256) and the N2
    # pass (128), so the bench's bound is 3,603 cycles. An N2 pass at one read
    # every other cycle takes the root past it.
    case.context(7, root=12, ncs=13, roots=1)
    case.quiet()
    timed = case.occasion(7, 0, [(0, 2, 3, 350), (0, 7, 1, 300)])
    case.root_time()
    case.end()

    assert model.window_plan(13).unassigned == 17 and model.window_plan(17).unassigned == 5
    assert all(detections(first + second + third)[i] for i in (0, 1, 2, 3, 4, 6, 7))
    for report in second:
        assert report.first.count == model.BINS and sources(report) == {"measured"}
        assert min(report.second.floors) > 10 * report.entry.min_floor
    assert len(timed) == 1 and timed[0].second and timed[0].words


def case_workload(case):
    case.context(0, root=0, ncs=13, roots=4)
    case.context(1, root=40, ncs=34, roots=4)

    reports = case.occasion(0, 0, [(0, 2, 3, 350), (1, 7, 1, 300), (2, 0, 5, 400), (3, 9, 8, 300),
                                   (3, 3, 2, 250)])
    reports += case.occasion(1, 0, [(0, 1, 10, 300), (1, 3, 20, 350), (2, 2, 5, 300), (3, 0, 15, 400)])
    case.wait_results(sum(detections(reports[:2])))
    case.measure(True)
    reports += case.occasion(0, 1, [(0, 6, 4, 300), (1, 1, 9, 350), (2, 8, 2, 300), (3, 4, 5, 400)])
    case.wait_results()
    case.measure(False)
    case.end()
    assert len(reports) == 12 and all(detections(reports))


TIE_WINDOW = 63


def case_noise(case):
    case.context(3, root=60, ncs=0, roots=2)
    case.context(4, root=7, ncs=20, roots=1, min_floor=0)
    case.context(6, root=90, ncs=13, roots=1, min_floor=32768)
    case.context(7, root=100, ncs=69, roots=2)
    case.context(8, root=110, ncs=34, roots=1)
    case.context(9, root=3, ncs=0, roots=1, threshold=0, min_floor=0)
    case.context(10, root=77, ncs=34, roots=1, threshold=0, min_floor=0)

    strong = case.occasion(3, 0, [(0, 0, 139 * 74 / 256, 31500)], noise_rms=100,
                           gain_range=(0.94, 1.0))
    zero = case.occasion(4, 1, [(0, 2, 5, 400)], zero_streams=(5,))
    high_floor = case.occasion(6, 0, [(0, 3, 4, 1500)])
    wide = case.occasion(7, 0, [(0, 0, 30, 300), (1, 1, 50, 350)])
    mid = case.occasion(8, 1, [(0, 1, 7, 300), (0, 3, 20, 300)])
    full = case.occasion(9, 0, [], uniform_noise=True)
    unit = case.occasion(10, 1, [(0, 2, 9, 2000)], noise_rms=30)

    # One live stream an occasion, so that a window's peak depends on that
    # stream's terms alone. Every window detects at threshold 0 and N2 keeps
    # only the 6 unassigned bins, so the floors are the context minimum.
    case.context(11, root=45, ncs=34, roots=1, threshold=0, min_floor=0)
    case.context(12, root=45, ncs=34, roots=1, threshold=0, min_floor=12)
    clamped = []
    edges = []
    for s in range(model.STREAMS):
        quiet = tuple(t for t in range(model.STREAMS) if t != s)

        # Floor 1, shift 3: powers from 2^16 to 2^24 clamp at several bins of
        # a window, and the lowest of them wins
        preambles = [(0, v, (10, 20, 15.5, 5.5)[(v + s) % 4], (500, 300, 220, 180)[(v + s) % 4])
                     for v in range(4)]
        clamped += case.occasion(11, s & 1, preambles, noise_rms=30, gain_range=(0.9, 1.1),
                                 zero_streams=quiet)

        # Floor 12, shift 7: the first clamped bin of each peak has a product
        # from 2^33 to 2^33 + 2^31, so bit 33 alone makes it clamp
        entry = case.model.entry(12)
        preambles = [at_position(34, 0, b * 139 / 256 + 0.32, 1025) for b in EDGE_BINS]
        tones = occasion_tones(case.rng, entry, preambles, noise_rms=3, gain_range=(1.0, 1.0),
                               zero_streams=quiet)
        report = case.send(flat(occasion_beats(12, s & 1, tones)))[0]
        power = model.stream_power(tones[s, :model.TONES, 0], tones[s, :model.TONES, 1], report.u)
        edges.append((s, report, power * model.reciprocal(report.second.floors[s])[0]))

    # Equal metrics across a window edge. At threshold 0 nearly every window
    # detects in the first test, so N2 is too small and the floors are the
    # context minimum of 2000. A strong preamble at delay 0 of window 63 then
    # clamps every term in the first bin of that window and in the last one
    # of window 64 before it, and the earlier bin wins the tie. Window 64 is
    # taken because its last bin is searched, which at ncs 2 holds only where
    # the bin lies nearer its own delay than the next.
    case.context(13, root=50, ncs=2, roots=1, threshold=0, min_floor=2000)
    tie = case.occasion(13, 0, [(0, TIE_WINDOW, 0, 10000)], gain_range=(0.9, 1.1))
    case.end()

    peak = strong[0]
    assert detections(strong)[0] == 1 and peak.second.count == model.BINS - 17
    assert model.POWER_MAX in peak.peak_power
    assert any(q == 4096 for q in zero[0].first.quotients) and zero[0].first.floors[5] == 1
    assert high_floor[0].words and all(q == 4096 for q in high_floor[0].second.quotients)
    assert all(f == 32768 for f in high_floor[0].second.floors)
    assert all(detections(wide)) and detections(mid)[0] == 2
    assert model.unpack_result(full[0].words[0])["noise"] == model.NOISE_MAX
    assert unit[0].second.floors == [1] * 8 and len(unit[0].words) == 4
    assert max(unit[0].second.metric) > model.TERM_MAX
    plan = model.window_plan(34)
    assert plan.unassigned == 6
    for s, report in enumerate(clamped):
        assert report.second.floors == [1] * 8 and len(report.words) == 4
        assert 1 << 16 <= report.peak_power[s] < 1 << 24
        ties = [np.sum(report.second.metric[plan.window == v] == model.TERM_MAX) for v in range(4)]
        assert sum(1 for count in ties if count >= 2) >= 3, ties
    assert len({plan.window[b] for b in EDGE_BINS}) == len(EDGE_BINS)
    for s, report, product in edges:
        assert report.second.floors == [12] * 8 and len(report.words) == 4
        for b in EDGE_BINS:
            assert product[b - 1] < 1 << 31 and 1 << 33 <= product[b] < (1 << 33) + (1 << 31), (s, b)
            assert product[b + 1] >= 1 << 31 and report.second.peak_bin[plan.window[b]] == b

    # The words come from the model; the tie itself is checked here
    report = tie[0]
    plan = model.window_plan(2)
    edge = plan.first_bin[TIE_WINDOW]
    assert plan.window[edge - 1] == TIE_WINDOW + 1 and plan.search[edge - 1]
    assert report.second.floors == [2000] * 8 and report.second.count < model.MIN_SET_COUNT
    assert report.second.metric[edge - 1] == report.second.metric[edge] == 8 * model.TERM_MAX
    assert report.second.peak_bin[TIE_WINDOW] == edge
    assert report.second.peak_bin[TIE_WINDOW + 1] == edge - 1
    assert lobe_reasons(report)[TIE_WINDOW] == ([("earlier", 1)], [])
    indices = [(word >> 8) & 0xFF for word in report.words]
    assert TIE_WINDOW + 1 in indices and TIE_WINDOW not in indices, indices


def case_backpressure(case):
    case.context(0, root=12, ncs=13, roots=3)
    case.context(1, root=70, ncs=23, roots=3)

    reports = case.occasion(0, 0, [(0, 1, 4, 300), (0, 8, 2, 350), (1, 5, 6, 300), (2, 0, 3, 400),
                                   (2, 9, 9, 300)])
    reports += case.occasion(1, 1, [(0, 2, 7, 300), (1, 4, 1, 350), (1, 0, 10, 300), (2, 5, 15, 400)])
    reports += case.occasion(0, 1, [(0, 7, 3, 300), (1, 2, 8, 350), (2, 6, 0, 300), (2, 4, 8, 300)])
    case.end()
    assert all(detections(reports))


def overflow_occasions(case, context):
    """Root 0 of two detects in 20 windows, more than its list holds."""
    case.context(context, root=9, ncs=3, roots=2)
    crowded = [(0, v, 1, 700) for v in range(0, 40, 2)]
    reports = case.occasion(context, 1, crowded + [(1, 10, 1, 1500), (1, 30, 0, 1500)])
    overflow = reports[0].overflow
    assert overflow > 0 and detections(reports)[0] == 16 and reports[1].words

    # The list keeps the windows in their order along the profile, window 0
    # and then 45 down to 1, so the lowest windows are the ones dropped
    plan = model.window_plan(3)
    profile_order = sorted(reports[0].second.detecting, key=lambda v: plan.first_bin[v])
    kept = [(word >> 8) & 0xFF for word in reports[0].words]
    assert kept == profile_order[:16] and kept[0] == 0 and kept[1:] == sorted(kept[1:], reverse=True)
    return overflow


def case_random_ready(case):
    case.context(0, root=30, ncs=17, roots=3)
    case.context(1, root=80, ncs=11, roots=2)

    first = occasion_tones(case.rng, case.model.entry(0), [(0, 2, 3, 300), (1, 6, 9, 350), (2, 0, 11, 300)])
    streams = occasion_beats(0, 0, first)
    reports = case.send(flat(streams[:3]))
    case.read(0x00)
    case.write(0x78, 0x00031005)
    case.write(0x7C, 0x02000190)
    reports += case.send(flat(streams[3:5]))
    case.read(0x7C)
    case.read(0x04)
    case.write(0x84, 0x12345678)
    reports += case.send(flat(streams[5:]))
    case.read(0xFC)

    second = occasion_tones(case.rng, case.model.entry(1), [(0, 3, 4, 300), (1, 9, 2, 350)])
    streams = occasion_beats(1, 1, second)
    reports += case.send(flat(streams[:4]))
    case.read(0x08)
    case.read(0x78)
    reports += case.send(flat(streams[4:]))
    case.read(0x0C)
    case.write(0x06, 0x0000FFFF)
    case.read(0x81)
    case.read(0x04)
    reports += case.occasion(0, 1, [(0, 1, 6, 300), (1, 4, 2, 300), (2, 7, 12, 350)])
    case.read(0x74)

    # Posted accesses, so that responses queue up behind a slow ready
    for index in range(12, 16):
        case.write(8 * index, model.ContextEntry(root=index, ncs=11, roots=0).low_word(), posted=True)
        case.write(8 * index + 4, 0x0100_0040 * index, posted=True)
        case.read(0x00, posted=True)
        case.read(0x0C, posted=True)
    case.sync()
    for address in range(0x60, 0x80, 4):
        case.read(address, posted=True)
    case.read(0x82, posted=True)
    case.sync()
    assert case.status() == 0
    assert all(detections(reports)) and len(reports) == 8

    # Full lists and dropped detections under the random ready
    overflow = overflow_occasions(case, 2)
    flag = 1 << 24 if case.model.revision == "A1" else 0
    assert case.status() == flag | overflow << 16
    assert case.status() == 0
    case.end()


def case_ctx_rewrite(case):
    # Entries read 0 until written, and an occasion of a context never
    # written is dropped and counted, with its slot freed at once
    case.context(7, root=33, ncs=13, roots=2)
    case.read(0x48)
    case.read(0x4C)
    dropped = case.occasion(9, 0, [(0, 0, 20, 400)], entry=model.ContextEntry(root=0))
    assert not dropped and case.model.occasion_log[-1][2].roots == 0
    reports = case.occasion(7, 1, [(0, 4, 3, 300), (1, 2, 7, 350)])
    assert all(detections(reports))
    assert case.status() == 0x0100

    case.context(1, root=10, ncs=13, roots=3)
    case.context(2, root=50, ncs=17, roots=2)

    # Entry rewritten while the occasion comes in: the new one applies
    received = model.ContextEntry(root=30, ncs=23, roots=2, threshold=THRESHOLD, min_floor=800)
    tones = occasion_tones(case.rng, received, [(0, 1, 5, 300), (0, 4, 12, 300), (1, 2, 3, 350)])
    streams = occasion_beats(1, 0, tones)
    case.send(flat(streams[:4]))
    case.context(1, received.root, received.ncs, received.roots, received.threshold,
                 received.min_floor)
    reports = case.send(flat(streams[4:]))
    assert case.model.occasion_log[-1][2] == received and len(reports) == 2

    # Rewritten after its first results: the rest keeps the copied entry
    case.wait_results(len(case.model.results) - sum(detections(reports[1:])))
    later = case.context(1, root=90, ncs=13, roots=2, threshold=640, min_floor=2000, check=True)
    reports += case.occasion(1, 1, [(0, 5, 2, 350), (1, 8, 9, 300)], entry=later)

    # One staging register for every CTX_LO
    staged = model.ContextEntry(root=120, ncs=34, roots=2, threshold=THRESHOLD, min_floor=500)
    case.write(0x18, model.ContextEntry(root=4, ncs=13, roots=3).low_word())
    case.write(0x20, staged.low_word())
    case.write(0x1C, staged.high_word())
    case.read(0x18)
    case.read(0x1C)
    case.read(0x20)
    case.read(0x24)
    reports += case.occasion(3, 0, [(0, 2, 8, 300), (1, 0, 10, 350)], entry=staged)

    # Control reset while a later occasion streams in
    assert reports[-2].words
    case.wait_results(len(case.model.results) - len(reports[-1].words))
    dropped = occasion_tones(case.rng, case.model.entry(2), [(0, 1, 3, 300)])
    streams = occasion_beats(2, 0, dropped)
    case.send(flat(streams[:4]) + streams[4][:35])
    case.write_address(0x14)
    case.axi_rst(4)
    assert case.read(0x10) == 0

    # Halves of a write apart, each cut once by axi_rst_n
    case.write_data(0x0123_4567)
    case.write_address(0x2C)
    assert case.read(0x28) == 0 and case.read(0x2C) == 0x0123_4567
    case.write_data(0x89AB_CDEF)
    case.axi_rst(3)
    case.write_address(0x34)
    case.idle(20)
    case.write_data(0x0055_00AA)
    assert case.read(0x34) == 0x0055_00AA and case.read(0x2C) == 0 and case.read(0x14) == 0
    case.send(streams[4][35:] + flat(streams[5:]))
    assert case.model.occasion_log[-1][2].roots == 0

    case.context(2, root=66, ncs=17, roots=2, min_floor=400)
    reports += case.occasion(2, 1, [(0, 3, 6, 300), (1, 5, 2, 350)])
    assert case.status() == 0x0100
    case.end()
    assert len(reports) == 8 and all(reports[i].words for i in (0, 2, 4, 6))


def case_malformed(case):
    case.context(1, root=15, ncs=13, roots=2)
    case.context(2, root=25, ncs=13, roots=2)
    good = [(0, 3, 4, 350), (1, 7, 2, 300)]
    reports = []

    # Another stream cuts in
    own = occasion_beats(1, 0, occasion_tones(case.rng, case.model.entry(1), good))
    other = occasion_beats(2, 0, occasion_tones(case.rng, case.model.entry(2), good))
    case.send(own[0][:30] + other[0])
    reports += case.occasion(1, 1, good)

    # Short stream 3
    streams = occasion_beats(1, 0, occasion_tones(case.rng, case.model.entry(1), good))
    short = streams[3][:50] + [(streams[3][50][0], streams[3][50][1], 1)]
    case.send(flat(streams[:3]) + short + flat(streams[4:]))
    reports += case.occasion(1, 1, good)

    # Long stream 2, no tlast on beat 69
    streams = occasion_beats(1, 0, occasion_tones(case.rng, case.model.entry(1), good))
    long = [(tdata, tuser, 0) for tdata, tuser, _ in streams[2]]
    extra = case.rng.integers(0, 1 << 32, (5, 2))
    long += [((int(high) << 32) | int(low), streams[2][0][1], int(n == 4))
             for n, (high, low) in enumerate(extra)]
    case.send(flat(streams[:2]) + long + flat(streams[3:]))
    reports += case.occasion(1, 1, good)

    # Stream 2 skipped
    streams = occasion_beats(1, 0, occasion_tones(case.rng, case.model.entry(1), good))
    case.send(flat(streams[:2]) + flat(streams[3:]))
    reports += case.occasion(1, 1, good)

    assert case.write(model.STATUS_ADDRESS, 0) == model.RESP_SLVERR
    assert case.status() == 0x0403
    assert case.status() == 0

    # One-beat streams 0: each drops a stream and an occasion, and both
    # counters saturate
    data = case.rng.integers(0, 1 << 63, 300)
    case.send([(int(value), model.tuser_of(6, 1, 0), 1) for value in data])
    assert case.status() == 0xFFFF
    assert case.status() == 0
    case.end()
    assert len(reports) == 8 and all(detections(reports))


def case_clk_reset(case):
    case.context(5, root=44, ncs=17, roots=2, min_floor=400)
    every_window = [(1, v, 3 + (v % 3) * 4, 300) for v in range(8)]
    pair = [(0, 2, 5, 300), (0, 6, 9, 250)]

    # First occasion straight after the initial reset
    reports = case.occasion(5, 0, pair + every_window)
    assert sources(reports[1]) >= {"map"}

    # Reset while the next occasion streams in
    case.wait_results()
    quiet = case.occasion(5, 1, [])
    assert not any(detections(quiet))
    streams = occasion_beats(5, 0, occasion_tones(case.rng, case.model.entry(5), pair))
    case.send(streams[0][:30])
    case.rst(20, test_mode=True)
    case.send(streams[0][30:])

    # Map entries invalid again
    after = case.occasion(5, 1, [(0, v, 2 + (v % 4) * 3, 300) for v in range(8)]
                          + [(1, 2, 5, 300), (1, 6, 9, 250)])
    assert "min_floor" in sources(after[0]) and "map" not in sources(after[0])
    assert detections(after)[0] == 8
    final = case.occasion(5, 0, every_window)
    assert sources(final[1]) >= {"map"}
    reports += quiet + after + final
    assert case.status() == 0x0101
    case.end()


def rounding_occasions(case):
    # Floors held at the context minimum, just above 2^15, 2^14, 2^13 and
    # 3 x 2^14. With A1's rounding, 32769 to 32772, 16385 and 8193 give
    # a quotient of 4096, which is kept as 2048 with a shift one smaller.
    floors = [32769, 32770, 32771, 32772, 32773, 16385, 16387, 8193, 49153]
    for context, floor in enumerate(floors):
        case.context(context, root=8 * context + 3, ncs=13, roots=1, min_floor=floor)

    # Peaks scaled to the floor, so that the metrics are in the thousands and
    # one step of the quotient shows in them
    reports = []
    for context, floor in enumerate(floors):
        amplitude = np.sqrt(floor)
        preambles = [(0, 2, 1 + context, 4 * amplitude), (0, 7, 1, 3 * amplitude)]
        reports += case.occasion(context, context & 1, preambles, noise_rms=30)

    for report, floor in zip(reports, floors):
        assert report.first.floors == [floor] * 8 and report.second.floors == [floor] * 8
        assert len(report.words) == 2
    carried = {floor for report, floor in zip(reports, floors) if 4096 in report.second.quotients}
    assert carried == {32769, 32770, 32771, 32772, 16385, 8193}, carried


def floor_scales(leads):
    """Stream scales that put the noise floors near 2^lead.

    Floors measured over few bins spread by about an octave around that, so
    the case asserts which leading-one positions it reached.
    """
    return [np.sqrt(0.75 * 2.0 ** lead / (2 * model.TONES / 4096)) / NOISE_RMS for lead in leads]


# Occasions of (context, lead) with every stream's floor near 2^lead, so
# that the floor totals of the second tests lie on both sides of 2^27, where
# the noise field saturates
HIGH_FLOORS = [(12, 23), (14, 23), (12, 24), (14, 24)]
SATURATION = 1 << 27
CARRY_ATTEMPTS = 16


def floor_adds(floors):
    """Each add of the floor total as (running total, floor)."""
    totals = [sum(floors[:n]) for n in range(len(floors))]
    return list(zip(totals, floors))


def carry_ends(floors):
    """For each add of the floor total with a carry into bit 24, the bit where that carry stops."""
    ends = []
    for total, floor in floor_adds(floors):
        if ((total & 0xFF_FFFF) + (floor & 0xFF_FFFF)) >> 24:
            bit = 24
            while (total >> bit) & 1 or (floor >> bit) & 1:
                bit += 1
            ends.append(bit)
    return ends


def carried_through(total, floor):
    """Whether the carry out of bit 15 of this add runs through bits 16 to 23."""
    return (((total ^ floor) >> 16) & 0xFF == 0xFF
            and ((total & 0xFFFF) + (floor & 0xFFFF)) >> 16 == 1)


def second_floors(case, context, entry, tones):
    """Floors of the second test of root 0 of these tones, as the model will find them."""
    u = model.physical_root(entry.root % 138)
    powers = np.array([model.stream_power(tones[s, :model.TONES, 0], tones[s, :model.TONES, 1], u)
                       for s in range(model.STREAMS)])
    report, _ = model.detect_root(powers, entry, 0, context, 0, case.model.map_value[context],
                                  case.model.map_valid[context], case.model.revision)
    assert report.second, "no second test to tune"
    return report.second.floors


def carry_occasion(case, context, occasion, preambles, lead):
    """Occasion of one root whose last floor add carries out of bit 15 through bit 23.

    Every stream starts near 2^lead, and the last stream's scale is then
    refined until its floor and the total of the others carry so. The noise
    is drawn again from the same state at each attempt, so that only the
    scale changes.
    """
    entry = case.model.entry(context)
    assert entry.roots == 1
    start = case.rng.bit_generator.state
    scales = floor_scales([lead] * model.STREAMS)
    for _ in range(CARRY_ATTEMPTS):
        case.rng.bit_generator.state = start
        tones = occasion_tones(case.rng, entry, preambles, scales=scales, gain_range=(0.9, 1.1))
        floors = second_floors(case, context, entry, tones)
        total = sum(floors[:-1])
        if carried_through(total, floors[-1]):
            break

        # Aim at the middle of the floors that carry, in the nearest span of 2^24
        base = (((~total >> 16) & 0xFF) << 16) + (1 << 16) - (total & 0xFFFF) // 2
        wanted = min((base + (span << 24) for span in range(4)),
                     key=lambda value: abs(np.log(value / floors[-1])))
        scales[-1] *= np.sqrt(wanted / floors[-1])
    return case.send(flat(occasion_beats(context, occasion, tones)))


def case_floors(case):
    case.context(12, root=21, ncs=13, roots=2, min_floor=0)
    case.context(14, root=99, ncs=23, roots=1, min_floor=0)
    case.context(15, root=131, ncs=13, roots=1, min_floor=3000)

    # Equal SNR in every stream, so each reciprocal shows in the metric. The
    # last occasion puts every stream near 2^22 because the floors of the
    # others wander by an octave and often miss it.
    plans = [
        (12, [22, 19, 16, 13, 10, 7, 4, 1]),
        (14, [23, 20, 17, 14, 11, 8, 5, 2]),
        (12, [24, 21, 18, 15, 12, 9, 6, 3]),
        (14, [22, 0, 22, 15, 22, 16, 21, 23]),
        (15, [22, 12, 11, 10, 14, 13, 9, 20]),
        (12, [22] * 8),
    ]
    reports = []
    for number, (context, leads) in enumerate(plans):
        preambles = [(0, 2, 3 + number, 420), (0, 5, 1, 360)]
        if case.model.entry(context).roots > 1:
            preambles += [(1, 4, 5, 400)]
        reports += case.occasion(context, number & 1, preambles, scales=floor_scales(leads),
                                 gain_range=(0.9, 1.1))
    if case.model.revision == "A1":
        rounding_occasions(case)

    # Floor totals around 2^27
    high = []
    for number, (context, lead) in enumerate(HIGH_FLOORS):
        preambles = [(0, 2, 3 + number, 420), (0, 5, 1, 360)]
        if case.model.entry(context).roots > 1:
            preambles += [(1, 4, 5, 400)]
        high += case.occasion(context, number & 1, preambles, scales=floor_scales([lead] * 8),
                              gain_range=(0.9, 1.1))
    high += carry_occasion(case, 14, 0, [(0, 2, 8, 420), (0, 5, 1, 360)], 24)
    case.end()

    assert all(detections(reports))
    floors = [f for report in reports for test in (report.first, report.second) for f in test.floors]
    leads = {f.bit_length() - 1 for f in floors}
    assert set(range(0, 25)) <= leads, sorted(set(range(25)) - leads)
    assert sum(1 for f in floors if f.bit_length() - 1 == 22) >= 8
    assert any("min_floor" not in sources(r) and min(r.first.floors) == 3000 for r in reports)

    # The noise field is seen just under 2^27 and saturated above it. Below
    # it, carries into bit 24 must stop at each of bits 24 to 26. One carry
    # out of bit 15 must also run through bits 16 to 23, because the floor
    # adder's propagate of bits 16 to 26 decides bit 27 only on such a carry.
    assert all(detections(high))
    totals = [sum(report.second.floors) for report in high]
    assert any(SATURATION - (1 << 24) <= total < SATURATION for total in totals), totals
    assert any(SATURATION <= total < 2 * SATURATION for total in totals), totals
    below = [report.second.floors for report, total in zip(high, totals)
             if 1 << 26 <= total < SATURATION]
    ends = {end for floors in below for end in carry_ends(floors)}
    assert ends == {24, 25, 26}, ends
    assert any(carried_through(total, floor) for floors in below for total, floor in floor_adds(floors))


def case_noise_map(case):
    case.context(4, root=137, ncs=17, roots=2, min_floor=50)
    case.context(11, root=140, ncs=17, roots=2, min_floor=50)
    case.context(13, root=64, ncs=200, roots=1)

    def every_window(k):
        return [(k, v, 3 + (v % 3) * 4, 420) for v in range(8)]

    # Context 4: the map is set by a quiet root, then only read by roots whose
    # second set is too small, so that later roots see what the first wrote
    first = case.occasion(4, 0, every_window(1))
    other = case.occasion(11, 0, every_window(1), noise_rms=900)
    second = case.occasion(4, 1, every_window(0) + [(1, 2, 5, 350)])
    strong = case.occasion(13, 0, [(0, 0, 139 * 75 / 256, 31500)], noise_rms=100,
                           gain_range=(0.94, 1.0))
    third = case.occasion(4, 0, every_window(0) + every_window(1))
    later = case.occasion(11, 1, every_window(0), noise_rms=900)
    case.end()

    for reports in (first, other):
        assert not reports[0].words and sources(reports[1]) == {"measured", "map"}
        assert len(set(reports[1].map_before)) == model.STREAMS
    assert second[0].second.floors[:7] == [max(f, 50) for f in first[0].first.measured[:7]]
    assert second[1].words and second[1].second.count >= model.MIN_SET_COUNT
    assert third[0].map_before != first[1].map_before
    assert all(sources(r) == {"measured", "map"} for r in (second[0], third[0], third[1], later[0]))
    assert all(len(r.words) == 8 for r in (first[1], other[1], second[0], third[0], third[1], later[0]))
    assert strong[0].peak_power[0] == model.POWER_MAX and strong[0].second.peak_bin == [75]


NR_AMPLITUDE = 300
NR_NOISE = 50
NR_THRESHOLD = 4000
NR_LOW_THRESHOLD = 500
NR_SHIFTS = [10, 13, 16, 26, 0, 10, 13, 16, 26, 0, 0]

# Roots at ncs 2 and 4, where guards of 0 and 1 delay leave the lobes of a
# peak in the next window's search range: (context, logical root, ncs, k, v,
# CTX_LO)
NR_LOBE_ROOTS = [(12, 26, 2, 1, 62, 0x0002_021A), (13, 116, 4, 1, 0, 0x0002_0474)]
NR_LOBE_HIGH = 0x0001_0FA0

# Shifts with a guard of 2 delays, a context each
NR_GUARD_SHIFTS = [(14, 6), (15, 8)]
NR_GUARD = 2
NR_GUARD_OCCASIONS = 2

# Occasions that the first lobe rule, without ratios or sources, got wrong,
# with their entries as written: (context, CTX_LO, CTX_HI, occasion,
# preambles of (v, delay, amplitude) with k = 0, words as (index, offset) in
# list order). The first two leave a sidelobe more than five bins out over
# the threshold, and the third is a real preamble beside a stronger one.
NR_REPORTED = [
    (6, 0x0001_1183, 0x0001_01F4, 1, [(3, 0, 300)], [(3, 0)]),
    (15, 0x0001_0A23, 0x0001_0FA0, 0, [(9, 0, 2000)], [(9, 0)]),
    (0, 0x0001_020E, 0x0001_0FA0, 1, [(42, 0, 300), (43, 0, 240)], [(43, 0), (42, 0)]),
]

# Neighbouring pairs at 300 and 240 per tone, both ways round: (ncs, delay
# of v, delay of v + 1). At ncs 6 and 8 the second one sits at the end of
# its window, three delays before the first.
NR_PAIRS = [(4, 0, 2), (6, 0, 3), (8, 0, 5)]
NR_PAIR_ROOT = 14
NR_PAIR_AMPLITUDES = [(300, 240), (240, 300)]

# Two delays apart, the main lobe of one preamble can move the other's peak
# by a bin, so their offsets are checked to within that
NR_PAIR_PULL = 1

# One preamble at a random delay, at shifts of the table from 10 up
NR_TABLE_SHIFTS = [10, 12, 13, 15, 17, 19, 23, 27, 34, 46, 69]
NR_STRONG_SHIFTS = [10, 13, 17, 23, 34, 69]
NR_STRONG_AMPLITUDE = 2000

# The detector compares a peak with each of the ten bins around it on its
# own, so each side and distance needs a window over the threshold that is a
# near lobe through that one bin alone. The lobe is cast by a lone preamble,
# or by the main lobe of a stronger one next to a weaker preamble, which the
# rule then drops. Two anchors half as strong again sit far away. They were
# the lobe sources of the earlier far rule and are kept so that the noise of
# the group stays as it was. The case fails to generate when a side and
# distance is left without such a window. (ncs, logical root, caster as
# (v, delay, amplitude), the weaker preamble or None), with k = 0.
NR_NEAR_LOBES = [
    (2, 118, (21, 0.125, 1000), None),                # later 1
    (2, 118, (6, 0.25, 2000), (7, 1, 1002)),          # later 2
    (3, 61, (39, 0, 1000), None),                     # later 3
    (2, 118, (9, 1.375, 2000), (10, 1.25, 502)),      # later 4
    (3, 61, (3, 0.625, 2000), (4, 0.5, 502)),         # later 5
    (1, 24, (4, 0.375, 2000), None),                  # earlier 1
    (2, 118, (6, 1.25, 2000), (5, 0, 1262)),          # earlier 2
    (3, 61, (20, 1.625, 2000), (21, 1.5, 632)),       # earlier 3
    (3, 61, (21, 1.625, 2000), (20, 1, 632)),         # earlier 4
    (3, 61, (7, 1.125, 2000), (6, 1.25, 502)),        # earlier 5
]
NR_ANCHOR_GAIN = 1.5
NR_ANCHORS = 2
LOBE_SIDES = [(side, distance) for side in ("later", "earlier")
              for distance in range(1, model.LOBE_REACH + 1)]

# Far lobes: two preambles at threshold 500, each of whose sidelobes six or
# more bins out is dropped by its own peak alone. Between them they must
# drop a far lobe listed after the deciding peak and one listed before it.
# (ncs, logical root, preambles of (v, delay, amplitude))
NR_FAR_LOBES = [
    (13, 5, [(1, 0, 300), (6, 0, 450)]),
    (10, 35, [(1, 0, 1000), (7, 0, 1500)]),
]

# Without a guard, the undelayed main lobe of window v fills the late last
# bin of window v + 1. With a weaker preamble in window v + 1, searching
# that bin would give window v + 1 its peak there, and one of the two
# windows would then be dropped as a lobe of the other.
# (ncs, logical root, v, amplitude of v, delay and amplitude of v + 1)
NR_LATE_BINS = [
    (2, 14, 5, 1000, 0, 800),
    (1, 24, 29, 1000, 0, 800),
]

# A bin outside every search range never outweighs a peak. Pairs show it
# where the stronger preamble's main lobe fills an unsearched bin near the
# weaker peak: a late bin before it at ncs 1 and 2, or the guard of the next
# window after it at ncs 3 to 5. Each pair must give both words, and the
# weaker peak would be a near lobe of that one unsearched bin alone if it
# were searched. (ncs, logical root, stronger and weaker preamble as (v,
# delay, amplitude), side and distance of the unsearched bin)
NR_UNSEARCHED = [
    (4, 116, (6, 0.75, 1000), (7, 2.75, 800), ("later", 1)),
    (5, 40, (2, 0, 1000), (3, 3.625, 550), ("later", 2)),
    (3, 61, (16, 0, 1000), (17, 1, 400), ("later", 3)),
    (4, 116, (4, 0, 1000), (5, 1, 300), ("later", 5)),
    (1, 24, (6, 0.25, 1000), (5, 0.25, 800), ("earlier", 1)),
    (2, 14, (22, 1.375, 1000), (21, 0.75, 560), ("earlier", 2)),
    (2, 14, (6, 1.375, 1000), (5, 1.5, 440), ("earlier", 3)),
]

# Three preambles of root 5 from a defect report. The far rule with two lobe
# sources reported a lobe of v = 3, ten bins from its peak, as index 2,
# offset 1.
# (context, CTX_LO, CTX_HI, occasion, preambles of (v, delay, amplitude)
# with k = 0, words as (index, offset) in list order)
NR_THIRD_LOBE = (4, 0x0001_0D08, 0x0001_01F4, 1, [(7, 4, 300), (5, 9, 300), (3, 8, 300)],
                 [(7, 8), (5, 17), (3, 15)])

# Three to six preambles of one root at random delays, two occasions of each
# count. Every listed peak can make a far lobe, so each of them must come
# back and nothing else.
NR_CROWDED_COUNTS = [3, 3, 4, 4, 5, 5, 6, 6]
NR_CROWDED_SHIFTS = [10, 12, 13, 15, 17, 19, 23, 27, 34]

# Far lobes in the list: the last listed entry, so that tlast goes out on
# the word before it, the first listed entry, and a full list in which far
# lobes take places and push later preambles out as overflows.
# (ncs, logical root, threshold, preambles of (v, delay, amplitude), windows
# of the preambles left out of the list, place of the far lobe)
NR_FAR_PLACES = [
    (13, 29, 500, [(4, 9, 300), (9, 7, 300), (8, 0, 300)], (), "last"),
    (13, 3, 500, [(5, 8, 300), (7, 9, 300), (1, 9, 300)], (), "first"),
    (6, 85, 100, [(0, 3, 300), (3, 1, 300), (6, 2, 300), (9, 2, 300), (12, 2, 300), (15, 3, 300),
                  (18, 2, 300), (21, 3, 300)], (3,), "full"),
]

# A test pass reads the last bins of the profile before bin 0 and the first
# bins again after bin 255, so that a peak at either end is compared with
# its neighbours across the wrap. At ncs 2 the bins on both sides of it are
# searched, in windows 1 and 0. A lone preamble in one of them leaves a
# lobe over the threshold in the other, one bin away across the wrap, and
# that bin alone must drop it. At one bin the far rule does not compare.
# (ncs, logical root, preamble as (v, delay, amplitude), words as (index,
# offset), side of the deciding bin)
NR_WRAP_LOBES = [
    (2, 43, (1, 1.5, 1000), [(1, 3)], "earlier"),
    (2, 43, (0, 0, 1000), [(0, 0)], "later"),
]

# At ncs 0, and at 139 and above, one window holds every bin, so bins 255
# and 0 are neighbours of one window across the ends of the profile. Its
# peak is the lowest of its largest bins, and only a bin of another window
# may make it a near lobe, so a tie of bins 255 and 0 for the largest metric
# must give the word of bin 0. In the first occasion every stream's term
# saturates from bin 254 to bin 2. In the second, noise of a few LSB alone
# makes bins 255 and 0 equal and the largest at threshold 0; the group's
# seed and root 5 (logical 8) are a pair that gives such a tie.
# (tones, CTX_LO, CTX_HI, occasion, words as (index, offset, metric, noise))
NR_SINGLE_TIES = [
    ("tapered", 0x0001_001F, 0x0001_01F4, 1, [(0, 0, 65535, 1)]),
    ("noise", 0x0001_A508, 0x0000_0000, 0, [(0, 0, 256, 1)]),
]
NR_TIE_AMPLITUDE = 2000
NR_TIE_TURN = 0.9
NR_TIE_NOISE = 3.0

# Each group draws its noise from a seed of its own, so that a change to
# one group leaves the others as they were
NR_SEEDS = {"reported": 1, "pairs": 2, "table": 3, "near": 4, "far": 5, "late": 6, "unsearched": 7,
            "third": 9, "crowded": 10, "places": 11, "wrap": 12, "ties": 70}


class NrOccasions:
    """Occasions of standard preambles, with the words that the model gets wrong."""

    def __init__(self, case):
        self.case = case
        self.wrong = []
        self.last_word = {}
        self.occasion_bit = 0

    def context(self, context, entry):
        """Writes an entry once the last occasion of its context has sent its words."""
        if context in self.last_word:
            if self.last_word[context] is None:
                self.case.quiet()
            else:
                self.case.wait_results(self.last_word[context])
        self.case.write(8 * context, entry.low_word())
        self.case.write(8 * context + 4, entry.high_word())
        assert self.case.model.entry(context) == entry
        return entry

    def next_bit(self):
        self.occasion_bit ^= 1
        return self.occasion_bit

    def occasion(self, context, occasion, preambles, dropped=(), expected=None, pull=0):
        """Preambles (k, v, delay, amplitude); returns the root reports and the tones.

        Every preamble must come back once, in the place of its window along
        the profile, except those at the indices in dropped. Its timing
        offset may be up to pull bins from that of its delay. expected, if
        given, is the list of words as (index, offset) that this must give.
        """
        case = self.case
        entry = case.model.entry(context)
        plan = model.window_plan(entry.ncs)
        windows = [(k, v) for k, v, _, _ in preambles]
        assert len(set(windows)) == len(windows), f"two preambles in one window: {windows}"

        tones = occasion_tones(case.rng, entry, preambles, noise_rms=NR_NOISE,
                               gain_range=(1.0, 1.0), noise_spread=(1.0, 1.0))
        reports = case.send(flat(occasion_beats(context, occasion, tones)))
        assert case.model.occasion_log[-1][2] == entry
        self.last_word[context] = len(case.model.results) if any(detections(reports)) else None

        # The peak falls in the bin nearest to the delay, counted from the
        # bin where the window's search starts
        kept = sorted((preamble for number, preamble in enumerate(preambles) if number not in dropped),
                      key=lambda preamble: (preamble[0], plan.first_bin[preamble[1]]))
        wanted = [(context, occasion, (k * plan.n_per + v) % 256,
                   (landing_bin(plan.ncs, v, delay) - plan.first_bin[v]) % model.BINS)
                  for k, v, delay, _ in kept]
        assert expected is None or [field[2:] for field in wanted] == expected, (wanted, expected)
        words = [word for report in reports for word in report.words]
        fields = [(word & 0xF, (word >> 4) & 1, (word >> 8) & 0xFF, (word >> 16) & 0xFF)
                  for word in words]
        close = (len(fields) == len(wanted)
                 and all(got[:3] == want[:3] and abs(got[3] - want[3]) <= pull
                         for got, want in zip(fields, wanted)))
        if not close:
            sent = ", ".join(f"k {k} v {v} delay {delay} amplitude {amplitude}"
                             for k, v, delay, amplitude in preambles)
            self.wrong.append(
                f"context {context} (ncs {plan.ncs}, logical root {entry.root}, threshold "
                f"{entry.threshold}, {sent}): words "
                f"{[(index, offset) for _, _, index, offset in fields]} as (index, offset),"
                f" expected {[(index, offset) for _, _, index, offset in wanted]}")
        return reports, tones


def case_nr_standard(case):
    # Root 95 (logical 87) without cyclic shift, then roots, preambles and
    # root numbers k drawn for the other shifts. Each occasion carries one
    # preamble, which must come back as the one word k n_per + v, with
    # timing offset 0 without delay.
    run = NrOccasions(case)
    entry = run.context(0, model.ContextEntry(87, 0, 2, NR_THRESHOLD, 1))
    assert (entry.low_word(), entry.high_word()) == (0x0002_0057, 0x0001_0FA0)
    assert model.physical_root(87) == 95
    draws = [(0, 0, 0, 87, 0, 0, 0)]
    for context, ncs in enumerate(NR_SHIFTS, start=1):
        root = int(case.rng.choice([i for i in range(138) if i != 87]))
        k = int(case.rng.integers(0, 2))
        v = int(case.rng.integers(0, preambles_per_root(ncs)))
        run.context(context, model.ContextEntry(root, ncs, 2, NR_THRESHOLD, 1))
        draws.append((context, context & 1, ncs, root, k, v, 0))

    # Short guards, occasion 0
    for context, root, ncs, k, v, low in NR_LOBE_ROOTS:
        entry = run.context(context, model.ContextEntry(root, ncs, 2, NR_THRESHOLD, 1))
        assert (entry.low_word(), entry.high_word()) == (low, NR_LOBE_HIGH)
        draws.append((context, 0, ncs, root, k, v, 0))
    assert model.physical_root(27) == 125 and model.physical_root(117) == 80

    for context, occasion, ncs, root, k, v, delay in draws:
        run.occasion(context, occasion, [(k, v, delay, NR_AMPLITUDE)])

    # Guards of 2 delays. These are drawn after the occasions above so that
    # those keep their noise, and the delay stays in the search range.
    for context, ncs in NR_GUARD_SHIFTS:
        assert min(3, ncs // 3) == NR_GUARD
        root = int(case.rng.choice([i for i in range(138) if i != 87]))
        run.context(context, model.ContextEntry(root, ncs, 2, NR_THRESHOLD, 1))
        for occasion in range(NR_GUARD_OCCASIONS):
            k = int(case.rng.integers(0, 2))
            v = int(case.rng.integers(0, preambles_per_root(ncs)))
            delay = int(case.rng.integers(0, ncs - NR_GUARD))
            run.occasion(context, occasion, [(k, v, delay, NR_AMPLITUDE)])

    reported = nr_reported(run)
    nr_pairs(run)
    nr_table(run)
    near = nr_near_lobes(run)
    far = nr_far_lobes(run)
    late = nr_late_bins(run)
    unsearched = nr_unsearched(run)
    nr_third_lobe(run)
    nr_crowded(run)
    nr_far_places(run)
    wrap = nr_wrap_lobes(run)
    ties = nr_single_ties(run)
    case.end()

    # What each group must hold for the rule to decide its words
    gaps = []
    covered = one_bin_lobes(near)
    missing = [f"{side} {distance}" for side, distance in LOBE_SIDES if (side, distance) not in covered]
    if missing:
        gaps.append(f"no window is a lobe through one bin alone at {', '.join(missing)}")
    for report in reported[:2]:
        if not far_lobes(report):
            gaps.append(f"context {report.context}: no window is a far lobe beyond "
                        f"{model.LOBE_REACH} bins")
    places = {place for report in far for found in far_lobes(report).values() for place in found}
    for place in sorted({"before", "after"} - places):
        gaps.append(f"no far lobe is decided alone by a listed peak {place} it")
    for report, tones in late:
        if late_bin_words(case, report, tones) == report.words:
            gaps.append(f"context {report.context}: the late bins decide no word")
    for report, v, side in unsearched:
        if unsearched_lobes(report).get(v) != [side]:
            gaps.append(f"context {report.context}: window {v} is not outweighed by one unsearched "
                        f"bin alone at {side[0]} {side[1]}")
    for report, (_, _, _, _, side) in zip(wrap, NR_WRAP_LOBES):
        if wrap_lobes(report) != [side]:
            gaps.append(f"context {report.context}: no window is a near lobe of one bin alone "
                        f"{side} across the ends of the profile")
    for report in ties:
        if not single_tie(report):
            gaps.append(f"context {report.context}: bins 255 and 0 do not tie for the largest "
                        f"second-test metric at floors of 1")
    if run.wrong:
        raise WordsDiffer("model words differ from the standard preambles sent:\n  "
                          + "\n  ".join(run.wrong + gaps))
    assert not gaps, "\n".join(gaps)


def nr_reported(run):
    """The three occasions that the old rule got wrong; returns their reports."""
    run.case.reseed(NR_SEEDS["reported"])
    reports = []
    for context, low, high, occasion, preambles, words in NR_REPORTED:
        entry = run.context(context, model.ContextEntry.decode(low, high))
        assert entry.roots == 1 and entry.min_floor == 1
        occasion_reports, _ = run.occasion(context, occasion,
                                           [(0, v, delay, amplitude) for v, delay, amplitude in preambles],
                                           expected=words)
        reports += occasion_reports
    assert [report.u for report in reports] == [73, 121, 8]
    return reports


def nr_pairs(run):
    """Neighbouring preambles at 300 and 240 per tone, which both come back."""
    case = run.case
    case.reseed(NR_SEEDS["pairs"])
    for context, (ncs, delay, later_delay) in enumerate(NR_PAIRS, start=1):
        run.context(context, model.ContextEntry(NR_PAIR_ROOT, ncs, 1, NR_THRESHOLD, 1))
        for first, second in NR_PAIR_AMPLITUDES:
            v = int(case.rng.integers(1, preambles_per_root(ncs) - 1))
            run.occasion(context, run.next_bit(), [(0, v, delay, first), (0, v + 1, later_delay, second)],
                         pull=NR_PAIR_PULL)


def nr_table(run):
    """One preamble at a random delay, at shifts of the table from 10 up."""
    case = run.case
    case.reseed(NR_SEEDS["table"])
    levels = ([(ncs, NR_LOW_THRESHOLD, NR_AMPLITUDE) for ncs in NR_TABLE_SHIFTS]
              + [(ncs, NR_THRESHOLD, NR_STRONG_AMPLITUDE) for ncs in NR_STRONG_SHIFTS])
    for number, (ncs, threshold, amplitude) in enumerate(levels):
        context = number % model.CONTEXTS
        root = int(case.rng.integers(0, 138))
        v = int(case.rng.integers(0, preambles_per_root(ncs)))
        delay = int(case.rng.integers(0, ncs - model.window_guard(ncs)))
        run.context(context, model.ContextEntry(root, ncs, 1, threshold, 1))
        run.occasion(context, run.next_bit(), [(0, v, delay, amplitude)])


def nr_near_lobes(run):
    """Lobes that one bin within five decides; returns their reports."""
    case = run.case
    case.reseed(NR_SEEDS["near"])
    reports = []
    for number, (ncs, root, caster, weaker) in enumerate(NR_NEAR_LOBES):
        context = number % model.CONTEXTS
        run.context(context, model.ContextEntry(root, ncs, 1, NR_LOW_THRESHOLD, 1))
        n_per = preambles_per_root(ncs)
        v, delay, amplitude = caster
        preambles = [(0, v, delay, amplitude)]
        preambles += [(0, (v + n_per * step // (NR_ANCHORS + 1)) % n_per, 0,
                       NR_ANCHOR_GAIN * amplitude)
                      for step in range(1, NR_ANCHORS + 1)]
        dropped = ()
        pull = 0
        if weaker:
            dropped = (len(preambles),)
            pull = NR_PAIR_PULL
            preambles.append((0,) + weaker)
        occasion_reports, _ = run.occasion(context, run.next_bit(), preambles, dropped, pull=pull)
        reports += occasion_reports
    return reports


def nr_far_lobes(run):
    """Sidelobes beyond five bins, each dropped by one listed peak alone; returns the reports."""
    case = run.case
    case.reseed(NR_SEEDS["far"])
    reports = []
    for number, (ncs, root, preambles) in enumerate(NR_FAR_LOBES):
        run.context(number, model.ContextEntry(root, ncs, 1, NR_LOW_THRESHOLD, 1))
        occasion_reports, _ = run.occasion(number, run.next_bit(),
                                           [(0, v, delay, amplitude) for v, delay, amplitude in preambles])
        reports += occasion_reports
    return reports


def nr_late_bins(run):
    """Pairs whose words the late bins decide; returns each report with its tones."""
    case = run.case
    case.reseed(NR_SEEDS["late"])
    late = []
    for number, (ncs, root, v, amplitude, later_delay, later_amplitude) in enumerate(NR_LATE_BINS):
        assert model.window_guard(ncs) == 0
        run.context(number, model.ContextEntry(root, ncs, 1, NR_THRESHOLD, 1))
        reports, tones = run.occasion(number, run.next_bit(),
                                      [(0, v, 0, amplitude), (0, v + 1, later_delay, later_amplitude)])
        late.append((reports[0], tones))
    return late


def nr_third_lobe(run):
    """Three preambles whose lobe the far rule with two sources reported; returns the reports."""
    run.case.reseed(NR_SEEDS["third"])
    context, low, high, occasion, preambles, words = NR_THIRD_LOBE
    entry = run.context(context, model.ContextEntry.decode(low, high))
    assert entry.roots == 1 and model.physical_root(entry.root) == 5
    reports, _ = run.occasion(context, occasion, [(0,) + preamble for preamble in preambles],
                              expected=words)
    assert reports[0].far, "no far lobe to drop"
    return reports


def nr_crowded(run):
    """Three to six preambles of one root at random delays; returns the reports."""
    case = run.case
    case.reseed(NR_SEEDS["crowded"])
    reports = []
    for number, count in enumerate(NR_CROWDED_COUNTS):
        context = number % model.CONTEXTS
        shifts = [ncs for ncs in NR_CROWDED_SHIFTS if preambles_per_root(ncs) >= count]
        ncs = int(case.rng.choice(shifts))
        root = int(case.rng.integers(0, 138))
        windows = case.rng.choice(preambles_per_root(ncs), count, replace=False)
        guard = model.window_guard(ncs)
        preambles = [(0, int(v), int(case.rng.integers(0, ncs - guard)), NR_AMPLITUDE) for v in windows]
        run.context(context, model.ContextEntry(root, ncs, 1, NR_LOW_THRESHOLD, 1))
        occasion_reports, _ = run.occasion(context, run.next_bit(), preambles, pull=NR_PAIR_PULL)
        reports += occasion_reports

    # Most of them must need the far rule to come out right
    assert sum(1 for report in reports if report.far) >= len(reports) // 2
    return reports


def nr_far_places(run):
    """Far lobes first and last in the list, and in a full list; checks that each is there."""
    case = run.case
    case.reseed(NR_SEEDS["places"])
    for context, (ncs, root, threshold, preambles, left_out, place) in enumerate(NR_FAR_PLACES):
        run.context(context, model.ContextEntry(root, ncs, 1, threshold, 1))
        dropped = [number for number, (v, _, _) in enumerate(preambles) if v in left_out]
        reports, _ = run.occasion(context, run.next_bit(), [(0,) + preamble for preamble in preambles],
                                  dropped, pull=NR_PAIR_PULL)
        report = reports[0]
        listed = report.second.detecting[:model.LIST_LENGTH]
        if place == "last":
            assert listed[-1] in report.far and report.words, listed
        elif place == "first":
            assert listed[0] in report.far, listed
        else:
            # Without the far lobes in it, the list would have kept a preamble
            # that it now drops
            later = report.second.detecting[model.LIST_LENGTH:model.LIST_LENGTH + len(report.far)]
            assert report.far and report.overflow, (report.far, report.overflow)
            assert set(later) & set(left_out), later
            flag = 1 << 24 if case.model.revision == "A1" else 0
            assert case.status() == flag | report.overflow << 16


def nr_wrap_lobes(run):
    """Near lobes across the ends of the profile; returns the reports."""
    run.case.reseed(NR_SEEDS["wrap"])
    reports = []
    for context, (ncs, root, preamble, words, _) in enumerate(NR_WRAP_LOBES):
        run.context(context, model.ContextEntry(root, ncs, 1, NR_LOW_THRESHOLD, 1))
        occasion_reports, _ = run.occasion(context, run.next_bit(), [(0,) + preamble], expected=words)
        reports += occasion_reports
    return reports


def nr_single_ties(run):
    """Single windows whose bins 255 and 0 tie for the largest metric; returns the reports."""
    case = run.case
    case.reseed(NR_SEEDS["ties"])
    reports = []
    for context, (kind, low, high, occasion, words) in enumerate(NR_SINGLE_TIES):
        entry = run.context(context, model.ContextEntry.decode(low, high))
        assert (entry.low_word(), entry.high_word()) == (low, high)
        assert entry.roots == 1 and model.window_plan(entry.ncs).n_per == 1
        if kind == "tapered":
            tones = tapered_tones(case.rng, model.physical_root(entry.root), NR_TIE_AMPLITUDE,
                                  NR_TIE_TURN)
        else:
            tones = occasion_tones(case.rng, entry, [], noise_rms=NR_TIE_NOISE,
                                   noise_spread=(1.0, 1.0))
        occasion_reports = case.send(flat(occasion_beats(context, occasion, tones)))
        assert len(occasion_reports) == 1 and case.model.occasion_log[-1][2] == entry
        report = occasion_reports[0]
        run.last_word[context] = len(case.model.results) if report.words else None
        got = [(field["index"], field["offset"], field["metric"], field["noise"])
               for field in map(model.unpack_result, report.words)]
        assert all(word & 0x1F == context | occasion << 4 for word in report.words)
        if got != words:
            run.wrong.append(f"context {context} (ncs {entry.ncs}, logical root {entry.root}, "
                             f"threshold {entry.threshold}, a tie of bins 255 and 0): words {got} "
                             f"as (index, offset, metric, noise), expected {words}")
        reports.append(report)
    assert [report.u for report in reports] == [123, 5]
    return reports


def nr_unsearched(run):
    """Pairs whose weaker peak only an unsearched bin outweighs; returns (report, window, side)."""
    case = run.case
    case.reseed(NR_SEEDS["unsearched"])
    pairs = []
    for number, (ncs, root, stronger, weaker, side) in enumerate(NR_UNSEARCHED):
        run.context(number, model.ContextEntry(root, ncs, 1, NR_THRESHOLD, 1))
        reports, _ = run.occasion(number, run.next_bit(), [(0,) + stronger, (0,) + weaker],
                                  pull=NR_PAIR_PULL)
        pairs.append((reports[0], weaker[0], side))
    return pairs


def unsearched_lobes(report):
    """Reported windows that unsearched bins of other windows would make near lobes.

    Each window comes with the bins as (side, distance).
    """
    test = report.second
    if test is None:
        return {}
    plan = model.window_plan(report.entry.ncs)
    windows = {}
    for v in test.detecting:
        peak = test.peak_bin[v]
        value = test.peak_value[v]
        bins = []
        for distance in range(1, model.LOBE_REACH + 1):
            for side, b in (("later", (peak + distance) % model.BINS),
                            ("earlier", (peak - distance) % model.BINS)):
                if plan.search[b] or plan.window[b] < 0 or plan.window[b] == v:
                    continue
                scaled = int(test.metric[b]) >> model.lobe_shift(distance)
                if scaled > value or (distance == 1 and side == "earlier" and scaled == value):
                    bins.append((side, distance))
        if bins:
            windows[v] = bins
    return windows


def lobe_reasons(report):
    """Second-test windows over the threshold, each with what makes its peak a lobe.

    near lists the bins of other windows' search ranges within five bins
    that outweigh the peak by the lobe ratio of their distance, as (side,
    distance). far lists, as (window, distance), the listed peaks that make
    the peak a far lobe each on its own. A near lobe is never listed, so its
    far part says whether the listed peaks would have dropped it anyway.
    """
    test = report.second
    if test is None:
        return {}
    plan = model.window_plan(report.entry.ncs)
    listed = test.detecting[:model.LIST_LENGTH]
    windows = {}
    for v in range(plan.n_per):
        peak = test.peak_bin[v]
        value = test.peak_value[v]
        if value <= report.entry.threshold * 16:
            continue
        near = []
        for distance in range(1, model.LOBE_REACH + 1):
            for side, b in (("later", (peak + distance) % model.BINS),
                            ("earlier", (peak - distance) % model.BINS)):
                if not plan.search[b] or plan.window[b] == v:
                    continue
                scaled = int(test.metric[b]) >> model.lobe_shift(distance)
                if scaled > value or (distance == 1 and side == "earlier" and scaled == value):
                    near.append((side, distance))
        far = [(other, model.cyclic_distance(test.peak_bin[other], peak)) for other in listed
               if other != v and model.is_far_lobe(test.metric, plan, peak, [test.peak_bin[other]])]
        assert (v in test.detecting) == (not near), (report.context, v)
        if v in listed:
            assert (v in report.far) == bool(far), (report.context, v)
        windows[v] = (near, far)
    return windows


def one_bin_lobes(reports):
    """For each (side, distance), the first window that this one bin alone makes a near lobe.

    A near lobe two or more bins from a listed peak is mostly a far lobe of
    that peak as well, so its far part is not asked for.
    """
    found = {}
    for report in reports:
        for v, (near, far) in lobe_reasons(report).items():
            if len(near) == 1:
                found.setdefault(near[0], (report.context, report.occasion, report.k, v))
    return found


def wrap_lobes(report):
    """Sides of the near lobes that one bin across the ends of the profile alone decides.

    Only windows that no listed peak makes a far lobe count, so that their
    words depend on that bin.
    """
    found = []
    for v, (near, far) in lobe_reasons(report).items():
        if len(near) != 1 or far:
            continue
        side, distance = near[0]
        peak = report.second.peak_bin[v]
        neighbour = peak - distance if side == "earlier" else peak + distance
        if not 0 <= neighbour < model.BINS:
            found.append(side)
    return found


def single_tie(report):
    """Whether the second test's floors are 1 and bins 255 and 0 tie for its largest metric."""
    test = report.second
    return (test is not None and test.floors == [1] * model.STREAMS
            and test.metric[model.BINS - 1] == test.metric[0] == test.metric.max())


def far_lobes(report):
    """Listed windows that one listed peak alone, beyond five bins, makes far lobes.

    Each window comes with where that peak stands in the list, "before" or
    "after" it.
    """
    listed = report.second.detecting[:model.LIST_LENGTH] if report.second else []
    found = {}
    for v, (near, far) in lobe_reasons(report).items():
        if v in listed and not near and len(far) == 1 and far[0][1] > model.LOBE_REACH:
            other = far[0][0]
            found[v] = ["before" if listed.index(other) < listed.index(v) else "after"]
    return found


@contextlib.contextmanager
def late_bins_searched(ncs):
    """The model's window plan of ncs with the late bins searched, for the calls inside.

    The model has no switch for this, so its plan function is replaced for
    the time being.
    """
    plan = model.window_plan(ncs)
    searched = dataclasses.replace(plan, search=plan.window >= 0)
    window_plan = model.window_plan
    model.window_plan = (lambda value: searched if model.effective_ncs(value) == plan.ncs
                         else window_plan(value))
    try:
        yield searched
    finally:
        model.window_plan = window_plan


def late_bin_words(case, report, tones):
    """The root's words as they would be with the late bins searched."""
    powers = np.array([model.stream_power(tones[s, :model.TONES, 0], tones[s, :model.TONES, 1], report.u)
                       for s in range(model.STREAMS)])
    searched = model.window_plan(report.entry.ncs).search.sum()
    with late_bins_searched(report.entry.ncs) as plan:
        assert plan.search.sum() > searched
        other, _ = model.detect_root(powers, report.entry, report.k, report.context, report.occasion,
                                     report.map_before, report.map_valid_before, case.model.revision)
    return other.words


RESET_CYCLES = 12

# Pin edges in ps after a rising edge of the pin's own clock (fall, rise),
# spread over the clk period (888.9 ps) and the axi_clk period (1777.8 ps)
CLK_RESET_PHASES = [(20, 868), (230, 450), (450, 20), (670, 230), (868, 670)]
AXI_RESET_PHASES = [(120, 1757), (560, 1000), (1000, 120), (1440, 560), (1757, 1440)]


def case_reset_edges(case):
    # rst_n cut into back-to-back beats, every context at its reset value.
    # The bench checks the port edges. The beats only start and drop
    # occasions of the disabled context 0, which an rst and an axi_rst clear.
    for phases in CLK_RESET_PHASES:
        case.rst(RESET_CYCLES, phases=phases, traffic=True)
    case.rst(RESET_CYCLES)

    # axi_rst_n cut into back-to-back reads and writes, which take turns at
    # the edge after the readies fall
    for number, phases in enumerate(AXI_RESET_PHASES):
        case.axi_rst(RESET_CYCLES, phases=phases, traffic=True, reads_first=bool(number & 1))
    assert case.read(TRAFFIC_WRITE_ADDRESS) == TRAFFIC_WRITE_DATA
    assert case.read(TRAFFIC_WRITE_ADDRESS - 4) == 0
    assert case.status() == 0

    # A result word waits at the port when rst_n falls, and the next occasion
    # is offered from the first cycle after the pin rises
    case.context(1, root=40, ncs=13, roots=2)
    case.hold_results()
    lost = case.occasion(1, 0, [(0, 2, 3, 400), (1, 5, 2, 350)])
    assert all(detections(lost))
    case.rst(RESET_CYCLES, phases=(450, 230))
    reports = case.occasion(1, 1, [(0, 7, 4, 400), (1, 1, 6, 350)])
    assert all(detections(reports))

    # A control write from the first cycle after axi_rst_n rises
    case.axi_rst(RESET_CYCLES, phases=(1000, 560))
    case.write(0x0C, 0x0040_0100)
    assert case.read(0x0C) == 0x0040_0100 and case.read(0x08) == 0
    assert case.status() == 0
    case.end()


# A1 cases

def case_sticky(case):
    case.context(0, root=9, ncs=3, roots=2)
    crowded = [(0, v, 1, 700) for v in range(0, 40, 2)]

    # Set by an overflow, held over the quiet time, cleared by the read
    reports = case.occasion(0, 1, crowded + [(1, 10, 1, 1500), (1, 30, 0, 1500)])
    overflow = reports[0].overflow
    assert overflow > 0 and case.status() == (1 << 24) | (overflow << 16)
    assert case.status() == 0

    # Polled while both roots of two occasions overflow, so that some events
    # reach STATUS in the cycle of a clearing read
    busy = crowded + [(1, v, 0, 700) for v in range(1, 40, 2)]
    polled = case.occasion(0, 0, busy)
    polled += case.occasion(0, 1, busy)
    assert sum(1 for report in polled if report.overflow) >= 3
    assert case.status_poll() == sum(report.overflow for report in polled)
    assert case.status() == 0
    case.end()


CASES = [
    ("basic", 101, case_basic),
    ("workload", 202, case_workload),
    ("noise", 303, case_noise),
    ("backpressure", 404, case_backpressure),
    ("random_ready", 505, case_random_ready),
    ("ctx_rewrite", 606, case_ctx_rewrite),
    ("malformed", 707, case_malformed),
    ("clk_reset", 808, case_clk_reset),
    ("floors", 1113, case_floors),
    ("noise_map", 1212, case_noise_map),
    ("nr_standard", 1313, case_nr_standard),
    ("reset_edges", 1515, case_reset_edges),
]

# The bench takes twelve runs. The full lists therefore run inside
# random_ready and the disabled context inside ctx_rewrite, and A1 runs the
# sticky case in place of reset_edges, as A1 leaves A0's reset paths alone.
A1_CASES = [entry for entry in CASES if entry[0] != "reset_edges"] + [("sticky", 1414, case_sticky)]


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", help="folder (default tests/cases, or tests/cases/a1 for A1)")
    parser.add_argument("--revision", default="A0", choices=["A0", "A1"])
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()
    cases = A1_CASES if args.revision == "A1" else CASES
    out = args.out or os.path.join(ROOT, "tests", "cases", "a1" if args.revision == "A1" else "")
    os.makedirs(out, exist_ok=True)
    failed = []
    for name, seed, build in cases:
        if args.names and name not in args.names:
            continue
        case = Case(name, seed, args.revision)
        try:
            build(case)
        except WordsDiffer as error:
            case.save(out)
            print(f"{case.summary()}\n{name:13s} FAILED, written: {error}")
            failed.append(name)
            continue
        except AssertionError as error:
            # A case that fails its own checks leaves no files, so that its
            # bench run fails too instead of running stale ones
            for suffix in (".cmd.hex", ".res.hex"):
                path = os.path.join(out, name + suffix)
                if os.path.exists(path):
                    os.remove(path)
            where = traceback.extract_tb(error.__traceback__)[-1]
            print(f"{name:13s} FAILED at line {where.lineno} ({where.line}): {error}")
            failed.append(name)
            continue
        case.save(out)
        print(case.summary())
    if failed:
        sys.exit(f"cases failing their checks: {', '.join(failed)}")


if __name__ == "__main__":
    main()
