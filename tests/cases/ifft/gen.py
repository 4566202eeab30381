#!/usr/bin/env python3
"""Bit-exact model of the IFFT and output scaling, and the IFFT unit vectors."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

GROUPS = {
    2: [(1, 4), (5, 8), (9, 11)],
    3: [(1, 3), (4, 6), (7, 9), (10, 11)],
    4: [(1, 3), (4, 5), (6, 7), (8, 9), (10, 11)],
}

LATENCY_CONSTANT = 32


def saturate(value):
    return max(-32768, min(32767, value))


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def standard_table():
    """Words r - 1 for r = 1 to 256, as (cosine, sine)."""
    words = []
    for r in range(1, 257):
        angle = 2 * math.pi * r / 2048
        cosine = min(32767, round_away(32768 * math.cos(angle)))
        sine = min(32767, round_away(32768 * math.sin(angle)))
        words.append((cosine, sine))
    return words


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def half(value):
    return saturate((value + 1) >> 1)


def rotate(z, m, table):
    re, im = z
    quadrant = m // 512
    fine = m % 512
    if fine == 0:
        w_re, w_im = re, im
    else:
        if fine <= 256:
            cosine, sine = table[fine - 1]
        else:
            sine, cosine = table[512 - fine - 1]
        w_re = saturate((re * cosine - im * sine + (1 << 14)) >> 15)
        w_im = saturate((re * sine + im * cosine + (1 << 14)) >> 15)
    if quadrant == 1:
        return saturate(-w_im), w_re
    if quadrant == 2:
        return saturate(-w_re), saturate(-w_im)
    if quadrant == 3:
        return w_im, saturate(-w_re)
    return w_re, w_im


def turn(stage, n, first_stage, groups):
    """m_s(n) for stage s of a symbol whose first stage is e."""

    def bit(t):
        return (n >> (11 - t)) & 1 if t >= first_stage else 0

    if stage == 11:
        return 0
    for first, last in groups:
        if first <= stage <= last:
            break
    if stage < last:
        total = sum(bit(t) << (9 + t - stage) for t in range(first, stage + 1))
        return (bit(stage + 1) * total) % 2048
    total = 0
    for t in range(first, last + 1):
        for j in range(last + 1, 12):
            total += bit(t) * bit(j) << (t - j + 10)
    return total % 2048


def ifft(samples, multipliers, table1, table2, standard):
    """Returns a[n] after stage 11, in the order the pipeline sends it."""
    size = len(samples)
    first_stage = 12 - (size.bit_length() - 1)
    groups = GROUPS[multipliers]
    general = [last for first, last in groups if last < 11]
    tables = {}
    for index, last in enumerate(general):
        tables[last] = table1 if index == 0 else table2 if index == 1 else standard
    a = list(samples)
    for stage in range(first_stage, 12):
        span = 1 << (11 - stage)
        for block in range(0, size, 2 * span):
            for i in range(block, block + span):
                x, y = a[i], a[i + span]
                a[i] = (half(x[0] + y[0]), half(x[1] + y[1]))
                a[i + span] = (half(x[0] - y[0]), half(x[1] - y[1]))
        table = tables.get(stage, standard)
        for n in range(size):
            m = turn(stage, n, first_stage, groups)
            if m:
                a[n] = rotate(a[n], m, table)
    return a


def scale(value, shift):
    if shift >= 0:
        return saturate(value << shift)
    return saturate((value + (1 << (-shift - 1))) >> -shift)


def normalize(values):
    """Block floating point of the specification: returns the shift and samples."""
    peak = max(abs(re) + abs(im) for re, im in values)
    if peak > 32767:
        shift = -1
    else:
        shift = 0
        while shift < 15 and peak << (shift + 1) <= 32767:
            shift += 1
    if shift < 0:
        return shift, [(re >> 1, im >> 1) for re, im in values]
    return shift, [(re << shift, im << shift) for re, im in values]


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# symbols of the test cases

class Symbol:
    def __init__(self, samples, exponent, output_shift, tag, gap=0):
        self.samples = samples
        self.exponent = exponent
        self.output_shift = output_shift
        self.tag = tag
        self.gap = gap


def random_symbol(rng, size, amplitude, guard=0):
    values = []
    for k in range(size):
        p = (k + size // 2) % size
        if p < guard or p >= size - guard + 1 or p == size // 2:
            values.append((0, 0))
        else:
            values.append((rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
    return values


def qpsk_full_scale(rng, size):
    level = 16383
    guard = 184 * size // 2048
    values = []
    for k in range(size):
        p = (k + size // 2) % size
        if p < guard or p >= size - guard + 1 or p == size // 2:
            values.append((0, 0))
        else:
            values.append((rng.choice((-level, level)), rng.choice((-level, level))))
    return values


def qam64_with_pilots(rng):
    unit = 1560
    levels = [-7, -5, -3, -1, 1, 3, 5, 7]
    values = [(unit * rng.choice(levels), unit * rng.choice(levels)) for _ in range(2048)]
    # corner points wherever the index is a multiple of 3, to push the peak
    for k in range(0, 2048, 3):
        values[k] = (unit * rng.choice((-7, 7)), unit * rng.choice((-7, 7)))
    pilot = round_away(4 / 3 * 7 * unit)
    for k in (300, 812, 1324, 1836):
        values[k] = (pilot, 0)
    return values


def full_range_symbol(rng, size):
    corners = (-32768, -32767, 32767)
    values = []
    for _ in range(size):
        if rng.random() < 0.5:
            values.append((rng.choice(corners), rng.choice(corners)))
        else:
            values.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return values


def make_symbol(raw, rng, tag, output_shift=None, normalized=True):
    if normalized:
        exponent, samples = normalize(raw)
    else:
        exponent, samples = -1, raw
    if output_shift is None:
        output_shift = max(0, min(15, exponent + rng.randint(-3, 3)))
    return Symbol(samples, exponent, output_shift, tag)


def case_sizes(rng):
    symbols = []
    order = [4, 4, 3, 3, 2, 1, 0, 0, 0, 1, 2, 3, 4, 0, 2, 2, 1, 3]
    for count, code in enumerate(order):
        size = 128 << code
        amplitude = rng.choice((30000, 9000, 700, 40))
        raw = random_symbol(rng, size, amplitude, guard=rng.choice((0, size // 11)))
        symbols.append(make_symbol(raw, rng, count % 64))
    return symbols


def case_corners(rng):
    symbols = []
    symbols.append(make_symbol(qpsk_full_scale(rng, 2048), rng, 5, output_shift=0))
    symbols.append(make_symbol(qam64_with_pilots(rng), rng, 6, output_shift=4))
    symbols.append(make_symbol(qpsk_full_scale(rng, 1024), rng, 37, output_shift=15))
    for code in (0, 1, 2, 3, 4):
        raw = full_range_symbol(rng, 128 << code)
        symbols.append(make_symbol(raw, rng, 40 + code, output_shift=15 if code == 0 else 0, normalized=False))
    raw = random_symbol(rng, 256, 30)
    symbols.append(make_symbol(raw, rng, 63, output_shift=6))
    raw = random_symbol(rng, 128, 20000)
    symbols.append(make_symbol(raw, rng, 62, output_shift=15))
    return symbols


def add_gaps(symbols, rng, extra):
    previous = None
    for symbol in symbols:
        size = len(symbol.samples)
        need = previous - size if previous and previous > size else 0
        symbol.gap = need + (rng.choice((0, 0, 1, 7, 40)) if extra else 0)
        previous = size


def write_hex(path, words, width, source):
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % source)
        for word in words:
            handle.write("%0*x\n" % (width // 4, word))


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def write_case(name, symbols, standard):
    descriptors = []
    samples = []
    for symbol in symbols:
        size = len(symbol.samples)
        code = size.bit_length() - 8
        descriptors.append(
            (symbol.gap << 18) | (code << 15) | (symbol.tag << 9)
            | ((symbol.exponent & 0x1F) << 4) | symbol.output_shift)
        samples.extend(pack(value) for value in symbol.samples)
    write_hex(os.path.join(HERE, name + "_symbols.hex"), descriptors, 32, "gen.py")
    write_hex(os.path.join(HERE, name + "_samples.hex"), samples, 32, "gen.py")
    for multipliers in (2, 3, 4):
        expected = []
        for symbol in symbols:
            result = ifft(symbol.samples, multipliers, standard, standard, standard)
            shift = symbol.output_shift - symbol.exponent
            expected.extend(pack((scale(re, shift), scale(im, shift))) for re, im in result)
        write_hex(os.path.join(HERE, "%s_expected_tm%d.hex" % (name, multipliers)), expected, 32, "gen.py")
    print("%s: %d symbols, %d samples" % (name, len(symbols), len(samples)))


def check_against_numpy(table, limit):
    import numpy

    rng = random.Random(11)
    worst = 0.0
    for multipliers in (2, 3, 4):
        for code in range(5):
            size = 128 << code
            for amplitude in (30000, 3000):
                raw = random_symbol(rng, size, amplitude)
                exponent, samples = normalize(raw)
                result = ifft(samples, multipliers, table, table, standard_table())
                reference = numpy.fft.ifft(numpy.array([complex(re, im) for re, im in samples]))
                width = code + 7
                error = 0.0
                for n, (re, im) in enumerate(result):
                    value = reference[bit_reverse(n, width)]
                    error = max(error, abs(re - value.real), abs(im - value.imag))
                worst = max(worst, error)
                print("TM %d N %4d amplitude %5d: largest error %.2f LSB" % (multipliers, size, amplitude, error))
    print("largest error %.2f LSB, limit %.1f" % (worst, limit))
    return worst <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with numpy's inverse FFT")
    parser.add_argument("--wrong-entry", type=int, default=None,
                        help="with --check, corrupt this table word to see the check fail")
    arguments = parser.parse_args()

    standard = standard_table()
    if arguments.check:
        table = list(standard)
        if arguments.wrong_entry is not None:
            cosine, sine = table[arguments.wrong_entry]
            table[arguments.wrong_entry] = (sine, cosine)
        return 0 if check_against_numpy(table, 4.0) else 1

    assert standard[127] == (30274, 12540) and standard[255] == (23170, 23170)
    write_hex(os.path.join(HERE, "twiddle.hex"),
              [((sine & 0xFFFF) << 16) | (cosine & 0xFFFF) for cosine, sine in standard], 32, "gen.py")

    rng = random.Random(2048)
    symbols = case_sizes(rng)
    add_gaps(symbols, rng, extra=True)
    write_case("sizes", symbols, standard)

    symbols = case_corners(rng)
    add_gaps(symbols, rng, extra=False)
    write_case("corners", symbols, standard)
    return 0


if __name__ == "__main__":
    sys.exit(main())
