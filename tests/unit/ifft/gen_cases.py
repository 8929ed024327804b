#!/usr/bin/env python3
"""Writes IFFT stimulus and bit-exact expectations from the reference model."""

import argparse
import importlib
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]

# Idle cycles ahead of each symbol, all even so that symbols start on the even phase
GAPS = [10, 16, 16, 18, 20, 22, 24, 30, 64, 100, 128, 254, 256, 510, 1000, 1024, 2048, 2050, 4000, 6000, 16, 16]

# A symbol with this flag waits until the IFFT is idle and the memory bus test has run
BUS_TEST = 1 << 31

# A symbol with this flag waits until the IFFT is idle, is cut by a reset after
# 3,000 samples and gives no output; the next symbol starts in the first cycle
# after the reset
RESET = 1 << 30
RESET_SYMBOL = 11


def point_symbol(model, points):
    """Stream-order input with the given {point: (re, im)} and zero elsewhere."""
    x_re = np.zeros(4096, dtype=np.int64)
    x_im = np.zeros(4096, dtype=np.int64)
    positions = model.bitrev(np.arange(4096), 12)
    for point, (re, im) in points.items():
        position = int(np.nonzero(positions == point)[0][0])
        x_re[position] = re
        x_im[position] = im
    return x_re, x_im


def symbols(model, rng):
    cases = []

    # Special cases
    cases.append(("impulse", point_symbol(model, {0: (20000, -12000)})))
    cases.append(("tone", point_symbol(model, {5: (30000, 10000)})))
    cases.append(("tone high", point_symbol(model, {4091: (-32768, 32767)})))
    cases.append(("two tones", point_symbol(model, {1: (32767, 0), 2047: (0, -32768)})))
    cases.append(("full scale", (np.full(4096, 32767), np.full(4096, 32767))))
    cases.append(("full scale negative", (np.full(4096, -32768), np.full(4096, -32768))))
    signs = rng.integers(0, 2, size=(2, 4096))
    cases.append(("full scale random", (np.where(signs[0], 32767, -32768), np.where(signs[1], 32767, -32768))))

    # Random spectra of several amplitudes
    while len(cases) < len(GAPS):
        amplitude = int(rng.choice([32768, 16384, 4096, 512]))
        x_re = rng.integers(-amplitude, amplitude, size=4096)
        x_im = rng.integers(-amplitude, amplitude, size=4096)
        cases.append((f"random {amplitude}", (x_re, x_im)))
    return cases


def pack(re, im):
    return ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--radix-log2", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, default=ROOT / "model")
    args = parser.parse_args()

    sys.path.insert(0, str(args.model))
    model = importlib.import_module("cutworm")

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    stimulus = []
    expected = []
    gaps = list(GAPS)
    gaps[8] |= BUS_TEST
    gaps[RESET_SYMBOL] |= RESET
    gaps[RESET_SYMBOL + 1] = 0
    names = []
    for index, (name, (x_re, x_im)) in enumerate(symbols(model, rng)):
        stimulus.append(pack(x_re, x_im))
        if index == RESET_SYMBOL:
            names.append(name + ", cut by reset")
            continue
        y_re, y_im = model.ifft_parts(x_re, x_im, args.radix_log2)
        expected.append(pack(y_re, y_im))
        names.append(name)

    def write(name, values, digits):
        with open(args.out / name, "w") as handle:
            for value in values:
                handle.write(f"{int(value):0{digits}x}\n")

    write("stimulus.hex", np.concatenate(stimulus), 8)
    write("expected.hex", np.concatenate(expected), 8)
    write("gaps.hex", gaps, 8)
    write("twiddle.hex", model.twiddle_sram_words(), 12)
    write("count.hex", [len(names)], 8)
    (args.out / "symbols.txt").write_text("".join(f"{index} {name}\n" for index, name in enumerate(names)))
    print(len(names))


if __name__ == "__main__":
    main()
