#!/usr/bin/env python3
"""Generate one coefficient bank of the feedback processor as register values."""

import argparse
import math
import sys

import numpy as np

LANES = 16
EQ_TAPS = 8
EQ_MAIN_TAP = 2
PHASES = 4
INTERP_TAPS = 24
INTERP_CENTRE = 11
BUCKETS = 1000
Q16 = 1 << 16
TAP_MAX = (1 << 17) - 1
TAP_MIN = -(1 << 17)


def quantize(values, name):
    taps = np.round(np.asarray(values) * Q16).astype(np.int64)
    if taps.max() > TAP_MAX or taps.min() < TAP_MIN:
        sys.exit(f"coefficients.py: {name} does not fit Q2.16 (range {taps.min()} to {taps.max()})")
    return taps


def filter_taps(tune, gain, phase_deg):
    # Minimum-norm taps (least white-noise gain) with H(1) = 0 and
    # H(exp(j 2 pi tune)) = gain * exp(j phase), H(z) = sum h[k] z^-k.
    omega = 2 * math.pi * tune
    k = np.arange(LANES)
    rows = np.vstack([np.ones(LANES), np.cos(omega * k), -np.sin(omega * k)])
    phase = math.radians(phase_deg)
    target = np.array([0.0, gain * math.cos(phase), gain * math.sin(phase)])
    h = rows.T @ np.linalg.solve(rows @ rows.T, target)
    taps = quantize(h, "filter taps")

    # put the rounding residue on the largest tap so the DC gain is exactly 0
    taps[np.argmax(np.abs(taps))] -= taps.sum()
    return taps


def filter_response(taps, tune):
    k = np.arange(LANES)
    return np.sum(taps / Q16 * np.exp(-2j * math.pi * tune * k))


def kicker_samples(fill_time, decay_time, offset, detune_deg, length):
    t = np.arange(length) + offset
    shape = np.exp(-t / decay_time) - np.exp(-t / fill_time)
    response = shape * np.exp(1j * math.radians(detune_deg) * np.arange(length))
    peak = int(np.argmax(np.abs(response)))
    return response / response[peak], peak


def kicker_response(fill_time, leakage, offset, detune_deg, length):
    # Find the decay time that gives the stated leakage after the peak. The
    # peak can move to a later bucket as the decay grows, so the search walks
    # a grid for the first bracket with one peak position and bisects inside it.
    def leak(decay):
        g, peak = kicker_samples(fill_time, decay, offset, detune_deg, length)
        return abs(g[peak + 1]), peak

    grid = fill_time * np.geomspace(1.001, 200.0, 2000)
    for low, high in zip(grid[:-1], grid[1:]):
        (leak_low, peak_low), (leak_high, peak_high) = leak(low), leak(high)
        if peak_low == peak_high and leak_low <= leakage <= leak_high:
            break
    else:
        sys.exit(f"coefficients.py: leakage {leakage} is not reachable with fill time "
                 f"{fill_time} and offset {offset}")

    for _ in range(60):
        middle = 0.5 * (low + high)
        if leak(middle)[0] < leakage:
            low = middle
        else:
            high = middle
    decay = 0.5 * (low + high)
    g, peak = kicker_samples(fill_time, decay, offset, detune_deg, length)
    return g, peak, decay


def equalizer_taps(g, peak):
    # Least-squares inverse: (g * q)[n] close to a unit impulse at n = 2 + peak.
    rows = len(g) + EQ_TAPS - 1
    matrix = np.zeros((rows, EQ_TAPS), dtype=complex)
    for k in range(EQ_TAPS):
        matrix[k:k + len(g), k] = g
    target = np.zeros(rows, dtype=complex)
    target[EQ_MAIN_TAP + peak] = 1.0
    q, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return quantize(q.real, "equalizer real taps"), quantize(q.imag, "equalizer imaginary taps"), matrix


def interpolation_taps(beta):
    n = np.arange(INTERP_TAPS - 1)
    offset = n - INTERP_CENTRE
    p = np.sinc(offset / PHASES) * np.kaiser(INTERP_TAPS - 1, beta)
    p = np.append(p, 0.0)

    # unity DC gain per phase, phases 0 and 2 are mirror images
    for phase in range(PHASES):
        p[phase::PHASES] /= p[phase::PHASES].sum()
    taps = np.round(p * Q16).astype(np.int64)

    # mirror the first half and put the residue on the taps next to the centre
    for index in range(INTERP_CENTRE):
        taps[2 * INTERP_CENTRE - index] = taps[index]
    taps[INTERP_TAPS - 1] = 0
    half = Q16 // 2 - (taps[1] + taps[5] + taps[9])
    taps[9] += half
    taps[13] += half
    residue = Q16 - taps[0::PHASES].sum()
    taps[12] += residue
    taps[10] += residue
    return taps


