"""Checks of the fixed-point model against double precision."""

import argparse
import math
import sys

import numpy as np

from .arith import bitrev
from .bpsk import bpsk
from .feed import feed_stream
from .ifft import POSITIONS, group_entry_exponents, ifft_parts, stage_groups
from .precoder import codeword, codeword_fields, precode, reference_codebook
from .qam import S_B, gray2bin, qam_levels, qam_map
from .rows import row_address
from .transmitter import transmit
from .twiddle import OCTANT, twiddle
from .tx_out import WINDOW_BETA, WINDOW_ROM, slot_length, symbol_weights, tx_output, window_table
from .unpacker import unpack, word_count

P_B = {1: 1, 2: 2, 3: 6, 4: 10, 5: 20, 6: 42, 7: 82, 8: 170, 9: 330, 10: 682, 11: 1322, 12: 2730}
LARGEST = {1: 64, 2: 45, 3: 78, 4: 61, 5: 72, 6: 69, 7: 78, 8: 74, 9: 81, 10: 76, 11: 83, 12: 77}


class Report:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        status = "ok  " if condition else "FAIL"
        print(f"  {status} {text}")
        if not condition:
            self.failures += 1


# twiddles

def check_twiddles(report, tables):
    cosine, sine = tables
    f = np.arange(513)
    ideal_c = 2048 * np.cos(2 * np.pi * f / 4096)
    ideal_s = 2048 * np.sin(2 * np.pi * f / 4096)

    # rounding to nearest, and the clamp at 2047 near f = 0
    error = np.maximum(np.abs(cosine - np.minimum(ideal_c, 2047)), np.abs(sine - np.minimum(ideal_s, 2047)))
    report.expect(error.max() <= 0.5, f"octant table within 0.5 LSB of 2048 cos and sin (worst {error.max():.3f})")


# IFFT

def float_ifft(x, k, bias=0.0):
    """The stage and group form in double precision, with an optional offset after each halving."""
    x = np.array(x, dtype=complex)
    for group, (first, last) in enumerate(stage_groups(k), start=1):
        if group >= 2:
            x = x * np.exp(2j * np.pi * group_entry_exponents(first, last) / 4096)
        for stage in range(first, last + 1):
            half = 1 << (stage - 1)
            upper = POSITIONS[POSITIONS % (2 * half) < half]
            lower = upper + half
            jj = stage - first + 1
            e = ((upper >> (first - 1)) % (1 << (jj - 1))) << (12 - jj)
            rotated = x[lower] * np.exp(2j * np.pi * e / 4096)
            y = np.empty_like(x)
            y[upper] = x[upper] + rotated
            y[lower] = x[upper] - rotated
            if stage % 2 == 1:
                y = y / 2 + bias * (1 + 1j)
            x = y
    return x


def rotation_errors(k):
    """Per stage, the sum of |W_q - W|^2 (scale 2^11) over its rotations divided by 4096, and the fraction of samples rotated with f != 0."""
    budget = {}
    for group, (first, last) in enumerate(stage_groups(k), start=1):
        for stage in range(first, last + 1):
            exponents = []
            if group >= 2 and stage == first:
                exponents.append(group_entry_exponents(first, last))
            half = 1 << (stage - 1)
            upper = POSITIONS[POSITIONS % (2 * half) < half]
            jj = stage - first + 1
            exponents.append(((upper >> (first - 1)) % (1 << (jj - 1))) << (12 - jj))
            exponents = np.concatenate(exponents)
            general = exponents[exponents % 1024 != 0]
            wr, wi = twiddle(general)
            ideal = 2048 * np.exp(2j * np.pi * general / 4096)
            budget[stage] = (np.sum(np.abs(wr + 1j * wi - ideal) ** 2) / 4096, len(general) / 4096)
    return budget


