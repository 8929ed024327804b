"""Pseudo-random BPSK value of an unloaded stream."""


def bpsk(symbol, stream, carrier):
    key = (symbol % 256) * 4096 + stream * 2048 + carrier
    first = (key * 40503 + 370085) % (1 << 20)
    mixed = ((first ^ (first >> 10)) * 40503) % (1 << 20)
    return -64 if (mixed >> 19) & 1 else 64
