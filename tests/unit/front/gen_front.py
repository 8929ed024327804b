"""Scripts and expected values for the front unit testbench (unpacker, feed, precoder, rotator)."""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import cutworm as model  # noqa: E402
from cutworm.unpacker import WALK_ORDER, is_loaded, loading_code  # noqa: E402

# Script opcodes, in bits 63:60 of a command word
END = 0
WAIT = 1
BUS_WRITE = 2
BUS_READ = 3
CONFIG = 4
ENTRY = 5
STROBE = 6
MAC_RESET = 7
CHECK_READY = 8
MAC_BEAT = 9

# Strobe labels
NEW = 0
QUEUED = 1
DROPPED = 2
CANCELLED = 3

# Memory numbers
TABLE = 1
CODEBOOK = 2
BUFFER = (3, 4)

# Design figures the script is timed with: a new burst starts on the first
# even cycle at or after strobe + 4, and the rotator's first output follows
# the start by 12 cycles
START_AFTER_STROBE = 4
READ_CYCLES = 4096


def start_of_burst(strobe_cycle):
    start = strobe_cycle + START_AFTER_STROBE
    return start + (start % 2)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.words = []
        self.now = 0
        self.guard = 32
        self.beta = 0
        self.table = np.zeros(2048, dtype=np.int64)
        self.codebook = model.reference_codebook()
        self.buffers = [model.rows.empty_buffer(), model.rows.empty_buffer()]
        self.symbol_index = 0
        self.started = 0
        self.expect_feed = []
        self.expect_x = []
        self.drops = 0
        self.shorts = 0
        self.longs = 0
        self.last_start = None

    # script commands

    def command(self, opcode, value=0, data=None):
        self.words.append((opcode << 60) | value)
        if data is not None:
            self.words.append(data & ((1 << 64) - 1))

    def wait(self, cycles):
        while cycles > 0:
            step = min(cycles, (1 << 32) - 1)
            self.command(WAIT, step)
            self.now += step
            cycles -= step

    def wait_until(self, cycle):
        if cycle < self.now:
            raise ValueError(f"{self.name}: cycle {cycle} is already past ({self.now})")
        self.wait(cycle - self.now)

    def bus_write(self, memory, address, data, byte_mask=0xFF):
        self.command(BUS_WRITE, (memory << 56) | (address << 40) | (byte_mask << 32), data)
        self.now += 1

    def bus_read(self, memory, address, expected):
        self.command(BUS_READ, (memory << 56) | (address << 40), expected)
        self.now += 5

    def config(self, run, guard=None, beta=None):
        self.guard = self.guard if guard is None else guard
        self.beta = self.beta if beta is None else beta
        self.command(CONFIG, (self.beta << 32) | (self.guard << 16) | run)

    def entry(self, word=None, end=False):
        has_word = word is not None
        self.command(ENTRY, (int(end) << 17) | (int(has_word) << 16) | (word or 0))

    def strobe(self, label):
        self.command(STROBE, label)

    def mac_reset(self, cycles):
        self.command(MAC_RESET, cycles)
        self.now += cycles

    def mac_beat(self, word=None, sym_start=False):
        self.command(MAC_BEAT, (int(sym_start) << 17) | (int(word is not None) << 16) | (word or 0))

    def check_ready(self, value):
        self.command(CHECK_READY, value)

    def end(self):
        self.command(END, (self.drops << 40) | (self.shorts << 32) | (self.longs << 24) | self.started)

    # memories

    def load_table(self, table):
        self.table = np.array(table, dtype=np.int64)
        for address, word in enumerate(model.table_rows(self.table)):
            self.bus_write(TABLE, address, word, 0x0F)

    def load_codebook(self, codebook):
        self.codebook = list(codebook)
        for address, word in enumerate(self.codebook):
            self.bus_write(CODEBOOK, address, word, 0x3F)

    def load_buffer(self, index, buffer):
        self.buffers[index] = buffer.copy()
        for address, word in enumerate(model.buffer_rows(buffer)):
            self.bus_write(BUFFER[index], address, word)

    def check_buffers(self):
        for index in (0, 1):
            for address, word in enumerate(model.buffer_rows(self.buffers[index])):
                self.bus_read(BUFFER[index], address, word)

    # symbols

    def unpacked(self, words):
        """Buffer after the unpacker took these words, with the rows it leaves when bits run out."""
        buffer = self.buffers[self.symbol_index % 2].copy()
        available = 16 * len(words)
        reader = model.unpacker.BitReader(list(words) + [0])
        row_carriers = [WALK_ORDER[0:1]] + [WALK_ORDER[1 + 2 * k : 3 + 2 * k] for k in range(1023)]
        short = False
        for carriers in row_carriers:
            codes = [loading_code(self.table[carrier], stream) for carrier in carriers for stream in (0, 1)]
            row_bits = sum(code for code in codes if is_loaded(code))
            if reader.position + row_bits > available:
                short = True
                break
            for carrier in carriers:
                for stream in (0, 1):
                    code = loading_code(self.table[carrier], stream)
                    if is_loaded(code):
                        buffer[carrier, 2 * stream : 2 * stream + 2] = model.qam_map(reader.take(code), code)
        needed = model.word_count(self.table)
        if len(words) == needed and not short:
            reference = model.unpack(self.table, words, self.buffers[self.symbol_index % 2])
            assert np.array_equal(reference, buffer), "row walk differs from the model's unpack"
        return buffer, short, len(words) > needed

    def symbol_words(self):
        count = model.word_count(self.table)
        return [self.random.getrandbits(16) for _ in range(count)]

    def send(self, words, label, strobe_delay=1, last_with_end=True):
        """Entries at one a cycle, the strobe strobe_delay cycles after the last push.

        An entry shows at the FIFO output in the cycle after its push, so the
        last entry shows strobe_delay - 1 cycles before the strobe.
        """
        entries = [(word, last_with_end and k == len(words) - 1) for k, word in enumerate(words)]
        if not words or not last_with_end:
            entries.append((None, True))
        strobe_step = len(entries) - 1 + strobe_delay
        strobe_cycle = None
        for step in range(max(len(entries), strobe_step + 1)):
            if step < len(entries):
                self.entry(*entries[step])
            if step == strobe_step:
                strobe_cycle = self.now
                self.strobe(label)
            self.wait(1)
        return strobe_cycle

    def symbol(self, label, words=None, strobe_delay=1, last_with_end=True):
        """Send one symbol and record what the feed and the rotator must show for it.

        The unpacker passes over a symbol whose strobe was dropped or came
        while stopped. Where it learns of the drop only during the walk, it
        has written some rows already, and the case sends a later symbol into
        the same buffer, which covers those rows again.
        """
        if words is None:
            words = self.symbol_words()
        buffer, short, long = self.unpacked(words)
        if label in (NEW, QUEUED):
            self.buffers[self.symbol_index % 2] = buffer
            self.shorts += int(short)
            self.longs += int(long and not short)
        strobe_cycle = self.send(words, label, strobe_delay, last_with_end)
        return self.account(label, strobe_cycle, buffer)

    def account(self, label, strobe_cycle, buffer):
        start = None
        if label in (NEW, QUEUED):
            fields = model.feed_stream(self.table, buffer, self.started)
            points = model.feed_points(self.table, buffer, self.codebook, self.started, self.guard)
            self.expect_feed.append(fields)
            self.expect_x.append(points)
            self.started += 1
            slot = 4096 + self.guard - self.beta
            start = start_of_burst(strobe_cycle) if label == NEW else self.last_start + slot
            self.last_start = start
        if label == DROPPED:
            self.drops += 1
        if label != CANCELLED:
            self.symbol_index += 1
        return start

    def strobe_only(self, label):
        """A strobe without unpacker traffic, for buffers loaded over the bus."""
        strobe_cycle = self.now
        self.strobe(label)
        buffer = self.buffers[self.symbol_index % 2]
        return self.account(label, strobe_cycle, buffer)

    # output files

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.end()
        (folder / "script.hex").write_text("".join(f"{w:016x}\n" for w in self.words))
        lines = []
        for fields in self.expect_feed:
            for i in range(4096):
                value = fields["point"][i] | int(fields["conj"][i]) << 12 | int(fields["zero"][i]) << 13
                value |= (fields["index"][i] & 0xFF) << 14
                for k, name in enumerate(("s0_re", "s0_im", "s1_re", "s1_im")):
                    value |= (fields[name][i] & 0xFF) << (22 + 8 * k)
                lines.append(f"{value:016x}\n")
        (folder / "feed.hex").write_text("".join(lines) or "0\n")
        lines = []
        for points in self.expect_x:
            for z in points:
                lines.append(f"{(int(z.imag) & 0xFFFF) << 16 | (int(z.real) & 0xFFFF):08x}\n")
        (folder / "rotator.hex").write_text("".join(lines) or "0\n")


