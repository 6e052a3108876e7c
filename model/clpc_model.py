"""Bit-accurate reference model of the CLPC measurement and gain update."""

import cmath
import math
import random
from dataclasses import dataclass

import numpy as np

LAGS = 256
WINDOW = 1024
RING = 2048
SLOT_CYCLES = 40960
OFFSET_MIN = 1400
LAG_BASE_MIN = 2
LAG_BASE_MAX = 767
QUOTIENT_MAX = 2**32 - 1
CORDIC_STEPS = 16
CORDIC_GAIN_Q14 = 26981
SCALE_SIXTH_Q16 = 10923
STEP_MAX = 63


# Configuration registers at reset
@dataclass
class Config:
    lag_base: int = 2
    fb_shift: int = 0
    ref_shift: int = 6
    peak_threshold: int = 0x100
    energy_floor: int = 0x100
    target_gain: int = 0x100
    gain_step_limit: int = 0x200
    gain_min: int = 0x400
    gain_max: int = 0xF000
    rf_low: int = 0x800
    rf_high: int = 0x2000


# Integer helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def divide(dividend, divisor):
    assert divisor > 0, "divider started with a zero divisor"
    assert 0 <= dividend < 2**64 and divisor < 2**40
    return min(dividend // divisor, QUOTIENT_MAX)


def ring_sample(x, k):
    """x holds x[-1024..1023] at list index k + 1024."""
    assert -RING // 2 <= k < RING // 2, "tap outside the reference ring"
    return x[k + RING // 2]


# Register clamps and cycle counts

def passes(lanes):
    return -(-LAGS // lanes)


def search_cycles(lanes):
    return passes(lanes) * (1023 + lanes)


def t_max(lanes):
    return 2048 + search_cycles(lanes) + 1536


def offset_max(lanes):
    return SLOT_CYCLES - t_max(lanes) - 256


def clamp_capture_offset(write_data, lanes):
    return max(OFFSET_MIN, min(offset_max(lanes), write_data & 0xFFFF))


def clamp_lag_base(write_data):
    return max(LAG_BASE_MIN, min(LAG_BASE_MAX, write_data & 0x7FF))


# Quantizers

def quantize(samples, shift):
    return [(sat(i >> shift, 6), sat(q >> shift, 6)) for i, q in samples]


# Correlation

def correlate(yq, xq, lag_base):
    """All 256 lags at once, as a plain sum over the window."""
    y_i = np.array([s[0] for s in yq], dtype=np.int64)
    y_q = np.array([s[1] for s in yq], dtype=np.int64)
    x_i = np.array([s[0] for s in xq], dtype=np.int64)
    x_q = np.array([s[1] for s in xq], dtype=np.int64)

    lags = lag_base + np.arange(LAGS)
    index = np.arange(WINDOW)[None, :] - lags[:, None] + RING // 2
    assert index.min() >= 0 and index.max() < RING
    a_i = x_i[index]
    a_q = x_q[index]

    c_re = (y_i * a_i + y_q * a_q).sum(axis=1)
    c_im = (y_q * a_i - y_i * a_q).sum(axis=1)
    return [int(v) for v in c_re], [int(v) for v in c_im]


def correlate_passes(yq, xq, lag_base, lanes):
    """The same sums as the lanes form them, one pass of LANES lags at a time.

    Lane 0 takes the newest reference word and lane k the one k cycles older.
    A pass shifts LANES - 1 words in with accumulation off, then accumulates
    1,024 products in every lane. The reference read address wraps around the
    ring, which only matters for the lags past 255 that are thrown away.
    """
    c_re = []
    c_im = []
    for p in range(passes(lanes)):
        first_lag = lag_base + p * lanes
        line = [(0, 0)] * lanes
        acc_re = [0] * lanes
        acc_im = [0] * lanes

        for cycle in range(1023 + lanes):
            read = cycle - (lanes - 1) - first_lag
            word = xq[(read + RING // 2) % RING]
            line = [word] + line[:-1]

            n = cycle - (lanes - 1)
            if n < 0:
                continue
            fb_i, fb_q = yq[n]
            for k in range(lanes):
                ref_i, ref_q = line[k]
                acc_re[k] += fb_i * ref_i + fb_q * ref_q
                acc_im[k] += fb_q * ref_i - fb_i * ref_q

        c_re += acc_re
        c_im += acc_im
    return c_re[:LAGS], c_im[:LAGS]


# Peak search

def magnitudes(c_re, c_im):
    result = []
    for re, im in zip(c_re, c_im):
        c_i = re >> 7
        c_q = im >> 7
        assert -2**15 <= c_i < 2**15 and -2**15 <= c_q < 2**15
        result.append(c_i * c_i + c_q * c_q)
    return result


def peak_search(m):
    j_pk = 0
    for j in range(1, len(m)):
        if m[j] > m[j_pk]:
            j_pk = j
    left = m[j_pk - 1] if j_pk > 0 else None
    right = m[j_pk + 1] if j_pk < len(m) - 1 else None
    return j_pk, m[j_pk], left, right


# Refinement

def refine(p, left, right):
    """Fractional delay in 1/64 sample. The first maximum gives den >= 1."""
    den = 2 * p - left - right
    assert den > 0
    magnitude = divide(32 * abs(right - left), den)
    return magnitude if right >= left else -magnitude


# Farrow interpolation

def farrow_point(a, b, c, e, t):
    k3 = -a + 3 * b - 3 * c + e
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - e
    k0 = 6 * b

    h = k3
    h = ((h * t) >> 6) + k2
    h = ((h * t) >> 6) + k1
    h = ((h * t) >> 6) + k0
    return sat((h * SCALE_SIXTH_Q16 + 32768) >> 16, 16)


def farrow_sample(x, n, delay):
    q = 64 * n - delay
    m = q >> 6
    t = q - 64 * m
    taps = [ring_sample(x, m + k) for k in (-1, 0, 1, 2)]
    z_i = farrow_point(*(tap[0] for tap in taps), t)
    z_q = farrow_point(*(tap[1] for tap in taps), t)
    return z_i, z_q


def farrow(x, delay):
    return [farrow_sample(x, n, delay) for n in range(WINDOW)]


# Least squares

def least_squares(y, z):
    num_re = 0
    num_im = 0
    den = 0
    for (y_i, y_q), (z_i, z_q) in zip(y, z):
        num_re += y_i * z_i + y_q * z_q
        num_im += y_q * z_i - y_i * z_q
        den += z_i * z_i + z_q * z_q
    assert -2**39 <= num_re < 2**39 and -2**39 <= num_im < 2**39
    assert den < 2**42
    return num_re, num_im, den


# Gain

def cordic_magnitude(u, v):
    x = abs(u)
    y = v
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return x


def gain_ratio(target_gain, energy, mag):
    n = (target_gain * energy * CORDIC_GAIN_Q14) >> 14
    return divide(n, mag)


def update_gain(gain_old, step_old, ratio, config):
    gain = (gain_old * ratio) >> 12

    gain = min(gain, gain_old + config.gain_step_limit)
    gain = max(gain, gain_old - config.gain_step_limit, 0)

    step = step_old
    if gain > config.rf_high and step_old < STEP_MAX:
        step = step_old + 1
        gain >>= 1
    elif gain < config.rf_low and step_old > 0:
        step = step_old - 1
        gain <<= 1

    # GAIN_MAX is applied last, so it wins if the limits cross
    gain = min(max(gain, config.gain_min), config.gain_max)
    return gain, step


# One measurement

RESULT_KEYS = (
    "j_pk", "P", "L", "R", "f", "D", "NUM_re", "NUM_im", "DEN", "ENERGY",
    "MAG", "RATIO", "gain", "step", "cause",
)


def measure(x, y, config, gain_old, step_old):
    """Run one measurement. x is x[-1024..1023] as 2,048 (i, q) pairs at
    index k + 1024, and y is y[0..1023]. Results not reached are None, and
    cause is the ABANDON_CAUSE bit number or None."""
    result = dict.fromkeys(RESULT_KEYS)

    yq = quantize(y, config.fb_shift)
    xq = quantize(x, config.ref_shift)
    c_re, c_im = correlate(yq, xq, config.lag_base)
    m = magnitudes(c_re, c_im)
    result["M"] = m

    j_pk, p, left, right = peak_search(m)
    result.update(j_pk=j_pk, P=p, L=left, R=right)
    if p < config.peak_threshold:
        result["cause"] = 4
        return result
    if j_pk == 0 or j_pk == LAGS - 1:
        result["cause"] = 5
        return result

    f = refine(p, left, right)
    delay = 64 * (config.lag_base + j_pk) + f
    result.update(f=f, D=delay)

    z = farrow(x, delay)
    num_re, num_im, den = least_squares(y, z)
    energy = den >> 10
    result.update(NUM_re=num_re, NUM_im=num_im, DEN=den, ENERGY=energy)
    if energy < config.energy_floor:
        result["cause"] = 7
        return result

    mag = cordic_magnitude(num_re >> 10, num_im >> 10)
    result["MAG"] = mag
    if mag == 0:
        result["cause"] = 8
        return result

    ratio = gain_ratio(config.target_gain, energy, mag)
    gain, step = update_gain(gain_old, step_old, ratio, config)
    result.update(RATIO=ratio, gain=gain, step=step)
    return result


# Test signals

class Multitone:
    """A complex sum of equal tones at random frequencies and phases. It is
    defined at any time, so a fractional delay of it is exact."""

    def __init__(self, seed, tones=48, bandwidth=0.075, rms=4000.0):
        rng = random.Random(seed)
        self.freqs = np.array([rng.uniform(-bandwidth, bandwidth) for _ in range(tones)])
        self.phases = np.array([rng.uniform(0.0, 2 * math.pi) for _ in range(tones)])
        self.amplitude = rms * math.sqrt(2.0 / tones)

    def values(self, times):
        angle = 2 * math.pi * np.outer(times, self.freqs) + self.phases
        return self.amplitude * np.exp(1j * angle).sum(axis=1)


def to_samples(values, bits):
    return [(sat(round(v.real), bits), sat(round(v.imag), bits)) for v in values]


def reference_window(signal, start=0.0):
    times = start + np.arange(-RING // 2, RING // 2)
    return to_samples(signal.values(times), 16)


def feedback_window(signal, gain, delay, start=0.0, noise=0.0, rng=None):
    """y[n] = gain * x(n - delay) plus Gaussian noise, quantized to 12 bits."""
    values = gain * signal.values(start + np.arange(WINDOW) - delay)
    if noise:
        values = values + np.array([complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
                                    for _ in range(WINDOW)])
    return to_samples(values, 12)


# Closed loop over slots

def measurement_cycles(lanes):
    """Cycles from capture start to shadow write."""
    return 1370 + search_cycles(lanes) + 40 + 1040 + 60


def run_loop(slots=24, offset=None, lanes=16, from_readback=True, droop_slot=4,
             droop_db=1.0, delay=37.4, seed=5):
    """Loop gain in force at each slot's capture, in dB from the target.

    The radio sends ref * G / 4096 * 2^step through a path of gain 1/16,
    which drops by droop_db from droop_slot on. Every slot is measured, even
    when the last result is still being computed, so a result that lands
    after the next strobe is loaded a slot late. With from_readback false
    the update scales the shadow as it stands when the gain step runs.
    """
    if offset is None:
        offset = offset_max(lanes)
    config = Config(lag_base=2, fb_shift=4, ref_shift=8, peak_threshold=0x100,
                    energy_floor=0x100)
    target = config.target_gain / 4096
    signal = Multitone(seed)
    rng = random.Random(seed)

    in_force = (0x1000, 0)
    shadow = (0x1000, 0)
    pending = False
    events = []
    for k in range(slots):
        events.append((k * SLOT_CYCLES, 0, "strobe", k))
        events.append((k * SLOT_CYCLES + offset, 1, "capture", k))
    captured = {}
    trace = []

    while events:
        events.sort()
        time, _, kind, k = events.pop(0)

        if kind == "strobe":
            if pending:
                in_force = shadow
                pending = False

        elif kind == "capture":
            gain_word, step = in_force
            path = 1 / 16 * 10 ** (-droop_db / 20 if k >= droop_slot else 0)
            loop_gain = path * gain_word / 4096 * 2**step
            trace.append(20 * math.log10(loop_gain / target))

            start = k * 3000.0
            x = reference_window(signal, start)
            y = feedback_window(signal, loop_gain * cmath.exp(0.6j), delay, start,
                                noise=1.0, rng=rng)
            captured[k] = (x, y, in_force)
            events.append((time + measurement_cycles(lanes), 2, "write", k))

        elif kind == "write":
            x, y, readback = captured.pop(k)
            gain_old, step_old = readback if from_readback else shadow
            result = measure(x, y, config, gain_old, step_old)
            if result["cause"] is None:
                shadow = (result["gain"], result["step"])
                pending = True

    return trace
