"""Precoder with the 2x2 unitary codebook."""

import math
import random

import numpy as np

from .arith import round_shift, sat16, signed


def codeword_fields(word):
    """(a_re, a_im, b_re, b_im) of a 48-bit codebook word."""
    word = int(word)
    return tuple(int(signed(word >> (12 * field), 12)) for field in range(4))


def codeword(a_re, a_im, b_re, b_im):
    word = 0
    for field, value in enumerate((a_re, a_im, b_re, b_im)):
        word |= (int(value) & 0xFFF) << (12 * field)
    return word


def quantize(value):
    return max(-2048, min(2047, math.floor(value * 2048 + 0.5)))


def unitary_codeword(theta, phase_a, phase_b):
    """Codebook word of [[a, b], [-b*, a*]] with a = cos(theta) e^(j phase_a), b = sin(theta) e^(j phase_b)."""
    a = math.cos(theta) * complex(math.cos(phase_a), math.sin(phase_a))
    b = math.sin(theta) * complex(math.cos(phase_b), math.sin(phase_b))
    return codeword(quantize(a.real), quantize(a.imag), quantize(b.real), quantize(b.imag))


def precode_exact(word, s0_re, s0_im, s1_re, s1_im):
    """Exact integer A and B (scale 2^11) of one point."""
    a_re, a_im, b_re, b_im = codeword_fields(word)
    port_a_re = a_re * s0_re - a_im * s0_im + b_re * s1_re - b_im * s1_im
    port_a_im = a_re * s0_im + a_im * s0_re + b_re * s1_im + b_im * s1_re
    port_b_re = a_re * s1_re + a_im * s1_im - b_re * s0_re - b_im * s0_im
    port_b_im = a_re * s1_im - a_im * s1_re - b_re * s0_im + b_im * s0_re
    return port_a_re, port_a_im, port_b_re, port_b_im


def precode(word, s0_re, s0_im, s1_re, s1_im, conj=False, zero=False):
    """IFFT input (z_re, z_im) of one point before the rotator."""
    if zero:
        return 0, 0
    port_a_re, port_a_im, port_b_re, port_b_im = precode_exact(word, s0_re, s0_im, s1_re, s1_im)
    if conj:
        z_re = port_a_re + port_b_im
        z_im = port_b_re - port_a_im
    else:
        z_re = port_a_re - port_b_im
        z_im = port_a_im + port_b_re
    z_re = sat16(round_shift(z_re, 5))
    z_im = sat16(round_shift(z_im, 5))
    if np.ndim(z_re) == 0:
        return int(z_re), int(z_im)
    return z_re, z_im


def reference_codebook(seed=1):
    """256 quantized unitary matrices: identity, stream swap, then random ones."""
    generator = random.Random(seed)
    words = [codeword(2047, 0, 0, 0), codeword(0, 0, 2047, 0)]
    while len(words) < 256:
        theta = generator.random() * math.pi / 2
        phase_a = generator.random() * 2 * math.pi
        phase_b = generator.random() * 2 * math.pi
        words.append(unitary_codeword(theta, phase_a, phase_b))
    return words