# tables

def random_table(rng, loaded=0.6, unloaded=0.15, notched=0.15):
    table = np.zeros(2048, dtype=np.int64)
    for carrier in range(1, 2048):
        codes = []
        for _ in range(2):
            pick = rng.random()
            if pick < loaded:
                codes.append(rng.randint(1, 12))
            elif pick < loaded + unloaded:
                codes.append(0)
            elif pick < loaded + unloaded + notched:
                codes.append(15)
            else:
                codes.append(rng.choice((13, 14)))
        table[carrier] = rng.getrandbits(8) | codes[0] << 8 | codes[1] << 12
    return table


def sparse_table(rng, carriers):
    """Unloaded or notched everywhere but on the given carriers, which get random loading."""
    table = np.zeros(2048, dtype=np.int64)
    for carrier in range(1, 2048):
        codes = [rng.choice((0, 0, 15)), rng.choice((0, 0, 15))]
        table[carrier] = rng.getrandbits(8) | codes[0] << 8 | codes[1] << 12
    for carrier, (b0, b1) in carriers.items():
        table[carrier] = rng.getrandbits(8) | b0 << 8 | b1 << 12
    return table


def random_buffer(rng):
    return np.array([[rng.randint(-128, 127) for _ in range(4)] for _ in range(2048)], dtype=np.int64)