def predicted_error_variance(k, signal_power):
    """Error variance per output component from independent roundings.

    A halving leaves 0 or +1/2, that is +1/4 (taken out as a bias) and
    +-1/4. A general rotation rounds each part (variance 1/12) and its
    twiddle error w adds |x|^2 |w|^2 / 2 per part, with |x|^2 the signal
    power. A butterfly doubles the mean power and a halving stage then
    quarters it, so an error after odd stage s reaches the output with power
    gain 2 and one after even stage s with gain 1. A rotation comes before
    its stage's butterfly, and the signal power there is that of the input
    at odd stages and half of it at even ones.
    """
    variance = 0.0
    for stage, (twiddle_error, fraction) in rotation_errors(k).items():
        if stage % 2 == 1:
            variance += 2 * (1 / 16)
            rotation_gain = 1
            power = signal_power
        else:
            rotation_gain = 2
            power = signal_power / 2
        variance += rotation_gain * (fraction / 12 + power * twiddle_error / 2 / 2048 ** 2)
    return variance


def check_ifft(report, tables, trials=4, seed=11):
    generator = np.random.default_rng(seed)
    order = bitrev(np.arange(4096), 12)
    for k in (2, 3, 4, 5):
        bias = float_ifft(np.zeros(4096), k, 0.25)
        errors = []
        for _ in range(trials):
            spectrum = np.round(generator.normal(0, 4096, 4096)) + 1j * np.round(generator.normal(0, 4096, 4096))
            stream = spectrum[order]
            y_re, y_im = ifft_parts(stream.real, stream.imag, k, tables)
            reference = np.fft.ifft(spectrum) * 64
            errors.append((y_re + 1j * y_im) - reference - bias)
        errors = np.concatenate(errors)
        parts = np.concatenate([errors.real, errors.imag])
        rms = math.sqrt(np.mean(parts ** 2))
        peak = np.max(np.abs(parts))

        # Bounds from the rounding budget at 2 * 4096^2 signal power per sample. A twiddle error on a
        # large sample makes the tail wider than a normal one: 30 spectra gave up to 6.2 sigma, so 8 sigma.
        sigma = math.sqrt(predicted_error_variance(k, 2 * 4096 ** 2))
        report.expect(rms <= 1.2 * sigma, f"k={k} RMS error {rms:.3f} LSB, budget {sigma:.3f}, bound 1.2x")
        report.expect(peak <= 8 * sigma, f"k={k} max error {peak:.3f} LSB, bound 8 sigma = {8 * sigma:.2f}, after taking out the halving bias of up to {np.max(np.abs(bias)):.1f} LSB")


# precoder

def check_precoder(report, codebook_fault=False, seed=12):
    generator = np.random.default_rng(seed)
    codebook = reference_codebook()
    worst = 0.0
    for _ in range(20000):
        index = int(generator.integers(256))
        word = codebook[index]
        a_re, a_im, b_re, b_im = codeword_fields(word)
        if codebook_fault:
            word = codeword(a_re ^ 1, a_im, b_re, b_im)
        s = generator.integers(-83, 84, 4)
        conj = bool(generator.integers(2))
        z_re, z_im = precode(word, *[int(v) for v in s], conj=conj)

        # float matrix multiply
        a = complex(a_re, a_im)
        b = complex(b_re, b_im)
        matrix = np.array([[a, b], [-b.conjugate(), a.conjugate()]])
        ports = matrix @ np.array([complex(s[0], s[1]), complex(s[2], s[3])])
        if conj:
            ports = ports.conjugate()
        z = (ports[0] + 1j * ports[1]) / 32
        worst = max(worst, abs(z_re - z.real), abs(z_im - z.imag))
    report.expect(worst <= 0.5, f"precoder within 0.5 LSB of the float product over 20000 points (worst {worst:.4f})")


