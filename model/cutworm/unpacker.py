"""Bit unpacking of MAC words into the carrier buffer."""

from .qam import qam_map
from .rows import ROW_CARRIER, carrier_location, empty_buffer

NOTCHED = 15


def loading_code(entry, stream):
    return (int(entry) >> (8 + 4 * stream)) & 0xF


def precoder_index(entry):
    return int(entry) & 0xFF


def is_loaded(code):
    return 1 <= code <= 12


def walk_order():
    """Carriers in the order the unpacker visits them."""
    order = [ROW_CARRIER[0]]
    for address in range(1, 1024):
        u = ROW_CARRIER[address]
        order.append(u)
        order.append(2048 - u)
    return order


WALK_ORDER = walk_order()


def loaded_streams(table):
    """(carrier, stream, bits) of every loaded stream in bit order."""
    streams = []
    for carrier in WALK_ORDER:
        for stream in range(2):
            code = loading_code(table[carrier], stream)
            if is_loaded(code):
                streams.append((carrier, stream, code))
    return streams


def symbol_bits(table):
    return sum(bits for _, _, bits in loaded_streams(table))


def word_count(table):
    return (symbol_bits(table) + 15) // 16


def pack_words(fields):
    """MAC words carrying (value, bits) fields in order; spare high bits are 0."""
    accumulator = 0
    position = 0
    for value, bits in fields:
        accumulator |= (value & ((1 << bits) - 1)) << position
        position += bits
    count = (position + 15) // 16
    return [(accumulator >> (16 * index)) & 0xFFFF for index in range(count)]


class BitReader:
    def __init__(self, words):
        self.words = list(words)
        self.position = 0

    def take(self, bits):
        value = 0
        for bit in range(bits):
            word = self.words[self.position // 16]
            value |= ((word >> (self.position % 16)) & 1) << bit
            self.position += 1
        return value


def stream_fields(table, words):
    """(carrier, stream, bits, n) for every loaded stream of one symbol."""
    needed = word_count(table)
    if len(words) != needed:
        raise ValueError(f"symbol has {len(words)} words, the table needs {needed}")
    reader = BitReader(words)
    return [(carrier, stream, bits, reader.take(bits)) for carrier, stream, bits in loaded_streams(table)]


def unpack(table, words, buffer=None):
    """Carrier buffer after one symbol, as a (2048, 4) array by carrier.

    Streams that are not loaded keep what the given buffer held (0 by default).
    """
    result = empty_buffer() if buffer is None else buffer.copy()
    for carrier, stream, bits, n in stream_fields(table, words):
        result[carrier, 2 * stream : 2 * stream + 2] = qam_map(n, bits)
    return result


def buffer_writes(table, words):
    """Buffer writes in unpacker order: (row address, half, 32-bit entry, 4-bit byte mask)."""
    points = {}
    for carrier, stream, bits, n in stream_fields(table, words):
        points.setdefault(carrier, {})[stream] = qam_map(n, bits)

    writes = []
    for carrier in WALK_ORDER:
        if carrier not in points:
            continue
        entry = 0
        mask = 0
        for stream, (value_i, value_q) in points[carrier].items():
            entry |= ((value_i & 0xFF) | (value_q & 0xFF) << 8) << (16 * stream)
            mask |= 0b11 << (2 * stream)
        address, half = carrier_location(carrier)
        writes.append((address, half, entry, mask))
    return writes