def random_codebook(rng):
    return [rng.getrandbits(48) for _ in range(256)]


def opening(case, table=None, codebook=None, buffers=True):
    """Memories loaded over the bus while stopped, then the transmitter started."""
    case.config(0)
    case.wait(4)
    if table is not None:
        case.load_table(table)
    if codebook is not None:
        case.load_codebook(codebook)
    if buffers:
        case.load_buffer(0, random_buffer(case.random))
        case.load_buffer(1, random_buffer(case.random))
    case.config(1)
    case.wait(8)


def closing(case, readback=True):
    case.wait(READ_CYCLES + case.guard + 64)
    case.config(0)
    case.wait(16)
    if readback:
        case.check_buffers()


# cases

def case_chain(seed):
    """Random table, buffers and codebook through feed, precoder and rotator, at several guards."""
    case = Case("chain", seed)
    rng = case.random
    table = random_table(rng, loaded=0.5, unloaded=0.25, notched=0.1)
    opening(case, table, random_codebook(rng))

    # memory readback over the bus
    for address in (0, 1, 517, 1023):
        case.bus_read(TABLE, address, model.table_rows(case.table)[address])
        case.bus_read(BUFFER[1], address, model.buffer_rows(case.buffers[1])[address])
    for address in (0, 100, 255):
        case.bus_read(CODEBOOK, address, case.codebook[address])

    # half-row table write, as the bus carries it for one carrier
    carrier = 1000
    case.table[carrier] = 0x5A | 3 << 8 | 0 << 12
    address, half = model.carrier_location(carrier)
    case.bus_write(TABLE, address, int(case.table[carrier]) << (16 * half), 0x3 << (2 * half))
    case.bus_read(TABLE, address, model.table_rows(case.table)[address])

    # half-word writes of a buffer row and a codebook word, as SPI items
    carrier = 1600
    case.buffers[0][carrier] = [17, -5, -128, 127]
    address, half = model.carrier_location(carrier)
    case.bus_write(BUFFER[0], address, model.rows.buffer_entry(case.buffers[0][carrier]) << (32 * half), 0xF << (4 * half))
    case.bus_read(BUFFER[0], address, model.buffer_rows(case.buffers[0])[address])
    index = int(case.table[carrier]) & 0xFF
    case.codebook[index] = (case.codebook[index] & 0xFFFFFFFF) | (0x9ABC << 32)
    case.bus_write(CODEBOOK, index, 0x9ABC << 32, 0x30)
    case.bus_read(CODEBOOK, index, case.codebook[index])

    for guard in (32, 1024, 416):
        case.config(0, guard, 0)
        case.wait(4)
        case.config(1)
        case.wait(8)
        first = case.strobe_only(NEW)
        case.wait_until(first + 2000)
        case.strobe_only(QUEUED)
        case.wait(2 * READ_CYCLES + 2 * guard + 200)
    case.config(0)
    case.wait(16)
    return case


