"""Integer arithmetic shared by the units."""

import numpy as np


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat16(value):
    return saturate(value, 16)


def sat12(value):
    return saturate(value, 12)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def unsigned(value, bits):
    return np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)


def bitrev(value, width):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(width):
        result |= ((value >> bit) & 1) << (width - 1 - bit)
    return result


def trailing_zeros(value):
    count = 0
    while value & 1 == 0:
        value >>= 1
        count += 1
    return count
