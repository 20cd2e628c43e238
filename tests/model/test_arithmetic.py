import math
from fractions import Fraction

import numpy as np

try:
    from . import harness
except ImportError:
    import harness

from transom_nuc import (GEOMETRY, RESET_VALUES, TAU, Block, bin_frame, correct, geometry_value,
                         pack_words, rnd, sat_14, sat_s16, sat_u16, tau_powers, unpack_words, update, with_parity)


# REFERENCE
# Written again from the specification with exact fractions, to hold the vectorized model to it.
def reference_rnd(x, s):
    return x if s == 0 else math.floor(Fraction(x, 2 ** s) + Fraction(1, 2))


def clamp(x, low, high):
    return max(low, min(high, x))


def reference_correct(r, a1, a2, a3, g1, o, g, tau):
    tau2 = clamp(reference_rnd(tau * tau, 15), -32768, 32767)
    tau3 = clamp(reference_rnd(tau2 * tau, 15), -32768, 32767)
    offset = o + reference_rnd(a1 * tau + a2 * tau2 + a3 * tau3, 15)
    gain = clamp(g + reference_rnd(g1 * tau, 15), 0, 65535)
    d = 8 * r - offset
    return clamp(reference_rnd(d * gain, 17), 0, 16383), d


def reference_update(c, p, d, o, g, so, sg):
    e = c - p
    return clamp(o + reference_rnd(8 * e, so), -32768, 32767), clamp(g - reference_rnd(e * d, sg), 0, 65535)


# ROUNDING AND SATURATION
def test_rounding_goes_half_up():
    for s in range(0, 8):
        for x in range(-300, 301):
            assert int(rnd(x, s)) == reference_rnd(x, s), (x, s)
    assert int(rnd(1, 1)) == 1 and int(rnd(-1, 1)) == 0 and int(rnd(-3, 1)) == -1
    assert int(rnd(2 ** 35 - 1, 17)) == 2 ** 18 and int(rnd(-(2 ** 35), 17)) == -(2 ** 18)


def test_saturations():
    assert list(sat_s16(np.array([-32769, -32768, 32767, 32768]))) == [-32768, -32768, 32767, 32767]
    assert list(sat_u16(np.array([-1, 0, 65535, 65536]))) == [0, 0, 65535, 65535]
    assert list(sat_14(np.array([-1, 0, 16383, 16384]))) == [0, 0, 16383, 16383]


def test_tau_power_corners():
    assert tau_powers(-32768) == (32767, -32767)
    assert tau_powers(32767) == (32766, 32765)
    assert tau_powers(0) == (0, 0) and tau_powers(-1) == (0, 0) and tau_powers(1) == (0, 0)
    assert tau_powers(-182) == (1, 0) and tau_powers(-23170) == (16383, -11584)
    for tau in range(-32768, 32768, 97):
        tau2 = clamp(reference_rnd(tau * tau, 15), -32768, 32767)
        assert tau_powers(tau) == (tau2, clamp(reference_rnd(tau2 * tau, 15), -32768, 32767))


# CORRECTION AND UPDATE
def corner_vectors():
    rng = np.random.RandomState(7)
    extremes = {
        "r": [0, 1, 8191, 16383],
        "a": [-32768, -1, 0, 1, 32767],
        "o": [-32768, 0, 32767],
        "g": [0, 1, 16384, 65535],
        "tau": [-32768, -1, 0, 32767],
    }
    rows = []
    for r in extremes["r"]:
        for a in extremes["a"]:
            for o in extremes["o"]:
                for g in extremes["g"]:
                    for tau in extremes["tau"]:
                        rows.append((r, a, -a, a, a, o, g, tau))
    for _ in range(3000):
        rows.append((rng.randint(0, 16384), rng.randint(-32768, 32768), rng.randint(-32768, 32768),
                     rng.randint(-32768, 32768), rng.randint(-32768, 32768), rng.randint(-32768, 32768),
                     rng.randint(0, 65536), rng.randint(-32768, 32768)))
    return rows


def test_correction_against_reference():
    saturated = set()
    for r, a1, a2, a3, g1, o, g, tau in corner_vectors():
        tau2, tau3 = tau_powers(tau)
        c, d = correct(r, a1, a2, a3, g1, o, g, tau, tau2, tau3)
        want_c, want_d = reference_correct(r, a1, a2, a3, g1, o, g, tau)
        assert (int(c), int(d)) == (want_c, want_d), (r, a1, a2, a3, g1, o, g, tau)
        saturated.add(want_c)
    assert 0 in saturated and 16383 in saturated