def case_loadings(seed):
    """Random loadings with every b, unloaded, notched and reserved codes, in separate bursts."""
    case = Case("loadings", seed)
    rng = case.random
    opening(case, random_table(rng), model.reference_codebook())

    # every b on both streams of some carriers, in walk order
    for b in range(1, 13):
        for stream in (0, 1):
            carrier = rng.randint(1, 2047)
            entry = int(case.table[carrier]) & ~(0xF << (8 + 4 * stream))
            case.table[carrier] = entry | b << (8 + 4 * stream)
    case.load_table(case.table)

    for guard, beta, delay in ((64, 16, 1), (1024, 128, 0), (128, 64, 2)):
        case.config(0, guard, beta)
        case.wait(4)
        case.config(1)
        case.wait(8)
        case.symbol(NEW, strobe_delay=delay)
        case.wait(READ_CYCLES + guard + 200)
    closing(case)
    return case


def case_one_word(seed):
    """One-word symbols for carrier 1024 whose word shows at the FIFO up to three cycles after the strobe."""
    case = Case("one_word", seed)
    rng = case.random
    table = sparse_table(rng, {1024: (12, 4)})
    opening(case, table, model.reference_codebook())
    case.config(0, 32, 0)
    case.config(1)
    case.wait(8)
    for word_after_strobe in (3, 2, 1, 0, -1, -2, -3):
        for parity in (0, 1):
            if case.now % 2 != parity:
                case.wait(1)
            word = rng.getrandbits(16)
            buffer, _, _ = case.unpacked([word])
            case.buffers[case.symbol_index % 2] = buffer
            if word_after_strobe > 0:
                # the strobe first, the word later
                strobe_cycle = case.now
                case.strobe(NEW)
                case.wait(word_after_strobe - 1)
                case.entry(word, end=True)
            else:
                case.entry(word, end=True)
                case.wait(1 - word_after_strobe)
                strobe_cycle = case.now
                case.strobe(NEW)
            case.account(NEW, strobe_cycle, buffer)
            case.wait(READ_CYCLES + 100)

    # the same with the end marker in an entry of its own, and row 1 loaded too
    table = sparse_table(rng, {1024: (12, 0), 512: (3, 0), 1536: (0, 1)})
    case.config(0)
    case.wait(8)
    case.load_table(table)
    case.config(1)
    case.wait(8)
    for parity in (0, 1):
        if case.now % 2 != parity:
            case.wait(1)
        word = rng.getrandbits(16)
        buffer, _, _ = case.unpacked([word])
        case.buffers[case.symbol_index % 2] = buffer
        strobe_cycle = case.now
        case.strobe(NEW)
        case.wait(2)
        case.entry(word)
        case.entry(None, end=True)
        case.account(NEW, strobe_cycle, buffer)
        case.wait(READ_CYCLES + 100)
    closing(case)
    return case


