"""Bit-accurate reference model of the Basslet-PRACH detector."""

from dataclasses import dataclass, field

import numpy as np

TONES = 139
BINS = 256
STREAMS = 8
CONTEXTS = 16
BEATS = 70
LIST_LENGTH = 16
MIN_SET_COUNT = 16
PEAK_GUARD = 8
LOBE_REACH = 5
POWER_SHIFT = 12
IQ_LIMIT = 1 << 23
POWER_MAX = (1 << 32) - 1
TERM_MAX = (1 << 24) - 1
METRIC_MAX = (1 << 16) - 1
NOISE_MAX = (1 << 24) - 1
COUNTER_MAX = 255

RESP_OKAY = 0
RESP_SLVERR = 2
STATUS_ADDRESS = 0x80


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


# Roots and windows

def physical_root(logical):
    if logical % 2 == 0:
        return logical // 2 + 1
    return 138 - (logical - 1) // 2


def effective_ncs(ncs):
    return 0 if ncs >= TONES else ncs


def preambles_per_root(ncs):
    ncs = effective_ncs(ncs)
    if ncs == 0:
        return 1
    return TONES // ncs


# Delay position p starts at the bin nearest to it, round(256 p / 139)
BIN_POSITION = (TONES * np.arange(BINS) + 69) // BINS


@dataclass
class WindowPlan:
    ncs: int
    n_per: int
    window: np.ndarray
    search: np.ndarray
    first_bin: list
    unassigned: int


_plans = {}