def test_gain_saturates_both_ways():
    c, _ = correct(1000, 0, 0, 0, -32768, 0, 10, 32767, *tau_powers(32767))
    assert int(c) == 0
    c, d = correct(1000, 0, 0, 0, 32767, 0, 65535, 32767, *tau_powers(32767))
    assert int(c) == int(rnd(int(d) * 65535, 17))


def test_update_against_reference():
    rng = np.random.RandomState(8)
    for _ in range(4000):
        c, p = rng.randint(0, 16384), rng.randint(0, 16384)
        d = rng.randint(-131072, 262144)
        o, g = rng.randint(-32768, 32768), rng.randint(0, 65536)
        so, sg = rng.randint(0, 16), rng.randint(0, 32)
        got = tuple(int(v) for v in update(c, p, d, o, g, so, sg))
        assert got == reference_update(c, p, d, o, g, so, sg)


def test_update_corners():
    assert [int(v) for v in update(16383, 0, 1, 32760, 100, 0, 31)] == [32767, 100]
    assert [int(v) for v in update(0, 16383, 1, -32760, 100, 0, 31)] == [-32768, 100]
    assert int(update(16383, 0, 262143, 0, 5, 4, 0)[1]) == 0
    assert int(update(0, 16383, 262143, 0, 65530, 4, 0)[1]) == 65535
    assert int(update(2048, 0, 0, 0, 0, 15, 20)[0]) == 1 and int(update(2047, 0, 0, 0, 0, 15, 20)[0]) == 0
    assert int(update(1, 0, 2 ** 30, 0, 100, 4, 31)[1]) == 99
    # one LSB of gain for 8 DN on a pixel 8,192 DN above its offset, at the reset step
    assert int(update(8, 0, 65536, 0, 1000, 4, 20)[1]) == 999
    # the reset offset step moves o by one LSB (1/8 DN) for an error of one DN
    assert int(update(1, 0, 0, 0, 0, 4, 20)[0]) == 1


# BINNING
def test_binning_saturates_and_packs():
    full = np.full((8, 32), 16383)
    assert bin_frame(full, 12).max() == 255 and bin_frame(full, 13).max() == 127 and bin_frame(full, 0).max() == 255
    ramp = np.repeat(np.repeat(np.arange(4).reshape(1, 4) * 4096, 8, axis=0), 8, axis=1)
    assert list(bin_frame(ramp, 12)[0]) == [0, 64, 128, 192]
    words = pack_words(np.array([[1, 2, 3, 4, 5, 6, 7, 8]]))
    assert list(words[0]) == [0x04030201, 0x08070605]
    assert list(unpack_words(words)[0]) == [1, 2, 3, 4, 5, 6, 7, 8]


def small_frame(variant=()):
    rng = np.random.RandomState(10)
    registers = dict(RESET_VALUES)
    registers[GEOMETRY] = geometry_value(128, 128)
    registers[TAU] = with_parity(-30000 & 0xFFFF)
    block = Block(variant)
    parameters, error = block.commit(registers)
    assert not error
    n = 128 * 128
    raw = rng.randint(0, 16384, n)
    coefficients = np.stack([rng.randint(-32768, 32768, n) for _ in range(5)] + [rng.randint(0, 65536, n)], 1)
    real = np.ones(n, dtype=bool)
    result = block.process(parameters, raw, real, coefficients, real, np.zeros(n, dtype=np.int64), real,
                           np.zeros(n // 256, dtype=np.int64), np.ones(n // 256, dtype=bool))
    return raw, coefficients, result


def test_block_pixels_match_reference():
    raw, coefficients, result = small_frame()
    for i in range(0, 128 * 128, 37):
        want = reference_correct(int(raw[i]), *(int(v) for v in coefficients[i]), -30000)[0]
        assert int(result.pixels[i]) == want


def test_a_wrong_rounding_is_caught():
    # a deliberately wrong block, which rounds down, must fail the same comparison
    raw, coefficients, result = small_frame(["round_down"])
    misses = sum(int(result.pixels[i]) != reference_correct(int(raw[i]), *(int(v) for v in coefficients[i]),
                                                            -30000)[0] for i in range(0, 128 * 128, 37))
    assert misses > 0


if __name__ == "__main__":
    harness.main(globals())
