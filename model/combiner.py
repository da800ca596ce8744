"""Bit-exact combiner and egress beat packing."""

import numpy as np

PORTS = 16
LAYERS = 8
LAYER_PAIRS = 4
SUBCARRIERS_PER_PRB = 12
SUM_BITS = 27
OUT_MIN = -(1 << 15)
OUT_MAX = (1 << 15) - 1


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def pack_complex(real, imag, bits):
    """Two's complement {Q, I} with I in the low half."""
    mask = (1 << bits) - 1
    return (int(imag) & mask) << bits | (int(real) & mask)


def unpack_complex(word, bits):
    real = to_signed(word, bits)
    imag = to_signed(np.asarray(word, dtype=np.int64) >> bits, bits)
    return real, imag


def round_shift(value, shift):
    """Arithmetic right shift by shift, rounding half up."""
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return np.clip(value, OUT_MIN, OUT_MAX)


def layer_sums(samples_i, samples_q, weights_i, weights_q):
    """Exact complex sums over ports.

    samples_*: (subcarriers, 16) 12-bit values, weights_*: (8, 16) 10-bit
    mantissas. Returns (subcarriers, 8) I and Q sums.
    """
    x_i = np.asarray(samples_i, dtype=np.int64)
    x_q = np.asarray(samples_q, dtype=np.int64)
    w_i = np.asarray(weights_i, dtype=np.int64)
    w_q = np.asarray(weights_q, dtype=np.int64)
    assert all(np.all((v >= -2048) & (v < 2048)) for v in (x_i, x_q)), "sample exceeds 12 bits"
    assert all(np.all((v >= -512) & (v < 512)) for v in (w_i, w_q)), "weight exceeds 10 bits"

    sum_i = x_i @ w_i.T - x_q @ w_q.T
    sum_q = x_i @ w_q.T + x_q @ w_i.T

    limit = 1 << (SUM_BITS - 1)
    for total in (sum_i, sum_q):
        assert np.all((total >= -limit) & (total < limit)), "sum exceeds 27 bits"
    return sum_i, sum_q


def combine(samples_i, samples_q, weights_i, weights_q, exponent, out_shift):
    """Layer outputs (subcarriers, 8) as 16-bit I and Q.

    weights_i is None while no bank holds valid weights, and the outputs
    are then zero.
    """
    subcarriers = np.asarray(samples_i).shape[0]
    if weights_i is None:
        zeros = np.zeros((subcarriers, LAYERS), dtype=np.int64)
        return zeros, zeros.copy()

    sum_i, sum_q = layer_sums(samples_i, samples_q, weights_i, weights_q)
    shift = int(out_shift) + int(exponent)
    return saturate(round_shift(sum_i, shift)), saturate(round_shift(sum_q, shift))


def egress_tag(prb, subcarrier, layer_pair, symbol):
    return prb | subcarrier << 9 | layer_pair << 13 | symbol << 15


def egress_beats(prb, subcarrier, symbol, out_i, out_q):
    """The 4-beat packet of one subcarrier as (tuser, tdata, tlast) tuples.

    out_i and out_q are the 8 layer outputs of the subcarrier.
    """
    packet = []
    for pair in range(LAYER_PAIRS):
        low = pack_complex(out_i[2 * pair], out_q[2 * pair], 16)
        high = pack_complex(out_i[2 * pair + 1], out_q[2 * pair + 1], 16)
        tag = egress_tag(prb, subcarrier, pair, symbol)
        packet.append((tag, high << 32 | low, pair == LAYER_PAIRS - 1))
    return packet


def decode_egress_tag(tag):
    return {
        "prb": tag & 0x1FF,
        "subcarrier": tag >> 9 & 0xF,
        "layer_pair": tag >> 13 & 0x3,
        "symbol": tag >> 15 & 0xF,
    }
