"""Feed, precoder and rotator for one symbol, in IFFT stream order."""

import numpy as np

from .arith import bitrev
from .bpsk import bpsk
from .precoder import precode
from .rotator import rotate_point
from .unpacker import is_loaded, loading_code, precoder_index

STREAM_POINTS = [int(p) for p in bitrev(np.arange(4096), 12)]


def carrier_of_point(point):
    """(carrier, conjugated) of an IFFT point, or (None, False) for points 0 and 2048."""
    if point in (0, 2048):
        return None, False
    if point < 2048:
        return point, False
    return 4096 - point, True


def stream_value(entry, buffer_values, stream, symbol, carrier):
    code = loading_code(entry, stream)
    if code == 0:
        return bpsk(symbol, stream, carrier), 0
    if is_loaded(code):
        return int(buffer_values[2 * stream]), int(buffer_values[2 * stream + 1])
    return 0, 0


def feed_stream(table, buffer, symbol):
    """Feed output per stream position: dict of lists point, conj, zero, index, s0_re, s0_im, s1_re, s1_im.

    For points 0 and 2048 the index and stream values are 0 and carry no meaning.
    """
    fields = {name: [] for name in ("point", "conj", "zero", "index", "s0_re", "s0_im", "s1_re", "s1_im")}
    for point in STREAM_POINTS:
        carrier, conj = carrier_of_point(point)
        if carrier is None:
            values = (0, 0, 0, 0, 0)
        else:
            entry = table[carrier]
            s0 = stream_value(entry, buffer[carrier], 0, symbol, carrier)
            s1 = stream_value(entry, buffer[carrier], 1, symbol, carrier)
            values = (precoder_index(entry),) + s0 + s1
        fields["point"].append(point)
        fields["conj"].append(conj)
        fields["zero"].append(carrier is None)
        for name, value in zip(("index", "s0_re", "s0_im", "s1_re", "s1_im"), values):
            fields[name].append(value)
    return fields


def precoder_stream(fields, codebook):
    """Precoder output (z_re, z_im) per stream position."""
    z_re = np.zeros(4096, dtype=np.int64)
    z_im = np.zeros(4096, dtype=np.int64)
    for position in range(4096):
        z_re[position], z_im[position] = precode(
            codebook[fields["index"][position]],
            fields["s0_re"][position],
            fields["s0_im"][position],
            fields["s1_re"][position],
            fields["s1_im"][position],
            fields["conj"][position],
            fields["zero"][position],
        )
    return z_re, z_im


def feed_points(table, buffer, codebook, symbol_number, guard):
    """The 4096 IFFT inputs (rotator output) in stream order, as a complex array."""
    fields = feed_stream(table, buffer, symbol_number)
    z_re, z_im = precoder_stream(fields, codebook)
    x_re, x_im = rotate_point(z_re, z_im, np.array(fields["point"], dtype=np.int64), guard)
    return x_re + 1j * x_im
