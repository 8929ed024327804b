"""Fixed-point 4096-point IFFT in the stage and group form of the specification."""

import numpy as np

from .arith import bitrev, sat16
from .twiddle import rotate

STAGES = 12
POSITIONS = np.arange(1 << STAGES, dtype=np.int64)


def stage_groups(k):
    """(first stage, last stage) of each group for radix 2^k."""
    groups = []
    first = 1
    while first <= STAGES:
        last = min(first + k - 1, STAGES)
        groups.append((first, last))
        first = last + 1
    return groups


def group_entry_exponents(first, last):
    length = last - first + 1
    span = 1 << (first - 1)
    local = (POSITIONS >> (first - 1)) % (1 << length)
    return ((POSITIONS % span) * bitrev(local, length)) << (STAGES - last)


def butterfly_stage(x_re, x_im, stage, first, tables=None):
    half = 1 << (stage - 1)
    upper = POSITIONS[POSITIONS % (2 * half) < half]
    lower = upper + half
    jj = stage - first + 1

    # rotation of the lower sample
    e = ((upper >> (first - 1)) % (1 << (jj - 1))) << (STAGES - jj)
    b_re, b_im = rotate(x_re[lower], x_im[lower], e, tables)

    # butterfly and scaling
    sums = (x_re[upper] + b_re, x_im[upper] + b_im)
    differences = (x_re[upper] - b_re, x_im[upper] - b_im)
    if stage % 2 == 1:
        scale = lambda v: sat16((v + 1) >> 1)
    else:
        scale = sat16

    y_re = np.empty_like(x_re)
    y_im = np.empty_like(x_im)
    y_re[upper] = scale(sums[0])
    y_im[upper] = scale(sums[1])
    y_re[lower] = scale(differences[0])
    y_im[lower] = scale(differences[1])
    return y_re, y_im


def ifft_parts(x_re, x_im, k=3, tables=None, trace=None):
    """IFFT of bit-reversed input parts, natural-order output parts.

    With a list as trace, the samples after every group-entry rotation and
    every stage are appended to it as (name, re, im), in position order.
    """
    x_re = np.array(x_re, dtype=np.int64)
    x_im = np.array(x_im, dtype=np.int64)
    for group, (first, last) in enumerate(stage_groups(k), start=1):
        if group >= 2:
            x_re, x_im = rotate(x_re, x_im, group_entry_exponents(first, last), tables)
            if trace is not None:
                trace.append((f"group {group} entry", x_re.copy(), x_im.copy()))
        for stage in range(first, last + 1):
            x_re, x_im = butterfly_stage(x_re, x_im, stage, first, tables)
            if trace is not None:
                trace.append((f"stage {stage}", x_re.copy(), x_im.copy()))
    return x_re, x_im


def ifft_fixed(x, k=3, tables=None, trace=None):
    """IFFT of a bit-reversed integer-valued complex array, natural order output."""
    x = np.asarray(x)
    y_re, y_im = ifft_parts(np.rint(x.real), np.rint(x.imag), k, tables, trace)
    return y_re + 1j * y_im
