"""Bit-exact model of the Gram-Schmidt unit, gs_unit.

Run as  python3 model/gs.py seed-table  it prints the seed table of gs_rsqrt.
"""

import math
import sys

import numpy as np

PORTS = 16
LAYERS = 8
ROWS_PER_GROUP = 22
WEIGHTS_PER_ROW = 6

# Word widths
ESTIMATE_BITS = 12
WORK_BITS = 16
MANTISSA_BITS = 10
EXPONENT_MAX = 31

# Fraction bits of Q and of the reciprocal square root mantissa
Q_FRACTION = 14
RSQRT_FRACTION = 15

# Right shift of a back-substitution scaling is t[k] - t_min + Z_HEADROOM
Z_HEADROOM = 16

# The back substitution keeps Y at 2^-y_scale of Q's scale, with y_scale
# = t_max - t_min + 1 held to 1 to Y_SCALE_MAX. Groups with nearly equal
# layers build up Y far above Q's range, by about 2^(t_max - t_min).
Y_SCALE_MAX = 4

# Seed index is the top 7 bits of the 16-bit normalized mantissa
SEED_FIRST = 32
SEED_LAST = 127


def _seed(index):
    # round(512 / sqrt(u)) at the middle of the interval, u = (index + 0.5) / 32
    root = math.isqrt((1 << 64) // (2 * index + 1))
    return (root + (1 << 19)) >> 20


RSQRT_SEED = {index: _seed(index) for index in range(SEED_FIRST, SEED_LAST + 1)}


# Integer helpers, on Python ints or int64 arrays

def round_shift(value, shift):
    """Arithmetic right shift, rounding half up; no rounding term for shift 0."""
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def redundant_sign_bits(values, bits):
    """Leading bits equal to the sign bit, minus one, common to all values."""
    values = np.asarray(values, dtype=np.int64)
    magnitude_mask = (1 << (bits - 1)) - 1
    folded = (values ^ (values >> (bits - 1))) & magnitude_mask
    combined = int(np.bitwise_or.reduce(folded.ravel(), initial=0))
    return bits - 1 - combined.bit_length()


def complex_multiply(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def rsqrt(n):
    """Reciprocal square root of the integer n as (mantissa, t).

    1 / sqrt(n) is about mantissa * 2^-(15 + t). The mantissa comes from a
    seed table and one Newton step, as in gs_rsqrt.
    """
    n = int(n)
    if n <= 0:
        return 0, 0
    t = (n.bit_length() - 1) // 2
    if 2 * t <= 14:
        normal = n << (14 - 2 * t)
    else:
        normal = n >> (2 * t - 14)

    seed = RSQRT_SEED[normal >> 9]
    square = (normal * seed * seed) >> 16
    correction = 3 * (1 << 16) - square
    mantissa = (seed * correction + (1 << 10)) >> 11
    return min(mantissa, (1 << RSQRT_FRACTION) - 1), t


# The unit

def _split(H):
    H = np.asarray(H)
    if H.shape != (PORTS, LAYERS):
        raise ValueError(f"H must be {PORTS} x {LAYERS}, got {H.shape}")
    real = np.rint(np.real(H)).astype(np.int64)
    imag = np.rint(np.imag(H)).astype(np.int64)
    limit = 1 << (ESTIMATE_BITS - 1)
    for part in (real, imag):
        if np.any(part < -limit) or np.any(part >= limit):
            raise ValueError("estimate exceeds 12 bits")
    return real, imag


def block_shift(H):
    """Redundant sign bits common to every I and Q value of the group (0 to 11)."""
    real, imag = _split(H)
    return redundant_sign_bits(np.concatenate([real.ravel(), imag.ravel()]), ESTIMATE_BITS)


def zf_weights(H, trace=None):
    """Zero-forcing weights of one group.

    H is a 16 x 8 complex array, H[port][layer], with 12-bit integer I and Q.
    Returns (W_mant, E): W_mant is an 8 x 16 complex array, W_mant[layer][port],
    with 10-bit integer I and Q, and the real weight is W_mant * 2^-(E + 12).
    A dict passed as trace receives the intermediate values that the unit keeps
    in its working memory and registers, for comparison with the RTL.
    """
    real, imag = _split(H)
    shift = redundant_sign_bits(np.concatenate([real.ravel(), imag.ravel()]), ESTIMATE_BITS)

    # Working columns, v[k] = layer k over the 16 ports
    v_re = real.T << (shift + 1)
    v_im = imag.T << (shift + 1)

    # Modified Gram-Schmidt, q[k] replaces v[k]
    mantissa = [0] * LAYERS
    t = [0] * LAYERS
    r_re = np.zeros((LAYERS, LAYERS), dtype=np.int64)
    r_im = np.zeros((LAYERS, LAYERS), dtype=np.int64)
    for k in range(LAYERS):
        norm = int(np.sum(v_re[k] * v_re[k] + v_im[k] * v_im[k]))
        mantissa[k], t[k] = rsqrt(norm)

        v_re[k] = saturate(round_shift(v_re[k] * mantissa[k], t[k] + 1), WORK_BITS)
        v_im[k] = saturate(round_shift(v_im[k] * mantissa[k], t[k] + 1), WORK_BITS)

        for j in range(k + 1, LAYERS):
            dot_re = int(np.sum(v_re[k] * v_re[j] + v_im[k] * v_im[j]))
            dot_im = int(np.sum(v_re[k] * v_im[j] - v_im[k] * v_re[j]))
            r_re[k, j] = saturate(round_shift(dot_re, Q_FRACTION), WORK_BITS)
            r_im[k, j] = saturate(round_shift(dot_im, Q_FRACTION), WORK_BITS)

            product_re, product_im = complex_multiply(r_re[k, j], r_im[k, j], v_re[k], v_im[k])
            v_re[j] = saturate(v_re[j] - round_shift(product_re, Q_FRACTION), WORK_BITS)
            v_im[j] = saturate(v_im[j] - round_shift(product_im, Q_FRACTION), WORK_BITS)

    if trace is not None:
        trace.update(shift=shift, mantissa=list(mantissa), t=list(t), q=(v_re.copy(), v_im.copy()), r=(r_re.copy(), r_im.copy()))

    # Back substitution, conj(R) Z = Q^T, so Z = conj(W) in units of 2^-(13 + t_min)
    t_min = max(min(t), 1)
    y_scale = min(max(max(t) - t_min + 1, 1), Y_SCALE_MAX)
    y_re, y_im = v_re, v_im
    z_re = np.zeros((LAYERS, PORTS), dtype=np.int64)
    z_im = np.zeros((LAYERS, PORTS), dtype=np.int64)
    # Row 7 is solved straight from Q. Every other row is scaled down as the
    # first AXPY reads it, and its SOLVE shifts y_scale bits less.
    for k in reversed(range(LAYERS)):
        scale_shift = t[k] - t_min + Z_HEADROOM
        if k < LAYERS - 1:
            scale_shift -= y_scale
        z_re[k] = saturate(round_shift(y_re[k] * mantissa[k], scale_shift), WORK_BITS)
        z_im[k] = saturate(round_shift(y_im[k] * mantissa[k], scale_shift), WORK_BITS)

        for i in reversed(range(k)):
            if k == LAYERS - 1:
                y_re[i] = round_shift(y_re[i], y_scale)
                y_im[i] = round_shift(y_im[i], y_scale)
            product_re, product_im = complex_multiply(r_re[i, k], -r_im[i, k], z_re[k], z_im[k])
            y_re[i] = saturate(y_re[i] - round_shift(product_re, t_min - 1 + y_scale), WORK_BITS)
            y_im[i] = saturate(y_im[i] - round_shift(product_im, t_min - 1 + y_scale), WORK_BITS)

    # Group exponent and mantissas
    z_sign_bits = redundant_sign_bits(np.concatenate([z_re.ravel(), z_im.ravel()]), WORK_BITS)
    exponent = t_min - shift - (WORK_BITS - MANTISSA_BITS) + z_sign_bits
    exponent = min(max(exponent, 0), EXPONENT_MAX)
    drop = t_min - shift - exponent
    if trace is not None:
        trace.update(t_min=t_min, y_scale=y_scale, z=(z_re, z_im), y=(y_re, y_im), exponent=exponent, drop=drop)

    w_re = _to_mantissa(z_re, drop)
    w_im = _to_mantissa(-z_im, drop)
    return w_re + 1j * w_im, exponent


def _to_mantissa(value, drop):
    if drop >= 0:
        value = round_shift(value, drop)
    else:
        value = value << min(-drop, MANTISSA_BITS + 6)
    return saturate(value, MANTISSA_BITS)


# Partition row format

def pack_rows(W_mant, E):
    """The 22 rows of 128 bits written to a partition for one group.

    Weight k = layer * 16 + port is slot k mod 6 of row k div 6, in bits
    [20i+19:20i] with I in the low 10 bits; bits [124:120] hold E.
    """
    W_mant = np.asarray(W_mant)
    if W_mant.shape != (LAYERS, PORTS):
        raise ValueError(f"W_mant must be {LAYERS} x {PORTS}, got {W_mant.shape}")
    if not 0 <= int(E) <= EXPONENT_MAX:
        raise ValueError("exponent out of range")

    flat = W_mant.reshape(-1)
    mask = (1 << MANTISSA_BITS) - 1
    rows = []
    for row in range(ROWS_PER_GROUP):
        word = int(E) << 120
        for slot in range(WEIGHTS_PER_ROW):
            k = row * WEIGHTS_PER_ROW + slot
            if k >= LAYERS * PORTS:
                break
            re = int(np.real(flat[k])) & mask
            im = int(np.imag(flat[k])) & mask
            word |= (im << MANTISSA_BITS | re) << (20 * slot)
        rows.append(word)
    return rows


def unpack_rows(rows):
    """Inverse of pack_rows: (W_mant, E) from 22 rows."""
    if len(rows) != ROWS_PER_GROUP:
        raise ValueError("a group has 22 rows")

    def signed(value):
        return value - (1 << MANTISSA_BITS) if value >> (MANTISSA_BITS - 1) else value

    flat = np.zeros(LAYERS * PORTS, dtype=complex)
    for row, word in enumerate(rows):
        for slot in range(WEIGHTS_PER_ROW):
            k = row * WEIGHTS_PER_ROW + slot
            if k < LAYERS * PORTS:
                field = word >> (20 * slot)
                flat[k] = signed(field & 0x3FF) + 1j * signed(field >> 10 & 0x3FF)
    return flat.reshape(LAYERS, PORTS), rows[0] >> 120 & 0x1F


# Estimate port format and float reference

def srs_beats(H):
    """The 64 SRS beats of one group: layer, then port pair; 48 bits each."""
    real, imag = _split(H)
    mask = (1 << ESTIMATE_BITS) - 1
    beats = []
    for layer in range(LAYERS):
        for pair in range(PORTS // 2):
            word = 0
            for half in range(2):
                port = 2 * pair + half
                estimate = (int(imag[port, layer]) & mask) << 12 | (int(real[port, layer]) & mask)
                word |= estimate << (24 * half)
            beats.append(word)
    return beats


def weights_real(W_mant, E):
    return np.asarray(W_mant, dtype=complex) * 2.0 ** -(int(E) + 12)


def zf_float(H):
    """Float reference for tests only: the pseudo-inverse, 8 x 16."""
    return np.linalg.pinv(np.asarray(H, dtype=complex))


def seed_table_text():
    lines = []
    for index, seed in RSQRT_SEED.items():
        lines.append(f"      7'd{index}: seed = {{9'd{seed}, 18'd{seed * seed}}};")
    return "\n".join(lines)


if __name__ == "__main__":
    if sys.argv[1:] != ["seed-table"]:
        sys.exit("usage: gs.py seed-table")
    print(seed_table_text())
