"""Whole transmitter from table, codebook and MAC words to the port samples."""

import numpy as np

from .feed import feed_points
from .ifft import ifft_fixed
from .tx_out import burst_output
from .unpacker import unpack


def symbol_output(table, codebook, words, symbol_number, guard, k=3):
    """IFFT output y[0..4095] of one symbol (complex, natural order)."""
    buffer = unpack(table, words)
    points = feed_points(table, buffer, codebook, symbol_number, guard)
    return ifft_fixed(points, k)


def transmit(table, codebook, symbol_words, symbol_bursts, guard, beta, k=3, port_a=True, port_b=True):
    """Port samples of every burst.

    symbol_words holds the MAC words of each symbol in strobe order and
    symbol_bursts its burst number, or None for a dropped strobe. Symbol
    numbers count the symbols that are sent. Returns one (port A, port B)
    pair of arrays per burst, n T + beta samples each.
    """
    outputs = {}
    symbol_number = 0
    for words, burst in zip(symbol_words, symbol_bursts):
        if burst is None:
            continue
        y = symbol_output(table, codebook, words, symbol_number, guard, k)
        outputs.setdefault(burst, []).append(y)
        symbol_number += 1

    bursts = []
    for burst in sorted(outputs):
        samples_a, samples_b = burst_output(outputs[burst], guard, beta)
        if not port_a:
            samples_a = np.zeros_like(samples_a)
        if not port_b:
            samples_b = np.zeros_like(samples_b)
        bursts.append((samples_a, samples_b))
    return bursts