def case_bursts(seed):
    """Queued symbols exactly one slot apart, a late strobe, and the buffer handshake toward the MAC."""
    case = Case("bursts", seed)
    rng = case.random
    carriers = {rng.randint(1, 2047): (rng.randint(1, 12), rng.randint(0, 12)) for _ in range(150)}
    opening(case, sparse_table(rng, carriers), model.reference_codebook())
    case.config(0, 96, 32)
    case.config(1)
    case.wait(8)
    slot = 4096 + 96 - 32

    # symbol 0 starts a burst, symbol 1 is sent while it runs
    start0 = case.symbol(NEW)
    case.wait_until(start0 + 500)
    case.symbol(QUEUED)

    # symbol 2 waits for buffer 0 once the unpacker has walked symbol 1's
    # rows, so it holds mac_buf_free low
    case.wait_until(start0 + READ_CYCLES - 40)
    case.check_ready(0)
    case.wait_until(start0 + READ_CYCLES + 8)
    case.check_ready(1)
    case.symbol(QUEUED)
    start1 = start0 + slot

    # symbol 3 sent during symbol 2, then a strobe after the grid point
    case.wait_until(start1 + READ_CYCLES + 8)
    case.symbol(QUEUED)
    start3 = start1 + 2 * slot
    case.wait_until(start3 + slot + 40)
    start4 = case.symbol(NEW)

    # a strobe while stopped starts nothing, but the unpacker and the feed
    # both pass over its buffer
    case.wait_until(start4 + slot + 100)
    case.config(0)
    case.wait(8)
    case.symbol(CANCELLED)
    case.symbol_index += 1
    case.wait(200)
    case.config(1)
    case.wait(READ_CYCLES)
    case.symbol(NEW)
    closing(case)
    return case


def case_drop(seed):
    """Three strobes in one slot: the third is dropped and the unpacker passes over its buffer."""
    case = Case("drop", seed)
    rng = case.random
    carriers = {rng.randint(1, 2047): (rng.randint(1, 12), rng.randint(1, 12)) for _ in range(12)}
    carriers[1024] = (12, 12)
    carriers[512] = (12, 12)
    carriers[1536] = (12, 12)
    opening(case, sparse_table(rng, carriers), model.reference_codebook())
    case.config(0, 32, 16)
    case.config(1)
    case.wait(8)
    slot = 4096 + 32 - 16

    start0 = case.symbol(NEW)
    case.wait_until(start0 + 300)
    case.symbol(QUEUED)
    case.wait_until(start0 + 600)
    case.symbol(DROPPED)

    # symbol 3 gets buffer 1 only when symbol 1 has been read, 16 cycles
    # before its own grid point
    start1 = start0 + slot
    case.wait_until(start1 + 200)
    case.symbol(QUEUED)

    # a later burst
    case.wait_until(start1 + 2 * slot + 100)
    start4 = case.symbol(NEW)

    # with a long guard, a strobe that comes after the running symbol's read
    # finds its buffer already filled, and the one after it waits for its
    # buffer; both are dropped
    case.wait_until(start4 + READ_CYCLES + 100)
    case.config(0, 1024, 0)
    case.wait(4)
    case.config(1)
    case.wait(8)
    slot = 4096 + 1024
    start_a = case.symbol(NEW)
    case.wait_until(start_a + 300)
    case.symbol(QUEUED)
    case.wait_until(start_a + READ_CYCLES + 20)
    case.symbol(DROPPED)
    case.symbol(DROPPED)
    start_b = start_a + slot
    case.wait_until(start_b + READ_CYCLES + 10)
    case.symbol(QUEUED)
    closing(case)
    return case


