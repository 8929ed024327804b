"""Row addresses of the carrier table and the carrier buffers."""

import numpy as np

from .arith import bitrev, trailing_zeros, unsigned


def row_address(u):
    if u == 1024:
        return 0
    t = trailing_zeros(u)
    return (1 << (9 - t)) + (u >> (t + 1))


# inverse map
ROW_CARRIER = [0] * 1024
for _u in range(1, 1025):
    ROW_CARRIER[row_address(_u)] = _u


def row_carriers(address):
    """Carriers in the low and high half of a row; row 0 has no high half."""
    u = ROW_CARRIER[address]
    if address == 0:
        return u, None
    return u, 2048 - u


def carrier_location(carrier):
    """Row address and half (0 low, 1 high) that hold a carrier."""
    if carrier <= 1024:
        return row_address(carrier), 0
    return row_address(2048 - carrier), 1


def pair_row(j):
    """Row read for IFFT position pair j, or None for pair 0."""
    p = int(bitrev(j, 11))
    if p == 0:
        return None
    return carrier_location(p)[0]


def table_rows(table):
    """32-bit words of the carrier table SRAM from 16-bit entries by carrier."""
    words = []
    for address in range(1024):
        low, high = row_carriers(address)
        word = int(table[low]) & 0xFFFF
        if high is not None:
            word |= (int(table[high]) & 0xFFFF) << 16
        words.append(word)
    return words


def buffer_entry(values):
    """32-bit buffer entry from (s0 I, s0 Q, s1 I, s1 Q)."""
    word = 0
    for byte, value in enumerate(values):
        word |= int(unsigned(value, 8)) << (8 * byte)
    return word


def buffer_rows(buffer):
    """64-bit words of a carrier buffer SRAM from a (2048, 4) array by carrier."""
    words = []
    for address in range(1024):
        low, high = row_carriers(address)
        word = buffer_entry(buffer[low])
        if high is not None:
            word |= buffer_entry(buffer[high]) << 32
        words.append(word)
    return words


def empty_buffer():
    return np.zeros((2048, 4), dtype=np.int64)
