"""Twiddle rule and general rotation."""

import math

import numpy as np

from .arith import sat16


def round_half_up(value):
    return math.floor(value + 0.5)


def octant_tables():
    """C[f] and S[f] for f = 0 to 512."""
    cosine = np.array([min(2047, round_half_up(2048 * math.cos(2 * math.pi * f / 4096))) for f in range(513)], dtype=np.int64)
    sine = np.array([min(2047, round_half_up(2048 * math.sin(2 * math.pi * f / 4096))) for f in range(513)], dtype=np.int64)
    return cosine, sine


OCTANT = octant_tables()


def twiddle_parts(e, tables=None):
    """(wr, wi, exact) for exponents e; exact marks f = 0, where (wr, wi) is 2048 j^q."""
    cosine, sine = OCTANT if tables is None else tables
    e = np.asarray(e, dtype=np.int64) % 4096
    quadrant = e >> 10
    f = e & 1023

    # octant fold
    low = f <= 512
    index_low = np.where(low, f, 0)
    index_high = np.where(low, 0, 1024 - f)
    c = np.where(low, cosine[index_low], sine[index_high])
    s = np.where(low, sine[index_low], cosine[index_high])

    # exact multiples of j
    exact = f == 0
    c = np.where(exact, 2048, c)
    s = np.where(exact, 0, s)

    # quadrant
    wr = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    wi = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return wr, wi, exact


def twiddle(e, tables=None):
    """(wr, wi) of W^e at scale 2^11; for f = 0 this is 2048 j^q, applied exactly."""
    wr, wi, _ = twiddle_parts(e, tables)
    if np.ndim(wr) == 0:
        return int(wr), int(wi)
    return wr, wi


def rotate(x_re, x_im, e, tables=None):
    """x times W^e by the twiddle rule, with j^q exact for f = 0."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    wr, wi, exact = twiddle_parts(e, tables)

    # general rotation
    y_re = sat16((x_re * wr - x_im * wi + 1024) >> 11)
    y_im = sat16((x_re * wi + x_im * wr + 1024) >> 11)

    # j^q without rounding
    quadrant = (np.asarray(e, dtype=np.int64) % 4096) >> 10
    exact_re = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x_re, sat16(-x_im), sat16(-x_re)], x_im)
    exact_im = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x_im, x_re, sat16(-x_im)], sat16(-x_re))

    y_re = np.where(exact, exact_re, y_re)
    y_im = np.where(exact, exact_im, y_im)
    if np.ndim(y_re) == 0:
        return int(y_re), int(y_im)
    return y_re, y_im


def twiddle_sram_words(tables=None):
    """256 words of the twiddle SRAM: W^(2w+1) in bits 23:0, W^(2w+2) in 47:24."""
    words = []
    for w in range(256):
        word = 0
        for slot, e in enumerate((2 * w + 1, 2 * w + 2)):
            wr, wi = twiddle(e, tables)
            value = (int(wr) & 0xFFF) | (int(wi) & 0xFFF) << 12
            word |= value << (24 * slot)
        words.append(word)
    return words
