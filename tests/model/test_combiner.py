import numpy as np
import pytest

from combiner import (combine, decode_egress_tag, egress_beats, pack_complex, round_shift,
                      to_signed, unpack_complex)
from stimulus import Xorshift32, beat_data, symbol_samples


def one_port(sample, weight):
    """A single nonzero port, so the sum equals one product."""
    x_i = np.zeros((1, 16), dtype=np.int64)
    x_q = np.zeros_like(x_i)
    w_i = np.zeros((8, 16), dtype=np.int64)
    w_q = np.zeros_like(w_i)
    x_i[0, 0], x_q[0, 0] = sample.real, sample.imag
    w_i[0, 0], w_q[0, 0] = weight.real, weight.imag
    return x_i, x_q, w_i, w_q


# Rounding

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3), (-5, 1, -2), (3, 1, 2), (-3, 1, -1), (1, 1, 1), (-1, 1, 0),
    (6, 2, 2), (-6, 2, -1), (-7, 2, -2), (7, 0, 7), (-7, 0, -7),
    ((1 << 25) - 1, 46, 0), (-(1 << 25), 46, 0), (-(1 << 25), 25, -1),
])
def test_round_half_up(value, shift, expected):
    assert round_shift(value, shift) == expected


def test_no_rounding_term_at_zero_shift():
    out_i, out_q = combine(*one_port(3 - 5j, 1 + 0j), exponent=0, out_shift=0)
    assert (out_i[0, 0], out_q[0, 0]) == (3, -5)


def test_shift_adds_exponent():
    out_i, _ = combine(*one_port(96 + 0j, 1 + 0j), exponent=2, out_shift=3)
    assert out_i[0, 0] == 3
    out_i, _ = combine(*one_port(-80 + 0j, 1 + 0j), exponent=2, out_shift=3)
    assert out_i[0, 0] == -2


# Saturation

def test_saturation_limits():
    x_i = np.full((1, 16), -2048)
    x_q = np.zeros((1, 16), dtype=np.int64)
    w_i = np.full((8, 16), -512)
    w_q = np.zeros((8, 16), dtype=np.int64)
    for shift, expected in [(0, 32767), (9, 32767), (10, 16384)]:
        out_i, out_q = combine(x_i, x_q, w_i, w_q, exponent=0, out_shift=shift)
        assert np.all(out_i == expected) and np.all(out_q == 0)
    out_i, _ = combine(x_i, x_q, np.full((8, 16), 511), w_q, exponent=0, out_shift=8)
    assert np.all(out_i == -32768)
    out_i, _ = combine(x_i, x_q, np.full((8, 16), 511), w_q, exponent=0, out_shift=9)
    assert np.all(out_i == -32704)


def test_saturation_boundary_after_rounding():
    x_i = np.zeros((1, 16), dtype=np.int64)
    w_i = np.zeros((8, 16), dtype=np.int64)
    x_i[0, :2], w_i[0, :2] = [2047, 1039], [31, 2]
    out_i, _ = combine(x_i, 0 * x_i, w_i, 0 * w_i, exponent=1, out_shift=0)
    assert out_i[0, 0] == 32767
    w_i[0, :2] = [30, 2]
    out_i, _ = combine(x_i, 0 * x_i, w_i, 0 * w_i, exponent=1, out_shift=0)
    assert out_i[0, 0] == (2047 * 30 + 2078 + 1) // 2
    x_i[0, :2], w_i[0, :2] = [2047, 33], [-32, -1]
    out_i, _ = combine(x_i, 0 * x_i, w_i, 0 * w_i, exponent=1, out_shift=0)
    assert out_i[0, 0] == -32768
    w_i[0, :2] = [-32, 0]
    out_i, _ = combine(x_i, 0 * x_i, w_i, 0 * w_i, exponent=1, out_shift=0)
    assert out_i[0, 0] == -32752


# Exact sums

