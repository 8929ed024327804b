"""Cyclic shift of the IFFT output by G samples."""

from .twiddle import rotate


def rotator_exponent(point, guard):
    return (-point * guard) % 4096


def rotate_point(z_re, z_im, point, guard):
    return rotate(z_re, z_im, rotator_exponent(point, guard))
