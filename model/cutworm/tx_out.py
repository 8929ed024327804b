"""Guard, raised-cosine window and overlap-add of the output stage."""

import math

import numpy as np

from .arith import sat12

WINDOW_BETA = (0, 8, 16, 32, 64, 128)


def window_rom():
    """R[q] = round(4096 sin^2(pi q / 512)) for q = 1 to 255 (index 0 unused)."""
    return [0] + [math.floor(4096 * math.sin(math.pi * q / 512) ** 2 + 0.5) for q in range(1, 256)]


WINDOW_ROM = window_rom()


def window_table(beta, rom=None):
    """Rising weights R_beta(i) for i = 0 to beta - 1."""
    rom = WINDOW_ROM if rom is None else rom
    return [rom[(2 * i + 1) * 128 // beta] for i in range(beta)]


def symbol_weights(guard, beta, rom=None):
    """Weights w[m] of one extended symbol, m = 0 to 4095 + G."""
    weights = np.full(4096 + guard, 4096, dtype=np.int64)
    rising = np.array(window_table(beta, rom), dtype=np.int64)
    if beta:
        weights[:beta] = rising
        weights[4096 + guard - beta :] = 4096 - rising
    return weights


def extend(y, guard):
    y = np.asarray(y)
    return np.concatenate([y, y[:guard]])


def slot_length(guard, beta):
    return 4096 + guard - beta


def tx_output(symbols, starts, guard, beta, length=None, rom=None):
    """Port A and port B samples from cycle 0 for IFFT outputs starting at the given cycles."""
    if length is None:
        length = max(starts) + 4096 + guard
    weights = symbol_weights(guard, beta, rom)
    sum_a = np.zeros(length, dtype=np.int64)
    sum_b = np.zeros(length, dtype=np.int64)
    for y, start in zip(symbols, starts):
        v = extend(y, guard)
        end = min(length, start + len(v))
        span = end - start
        sum_a[start:end] += weights[:span] * np.rint(v.real[:span]).astype(np.int64)
        sum_b[start:end] += weights[:span] * np.rint(v.imag[:span]).astype(np.int64)
    return sat12((sum_a + 32768) >> 16), sat12((sum_b + 32768) >> 16)


def burst_output(symbols, guard, beta, rom=None):
    """Samples of one burst of back-to-back symbols, n T + beta long."""
    period = slot_length(guard, beta)
    starts = [index * period for index in range(len(symbols))]
    return tx_output(symbols, starts, guard, beta, len(symbols) * period + beta, rom)