def corner_bank():
    filter_bank = np.array([TAP_MAX] * 8 + [TAP_MIN] * 8)
    eq_real = np.array([TAP_MAX, TAP_MIN] * 4)
    eq_imag = np.array([TAP_MIN, TAP_MAX] * 4)
    interp = np.array([TAP_MAX] * (INTERP_TAPS - 1) + [TAP_MIN])
    return filter_bank, eq_real, eq_imag, interp, 32767, 999, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tune", type=float, default=0.01, help="synchrotron tune per turn")
    parser.add_argument("--filter-gain", type=float, default=1.0, help="filter gain at the tune")
    parser.add_argument("--filter-phase", type=float, default=-90.0,
                        help="filter phase at the tune in degrees")
    parser.add_argument("--fill-time", type=float, default=0.5,
                        help="kicker fill time constant in buckets")
    parser.add_argument("--leakage", type=float, default=0.4,
                        help="kick on the next bunch relative to the peak kick")
    parser.add_argument("--kicker-offset", type=float, default=0.1,
                        help="bunch arrival after the start of its drive in buckets")
    parser.add_argument("--kicker-detune", type=float, default=10.0,
                        help="kicker phase slope in degrees per bucket")
    parser.add_argument("--kicker-length", type=int, default=32,
                        help="buckets of kicker response in the fit")
    parser.add_argument("--window-beta", type=float, default=5.0,
                        help="Kaiser window of the interpolation prototype")
    parser.add_argument("--fe-gain", type=int, default=1024, help="front-end gain, Q6.10")
    parser.add_argument("--gate-first", type=int, default=0)
    parser.add_argument("--gate-last", type=int, default=BUCKETS - 1)
    parser.add_argument("--corners", action="store_true",
                        help="write the full-scale corner set instead of a design")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not -32768 <= args.fe_gain <= 32767:
        sys.exit("coefficients.py: front-end gain outside 16 bits")
    if not (0 <= args.gate_first < BUCKETS and 0 <= args.gate_last < BUCKETS):
        sys.exit("coefficients.py: gate outside 0 to 999")

    header = ["Generated by tools/coefficients.py, do not edit."]
    if args.corners:
        taps, eq_real, eq_imag, interp, fe_gain, gate_first, gate_last = corner_bank()
        header += [
            "Command: tools/coefficients.py --corners",
            "Full-scale corners for saturation tests: filter taps +max then -min,",
            "equalizer real +max/-min alternating and imaginary the opposite,",
            "prototype +max with p[23] at -min, front-end gain +max, gate wrapping 999 to 0.",
        ]
    else:
        taps = filter_taps(args.tune, args.filter_gain, args.filter_phase)
        response = filter_response(taps, args.tune)
        g, peak, decay = kicker_response(args.fill_time, args.leakage, args.kicker_offset,
                                         args.kicker_detune, args.kicker_length)
        eq_real, eq_imag, matrix = equalizer_taps(g, peak)
        combined = matrix @ ((eq_real + 1j * eq_imag) / Q16)
        main_value = combined[EQ_MAIN_TAP + peak]
        combined[EQ_MAIN_TAP + peak] = 0
        interp = interpolation_taps(args.window_beta)
        fe_gain, gate_first, gate_last = args.fe_gain, args.gate_first, args.gate_last
        header += [
            "Command: tools/coefficients.py " + " ".join(
                f"--{name.replace('_', '-')} {value}" for name, value in vars(args).items()
                if name not in ("output", "corners")),
            "Filter: minimum-norm 16-tap FIR on turn history, f[t] = sum h[k] e[t-k],",
            "  with H(1) = 0 and H(exp(j 2 pi tune)) = gain exp(j phase).",
            f"  Quantized: DC gain {taps.sum()}, |H| {abs(response):.4f}, "
            f"phase {math.degrees(np.angle(response)):.2f} deg at the tune.",
            "Kicker: g[n] = (exp(-t/decay) - exp(-t/fill)) exp(j detune n), t = n + offset,",
            f"  normalized to its peak at n = {peak}, decay {decay:.4f} buckets, "
            f"|g[peak + 1]| {abs(g[peak + 1]):.4f}.",
            "Equalizer: least-squares inverse of g over 8 taps, target a unit impulse at",
            f"  n = {EQ_MAIN_TAP} + {peak}. Quantized: main {abs(main_value):.4f}, "
            f"largest residual {np.abs(combined).max():.4f}.",
            "Interpolation: p[n] = sinc((n - 11) / 4) kaiser(n; 23, beta) for n = 0 to 22,",
            "  p[23] = 0, each phase scaled to unity DC gain, symmetric about p[11].",
        ]

    header += [
        "Format: one bank in register order, word index 0x00 to 0x3a, one signed decimal",
        "register value a line (taps Q2.16, front-end gain Q6.10, gates in buckets).",
    ]

    words = []
    words += [(int(v), f"h[{i}]") for i, v in enumerate(taps)]
    words += [(int(v), f"qr[{i}]") for i, v in enumerate(eq_real)]
    words += [(int(v), f"qi[{i}]") for i, v in enumerate(eq_imag)]
    words += [(int(v), f"p[{i}]") for i, v in enumerate(interp)]
    words += [(int(fe_gain), "front-end gain"), (int(gate_first), "gate_first"),
              (int(gate_last), "gate_last")]
    assert len(words) == 0x3b

    with open(args.output, "w", encoding="ascii") as out:
        for line in header:
            out.write(f"# {line}\n")
        for value, name in words:
            out.write(f"{value:<8d} # {name}\n")


if __name__ == "__main__":
    main()
