"""Bit-exact model of the response unit (uqa_resp), with a floating-point reference."""

import math

BINS = 12
FF_TAPS = 24
FB_TAPS = 8

# Lifting rotation: coefficients with 11 fractional bits
LIFT_FRAC = 11

# CORDIC: two guard bits, 15 iterations, angle in 1/2^20 turn
CORDIC_GUARD = 2
CORDIC_STEPS = 15
ANGLE_BITS = 20

# Logarithm: 20 log10 in units of 2^-14 dB, 32 segments
LOG_FRAC = 14
LOG_SEGMENTS = 32
LOG_OCTAVE = 98642           # 20 log10(2) * 2^14, rounded

# Echo terms saturate to the tap format (18 bit)
ECHO_BITS = 18
ECHO_SCALE = 3               # c and w[p] enter the CORDIC multiplied by 8


def _lift_table():
    table = {}
    for r in range(-2, 4):
        theta = math.radians(15 * r)
        if r == 0:
            table[r] = (0, 0)
        else:
            a = round(-math.tan(theta / 2) * (1 << LIFT_FRAC))
            s = round(math.sin(theta) * (1 << LIFT_FRAC))
            table[r] = (a, s)
    return table


def _atan_table():
    return [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))
            for i in range(CORDIC_STEPS)]


def _log_tables():
    # Segment bases are raised by half the largest error of the interpolation
    # (chord below the curve, fraction truncated to 8 bits), which centres it.
    scale = (1 << LOG_FRAC) * 20 / math.log(10)
    exact = [scale * math.log(1 + i / LOG_SEGMENTS) for i in range(LOG_SEGMENTS + 1)]
    base = []
    slope = []
    for i in range(LOG_SEGMENTS):
        step = exact[i + 1] - exact[i]
        width = 1 / LOG_SEGMENTS
        x_peak = scale * width / step - 1      # where f' equals the chord slope
        x_off = x_peak - i / LOG_SEGMENTS
        error = scale * math.log(1 + x_peak) - (exact[i] + step * x_off / width)
        base.append(round(exact[i] + (error + step / 256) / 2))
        slope.append(round(exact[i + 1]) - round(exact[i]))
    return base, slope


