#!/usr/bin/env python3
"""Standard preambles through the model's detection: one word each, none from noise."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prach_model as model  # noqa: E402

# N_CS of TS 38.211 Table 6.3.3.1-7, unrestricted set, L_RA = 139
NCS_TABLE = [0, 2, 4, 6, 8, 10, 12, 13, 15, 17, 19, 23, 27, 34, 46, 69]
AMPLITUDES = [60, 300, 2000, 8000, 25000]
THRESHOLDS = [500, 4000]
NOISE_RMS = 50
PAIR_SHIFTS = [2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13]
PAIR_AMPLITUDES = [(300, 240), (240, 300)]
CROWDED_SHIFTS = [10, 12, 13, 15, 17, 19, 23, 27, 34]
CROWDED_COUNTS = [3, 4, 5, 6]
CROWDED_DRAWS = 3


def preamble_tones(u, shift, delay, amplitude):
    # DFT of x_u((n + C_v) mod 139), delayed by whole samples
    n = np.arange(model.TONES)
    root = np.exp(-1j * np.pi * u * n * (n + 1) / model.TONES)
    sequence = np.roll(root[(n + shift) % model.TONES], delay)
    return np.fft.fft(sequence) * amplitude / np.sqrt(model.TONES)


def occasion_powers(rng, u, preambles):
    powers = []
    for _ in range(model.STREAMS):
        tones = np.zeros(model.TONES, dtype=complex)
        for shift, delay, amplitude in preambles:
            phase = np.exp(1j * rng.uniform(0, 2 * np.pi))
            tones += preamble_tones(u, shift, delay, amplitude) * phase
        tones += rng.normal(0, NOISE_RMS, model.TONES) + 1j * rng.normal(0, NOISE_RMS, model.TONES)
        tone_i = np.clip(np.round(tones.real), -32768, 32767).astype(np.int64)
        tone_q = np.clip(np.round(tones.imag), -32768, 32767).astype(np.int64)
        powers.append(model.stream_power(tone_i, tone_q, u))
    return np.array(powers)


def indices(rng, root, ncs, threshold, preambles):
    entry = model.ContextEntry(root, ncs, 1, threshold, 1)
    powers = occasion_powers(rng, model.physical_root(root), preambles)
    report, _ = model.detect_root(powers, entry, 0, 0, 0, [0] * 8, [False] * 8)
    return [model.unpack_result(word)["index"] for word in report.words]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=4)
    parser.add_argument("--seed", type=int, default=31)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    misses = []
    counts = {"single": 0, "pair": 0, "noise": 0, "crowded": 0}

    # One preamble anywhere in its window, at every level and threshold
    for ncs in NCS_TABLE:
        guard = model.window_guard(ncs)
        n_per = model.preambles_per_root(ncs)
        for _ in range(args.trials):
            for amplitude in AMPLITUDES:
                for threshold in THRESHOLDS:
                    root = int(rng.integers(0, 138))
                    v = int(rng.integers(0, n_per))
                    delay = int(rng.integers(0, ncs - guard)) if ncs else int(rng.integers(0, 70))
                    got = indices(rng, root, ncs, threshold, [(v * ncs, delay, amplitude)])
                    counts["single"] += 1
                    if got != [v]:
                        misses.append(f"single: ncs {ncs} root {root} v {v} delay {delay} "
                                      f"amplitude {amplitude} threshold {threshold}: {got}")

    # Neighbouring preambles whose peaks are two or more delays apart
    for ncs in PAIR_SHIFTS:
        guard = model.window_guard(ncs)
        n_per = model.preambles_per_root(ncs)
        for _ in range(args.trials):
            for first, second in PAIR_AMPLITUDES:
                root = int(rng.integers(0, 138))
                v = int(rng.integers(0, n_per - 1))
                while True:
                    delay_v = int(rng.integers(0, ncs - guard))
                    delay_next = int(rng.integers(0, ncs - guard))
                    if ncs - delay_next + delay_v >= 2:
                        break
                got = indices(rng, root, ncs, 4000, [(v * ncs, delay_v, first),
                                                     ((v + 1) * ncs, delay_next, second)])
                counts["pair"] += 1
                if sorted(got) != [v, v + 1]:
                    misses.append(f"pair: ncs {ncs} root {root} v {v} delays {delay_v} "
                                  f"{delay_next} amplitudes {first} {second}: {got}")

    # Noise alone at the lower threshold
    for ncs in NCS_TABLE:
        root = int(rng.integers(0, 138))
        got = indices(rng, root, ncs, 500, [])
        counts["noise"] += 1
        if got:
            misses.append(f"noise: ncs {ncs} root {root}: {got}")

    # Three to six preambles of one root, each of which can cast a far lobe
    for ncs in CROWDED_SHIFTS:
        guard = model.window_guard(ncs)
        n_per = model.preambles_per_root(ncs)
        for _ in range(args.trials * CROWDED_DRAWS):
            for count in CROWDED_COUNTS:
                if count > n_per:
                    continue
                root = int(rng.integers(0, 138))
                windows = sorted(int(v) for v in rng.choice(n_per, count, replace=False))
                delays = [int(rng.integers(0, ncs - guard)) for _ in windows]
                got = indices(rng, root, ncs, 500, [(v * ncs, delay, 300)
                                                    for v, delay in zip(windows, delays)])
                counts["crowded"] += 1
                if sorted(got) != windows:
                    misses.append(f"crowded: ncs {ncs} root {root} windows {windows} "
                                  f"delays {delays}: {got}")

    for line in misses:
        print(line)
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in counts)
    if misses:
        print(f"LOBES FAIL {len(misses)} of {sum(counts.values())} occasions ({summary})")
        return 1
    print(f"LOBES PASS {sum(counts.values())} occasions ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
