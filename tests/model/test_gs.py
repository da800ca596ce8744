"""Quality and format tests of the Gram-Schmidt model against numpy's pinv."""

import numpy as np
import pytest

import gs


def random_group(rng, sigma):
    def part():
        return np.clip(np.rint(rng.normal(0, sigma, (gs.PORTS, gs.LAYERS))), -2048, 2047)

    return part() + 1j * part()


def ideal_mantissas(H, E):
    """pinv(H) rounded and clipped at the model's exponent."""
    scaled = gs.zf_float(H) * 2.0 ** (E + 12)
    return np.clip(np.rint(scaled.real), -512, 511) + 1j * np.clip(np.rint(scaled.imag), -512, 511)


def lsb_error(H, W, E):
    difference = W - ideal_mantissas(H, E)
    return max(np.abs(difference.real).max(), np.abs(difference.imag).max())


# Quality

@pytest.mark.parametrize("sigma", [30, 1000, 2000])
def test_random_groups_close_to_pinv(sigma):
    rng = np.random.default_rng(sigma)
    two_lsb = 0
    for _ in range(100):
        H = random_group(rng, sigma)
        W, E = gs.zf_weights(H)
        assert 0 < E <= gs.EXPONENT_MAX

        error = lsb_error(H, W, E)
        assert error <= 2
        two_lsb += error == 2

        reference = gs.zf_float(H)
        relative = np.linalg.norm(gs.weights_real(W, E) - reference) / np.linalg.norm(reference)
        assert relative < 0.008
    assert two_lsb <= 2


def uniform_group(rng):
    shape = (gs.PORTS, gs.LAYERS)
    return rng.integers(-2047, 2048, shape) + 1j * rng.integers(-2047, 2048, shape)


def correlated_group(rng, spread):
    """A uniform group whose layer b is layer a plus noise of +-spread."""
    real = rng.integers(-2047, 2048, (gs.PORTS, gs.LAYERS))
    imag = rng.integers(-2047, 2048, (gs.PORTS, gs.LAYERS))
    source, copy = rng.choice(gs.LAYERS, 2, replace=False)
    for part in (real, imag):
        noisy = part[:, source] + rng.integers(-spread, spread + 1, gs.PORTS)
        part[:, copy] = np.clip(noisy, -2048, 2047)
    return real + 1j * imag


def relative_error(H):
    reference = gs.zf_float(H)
    return np.linalg.norm(gs.weights_real(*gs.zf_weights(H)) - reference) / np.linalg.norm(reference)


def test_uniform_groups_close_to_pinv():
    rng = np.random.default_rng(2047)
    errors = np.array([relative_error(uniform_group(rng)) for _ in range(100)])
    assert errors.max() <= 0.01, f"worst group {errors.max():.2%}"


# Two nearly parallel layers, condition numbers of about 12 to 35
@pytest.mark.parametrize("spread", [384, 256, 192])
def test_correlated_layers_close_to_pinv(spread):
    rng = np.random.default_rng(spread)
    groups = [correlated_group(rng, spread) for _ in range(50)]
    errors = np.array([relative_error(H) for H in groups])
    worst = int(errors.argmax())
    assert errors[worst] <= 0.0125, (
        f"group {worst} of 50 is {errors[worst]:.2%} off pinv (condition number {np.linalg.cond(groups[worst]):.1f})")
    assert errors.mean() <= 0.01, f"mean {errors.mean():.2%} over 50 groups"


def test_identity_like():
    H = np.zeros((gs.PORTS, gs.LAYERS), dtype=complex)
    for layer in range(gs.LAYERS):
        H[2 * layer, layer] = 1000j if layer % 2 else 1000

    W, E = gs.zf_weights(H)
    expected = ideal_mantissas(H, E)
    for layer in range(gs.LAYERS):
        assert abs(W[layer, 2 * layer] - expected[layer, 2 * layer]) <= 1
        assert np.count_nonzero(np.delete(W[layer], 2 * layer)) == 0
    assert np.real(W[1, 2]) == 0 and np.imag(W[1, 2]) < 0