LIFT = _lift_table()
ATAN = _atan_table()
LOG_BASE, LOG_SLOPE = _log_tables()


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _check(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value


def twiddle_split(n):
    """Split a rotation by 15 n degrees into j^q and a residual of 15 r degrees."""
    q = ((n + 2) // 6) % 4
    r = n - 6 * ((n + 2) // 6)
    return q, r


def rotate(x, y, n):
    """Multiply x + jy by exp(j 2 pi n / 24) on the lifting lane."""
    q, r = twiddle_split(n % 24)
    if q == 1:
        x, y = -y, x
    elif q == 2:
        x, y = -x, -y
    elif q == 3:
        x, y = y, -x
    a, s = LIFT[r]
    half = 1 << (LIFT_FRAC - 1)
    x1 = _check(((x << LIFT_FRAC) + a * y + half) >> LIFT_FRAC, 19)
    y1 = _check(((y << LIFT_FRAC) + s * x1 + half) >> LIFT_FRAC, 19)
    x2 = _check(((x1 << LIFT_FRAC) + a * y1 + half) >> LIFT_FRAC, 19)
    return x2, y1


def _round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cordic(x_in, y_in):
    """Vectoring CORDIC: (magnitude times gain, angle in 1/2^20 turn)."""
    x = x_in << CORDIC_GUARD
    y = y_in << CORDIC_GUARD
    z = 0
    if x < 0:
        x, y = ~x, ~y                  # half turn, one's complement
        z = 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_STEPS):
        dx = _round_shift(y, i)
        dy = _round_shift(x, i)
        if y >= 0:
            x, y = x + dx, y - dy
            z += ATAN[i]
        else:
            x, y = x - dx, y + dy
            z -= ATAN[i]
        _check(x, 26)
        _check(y, 26)
    return x, z & ((1 << ANGLE_BITS) - 1)


def log_db(m):
    """20 log10(m) in 2^-14 dB, with m = 0 read as m = 1."""
    assert 0 <= m < (1 << 25)
    exponent = max(m.bit_length() - 1, 0)
    norm = (m << (24 - exponent)) & ((1 << 24) - 1)
    index = norm >> 19
    frac = (norm >> 11) & 255
    return exponent * LOG_OCTAVE + LOG_BASE[index] + ((LOG_SLOPE[index] * frac + 128) >> 8)


def db_step(first, second):
    """Difference of two logs, rounded to 1/256 dB and saturated."""
    return sat((first - second + 32) >> 6, 16)


def bin_vectors(w, b, main_tap):
    """W[k] and D[k] as the lane's accumulator holds them."""
    result = []
    for k in range(BINS):
        step = 11 - 2 * k
        acc_re = 0
        acc_im = 0
        for m in range(FF_TAPS):
            xr, xi = rotate(w[m][0], w[m][1], step * (m - main_tap))
            acc_re += xr
            acc_im += xi
        wv = (_check(acc_re, 24), _check(acc_im, 24))
        acc_re = 1 << 15
        acc_im = 0
        for j in range(1, FB_TAPS + 1):
            xr, xi = rotate(b[j - 1][0], b[j - 1][1], step * j)
            acc_re += xr
            acc_im += xi
        dv = (_check(acc_re, 24), _check(acc_im, 24))
        result.append((wv, dv))
    return result


def echo_candidates(main_tap):
    """Delays in scan order: -1, +1, -2, +2, ... with their validity."""
    for mag in range(1, FF_TAPS):
        for d in (-mag, mag):
            valid = 0 <= main_tap + d < FF_TAPS or 1 <= d <= FB_TAPS
            yield d, valid


def echo_term(w, b, main_tap, d):
    """c[d] = b[d] w[p] - w[p + d], in tap units, saturated to 18 bits."""
    wp_re, wp_im = w[main_tap]
    if d != 0 and 0 <= main_tap + d < FF_TAPS:
        wv_re, wv_im = w[main_tap + d]
    else:
        wv_re, wv_im = 0, 0
    if 1 <= d <= FB_TAPS:
        bv_re, bv_im = b[d - 1]
    else:
        bv_re, bv_im = 0, 0
    half = 1 << 14
    acc_re = -(wv_re << 15) + half + bv_re * wp_re - bv_im * wp_im
    acc_im = -(wv_im << 15) + half + bv_re * wp_im + bv_im * wp_re
    return sat(acc_re >> 15, ECHO_BITS), sat(acc_im >> 15, ECHO_BITS)


def echo_search(w, b, main_tap):
    best_sq = 0
    best_d = 0
    for d, valid in echo_candidates(main_tap):
        if not valid:
            continue
        c_re, c_im = echo_term(w, b, main_tap, d)
        sq = c_re * c_re + c_im * c_im
        if sq > best_sq:
            best_sq = sq
            best_d = d
    return best_d


def run_response(w, b, main_tap):
    """Response of one tap snapshot in the record's units.

    w: 24 (re, im) ints, b: 8 (re, im) ints for b[1..8], main_tap: 0..23.
    Returns dict(amp, gd, phase, mr, echo).
    """
    w = [(int(re), int(im)) for re, im in w]
    b = [(int(re), int(im)) for re, im in b]
    main_tap = int(main_tap)
    assert len(w) == FF_TAPS and len(b) == FB_TAPS and 0 <= main_tap < FF_TAPS

    level = []
    phase = []
    for wv, dv in bin_vectors(w, b, main_tap):
        mag_w, ang_w = cordic(*wv)
        mag_d, ang_d = cordic(*dv)
        level.append(db_step(log_db(mag_w), log_db(mag_d)))
        turn = (ang_w - ang_d + 8) & ((1 << ANGLE_BITS) - 1)
        phase.append(turn >> 4)

    total = sum(level)
    mean = (total + 6 + 12 * 32768) // 12 - 32768
    amp = [sat(v - mean, 16) for v in level]

    gd = []
    for k in range(BINS):
        diff = wrap(phase[(k + 1) % BINS] - phase[(k - 1) % BINS], 16)
        gd.append((-3 * diff + 64) >> 7)

    echo = echo_search(w, b, main_tap)
    c_re, c_im = echo_term(w, b, main_tap, echo)
    wp_re, wp_im = w[main_tap]
    mag_c, _ = cordic(c_re << ECHO_SCALE, c_im << ECHO_SCALE)
    mag_p, _ = cordic(wp_re << ECHO_SCALE, wp_im << ECHO_SCALE)
    if wp_re == 0 and wp_im == 0:
        mr = 32767
    else:
        mr = db_step(log_db(mag_c), log_db(mag_p))

    return dict(amp=amp, gd=gd, phase=phase, mr=mr, echo=echo)


def reference_response(w, b, main_tap):
    """Floating-point response: amp and mr in dB, gd in symbols, phase in turns."""
    import numpy as np
    wc = np.array([complex(re, im) for re, im in w]) / 32768.0
    bc = np.array([complex(re, im) for re, im in b]) / 32768.0
    amp_db = []
    phase = []
    for k in range(BINS):
        f = (2 * k - 11) / 24.0
        wk = np.sum(wc * np.exp(-2j * np.pi * f * (np.arange(FF_TAPS) - main_tap)))
        dk = 1 + np.sum(bc * np.exp(-2j * np.pi * f * np.arange(1, FB_TAPS + 1)))
        amp_db.append(20 * np.log10(max(abs(wk), 1e-30) / max(abs(dk), 1e-30)))
        phase.append((np.angle(wk) - np.angle(dk)) / (2 * np.pi))
    amp_db = np.array(amp_db)
    amp_db -= amp_db.mean()
    phase = np.mod(np.array(phase), 1.0)
    gd = []
    for k in range(BINS):
        diff = phase[(k + 1) % BINS] - phase[(k - 1) % BINS]
        diff = (diff + 0.5) % 1.0 - 0.5
        gd.append(-diff * 6)
    wp = wc[main_tap]
    best = 0.0
    best_d = 0
    for d, valid in echo_candidates(main_tap):
        if not valid:
            continue
        bd = bc[d - 1] if 1 <= d <= FB_TAPS else 0
        wd = wc[main_tap + d] if 0 <= main_tap + d < FF_TAPS else 0
        value = abs(bd * wp - wd) ** 2
        if value > best:
            best = value
            best_d = d
    if abs(wp) == 0:
        mr = math.inf
    elif best == 0:
        mr = -math.inf
    else:
        mr = 10 * math.log10(best / abs(wp) ** 2)
    return dict(amp=list(amp_db), gd=gd, phase=list(phase), mr=mr, echo=best_d)
