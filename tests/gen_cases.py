#!/usr/bin/env python3
"""Writes the top-level testbench's vector sets into tests/cases."""

import argparse
import pathlib
import random
import sys
from typing import NamedTuple

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import cutworm

DROPPED = None
RUN = 1
PORT_A_EN = 2
PORT_B_EN = 4
BOTH_PORTS = RUN | PORT_A_EN | PORT_B_EN


def entry(index, code0, code1):
    return index | code0 << 8 | code1 << 12


def random_index(generator):
    return generator.randrange(256)


def full_table(generator):
    table = [0] * 2048
    for carrier in range(1, 2048):
        table[carrier] = entry(random_index(generator), 12, 12)
    return table


def mixed_table(generator):
    table = [0] * 2048
    for carrier in range(1, 2048):
        codes = [generator.choice([0, 15] + list(range(1, 13)) * 2) for _ in range(2)]
        table[carrier] = entry(random_index(generator), *codes)
    return table


def light_table(generator):
    table = [entry(random_index(generator), 0, 0) for _ in range(2048)]
    table[1024] = entry(0, 12, 0)
    return table


def sparse_table(generator, count):
    """Unloaded or notched carriers and a few scattered loaded ones, each b from 1 to 12 where count allows."""
    table = [entry(random_index(generator), generator.choice([0, 15]), generator.choice([0, 15])) for _ in range(2048)]
    carriers = generator.sample(range(1, 2048), count)
    bits = (list(range(1, 13)) * count)[:count]
    loads0 = generator.sample(bits, count)
    loads1 = generator.sample(bits, count)
    for carrier, code0, code1 in zip(carriers, loads0, loads1):
        table[carrier] = entry(random_index(generator), code0, code1)
    return table


def notched_table(generator):
    """Notched bands, reserved codes, unloaded and loaded streams mixed."""
    codes = [0] * 10 + [15] * 6 + [13] * 2 + [14] * 2 + list(range(1, 13))
    table = [entry(random_index(generator), generator.choice(codes), generator.choice(codes)) for _ in range(2048)]
    for first, last in ((90, 160), (700, 730), (1200, 1203), (1840, 2047)):
        for carrier in range(first, last + 1):
            table[carrier] = entry(random_index(generator), 15, 15)
    return table


def pulse_table(generator):
    """One bit on every stream through the identity matrix; with all-zero words every point is -64, a pulse in time,
    and with all-one words every point is +64."""
    return [entry(0, 1, 1) for _ in range(2048)]


class Case(NamedTuple):
    name: str
    guard: int
    window_code: int
    control: int
    make_table: object
    bursts: list
    fill_word: object = None
    table_from: str = None


CASES = [
    Case("workload", 32, 2, BOTH_PORTS, full_table, [0, 0, 0, 0]),
    Case("latency_short", 32, 0, BOTH_PORTS, full_table, [0]),
    Case("latency_long", 1024, 0, BOTH_PORTS, mixed_table, [0]),
    Case("sustained_long", 1024, 5, BOTH_PORTS, full_table, [0, 0, 0, 0], table_from="latency_short"),
    Case("light", 32, 0, RUN | PORT_A_EN, light_table, [0, 0]),
    Case("sparse", 96, 3, BOTH_PORTS, lambda generator: sparse_table(generator, 24), [0, 0]),
    Case("heavy_notched", 128, 4, BOTH_PORTS, notched_table, [0, 0]),
    Case("window_g32_b16", 32, 2, BOTH_PORTS, mixed_table, [0, 0]),
    Case("window_g256_b128", 256, 5, BOTH_PORTS, mixed_table, [0, 0]),
    Case("drop", 512, 3, BOTH_PORTS, lambda generator: sparse_table(generator, 8), [0, 0, DROPPED, 1, 1]),
    Case("saturation", 64, 1, BOTH_PORTS, pulse_table, [0], fill_word=0),
    Case("saturation_high", 64, 1, BOTH_PORTS, pulse_table, [0], fill_word=0xFFFF),
]


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def write_case(folder, case, radix):
    name, guard, window_code, control, make_table, bursts, fill_word, table_from = case
    generator = random.Random(f"cutworm {name}")
    beta = cutworm.WINDOW_BETA[window_code]

    # A case may share another's table, so that the bench need not load it again
    if table_from is None:
        table = make_table(generator)
    else:
        table = make_table(random.Random(f"cutworm {table_from}"))
    codebook = cutworm.reference_codebook()

    # MAC words, random in every bit including the spare ones of the last word
    count = cutworm.word_count(table)
    symbol_words = [[generator.getrandbits(16) if fill_word is None else fill_word for _ in range(count)] for _ in bursts]

    outputs = cutworm.transmit(table, codebook, symbol_words, bursts, guard, beta, radix, bool(control & PORT_A_EN), bool(control & PORT_B_EN))

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "config.hex", [guard, window_code, len(bursts), len(outputs), control], 4)
    write_lines(folder / "table.hex", table[1:], 4)
    write_lines(folder / "codebook.hex", codebook, 12)
    write_lines(folder / "twiddle.hex", cutworm.twiddle_sram_words(), 12)
    write_lines(folder / "sym_words.hex", [len(words) for words in symbol_words], 4)
    write_lines(folder / "sym_burst.hex", [0xFFF if burst is DROPPED else burst for burst in bursts], 3)
    write_lines(folder / "words.hex", [word for words in symbol_words for word in words], 4)
    write_lines(folder / "burst_len.hex", [len(port_a) for port_a, _ in outputs], 5)
    write_lines(folder / "expect_a.hex", [int(sample) & 0xFFF for port_a, _ in outputs for sample in port_a], 3)
    write_lines(folder / "expect_b.hex", [int(sample) & 0xFFF for _, port_b in outputs for sample in port_b], 3)

    sent = sum(burst is not DROPPED for burst in bursts)
    print(f"{name:18} G={guard:4} beta={beta:3} {count:5} words/symbol, {sent} sent of {len(bursts)}, {len(outputs)} bursts")


def main():
    parser = argparse.ArgumentParser(description="Write the top-level testbench's vector sets.")
    parser.add_argument("--radix", type=int, default=3, choices=range(2, 6), help="FFT_RADIX_LOG2 of the RTL (default 3)")
    parser.add_argument("--output", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent / "cases")
    arguments = parser.parse_args()

    for case in CASES:
        write_case(arguments.output / case.name, case, arguments.radix)


if __name__ == "__main__":
    main()