def case_short_long(seed):
    """A short symbol, a long one, and one whose last word has spare bits."""
    case = Case("short_long", seed)
    rng = case.random
    carriers = {rng.randint(1, 2047): (rng.randint(1, 12), rng.randint(1, 12)) for _ in range(40)}
    opening(case, sparse_table(rng, carriers), model.reference_codebook())
    case.config(0, 64, 0)
    case.config(1)
    case.wait(8)
    full = case.symbol_words()
    case.symbol(NEW, words=full[: len(full) // 2])
    case.wait(READ_CYCLES + 200)
    case.symbol(NEW, words=full + [0x1234, 0x5678], last_with_end=False)
    case.wait(READ_CYCLES + 200)
    case.symbol(NEW)
    closing(case)
    return case


def case_mac_reset(seed):
    """MAC interface resets with a strobe queued and a symbol half unpacked, and while a symbol is read."""
    case = Case("mac_reset", seed)
    rng = case.random
    carriers = {rng.randint(1, 2047): (rng.randint(1, 12), rng.randint(0, 12)) for _ in range(100)}
    opening(case, sparse_table(rng, carriers), model.reference_codebook())
    case.config(0, 1024, 0)
    case.config(1)
    case.wait(8)
    slot = 4096 + 1024

    # symbol 1 is queued behind symbol 0 and cancelled by the reset
    start0 = case.symbol(NEW)
    case.wait_until(start0 + 300)
    words = case.symbol_words()
    buffer, _, _ = case.unpacked(words)
    case.buffers[1] = buffer
    strobe_cycle = case.send(words, CANCELLED)
    case.account(CANCELLED, strobe_cycle, buffer)
    case.symbol_index = 2

    # symbol 2 half unpacked into buffer 0 after symbol 0 has been read
    case.wait_until(start0 + READ_CYCLES + 20)
    words = case.symbol_words()
    half = words[: len(words) // 2]
    buffer, _, _ = case.unpacked(half)
    case.buffers[0] = buffer
    for word in half:
        case.entry(word)
        case.wait(1)
    case.wait(200)
    case.mac_reset(6)

    # nothing is being read, so both sides restart from buffer 0 at once
    case.symbol_index = 0
    case.wait(8)
    case.check_ready(1)
    case.wait_until(start0 + slot + 50)
    start_a = case.symbol(NEW)

    # a reset while a symbol is read, after the unpacker has written it,
    # holds the restart until the read ends
    case.wait_until(start_a + 3000)
    case.mac_reset(6)
    case.symbol_index = 0
    case.wait(8)
    case.check_ready(0)
    case.wait_until(start_a + READ_CYCLES + 8)
    case.check_ready(1)
    case.wait_until(start_a + slot + 50)
    case.symbol(NEW)
    closing(case)
    return case


def case_mac_one_word(seed):
    """One-word symbols through the MAC interface itself, its clock sweeping the phase to the core clock."""
    case = Case("mac_one_word", seed)
    rng = case.random
    opening(case, sparse_table(rng, {1024: (12, 4)}), model.reference_codebook())
    case.config(0, 32, 0)
    case.config(1)
    case.wait(8)
    for index in range(24):
        word = rng.getrandbits(16)
        buffer, _, _ = case.unpacked([word])
        case.buffers[case.symbol_index % 2] = buffer
        if index % 2:
            case.mac_beat(word)
            case.mac_beat(None, sym_start=True)
        else:
            case.mac_beat(word, sym_start=True)
        case.account(NEW, 0, buffer)
        case.wait(READ_CYCLES + 300)
    closing(case)
    return case


def case_full(seed):
    """Every carrier loaded with 12 + 12 bits, three symbols back to back at the shortest slot."""
    case = Case("full", seed)
    rng = case.random
    table = np.zeros(2048, dtype=np.int64)
    for carrier in range(1, 2048):
        table[carrier] = rng.getrandbits(8) | 12 << 8 | 12 << 12
    opening(case, table, model.reference_codebook())
    case.config(0, 32, 16)
    case.config(1)
    case.wait(8)
    slot = 4096 + 32 - 16

    # each symbol is sent once its buffer is free, and queues in the slot
    # of the one before
    starts = [case.symbol(NEW)]
    case.symbol(QUEUED)
    for _ in range(2):
        case.wait_until(starts[-1] + READ_CYCLES + 4)
        starts.append(starts[-1] + slot)
        case.symbol(QUEUED)
    closing(case)
    return case


CASES = {
    "chain": case_chain,
    "loadings": case_loadings,
    "one_word": case_one_word,
    "bursts": case_bursts,
    "drop": case_drop,
    "short_long": case_short_long,
    "mac_reset": case_mac_reset,
    "mac_one_word": case_mac_one_word,
    "full": case_full,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for offset, name in enumerate(arguments.cases):
        case = CASES[name](arguments.seed + offset)
        case.write(arguments.folder / name)
        print(f"{name}: {len(case.words)} script words, {case.started} symbols, {case.now} cycles")


if __name__ == "__main__":
    main()