def check_codebook(report, codebook):
    # quantization of each part by at most 1 (0.5 rounding, 1 at the clamp) moves |a|^2 + |b|^2 by at most
    # 2 * 1 * 4096 + 4 against 2^22, since |a_re| + |a_im| + |b_re| + |b_im| <= 2 * 2048
    bound = (2 * 4096 + 4) / 2 ** 22
    worst = 0.0
    for word in codebook:
        a_re, a_im, b_re, b_im = codeword_fields(word)
        a = complex(a_re, a_im) / 2048
        b = complex(b_re, b_im) / 2048
        matrix = np.array([[a, b], [-b.conjugate(), a.conjugate()]])
        worst = max(worst, np.max(np.abs(matrix @ matrix.conj().T - np.eye(2))))
    report.expect(worst <= bound, f"{len(codebook)} codebook matrices unitary within {bound:.5f} (worst {worst:.5f})")


# window

def check_window(report, rom):
    for beta in WINDOW_BETA[1:]:
        rising = window_table(beta, rom)
        symmetric = all(rising[i] + rising[beta - 1 - i] == 4096 for i in range(beta))
        increasing = all(0 <= rising[i] < rising[i + 1] <= 4096 for i in range(beta - 1))
        report.expect(symmetric and increasing, f"beta={beta} R rises from {rising[0]} to {rising[-1]} and R(i) + R(beta-1-i) = 4096")

        # rise + fall over the overlap of two symbols in the output stage
        guard = 2 * beta
        weights = symbol_weights(guard, beta, rom)
        period = slot_length(guard, beta)
        overlap = weights[period:] + weights[:beta]
        report.expect(bool(np.all(overlap == 4096)), f"beta={beta} falling plus rising weight = 4096 at all {beta} overlap samples")

        constant = np.full(4096, 32767 - 16384j)
        port_a, port_b = tx_output([constant, constant], [0, period], guard, beta, period + 4096 + guard, rom)
        flat = bool(np.all(port_a[beta : period + 4096 + guard - beta] == 2047) and np.all(port_b[beta : period + 4096 + guard - beta] == -1024))
        report.expect(flat, f"beta={beta} two overlapped constant symbols give a flat output")


# QAM

def check_qam(report, scales):
    for b in range(1, 13):
        levels = [qam_levels(n, b) for n in range(1 << b)]
        values = [((i * scales[b] + 32) >> 6, (q * scales[b] + 32) >> 6) for i, q in levels]
        power = sum(i * i + q * q for i, q in levels) / len(levels)
        scale = math.floor(4096 / math.sqrt(power) + 0.5)
        distinct = len(set(levels)) == len(levels)
        report.expect(distinct and power == P_B[b] and scale == scales[b], f"b={b:2} {len(set(levels))} distinct points, P_b = {power:g}, S_b = {scales[b]} (round gives {scale})")

        # RMS of the 8-bit points: S_b rounding moves it by at most 0.5 sqrt(P_b) / 64, value rounding by 1/sqrt(2)
        rms = math.sqrt(sum(i * i + q * q for i, q in values) / len(values))
        bound = 0.5 * math.sqrt(P_B[b]) / 64 + math.sqrt(0.5)
        largest = max(max(abs(i), abs(q)) for i, q in values)
        report.expect(abs(rms - 64) <= bound and largest == LARGEST[b], f"b={b:2} RMS {rms:.3f} (64 +- {bound:.3f}), largest value {largest}")
        if scales is S_B:
            report.expect(values == [qam_map(n, b) for n in range(1 << b)], f"b={b:2} qam_map matches the levels")

        # Gray code: neighbouring levels of one part differ in one bit
        bits_i = (b + 1) // 2
        code_of_level = {gray2bin(n): n for n in range(1 << bits_i)}
        gray = all(bin(code_of_level[level] ^ code_of_level[level + 1]).count("1") == 1 for level in range((1 << bits_i) - 1))
        report.expect(gray, f"b={b:2} neighbouring I levels differ in one bit")


# rows

