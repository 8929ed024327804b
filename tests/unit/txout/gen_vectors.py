#!/usr/bin/env python3
"""Stimulus and expected outputs for the tx_out testbench."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from cutworm import slot_length, tx_output  # noqa: E402

# Cycles from the input register to the rising edge on which the AFE samples
LATENCY = 5

SETTLE = 64
MAX_CYCLES = 1 << 19
MAX_GUARD_WORDS = 1 << 14


def random_symbol(rng):
    re = rng.integers(-32768, 32768, 4096)
    im = rng.integers(-32768, 32768, 4096)

    # Runs near positive full scale, the only values that saturate
    for part in (re, im):
        start = rng.integers(0, 4096 - 64)
        part[start:start + 64] = rng.integers(32700, 32768, 64)
    return re + 1j * im


def segment(name, guard, beta, starts, port_a=None, port_b=None):
    return {"name": name, "guard": guard, "beta": beta, "starts": starts,
            "port_a": port_a, "port_b": port_b}


def segments():
    cases = []

    # Every window with G = 2 beta: a burst of three, then a lone symbol
    for beta in (0, 8, 16, 32, 64, 128):
        guard = max(32, 2 * beta)
        period = slot_length(guard, beta)
        lone = 3 * period + 4096 + guard + 100
        cases.append(segment(f"burst_g{guard}_b{beta}", guard, beta, [0, period, 2 * period, lone]))

    # Longer guards
    for guard, beta in ((1024, 128), (1024, 0), (96, 8), (512, 64), (160, 32)):
        period = slot_length(guard, beta)
        cases.append(segment(f"long_g{guard}_b{beta}", guard, beta, [0, period]))

    # A new burst starting inside the previous tail
    for guard, beta, offset in ((256, 128, 2), (256, 128, 64), (256, 128, 126), (1024, 8, 6), (64, 32, 30)):
        period = slot_length(guard, beta)
        second = period + offset
        cases.append(segment(f"tail_g{guard}_b{beta}_d{offset}", guard, beta, [0, second, second + period]))

    # Ports disabled, switched during a burst
    period = slot_length(64, 16)

    def port_a(cycle):
        return cycle >= 3000

    def port_b(cycle):
        return (cycle // 1000) % 2 == 0

    cases.append(segment("ports_switched", 64, 16, [0, period], port_a, port_b))
    cases.append(segment("ports_off", 64, 16, [0], lambda cycle: False, lambda cycle: False))
    return cases


def hex_word(value, bits):
    return format(int(value) & ((1 << bits) - 1), "x")


def build(out_dir, seed, corrupt):
    rng = np.random.default_rng(seed)
    stimulus = []
    expected = []
    guard_words = []
    summary = []

    for case in segments():
        guard = case["guard"]
        beta = case["beta"]
        starts = case["starts"]
        symbols = [random_symbol(rng) for _ in starts]
        end = starts[-1] + 4096 + guard
        length = end + LATENCY + SETTLE

        # Input vectors, one symbol of 4,096 samples from each start
        valid = np.zeros(length, dtype=np.int64)
        first = np.zeros(length, dtype=np.int64)
        re = np.zeros(length, dtype=np.int64)
        im = np.zeros(length, dtype=np.int64)
        active = np.zeros(length, dtype=np.int64)
        for symbol, start in zip(symbols, starts):
            valid[start:start + 4096] = 1
            first[start] = 1
            re[start:start + 4096] = symbol.real.astype(np.int64)
            im[start:start + 4096] = symbol.imag.astype(np.int64)
            active[start:start + 4096 + guard] = 1

        # Reference output, LATENCY cycles behind its input
        out_a, out_b = tx_output(symbols, starts, guard, beta, length)
        for cycle in range(length):
            enable_a = case["port_a"](cycle) if case["port_a"] else True
            enable_b = case["port_b"](cycle) if case["port_b"] else True
            stimulus.append(
                (int(enable_b) << 35) | (int(enable_a) << 34) | (int(valid[cycle]) << 33)
                | (int(first[cycle]) << 32) | ((int(re[cycle]) & 0xFFFF) << 16) | (int(im[cycle]) & 0xFFFF))
            source = cycle - LATENCY
            live = source >= 0 and active[source] == 1
            sample_a = int(out_a[source]) if live and enable_a else 0
            sample_b = int(out_b[source]) if live and enable_b else 0
            expected.append(
                (int(live and enable_b) << 26) | (int(live and enable_a) << 25) | (int(live) << 24)
                | ((sample_a & 0xFFF) << 12) | (sample_b & 0xFFF))

        # Guard buffer after the segment, the last symbol's first G samples
        last = symbols[-1]
        for word in range(guard // 2):
            value = 0
            for half in (1, 0):
                sample = last[2 * word + half]
                value = (value << 32) | ((int(sample.imag) & 0xFFFF) << 16) | (int(sample.real) & 0xFFFF)
            guard_words.append(value)

        summary.append(f"{guard} {beta} {length} {case['name']}")

    if corrupt:
        index = next(i for i, value in enumerate(expected) if (value >> 24) & 1)
        expected[index + 100] ^= 1 << 12

    assert len(stimulus) <= MAX_CYCLES
    assert len(guard_words) <= MAX_GUARD_WORDS

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "stimulus.hex").write_text("".join(hex_word(value, 36) + "\n" for value in stimulus))
    (out_dir / "expected.hex").write_text("".join(hex_word(value, 27) + "\n" for value in expected))
    (out_dir / "guard.hex").write_text("".join(hex_word(value, 64) + "\n" for value in guard_words))
    (out_dir / "segments.txt").write_text("".join(line + "\n" for line in summary))
    print(f"{len(summary)} segments, {len(stimulus)} cycles written to {out_dir}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    build(args.out_dir, args.seed, args.corrupt)


if __name__ == "__main__":
    main()
