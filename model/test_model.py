import cmath
import math
import os
import random
import sys
from fractions import Fraction

import pytest

import clpc_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def random_window(rng, length, low=-32, high=31):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(length)]


# Correlation

@pytest.mark.parametrize("lanes, lag_base", [(16, 2), (16, 767), (12, 300)])
def test_passes_equal_direct_sum(lanes, lag_base):
    rng = random.Random(lanes * 1000 + lag_base)
    xq = random_window(rng, model.RING)
    yq = random_window(rng, model.WINDOW)
    assert model.correlate_passes(yq, xq, lag_base, lanes) == model.correlate(yq, xq, lag_base)


def test_correlation_of_a_delayed_copy():
    rng = random.Random(3)
    xq = random_window(rng, model.RING)
    lag = 2 + 77
    yq = [xq[n - lag + model.RING // 2] for n in range(model.WINDOW)]
    c_re, c_im = model.correlate(yq, xq, 2)
    assert c_re[77] == sum(i * i + q * q for i, q in yq)
    assert c_im[77] == 0
    assert max(range(model.LAGS), key=lambda j: c_re[j]) == 77


def test_peak_search_takes_first_maximum():
    m = [0] * model.LAGS
    m[40] = m[41] = m[90] = 500
    m[39] = 7
    m[42] = 9
    assert model.peak_search(m) == (40, 500, 7, 500)


def test_quantizer_floors_and_saturates():
    samples = [(32767, -32768), (-1, 1), (100, -100), (-2048, 2047)]
    assert model.quantize(samples, 0) == [(31, -32), (-1, 1), (31, -32), (-32, 31)]
    assert model.quantize(samples, 15) == [(0, -1), (-1, 0), (0, -1), (-1, 0)]
    assert model.quantize(samples, 2) == [(31, -32), (-1, 0), (25, -25), (-32, 31)]


# Farrow interpolation

def test_farrow_at_t_zero_returns_centre_tap():
    rng = random.Random(5)
    for b in list(range(-32768, 32768, 97)) + [-32768, -16385, -16384, 16383, 16384, 32767]:
        a, c, e = (rng.randint(-32768, 32767) for _ in range(3))
        z = model.farrow_point(a, b, c, e, 0)
        # 6 * 10923 is 65538, so the output is one high for b of 16384 and
        # above, one low below -16384, and clipped at 32767
        if -16384 <= b < 16384:
            assert z == b
        else:
            assert abs(z - b) <= 1


def test_farrow_sample_on_whole_delay():
    rng = random.Random(6)
    x = random_window(rng, model.RING, -16000, 16000)
    for n in (0, 511, 1023):
        assert model.farrow_sample(x, n, 64 * 300) == x[n - 300 + model.RING // 2]


def lagrange(points, t):
    total = Fraction(0)
    for k, value in zip((-1, 0, 1, 2), points):
        weight = Fraction(1)
        for other in (-1, 0, 1, 2):
            if other != k:
                weight *= Fraction(t - other) / (k - other)
        total += weight * value
    return total


def within_rounding(z, exact):
    # Floors and the final rounding lose up to one LSB, and 10923 / 65536
    # is 3.05e-5 above 1/6
    return abs(z - exact) <= 1 + Fraction(31, 10**6) * abs(exact)


def test_farrow_interpolates_a_cubic():
    rng = random.Random(7)
    for _ in range(100):
        coefficients = [rng.randint(-2000, 2000) for _ in range(4)]

        def cubic(t):
            return sum(c * Fraction(t) ** power for power, c in enumerate(coefficients))

        taps = [int(cubic(k)) for k in (-1, 0, 1, 2)]
        for t in range(64):
            assert within_rounding(model.farrow_point(*taps, t), cubic(Fraction(t, 64)))


def test_farrow_matches_lagrange_on_random_taps():
    rng = random.Random(8)
    for _ in range(200):
        taps = [rng.randint(-16000, 16000) for _ in range(4)]
        for t in range(64):
            assert within_rounding(model.farrow_point(*taps, t), lagrange(taps, Fraction(t, 64)))


# Refinement

@pytest.mark.parametrize("offset", list(range(-32, 33)))
def test_refine_on_exact_parabola(offset):
    delta = Fraction(offset, 64)
    height = 10**9
    curvature = 4096 * 37

    def parabola(j):
        value = height - curvature * (j - delta) ** 2
        assert value.denominator == 1
        return int(value)

    assert model.refine(parabola(0), parabola(-1), parabola(1)) == offset


def test_refine_rounds_toward_zero():
    assert model.refine(100, 40, 61) == 6
    assert model.refine(100, 61, 40) == -6
    assert model.refine(100, 50, 50) == 0


# Magnitude

def test_cordic_magnitude():
    rng = random.Random(9)
    points = [(2**27, 0), (-2**27, 0), (0, 2**27), (0, -2**27), (2**20, -2**20)]
    points += [(rng.randint(-2**27, 2**27), rng.randint(-2**27, 2**27)) for _ in range(300)]
    for u, v in points:
        size = math.hypot(u, v)
        if size < 2**20:
            continue
        assert abs(model.cordic_magnitude(u, v) / (1.64676 * size) - 1) < 1e-4


# Least squares and gain

def test_least_squares_of_a_scaled_copy():
    rng = random.Random(10)
    gain = complex(3, -2) / 8
    z = [(8 * rng.randint(-2000, 2000), 8 * rng.randint(-2000, 2000)) for _ in range(model.WINDOW)]
    y = []
    for z_i, z_q in z:
        value = gain * complex(z_i, z_q)
        y.append((int(value.real), int(value.imag)))
    num_re, num_im, den = model.least_squares(y, z)
    assert complex(num_re, num_im) == gain * den


def test_measured_ratio_matches_loop_gain():
    signal = model.Multitone(12)
    x = model.reference_window(signal)
    loop_gain = 0.05 * cmath.exp(-1.1j)
    y = model.feedback_window(signal, loop_gain, 2 + 140.25)
    config = model.Config(lag_base=2, fb_shift=4, ref_shift=8)
    result = model.measure(x, y, config, 0x1000, 0)
    assert result["cause"] is None
    assert result["j_pk"] == 140
    assert abs(result["RATIO"] / (config.target_gain / abs(loop_gain)) - 1) < 2e-3


def test_gain_update_order():
    config = model.Config()
    assert model.update_gain(0x1000, 0, 0x1000, config) == (0x1000, 0)
    assert model.update_gain(0x1000, 0, 0x2000, config) == (0x1200, 0)
    assert model.update_gain(0x1000, 0, 0x0800, config) == (0x0E00, 0)
    assert model.update_gain(0x1F00, 7, 0x1100, config) == (0x1078, 8)
    assert model.update_gain(0x0840, 7, 0x0F00, config) == (0x0F78, 6)
    assert model.update_gain(0x0420, 0, 0x0F00, config) == (0x0400, 0)
    assert model.update_gain(0x0100, 0, 0, config) == (0x0400, 0)


def test_divider_saturates():
    assert model.divide(2**63, 1) == 2**32 - 1
    assert model.divide(10, 3) == 3
    with pytest.raises(AssertionError):
        model.divide(1, 0)


# Abandons

def test_zero_reference_stops_on_threshold():
    x = [(0, 0)] * model.RING
    rng = random.Random(13)
    y = random_window(rng, model.WINDOW, -5, 5)
    assert model.measure(x, y, model.Config(), 0x1000, 0)["cause"] == 4
    assert model.measure(x, y, model.Config(peak_threshold=0), 0x1000, 0)["cause"] == 5


# Register clamps

def test_offset_limits():
    assert model.search_cycles(16) == 16624
    assert model.search_cycles(12) == 22 * 1035
    assert model.t_max(16) == 20208
    assert model.offset_max(16) == 20496
    assert model.clamp_capture_offset(0, 16) == 1400
    assert model.clamp_capture_offset(65535, 16) == 20496
    assert model.clamp_capture_offset(0x1_0000 + 5000, 16) == 5000


def test_lag_base_limits():
    assert model.clamp_lag_base(0) == 2
    assert model.clamp_lag_base(500) == 500
    assert model.clamp_lag_base(1000) == 767
    assert model.clamp_lag_base(0x800 + 3) == 3


# Closed loop

def test_loop_converges_from_readback():
    trace = model.run_loop(slots=20, lanes=12)
    assert trace[4] < -0.9
    assert all(abs(level) < 0.05 for level in trace[6:])


def test_loop_oscillates_from_shadow_with_late_result():
    offset = 20000
    assert model.clamp_capture_offset(offset, 12) < offset
    assert offset + model.measurement_cycles(12) > model.SLOT_CYCLES
    trace = model.run_loop(slots=20, lanes=12, offset=offset, from_readback=False)
    assert max(trace[8:]) - min(trace[8:]) > 1.5

    trace = model.run_loop(slots=20, lanes=12, offset=offset, from_readback=True)
    assert all(abs(level) < 0.05 for level in trace[7:])


# Committed cases

def test_case_files_are_current():
    sys.path.insert(0, CASES)
    import gen_cases

    texts = gen_cases.render(gen_cases.build_cases())
    for name, text in texts.items():
        with open(os.path.join(CASES, name)) as handle:
            assert handle.read() == text, name + " is stale, run gen_cases.py"
