"""Ingress sample generator, shared with the testbench."""

import numpy as np

MASK32 = 0xFFFFFFFF


class Xorshift32:
    def __init__(self, seed):
        self.state = seed & MASK32
        if self.state == 0:
            raise ValueError("xorshift32 seed must be nonzero")

    def draw(self):
        value = self.state
        value ^= (value << 13) & MASK32
        value ^= value >> 17
        value ^= (value << 5) & MASK32
        self.state = value
        return value


def sample_word(draw):
    """24-bit sample {Q, I} from one draw: I = draw[11:0], Q = draw[27:16]."""
    return (draw >> 16 & 0xFFF) << 12 | (draw & 0xFFF)


def beat_data(generator):
    """48-bit tdata of the next ingress beat: subcarrier 2k low, 2k+1 high."""
    even = sample_word(generator.draw())
    odd = sample_word(generator.draw())
    return odd << 24 | even


def draws(generator, count):
    return np.fromiter((generator.draw() for _ in range(count)), dtype=np.int64, count=count)


def symbol_samples(generator, prbs=273, ports=16, pairs=6):
    """Samples of one symbol drawn in stream order, as (prb, subcarrier, port) I and Q."""
    words = draws(generator, prbs * ports * pairs * 2)
    words = words.reshape(prbs, ports, pairs * 2).transpose(0, 2, 1)
    real = words & 0xFFF
    imag = words >> 16 & 0xFFF
    real = np.where(real >= 0x800, real - 0x1000, real)
    imag = np.where(imag >= 0x800, imag - 0x1000, imag)
    return real, imag
