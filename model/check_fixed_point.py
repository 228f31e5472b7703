#!/usr/bin/env python3
"""Fixed-point transform and bin power against a floating-point reference."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prach_model as model  # noqa: E402

WORD_LIMIT = 1 << 31
MIN_PREAMBLE_SQNR_DB = 60.0
MIN_NOISE_SQNR_DB = 30.0
MAX_NOISE_POWER_ERROR = 0.02
MAX_PEAK_ERROR = 1e-4


def reference_sequence(u):
    # Tones of the TS 38.211 root, the DFT of x_u, scaled so that tone 0 is 1
    n = np.arange(model.TONES)
    tones = np.fft.fft(np.exp(-1j * np.pi * u * n * (n + 1) / model.TONES))
    return tones / tones[0]


def quantize(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return real, imag


def run(tone_i, tone_q, u, stage_shift):
    """Fixed point and float for one stream; returns the error figures."""
    product_i, product_q = model.correlate(tone_i, tone_q, u)
    peaks = []
    real, imag = model.transform(product_i, product_q, stage_shift, peaks)
    power = model.bin_power(real, imag)

    spectrum = np.zeros(model.BINS, dtype=complex)
    spectrum[:model.TONES] = (tone_i + 1j * tone_q) * np.conj(reference_sequence(u))
    exact = np.fft.ifft(spectrum) * model.BINS

    scale = 2.0 ** (4 * stage_shift)
    fixed = (real + 1j * imag) * scale
    error = fixed - exact
    exact_power = np.minimum(np.abs(exact) ** 2 / 2.0 ** (model.POWER_SHIFT + 8 * stage_shift),
                             model.POWER_MAX)
    return {
        "stage_peak": max(peaks),
        "output_peak": int(max(np.abs(real).max(), np.abs(imag).max())),
        "sqnr_db": 10 * np.log10(np.sum(np.abs(exact) ** 2) / np.sum(np.abs(error) ** 2)),
        "max_error": float(np.abs(error).max()),
        "peak_error": float(abs(abs(fixed[np.argmax(np.abs(exact))]) - np.abs(exact).max())
                            / np.abs(exact).max()),
        "saturated": int(np.sum(power == model.POWER_MAX)),
        "power": power.astype(float),
        "exact_power": exact_power,
    }


def bits(value):
    return np.log2(max(value, 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage-shift", type=int, default=0,
                        help="arithmetic right shift after every stage (0 in the design)")
    parser.add_argument("--noise-rms", type=float, default=32.0,
                        help="noise per I and Q in LSB for the noise-only streams")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    failures = []
    u = 25
    n = np.arange(model.TONES)

    # Full-scale preamble
    print(f"stage shift {args.stage_shift}")
    print("full-scale preamble (amplitude 32767, root 25)")
    worst_sqnr = np.inf
    worst_peak_error = 0.0
    stage_peak = 0
    output_peak = 0
    for delay in (0.0, 20.0, 37.3, 91.5, 138.0):
        tones = 32767 * reference_sequence(u) * np.exp(-2j * np.pi * n * delay / model.TONES)
        figures = run(*quantize(tones), u, args.stage_shift)
        peak = int(np.argmax(figures["exact_power"]))
        peak_error = figures["peak_error"]
        print(f"  delay {delay:6.1f}: peak bin {peak:3d}, |y| peak 2^{bits(figures['output_peak']):.2f},"
              f" SQNR {figures['sqnr_db']:.1f} dB, max error {figures['max_error']:.1f} LSB,"
              f" peak error {peak_error:.1e}, saturated bins {figures['saturated']}")
        worst_sqnr = min(worst_sqnr, figures["sqnr_db"])
        worst_peak_error = max(worst_peak_error, peak_error)
        stage_peak = max(stage_peak, figures["stage_peak"])
        output_peak = max(output_peak, figures["output_peak"])
    if worst_sqnr < MIN_PREAMBLE_SQNR_DB:
        failures.append(f"preamble SQNR {worst_sqnr:.1f} dB below {MIN_PREAMBLE_SQNR_DB} dB")
    if worst_peak_error > MAX_PEAK_ERROR:
        failures.append(f"preamble peak error {worst_peak_error:.1e}")

    # Largest bin 0 that 16-bit tones can give
    reference = reference_sequence(u)
    corner_i = np.where(reference.real >= 0, 32767, -32768)
    corner_q = np.where(reference.imag >= 0, 32767, -32768)
    figures = run(corner_i, corner_q, u, args.stage_shift)
    print(f"worst-case corner tones: |y| peak 2^{bits(figures['output_peak']):.2f},"
          f" largest intermediate 2^{bits(figures['stage_peak']):.2f}")
    stage_peak = max(stage_peak, figures["stage_peak"])
    output_peak = max(output_peak, figures["output_peak"])

    # Noise only
    trials = 64
    sqnr = []
    fixed_mean = 0.0
    exact_mean = 0.0
    for _ in range(trials):
        tones = args.noise_rms * (rng.standard_normal(model.TONES)
                                  + 1j * rng.standard_normal(model.TONES))
        figures = run(*quantize(tones), u, args.stage_shift)
        sqnr.append(figures["sqnr_db"])
        fixed_mean += figures["power"].mean()
        exact_mean += figures["exact_power"].mean()
        stage_peak = max(stage_peak, figures["stage_peak"])
    noise_sqnr = 10 * np.log10(np.mean(10 ** (np.array(sqnr) / 10)))
    power_error = fixed_mean / exact_mean - 1
    print(f"noise only ({trials} streams, {args.noise_rms:g} LSB rms per I and Q):"
          f" mean power {exact_mean / trials:.1f}, SQNR {noise_sqnr:.1f} dB,"
          f" mean power error {100 * power_error:+.2f} %")
    if noise_sqnr < MIN_NOISE_SQNR_DB:
        failures.append(f"noise SQNR {noise_sqnr:.1f} dB below {MIN_NOISE_SQNR_DB} dB")
    if abs(power_error) > MAX_NOISE_POWER_ERROR:
        failures.append(f"noise power error {100 * power_error:+.2f} %")

    # Word sizes
    print(f"largest value in the transform 2^{bits(stage_peak):.2f}"
          f" ({31 - bits(stage_peak):.2f} bits below the 32-bit limit),"
          f" output 2^{bits(output_peak):.2f} against the bound 2^23")
    if stage_peak >= WORD_LIMIT:
        failures.append("32-bit word overflow in the transform")
    if output_peak >= model.IQ_LIMIT:
        failures.append("output reaches the power clamp at 2^23")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
