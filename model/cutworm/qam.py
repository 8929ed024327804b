"""QAM mapping of one loaded stream."""

S_B = {
    1: 4096,
    2: 2896,
    3: 1672,
    4: 1295,
    5: 916,
    6: 632,
    7: 452,
    8: 314,
    9: 225,
    10: 157,
    11: 113,
    12: 78,
}


def gray2bin(n):
    result = n
    n >>= 1
    while n:
        result ^= n
        n >>= 1
    return result


def part_level(n, bits):
    if bits == 0:
        return 0
    return 2 * gray2bin(n) - ((1 << bits) - 1)


def sign(value):
    return -1 if value < 0 else 1


def qam_levels(n, b):
    """Odd integer levels (I, Q) of the b-bit number n, cross folding included."""
    bits_i = (b + 1) // 2
    bits_q = b // 2
    level_i = part_level(n & ((1 << bits_i) - 1), bits_i)
    level_q = part_level(n >> bits_i, bits_q)

    # cross folding
    if b >= 5 and b % 2 == 1:
        m = (b - 1) // 2
        if abs(level_i) > 3 << (m - 1):
            level_i, level_q = sign(level_i) * abs(level_q), sign(level_q) * (abs(level_i) - (1 << (m - 1)))

    return level_i, level_q


def qam_map(n, b):
    """8-bit (I, Q) of the b-bit number n, the first bit taken being bit 0."""
    level_i, level_q = qam_levels(n, b)
    scale = S_B[b]
    return (level_i * scale + 32) >> 6, (level_q * scale + 32) >> 6