def test_tiny_group_saturates_at_exponent_zero():
    rng = np.random.default_rng(12)
    H = random_group(rng, 0.7)
    while np.linalg.matrix_rank(H) < gs.LAYERS:
        H = random_group(rng, 0.7)

    W, E = gs.zf_weights(H)
    assert E == 0

    ideal = gs.zf_float(H) * 2.0**12
    model = np.concatenate([W.real.ravel(), W.imag.ravel()])
    ideal = np.concatenate([ideal.real.ravel(), ideal.imag.ravel()])
    over = ideal > 511.5
    under = ideal < -512.5
    inside = ~(over | under)
    assert np.any(over | under)
    assert np.all(model[over] == 511)
    assert np.all(model[under] == -512)
    assert np.abs(model[inside] - np.rint(ideal[inside])).max() <= 2


def test_full_scale_group():
    rng = np.random.default_rng(99)
    H = random_group(rng, 4000)
    assert gs.block_shift(H) == 0

    W, E = gs.zf_weights(H)
    assert lsb_error(H, W, E) <= 1
    assert max(np.abs(W.real).max(), np.abs(W.imag).max()) >= 256


def test_zero_group():
    W, E = gs.zf_weights(np.zeros((gs.PORTS, gs.LAYERS)))
    assert E == 0
    assert np.count_nonzero(W) == 0


def test_reciprocal_square_root():
    rng = np.random.default_rng(3)
    samples = list(range(1, 4096)) + [int(n) for n in rng.integers(1, 1 << 36, 5000)]
    for n in samples:
        mantissa, t = gs.rsqrt(n)
        value = mantissa * 2.0 ** -(15 + t)
        assert abs(value * np.sqrt(n) - 1) < 2.0**-12


# A broken variant must fail the quality check

def test_conjugation_error_is_caught(monkeypatch):
    def conjugating_multiply(a_re, a_im, b_re, b_im):
        return a_re * b_re + a_im * b_im, a_re * b_im - a_im * b_re

    rng = np.random.default_rng(1000)
    groups = [random_group(rng, 1000) for _ in range(4)]
    monkeypatch.setattr(gs, "complex_multiply", conjugating_multiply)
    errors = [lsb_error(H, *gs.zf_weights(H)) for H in groups]
    assert max(errors) > 1


# Row format

def test_pack_rows_layout():
    index = np.arange(gs.LAYERS * gs.PORTS).reshape(gs.LAYERS, gs.PORTS)
    W = (index % 512) - 256 + 1j * (255 - index)
    rows = gs.pack_rows(W, 21)
    assert len(rows) == 22
    assert all(row >> 120 == 21 for row in rows)

    # weight k = 6 * row + slot, layer k div 16, port k mod 16
    k = 6 * 3 + 4
    field = rows[3] >> 80 & 0xFFFFF
    assert field & 0x3FF == int(np.real(W[k // 16, k % 16])) & 0x3FF
    assert field >> 10 == int(np.imag(W[k // 16, k % 16])) & 0x3FF

    assert rows[21] & ((1 << 120) - (1 << 40)) == 0
    unpacked, exponent = gs.unpack_rows(rows)
    assert exponent == 21
    assert np.array_equal(unpacked, W)


def test_pack_rows_rejects_bad_exponent():
    with pytest.raises(ValueError):
        gs.pack_rows(np.zeros((gs.LAYERS, gs.PORTS)), 32)


def test_srs_beats_order():
    H = np.zeros((gs.PORTS, gs.LAYERS), dtype=complex)
    H[3, 2] = -5 + 7j
    beats = gs.srs_beats(H)
    assert len(beats) == 64
    beat = beats[2 * 8 + 1]
    assert beat >> 24 == (7 << 12 | (-5 & 0xFFF))
    assert sum(1 for b in beats if b) == 1