def window_guard(ncs):
    """Delays at the start of each window that hold no peak."""
    return min(3, ncs // 3)


def window_plan(ncs):
    ncs = effective_ncs(ncs)
    if ncs in _plans:
        return _plans[ncs]
    n_per = preambles_per_root(ncs)
    if ncs == 0:
        window = np.zeros(BINS, dtype=np.int64)
        search = np.ones(BINS, dtype=bool)
    else:
        # Delays counted from guard delays before window 0, so that every
        # window, with the guard at its start, lies as without guards
        guard = window_guard(ncs)
        position = BIN_POSITION + guard
        gap_end = ncs + TONES - n_per * ncs
        window = n_per - 1 - (position - gap_end) // ncs
        start = TONES - window * ncs
        window[position < ncs] = 0
        start[position < ncs] = 0
        window[position >= TONES] = 0
        start[position >= TONES] = TONES
        unassigned = (position >= ncs) & (position < gap_end)
        window[unassigned] = -1
        search = (window >= 0) & (position - start >= guard)
        if guard == 0:
            # Without a guard, a window's last bin that lies nearer the next
            # delay holds the main lobe of the next window's undelayed peak
            late = (TONES * np.arange(BINS)) % BINS >= 128
            late &= (TONES * np.arange(BINS)) % BINS < 187
            ends = search & (np.roll(window, -1) != window)
            search &= ~(ends & late)
    first_bin = [int(np.flatnonzero((window == v) & search)[0]) for v in range(n_per)]
    plan = WindowPlan(ncs, n_per, window, search, first_bin, int(np.sum(window < 0)))
    _plans[ncs] = plan
    return plan


# Reference sequence and correlation

def root_inverse(u):
    return pow(u % TONES, -1, TONES)


def zc_phases(u):
    w = root_inverse(u)
    phases = np.zeros(TONES, dtype=np.int64)
    phase = 0
    step = (69 * (w + 1)) % TONES
    for n in range(TONES):
        phases[n] = phase
        phase = (phase + step) % TONES
        step = (step + TONES - w) % TONES
    return phases


ZC_COS = np.array([round_half_away(16384 * np.cos(2 * np.pi * m / TONES)) for m in range(TONES)],
                  dtype=np.int64)
ZC_SIN = np.array([round_half_away(16384 * np.sin(2 * np.pi * m / TONES)) for m in range(TONES)],
                  dtype=np.int64)


def correlate(tone_i, tone_q, u):
    phases = zc_phases(u)
    cos = ZC_COS[phases]
    sin = ZC_SIN[phases]
    tone_i = np.asarray(tone_i, dtype=np.int64)
    tone_q = np.asarray(tone_q, dtype=np.int64)
    product_i = (tone_i * cos - tone_q * sin) >> 14
    product_q = (tone_i * sin + tone_q * cos) >> 14
    return product_i, product_q


# Transform

TWIDDLE_COS = np.array([round_half_away(16384 * np.cos(2 * np.pi * e / BINS)) for e in range(BINS)],
                       dtype=np.int64)
TWIDDLE_SIN = np.array([round_half_away(16384 * np.sin(2 * np.pi * e / BINS)) for e in range(BINS)],
                       dtype=np.int64)


def base4_digits(value):
    return [(value >> (2 * position)) & 3 for position in range(4)]


def bank_of(address):
    return sum(base4_digits(address)) % 4


def digit_reverse(value):
    digits = base4_digits(value)
    return sum(digit << (2 * (3 - position)) for position, digit in enumerate(digits))


BANK = np.array([bank_of(a) for a in range(BINS)], dtype=np.int64)
WORD = np.arange(BINS, dtype=np.int64) >> 2
DIGIT_REVERSE = np.array([digit_reverse(t) for t in range(BINS)], dtype=np.int64)


def _stage_schedule(stage):
    span = 4 ** (3 - stage)
    addresses = []
    exponents = []
    for group in range(0, BINS, 4 * span):
        for offset in range(span):
            addresses.append([group + offset + m * span for m in range(4)])
            exponents.append([(m * offset * 4 ** stage) % BINS for m in range(4)])
    return np.array(addresses, dtype=np.int64), np.array(exponents, dtype=np.int64)


STAGES = [_stage_schedule(stage) for stage in range(4)]


def check_addressing():
    """Butterfly points sit in four banks and drain pairs in two."""
    for addresses, _ in STAGES:
        for row in addresses:
            assert len(set(BANK[row])) == 4
    for w in range(BINS // 2):
        pair = DIGIT_REVERSE[[2 * w, 2 * w + 1]]
        assert BANK[pair[0]] != BANK[pair[1]]
    return True


def twiddle(real, imag, exponent):
    cos = TWIDDLE_COS[exponent]
    sin = TWIDDLE_SIN[exponent]
    return (real * cos - imag * sin) >> 14, (real * sin + imag * cos) >> 14


def transform(product_i, product_q, stage_shift=0, stage_peaks=None):
    """Radix-4 DIF inverse DFT in place on four banks, returned in bin order."""
    real = np.zeros((4, BINS // 4), dtype=np.int64)
    imag = np.zeros((4, BINS // 4), dtype=np.int64)
    points = np.arange(TONES)
    real[BANK[points], WORD[points]] = product_i
    imag[BANK[points], WORD[points]] = product_q

    for addresses, exponents in STAGES:
        bank = BANK[addresses]
        word = WORD[addresses]
        xr = [real[bank[:, m], word[:, m]] for m in range(4)]
        xi = [imag[bank[:, m], word[:, m]] for m in range(4)]

        t0r, t0i = xr[0] + xr[2], xi[0] + xi[2]
        t1r, t1i = xr[0] - xr[2], xi[0] - xi[2]
        t2r, t2i = xr[1] + xr[3], xi[1] + xi[3]
        t3r, t3i = -(xi[1] - xi[3]), xr[1] - xr[3]
        zr = [t0r + t2r, t1r + t3r, t0r - t2r, t1r - t3r]
        zi = [t0i + t2i, t1i + t3i, t0i - t2i, t1i - t3i]

        yr = [zr[0]]
        yi = [zi[0]]
        for m in range(1, 4):
            out_r, out_i = twiddle(zr[m], zi[m], exponents[:, m])
            yr.append(out_r)
            yi.append(out_i)

        # Stage shift exists only for the fixed-point check
        if stage_shift:
            yr = [value >> stage_shift for value in yr]
            yi = [value >> stage_shift for value in yi]

        if stage_peaks is not None:
            values = [np.abs(v) for v in xr + xi + zr + zi + yr + yi]
            stage_peaks.append(int(max(int(v.max()) for v in values)))

        for m in range(4):
            real[bank[:, m], word[:, m]] = yr[m]
            imag[bank[:, m], word[:, m]] = yi[m]

    address = DIGIT_REVERSE
    return real[BANK[address], WORD[address]], imag[BANK[address], WORD[address]]


def bin_power(real, imag):
    real = np.clip(real, -IQ_LIMIT, IQ_LIMIT - 1)
    imag = np.clip(imag, -IQ_LIMIT, IQ_LIMIT - 1)
    return np.minimum((real * real + imag * imag) >> POWER_SHIFT, POWER_MAX)


def stream_power(tone_i, tone_q, u):
    product_i, product_q = correlate(tone_i, tone_q, u)
    real, imag = transform(product_i, product_q)
    return bin_power(real, imag)


# Floors, reciprocal and metric

def reciprocal(floor, revision="A0"):
    exponent = floor.bit_length() - 1
    if exponent >= 15:
        normalized = floor >> (exponent - 15)
    else:
        normalized = floor << (15 - exponent)
    if revision == "A0":
        quotient = (1 << 27) // normalized
    elif revision == "A1":
        quotient = ((1 << 27) + normalized // 2) // normalized
    else:
        raise ValueError(f"unknown revision {revision}")
    if quotient == 4096:
        return 2048, exponent + 3, quotient
    return quotient, exponent + 4, quotient


@dataclass
class TestPass:
    count: int
    measured: list
    source: list
    floors: list
    quotients: list
    metric: np.ndarray
    peak_bin: list
    peak_value: list
    detecting: list


def lobe_shift(distance):
    """Power ratio, as a shift, below which a bin is taken for a lobe of a bin this far away."""
    if distance <= 1:
        return 0
    top = distance.bit_length() - 1
    return 2 * top + ((distance >> (top - 1)) & 1) - 1


def cyclic_distance(a, b):
    distance = (a - b) % BINS
    return min(distance, BINS - distance)


def is_near_lobe(total, plan, peak):
    """A bin of another window's search range within LOBE_REACH bins outweighs the peak."""
    value = int(total[peak])
    for step in range(1, LOBE_REACH + 1):
        shift = lobe_shift(step)
        for other, before in (((peak - step) % BINS, True), ((peak + step) % BINS, False)):
            if not plan.search[other] or plan.window[other] == plan.window[peak]:
                continue
            scaled = int(total[other]) >> shift
            if scaled > value or (step == 1 and scaled == value and before):
                return True
    return False


def far_length(value):
    """Bit length of a listed peak as the list keeps it: its four low bits count as four."""
    return (int(value) >> 4).bit_length() + 4


def is_far_lobe(total, plan, peak, sources):
    """A source two or more bins away is at least lobe_shift of their distance longer in bits."""
    length = far_length(total[peak])
    for source in sources:
        distance = cyclic_distance(source, peak)
        if plan.window[source] == plan.window[peak] or distance < 2:
            continue
        if far_length(total[source]) >= length + lobe_shift(distance):
            return True
    return False


def far_lobes(test, plan):
    """Listed windows whose peak is a far lobe of another listed peak."""
    listed = test.detecting[:LIST_LENGTH]
    sources = [test.peak_bin[v] for v in listed]
    return [v for v in listed if is_far_lobe(test.metric, plan, test.peak_bin[v], sources)]


def run_test(powers, members, plan, entry, map_value, map_valid, revision, lobes=False):
    count = int(np.sum(members))
    measured = []
    source = []
    floors = []
    quotients = []
    total = np.zeros(BINS, dtype=np.int64)
    for s in range(STREAMS):
        if count >= MIN_SET_COUNT:
            value = int(np.sum(powers[s][members])) // count
            measured.append(value)
            floor = value
            source.append("measured")
        else:
            measured.append(None)
            if map_valid[s]:
                floor = map_value[s]
                source.append("map")
            else:
                floor = entry.min_floor
                source.append("min_floor")
        clamped = max(floor, entry.min_floor, 1)
        floors.append(clamped)
        mantissa, shift, quotient = reciprocal(clamped, revision)
        quotients.append(quotient)
        total += np.minimum((powers[s] * mantissa) >> shift, TERM_MAX)

    peak_bin = []
    peak_value = []
    for v in range(plan.n_per):
        bins = np.flatnonzero((plan.window == v) & plan.search)
        best = bins[int(np.argmax(total[bins]))]
        peak_bin.append(int(best))
        peak_value.append(int(total[best]))
    # Windows in the order they lie along the profile
    detecting = [v for v in sorted(range(plan.n_per), key=lambda v: plan.first_bin[v])
                 if peak_value[v] > entry.threshold * 16
                 and not (lobes and is_near_lobe(total, plan, peak_bin[v]))]
    return TestPass(count, measured, source, floors, quotients, total, peak_bin, peak_value,
                    detecting)


# Context entries and result words

@dataclass
class ContextEntry:
    root: int = 0
    ncs: int = 0
    roots: int = 0
    threshold: int = 0
    min_floor: int = 0

    @classmethod
    def decode(cls, low, high):
        return cls(low & 0xFF, (low >> 8) & 0xFF, (low >> 16) & 0x7F, high & 0xFFFF,
                   (high >> 16) & 0xFFFF)

    def low_word(self):
        return self.root | (self.ncs << 8) | (self.roots << 16)

    def high_word(self):
        return self.threshold | (self.min_floor << 16)


def pack_result(context, occasion, index, offset, metric, noise):
    return (context | (occasion << 4) | (index << 8) | (offset << 16) | (metric << 24)
            | (noise << 40))


def unpack_result(word):
    return {
        "context": word & 0xF,
        "occasion": (word >> 4) & 1,
        "index": (word >> 8) & 0xFF,
        "offset": (word >> 16) & 0xFF,
        "metric": (word >> 24) & 0xFFFF,
        "noise": (word >> 40) & 0xFFFFFF,
    }


@dataclass
class RootReport:
    context: int
    occasion: int
    k: int
    u: int
    entry: ContextEntry
    first: TestPass
    second: TestPass = None
    words: list = field(default_factory=list)
    far: list = field(default_factory=list)
    overflow: int = 0
    map_before: list = None
    map_valid_before: list = None
    peak_power: list = None


def detect_root(powers, entry, k, context, occasion, map_value, map_valid, revision="A0"):
    """Both tests of one root; returns the report and the map update per stream."""
    plan = window_plan(entry.ncs)
    if plan.unassigned >= MIN_SET_COUNT:
        first_set = plan.window < 0
    else:
        first_set = np.ones(BINS, dtype=bool)
    first = run_test(powers, first_set, plan, entry, map_value, map_valid, revision)
    report = RootReport(context, occasion, k, physical_root((entry.root + k) % 138), entry, first,
                        map_before=list(map_value), map_valid_before=list(map_valid))
    if not first.detecting:
        return report, first.measured

    if plan.ncs == 0:
        peak = first.peak_bin[0]
        distance = (np.arange(BINS) - peak) % BINS
        distance = np.minimum(distance, BINS - distance)
        second_set = distance > PEAK_GUARD
    else:
        second_set = ~np.isin(plan.window, first.detecting)
    second = run_test(powers, second_set, plan, entry, map_value, map_valid, revision, lobes=True)
    report.second = second
    report.far = far_lobes(second, plan)

    noise = min(sum(second.floors) // STREAMS, NOISE_MAX)
    for v in second.detecting[:LIST_LENGTH]:
        if v in report.far:
            continue
        index = (k * plan.n_per + v) % 256
        offset = second.peak_bin[v] - plan.first_bin[v]
        metric = min(second.peak_value[v] >> 4, METRIC_MAX)
        report.words.append(pack_result(context, occasion, index, offset, metric, noise))
    report.overflow = max(len(second.detecting) - LIST_LENGTH, 0)
    return report, second.measured


def smooth_map(old, measured):
    return old + ((measured - old) >> 3)


# Transaction-level block

class Detector:
    """Block at transaction level: tone beats, AXI4-Lite accesses and resets."""

    def __init__(self, revision="A0"):
        self.revision = revision
        self.context_low = [0] * CONTEXTS
        self.context_high = [0] * CONTEXTS
        self.staging = 0
        self.stream_drops = 0
        self.occasion_drops = 0
        self.overflows = 0
        self.overflow_flag = False
        self.map_value = [[0] * STREAMS for _ in range(CONTEXTS)]
        self.map_valid = [[False] * STREAMS for _ in range(CONTEXTS)]
        self.results = []
        self.root_log = []
        self.occasion_log = []
        self.totals = {"stream_drops": 0, "occasion_drops": 0, "overflows": 0}
        self.rst()

    # Resets

    def rst(self):
        self._stream_start = True
        self._mode = "idle"
        self._tag = None
        self._beat = 0
        self._occasion = None
        self._next_stream = 0
        self._tones = np.zeros((STREAMS, 2 * BEATS, 2), dtype=np.int64)
        for context in range(CONTEXTS):
            self.map_valid[context] = [False] * STREAMS

    def axi_rst(self):
        self.context_low = [0] * CONTEXTS
        self.context_high = [0] * CONTEXTS
        self.staging = 0
        self.stream_drops = 0
        self.occasion_drops = 0
        self.overflows = 0
        self.overflow_flag = False

    # Counters

    def _count(self, name, amount=1):
        setattr(self, name, min(getattr(self, name) + amount, COUNTER_MAX))
        self.totals[name] += amount
        if name == "overflows" and amount:
            self.overflow_flag = True

    def _drop_stream(self):
        self._count("stream_drops")
        if self._occasion is not None:
            self._count("occasion_drops")
            self._occasion = None

    # Tone ingress

    def beat(self, tdata, tuser, tlast):
        tlast = bool(tlast)
        if self._stream_start:
            self._stream_start = False
            self._start_stream(tuser)

        if self._mode == "discard":
            if tlast:
                self._stream_start = True
            return

        if tuser != self._tag:
            self._drop_stream()
            self._mode = "discard"
            if tlast:
                self._stream_start = True
            return

        stream = (tuser >> 4) & 7
        for half in range(2):
            tone = (tdata >> (32 * half)) & 0xFFFFFFFF
            self._tones[stream, 2 * self._beat + half, 0] = _signed16(tone & 0xFFFF)
            self._tones[stream, 2 * self._beat + half, 1] = _signed16(tone >> 16)

        if tlast:
            self._stream_start = True
            if self._beat < BEATS - 1:
                self._drop_stream()
            elif stream == STREAMS - 1:
                context, occasion = self._occasion
                self._occasion = None
                self._process_occasion(context, occasion, self._tones[:, :TONES].copy())
            else:
                self._next_stream = stream + 1
            self._mode = "idle"
            return

        if self._beat == BEATS - 1:
            self._drop_stream()
            self._mode = "discard"
            return
        self._beat += 1

    def _start_stream(self, tuser):
        context = tuser & 0xF
        stream = (tuser >> 4) & 7
        occasion = (tuser >> 7) & 1
        self._tag = tuser
        self._beat = 0
        if stream == 0:
            if self._occasion is not None:
                self._count("occasion_drops")
            self._occasion = (context, occasion)
            self._mode = "accept"
        elif self._occasion == (context, occasion) and stream == self._next_stream:
            self._mode = "accept"
        else:
            if self._occasion is not None:
                self._count("occasion_drops")
                self._occasion = None
            self._mode = "discard"

    # Occasion and roots

    def entry(self, context):
        return ContextEntry.decode(self.context_low[context], self.context_high[context])

    def _process_occasion(self, context, occasion, tones):
        entry = self.entry(context)
        self.occasion_log.append((context, occasion, entry))
        if entry.roots == 0:
            self._count("occasion_drops")
            return
        for k in range(entry.roots):
            self.process_root(tones, entry, k, context, occasion)

    def process_root(self, tones, entry, k, context, occasion):
        u = physical_root((entry.root + k) % 138)
        powers = np.array([stream_power(tones[s, :, 0], tones[s, :, 1], u)
                           for s in range(STREAMS)])
        report, measured = detect_root(powers, entry, k, context, occasion,
                                       self.map_value[context], self.map_valid[context],
                                       self.revision)
        report.peak_power = [int(p.max()) for p in powers]
        for s in range(STREAMS):
            if measured[s] is None:
                continue
            if self.map_valid[context][s]:
                self.map_value[context][s] = smooth_map(self.map_value[context][s], measured[s])
            else:
                self.map_value[context][s] = measured[s]
            self.map_valid[context][s] = True
        for position, word in enumerate(report.words):
            self.results.append((int(position == len(report.words) - 1), word))
        self._count("overflows", report.overflow)
        self.root_log.append(report)
        return report

    # AXI4-Lite

    def axi_write(self, address, data):
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address >= STATUS_ADDRESS or address & 3:
            return RESP_SLVERR
        context = address >> 3
        if address & 4:
            self.context_low[context] = self.staging
            self.context_high[context] = data
        else:
            self.staging = data & 0x007FFFFF
        return RESP_OKAY

    def axi_read(self, address):
        address &= 0xFF
        if address & 3:
            return 0, RESP_SLVERR
        if address < STATUS_ADDRESS:
            context = address >> 3
            if address & 4:
                return self.context_high[context], RESP_OKAY
            return self.context_low[context], RESP_OKAY
        if address == STATUS_ADDRESS:
            value = self.stream_drops | (self.occasion_drops << 8) | (self.overflows << 16)
            if self.revision == "A1" and self.overflow_flag:
                value |= 1 << 24
            self.stream_drops = 0
            self.occasion_drops = 0
            self.overflows = 0
            self.overflow_flag = False
            return value, RESP_OKAY
        return 0, RESP_SLVERR


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# Beat packing, also used by the case generator

def tuser_of(context, occasion, stream):
    return (context & 0xF) | ((stream & 7) << 4) | ((occasion & 1) << 7)


def stream_beats(context, occasion, stream, tone_i, tone_q):
    """70 beats of one stream from 140 tones (the last is padding)."""
    tuser = tuser_of(context, occasion, stream)
    beats = []
    for n in range(BEATS):
        tdata = 0
        for half in range(2):
            tone = ((int(tone_q[2 * n + half]) & 0xFFFF) << 16) | (int(tone_i[2 * n + half]) & 0xFFFF)
            tdata |= tone << (32 * half)
        beats.append((tdata, tuser, int(n == BEATS - 1)))
    return beats


if __name__ == "__main__":
    check_addressing()
    print("addressing ok")