def check_rows(report, address_of):
    addresses = [address_of(u) for u in range(1, 1025)]
    report.expect(sorted(addresses) == list(range(1024)), "row address is a bijection from carriers 1..1024 to rows 0..1023")

    first_read = {}
    for j in range(1, 2048):
        p = int(bitrev(j, 11))
        u = p if p <= 1024 else 2048 - p
        first_read.setdefault(address_of(u), 2 * j)
    late = [address for address, cycle in first_read.items() if cycle < 2 * (address + 1)]
    slack = min(cycle - 2 * (address + 1) for address, cycle in first_read.items())
    report.expect(not late, f"every row first read at cycle 2(address+1) or later ({len(late)} early, least slack {slack} cycles)")


# BPSK

def check_bpsk(report, sign_of):
    values = np.array([[[sign_of(n, s, c) for c in range(1, 2048)] for s in (0, 1)] for n in range(256)])
    negative = values < 0
    per_symbol = negative.mean(axis=(1, 2))
    report.expect(abs(negative.mean() - 0.5) <= 0.01, f"fraction of -64 over all symbols, streams and carriers {negative.mean():.4f}")
    report.expect(np.all(np.abs(per_symbol - 0.5) <= 0.05), f"fraction of -64 per symbol {per_symbol.min():.4f} to {per_symbol.max():.4f}")

    # an unloaded symbol should look like noise, so neighbours agree about half the time
    neighbours = (negative[:, :, 1:] == negative[:, :, :-1]).mean()
    streams = (negative[:, 0, :] == negative[:, 1, :]).mean()
    report.expect(abs(neighbours - 0.5) <= 0.05, f"neighbouring carriers have the same sign in {neighbours:.3f} of cases")
    report.expect(abs(streams - 0.5) <= 0.05, f"the two streams of a carrier have the same sign in {streams:.3f} of cases")


# whole transmitter

def float_symbol(table, codebook, words, symbol_number, guard):
    """Extended symbol v[0..4095+G] in double precision from the same 8-bit points and codebook."""
    fields = feed_stream(table, unpack(table, words), symbol_number)
    spectrum = np.zeros(4096, dtype=complex)
    for position, point in enumerate(fields["point"]):
        if fields["zero"][position]:
            continue
        a_re, a_im, b_re, b_im = codeword_fields(codebook[fields["index"][position]])
        a = complex(a_re, a_im)
        b = complex(b_re, b_im)
        s0 = complex(fields["s0_re"][position], fields["s0_im"][position])
        s1 = complex(fields["s1_re"][position], fields["s1_im"][position])
        port_a = a * s0 + b * s1
        port_b = a.conjugate() * s1 - b.conjugate() * s0
        if fields["conj"][position]:
            port_a, port_b = port_a.conjugate(), port_b.conjugate()
        spectrum[point] = (port_a + 1j * port_b) / 32
    y = np.fft.ifft(spectrum) * 64
    return y[(np.arange(4096 + guard) - guard) % 4096]


def check_transmitter(report, guard_offset=0, seed=13):
    generator = np.random.default_rng(seed)
    codebook = reference_codebook()
    table = [0] * 2048
    for carrier in range(1, 2048):
        codes = generator.choice([0, 15] + list(range(1, 13)), 2)
        table[carrier] = int(generator.integers(256)) | int(codes[0]) << 8 | int(codes[1]) << 12
    guard = 96
    beta = 32
    period = slot_length(guard, beta)
    words = [[int(w) for w in generator.integers(0, 1 << 16, word_count(table))] for _ in range(2)]
    bursts = transmit(table, codebook, words, [0, 0], guard, beta)
    port_a, port_b = bursts[0]

    # float window and overlap
    rising = np.sin(np.pi * (2 * np.arange(beta) + 1) / (4 * beta)) ** 2
    weights = np.ones(4096 + guard)
    weights[:beta] = rising
    weights[-beta:] = 1 - rising
    total = np.zeros(2 * period + beta, dtype=complex)
    for number in range(2):
        v = float_symbol(table, codebook, words[number], number, guard + guard_offset)
        total[number * period : number * period + 4096 + guard] += weights * v[: 4096 + guard]
    total /= 16

    # IFFT error of up to 44.5 + 8 sigma = 59 LSB of y scaled by 1/16, output rounding 1/2, window and precoder roundings 0.1
    bound = 59 / 16 + 0.5 + 0.1
    clipped = np.count_nonzero(np.abs(port_a) >= 2047) + np.count_nonzero(np.abs(port_b) >= 2047)
    error = max(np.max(np.abs(port_a - total.real)), np.max(np.abs(port_b - total.imag)))
    rms = math.sqrt(np.mean(np.concatenate([port_a - total.real, port_b - total.imag]) ** 2))
    report.expect(clipped == 0, f"no output sample clipped in a burst of two mixed-loading symbols ({clipped} clipped)")
    report.expect(error <= bound, f"G=96 beta=32 ports within {bound:.2f} LSB of double precision (worst {error:.3f}, RMS {rms:.3f})")


