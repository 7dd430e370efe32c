"""Bit-exact, slot-accurate reference model of the equalizer unit."""

TAPS = 24
FEEDBACK = 8
UNIT = 128
ONE = 1 << 15
ENERGY_MAX = (1 << 32) - 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def quantize(error):
    if error == 0:
        return 0
    exponent = min(abs(error).bit_length() - 1, 7)
    return (1 << exponent) if error > 0 else -(1 << exponent)


def slice_axis(y, mod):
    if mod == 0:
        return 4 if y >= 0 else -4
    if mod == 1:
        if y >= 512:
            return 6
        if y >= 0:
            return 2
        if y >= -512:
            return -2
        return -6
    return max(-7, min(7, 2 * (y >> 8) + 1))


def preamble_symbol(preamble_words, offset, m):
    index = (offset + m) % 4096
    word = preamble_words[index >> 4]
    bit = 2 * (index & 15)
    real = -4 if (word >> bit) & 1 else 4
    imag = -4 if (word >> (bit + 1)) & 1 else 4
    return real, imag


def slot_cycles(lanes):
    return -(-TAPS // lanes)


def run_burst(symbols, profile, preamble_words, main_tap, lanes=4):
    """Equalizes one burst. A short burst returns short=True with every other
    result empty or zero."""
    count = len(symbols)
    pre_length = profile["pre_length"]
    p = main_tap
    cycles_per_slot = slot_cycles(lanes)

    if count < pre_length + 1:
        return {"short": True, "energy": 0, "payload": 0, "w": [], "b": [],
                "decisions": [], "outputs": [], "cycles": 0,
                "decision_count": 0}

    # burst start
    w = [(0, 0)] * TAPS
    w[p] = (ONE, 0)
    b = [(0, 0)] * (FEEDBACK + 1)
    decided = [[None] * count, [None] * count]
    errors = {}
    decisions = []
    outputs = []
    energy = 0

    def symbol(index):
        # symbols of other passes count as zero
        if 0 <= index < count:
            return symbols[index]
        return (0, 0)

    def decision(q, index):
        if index < 0:
            return (0, 0)
        return decided[q][index]

    # The errors of outputs 2N - 2 and 2N - 1 would be applied after the last
    # slot, so they never reach the taps.
    for n in range(2 * count + p):
        o = n - p

        # filter and decision for output o, with taps holding errors up to o - 3
        if 0 <= o < 2 * count:
            q, m = divmod(o, count)
            acc_r = 0
            acc_i = 0
            for k in range(TAPS):
                xr, xi = symbol(m + p - k)
                wr, wi = w[k]
                acc_r += wr * xr - wi * xi
                acc_i += wr * xi + wi * xr
            for j in range(1, FEEDBACK + 1):
                ar, ai = decision(q, m - j)
                br, bi = b[j]
                acc_r -= UNIT * (br * ar - bi * ai)
                acc_i -= UNIT * (br * ai + bi * ar)
            y = (saturate((acc_r + (1 << 14)) >> 15, 16),
                 saturate((acc_i + (1 << 14)) >> 15, 16))
            if m < pre_length:
                a = preamble_symbol(preamble_words, profile["pre_offset"], m)
            else:
                a = (slice_axis(y[0], profile["mod"]), slice_axis(y[1], profile["mod"]))
            decided[q][m] = a
            e = (UNIT * a[0] - y[0], UNIT * a[1] - y[1])
            errors[o] = e
            outputs.append(y)
            decisions.append(a)
            if q == 1 and m >= pre_length:
                energy += min(abs(e[0]), 255) ** 2 + min(abs(e[1]), 255) ** 2
                energy = min(energy, ENERGY_MAX)

        # tap update with the error of output o - 2
        o2 = o - 2
        if 0 <= o2 < 2 * count:
            q2, m2 = divmod(o2, count)
            er, ei = (quantize(v) for v in errors[o2])
            shift = profile["train_shift"] if m2 < pre_length else profile["track_shift"]
            for k in range(TAPS):
                xr, xi = symbol(m2 + p - k)
                dr = round_shift(er * xr + ei * xi, shift)
                di = round_shift(ei * xr - er * xi, shift)
                w[k] = (saturate(w[k][0] + dr, 18), saturate(w[k][1] + di, 18))
            for j in range(1, FEEDBACK + 1):
                ar, ai = decision(q2, m2 - j)
                dr = round_shift(UNIT * (er * ar + ei * ai), shift)
                di = round_shift(UNIT * (ei * ar - er * ai), shift)
                b[j] = (saturate(b[j][0] - dr, 18), saturate(b[j][1] - di, 18))

    return {
        "short": False,
        "energy": energy,
        "payload": count - pre_length,
        "w": list(w),
        "b": list(b[1:]),
        "decisions": decisions,
        "outputs": outputs,
        "cycles": (2 * count - 1) * cycles_per_slot + 1,
        "decision_count": 2 * count,
    }


def _self_check():
    import math
    import random
    rng = random.Random(1)
    words = [rng.getrandbits(32) for _ in range(256)]
    profile = {"pre_offset": 100, "pre_length": 48, "mod": 0,
               "train_shift": 9, "track_shift": 11}
    count = 400
    symbols = []
    sent = []
    for m in range(count):
        if m < profile["pre_length"]:
            a = preamble_symbol(words, profile["pre_offset"], m)
        else:
            a = (rng.choice((-4, 4)), rng.choice((-4, 4)))
        sent.append(a)
        # flat channel with a gain of 0.8 and a little noise
        symbols.append((int(round(0.8 * UNIT * a[0])) + rng.randint(-8, 8),
                        int(round(0.8 * UNIT * a[1])) + rng.randint(-8, 8)))
    result = run_burst(symbols, profile, words, main_tap=4)
    main_r, main_i = result["w"][4]
    assert abs(main_r / ONE - 1.25) < 0.05 and abs(main_i / ONE) < 0.05, result["w"][4]
    assert result["decisions"][count:] == sent
    mer = 10 * math.log10(32 * 16384 * result["payload"] / max(result["energy"], 1))
    assert mer > 25, mer
    return mer


if __name__ == "__main__":
    print("flat channel QPSK converges, MER %.1f dB" % _self_check())