def test_complex_product():
    out_i, out_q = combine(*one_port(1 + 2j, 3 + 4j), exponent=0, out_shift=0)
    assert (out_i[0, 0], out_q[0, 0]) == (-5, 10)


def test_random_against_integer_reference():
    rng = np.random.default_rng(7)
    x_i, x_q = rng.integers(-2048, 2048, (2, 40, 16))
    w_i, w_q = rng.integers(-512, 512, (2, 8, 16))
    out_i, out_q = combine(x_i, x_q, w_i, w_q, exponent=3, out_shift=6)
    for s in range(40):
        for layer in range(8):
            total = sum((int(x_i[s, p]) + 1j * int(x_q[s, p])) * (int(w_i[layer, p]) + 1j * int(w_q[layer, p]))
                        for p in range(16))
            for value, got in ((int(total.real), out_i[s, layer]), (int(total.imag), out_q[s, layer])):
                assert got == max(-32768, min(32767, (value + 256) // 512))


def test_worst_case_sum_fits():
    x = np.full((1, 16), -2048)
    combine(x, x, np.full((8, 16), -512), np.full((8, 16), 511), exponent=0, out_shift=15)


def test_zero_before_first_swap():
    x = np.full((12, 16), 1000)
    out_i, out_q = combine(x, x, None, None, exponent=0, out_shift=0)
    assert out_i.shape == (12, 8) and not out_i.any() and not out_q.any()


# Packing

def test_complex_packing():
    assert pack_complex(-1, 2, 12) == 0x002FFF
    assert pack_complex(-2048, 2047, 12) == 0x7FF800
    assert [int(v) for v in unpack_complex(0x7FF800, 12)] == [-2048, 2047]
    assert to_signed(0x200, 10) == -512


def test_egress_packet():
    out_i = np.array([1, -1, 2, -2, 3, -3, 4, -32768])
    out_q = np.array([10, 11, 12, 13, 14, 15, 16, 32767])
    packet = egress_beats(272, 11, 13, out_i, out_q)
    assert [last for _, _, last in packet] == [False, False, False, True]
    tag, data, _ = packet[0]
    assert decode_egress_tag(tag) == {"prb": 272, "subcarrier": 11, "layer_pair": 0, "symbol": 13}
    assert tag == 272 | 11 << 9 | 13 << 15
    assert data == 0x000BFFFF_000A0001
    assert packet[3][1] == 0x7FFF8000_00100004
    assert decode_egress_tag(packet[3][0])["layer_pair"] == 3


# Stimulus generator

def test_xorshift_reference_values():
    generator = Xorshift32(1)
    assert [generator.draw() for _ in range(4)] == [0x00042021, 0x04080601, 0x9DCCA8C5, 0x1255994F]


def test_first_beats():
    generator = Xorshift32(1)
    assert beat_data(generator) == 0x408601004021
    assert beat_data(generator) == 0x25594FDCC8C5


def test_zero_seed_rejected():
    with pytest.raises(ValueError):
        Xorshift32(0)


def test_symbol_samples_follow_stream_order():
    real, imag = symbol_samples(Xorshift32(0xBEEF))
    generator = Xorshift32(0xBEEF)
    beats = [beat_data(generator) for _ in range(200)]
    for index, beat in enumerate(beats):
        prb, rest = divmod(index, 96)
        port, pair = divmod(rest, 6)
        for subcarrier, word in ((2 * pair, beat & 0xFFFFFF), (2 * pair + 1, beat >> 24)):
            expected = [int(v) for v in unpack_complex(word, 12)]
            assert [real[prb, subcarrier, port], imag[prb, subcarrier, port]] == expected


def test_generator_deterministic():
    first = symbol_samples(Xorshift32(99))
    second = symbol_samples(Xorshift32(99))
    assert all(np.array_equal(a, b) for a, b in zip(first, second))
    assert not np.array_equal(first[0], symbol_samples(Xorshift32(98))[0])
