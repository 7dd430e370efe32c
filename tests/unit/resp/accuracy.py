#!/usr/bin/env python3
"""Accuracy of the bit-exact response model against floating point.

Prints, for a few named channels and for random equalizer snapshots, the
largest and the RMS error of each result in its own LSB. Usage: accuracy.py [COUNT]
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import resp  # noqa: E402

ONE = 1 << 15


def fixed(value):
    return (int(round(value.real * ONE)), int(round(value.imag * ONE)))


def inverse_taps(channel, main_tap):
    """Feed-forward taps of the truncated inverse of a causal channel."""
    w = [0j] * resp.FF_TAPS
    inverse = [0j] * resp.FF_TAPS
    inverse[0] = 1 / channel[0]
    for n in range(1, resp.FF_TAPS):
        total = sum(channel[i] * inverse[n - i] for i in range(1, min(n, len(channel) - 1) + 1))
        inverse[n] = -total / channel[0]
    for n in range(resp.FF_TAPS - main_tap):
        w[main_tap + n] = inverse[n]
    return [fixed(v) for v in w]


def feedback_taps(channel):
    b = [0j] * resp.FB_TAPS
    for j in range(1, min(len(channel), resp.FB_TAPS + 1)):
        b[j - 1] = channel[j] / channel[0]
    return [fixed(v) for v in b]


def unit_main(main_tap, gain=1.0):
    w = [(0, 0)] * resp.FF_TAPS
    w[main_tap] = fixed(gain)
    return w


def named_channels():
    zero_b = [(0, 0)] * resp.FB_TAPS
    echo = [1, 0, 0.1]
    split_w = unit_main(6)
    split_w[8] = fixed(-0.05)
    split_b = list(zero_b)
    split_b[1] = fixed(0.05)
    split_b[3] = fixed(-0.005)
    two = [1, 0, 0, 0.2 * complex(math.cos(1), math.sin(1)), 0, 0, 0, -0.05]
    return [
        ("flat, p = 6", unit_main(6), zero_b, 6),
        ("1 + 0.1 z^-2, w only", inverse_taps(echo, 6), zero_b, 6),
        ("1 + 0.1 z^-2, b only", unit_main(6), feedback_taps(echo), 6),
        ("1 + 0.1 z^-2, split", split_w, split_b, 6),
        ("two echoes, w only", inverse_taps(two, 4), zero_b, 4),
        ("two echoes, b only", unit_main(4), feedback_taps(two), 4),
        ("two echoes, b only, w[p] 0.5", unit_main(8, 0.5 * complex(math.cos(math.pi / 6), math.sin(math.pi / 6))),
         feedback_taps(two), 8),
    ]


def random_snapshot(rng):
    main_tap = rng.randrange(4, 12)
    spread = rng.choice([100, 400, 1000])
    w = [(int(rng.gauss(0, spread)), int(rng.gauss(0, spread))) for _ in range(resp.FF_TAPS)]
    angle = rng.uniform(-math.pi, math.pi)
    gain = rng.uniform(0.5, 1.5)
    w[main_tap] = fixed(gain * complex(math.cos(angle), math.sin(angle)))
    b = [(int(rng.gauss(0, spread)), int(rng.gauss(0, spread))) for _ in range(resp.FB_TAPS)]
    return w, b, main_tap


def errors(w, b, main_tap):
    got = resp.run_response(w, b, main_tap)
    ref = resp.reference_response(w, b, main_tap)
    amp = [g - r * 256 for g, r in zip(got["amp"], ref["amp"])]
    gd = [g - r * 256 for g, r in zip(got["gd"], ref["gd"])]
    phase = [((g - r * 65536) + 32768) % 65536 - 32768 for g, r in zip(got["phase"], ref["phase"])]
    if math.isfinite(ref["mr"]):
        mr = [got["mr"] - ref["mr"] * 256]
    else:
        mr = []
    return amp, gd, phase, mr, got["echo"] == ref["echo"], got, ref


def summary(values):
    if not values:
        return "-", "-"
    peak = max(abs(v) for v in values)
    rms = math.sqrt(sum(v * v for v in values) / len(values))
    return f"{peak:.2f}", f"{rms:.2f}"


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 500
    print(f"{'channel':30s} {'amp':>6s} {'gd':>6s} {'phase':>6s} {'mr':>6s}  mr dB   echo")
    for name, w, b, main_tap in named_channels():
        amp, gd, phase, mr, same, got, ref = errors(w, b, main_tap)
        print(f"{name:30s} {summary(amp)[0]:>6s} {summary(gd)[0]:>6s} {summary(phase)[0]:>6s} "
              f"{summary(mr)[0]:>6s}  {got['mr'] / 256:6.2f}  {got['echo']:+d}{'' if same else ' (differs)'}")
    rng = random.Random(5)
    totals = [[], [], [], []]
    differ = 0
    for _ in range(count):
        amp, gd, phase, mr, same, _, _ = errors(*random_snapshot(rng))
        for total, part in zip(totals, (amp, gd, phase, mr)):
            total.extend(part)
        differ += 0 if same else 1
    peaks = [summary(t) for t in totals]
    print(f"{f'random, {count} snapshots, peak':30s} " + " ".join(f"{p[0]:>6s}" for p in peaks))
    print(f"{f'random, {count} snapshots, RMS':30s} " + " ".join(f"{p[1]:>6s}" for p in peaks))
    print(f"echo delay differs from floating point in {differ} of {count}")


if __name__ == "__main__":
    main()