# faults for showing that each check can fail

def perturbed_twiddles(error):
    cosine, sine = (table.copy() for table in OCTANT)
    cosine[100] += error
    return cosine, sine


def shifted_twiddles():
    cosine, sine = OCTANT
    return np.concatenate([cosine[1:], cosine[-1:]]), np.concatenate([sine[1:], sine[-1:]])


def skewed_codebook():
    codebook = list(reference_codebook())
    codebook[7] = codeword(1900, 0, 600, 0)
    return codebook


def natural_rows(u):
    return u % 1024


def stuck_bpsk(symbol, stream, carrier):
    return 64 if carrier < 1536 else -64


def main():
    parser = argparse.ArgumentParser(description="Checks of the fixed-point model against double precision.")
    faults = ["twiddle", "twiddle-shift", "ifft", "precoder", "codebook", "window", "qam", "rows", "bpsk", "transmitter"]
    parser.add_argument("--fault", choices=faults, help="run only the check that this bad input must fail")
    fault = parser.parse_args().fault

    # inputs, with the bad one in place
    table_twiddles = {"twiddle": perturbed_twiddles(1), "twiddle-shift": shifted_twiddles()}.get(fault, OCTANT)
    ifft_twiddles = perturbed_twiddles(8) if fault == "ifft" else OCTANT
    codebook = skewed_codebook() if fault == "codebook" else reference_codebook()
    rom = list(WINDOW_ROM)
    if fault == "window":
        rom[1] += 1
    scales = S_B
    if fault == "qam":
        scales = dict(S_B)
        scales[12] = 82
    address_of = natural_rows if fault == "rows" else row_address
    sign_of = stuck_bpsk if fault == "bpsk" else bpsk
    guard_offset = 32 if fault == "transmitter" else 0

    checks = [
        ("twiddle table", ["twiddle", "twiddle-shift"], lambda report: check_twiddles(report, table_twiddles)),
        ("IFFT against numpy", ["ifft"], lambda report: check_ifft(report, ifft_twiddles)),
        ("precoder against float", ["precoder"], lambda report: check_precoder(report, fault == "precoder")),
        ("unitary codebook", ["codebook"], lambda report: check_codebook(report, codebook)),
        ("window sums", ["window"], lambda report: check_window(report, rom)),
        ("QAM power", ["qam"], lambda report: check_qam(report, scales)),
        ("row addresses", ["rows"], lambda report: check_rows(report, address_of)),
        ("BPSK signs", ["bpsk"], lambda report: check_bpsk(report, sign_of)),
        ("transmitter against double precision", ["transmitter"], lambda report: check_transmitter(report, guard_offset)),
    ]
    if fault:
        checks = [check for check in checks if fault in check[1]]

    failed = 0
    for name, _, run in checks:
        print(name + (f" (bad input: {fault})" if fault else ""))
        report = Report()
        run(report)
        failed += report.failures > 0

    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
