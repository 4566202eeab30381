#!/usr/bin/env python3
"""Bit-exact reference model of salamis_dlm, from input packets to DFE beats."""

import argparse
import functools
import sys
from collections import Counter

import numpy as np

SIZES = (128, 256, 512, 1024, 2048)
PUSC = 0
FUSC = 1
MODE_NAMES = ("PUSC", "FUSC")

# subcarriers per unit and units per symbol
UNITS = {
    (PUSC, 128): (14, 6),
    (PUSC, 256): (14, 16),
    (PUSC, 512): (14, 30),
    (PUSC, 1024): (14, 60),
    (PUSC, 2048): (14, 120),
    (FUSC, 128): (13, 8),
    (FUSC, 256): (13, 16),
    (FUSC, 512): (13, 32),
    (FUSC, 1024): (13, 64),
    (FUSC, 2048): (13, 130),
}

# pilot positions q for even and odd symbol numbers
PILOTS = {
    PUSC: ((4, 8), (0, 12)),
    FUSC: ((0,), (6,)),
}

PREAMBLE_GUARDS = {
    128: (10, 9),
    256: (22, 21),
    512: (42, 41),
    1024: (86, 85),
    2048: (172, 171),
}

# the design's setting of TWIDDLE_MULTIPLIERS, which the bench cases follow
DESIGN_MULTIPLIERS = 4

# general multipliers sit at the end of every group but the last
STAGE_GROUPS = {
    2: ((1, 4), (5, 8), (9, 11)),
    3: ((1, 3), (4, 6), (7, 9), (10, 11)),
    4: ((1, 3), (4, 5), (6, 7), (8, 9), (10, 11)),
}

# packet types
TYPE_SYMBOL = 1
TYPE_CONFIG = 2
TYPE_TABLE = 3

# register addresses
CARRIER_CONTROL = 0x00
PERMUTATION_OFFSET = 0x01
PREAMBLE_SEGMENT = 0x02
PILOT_AMPLITUDE = 0x03
PREAMBLE_AMPLITUDE = 0x04
OUTPUT_SHIFT = 0x05
START_LEAD = 0x20
DOWNLINK_LENGTH = 0x21

SIZE_CODES = {128: 0, 256: 1, 512: 2, 1024: 3, 2048: 4}


def log2(value):
    return value.bit_length() - 1


def sat16(value):
    return np.clip(value, -32768, 32767)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def spec_round(value):
    """Nearest integer, halves away from zero."""
    if value >= 0:
        return int(np.floor(value + 0.5))
    return -int(np.floor(-value + 0.5))


# geometry


def geometry(n, mode):
    """Return (S, U, GL, GR, D) for an FFT size and mode."""
    per_unit, units = UNITS[(mode, n)]
    lower = n // 2 - per_unit * units // 2
    return per_unit, units, lower, lower - 1, 12 * units


def data_count(n, mode):
    return geometry(n, mode)[4]


@functools.lru_cache(maxsize=None)
def pilot_sequence(n):
    """w_p for p = 0 to N - 1 from the x^11 + x^9 + 1 generator."""
    register = [1] * 11
    bits = []
    for _ in range(n):
        bits.append(register[10])
        feedback = register[8] ^ register[10]
        register = [feedback] + register[:10]
    return tuple(bits)


@functools.lru_cache(maxsize=None)
def unit_layout(n, mode, parity):
    """Per physical subcarrier: (-1, 0) for zero, (-2, 0) for a pilot, else (unit, d)."""
    per_unit, units, lower, upper, _ = geometry(n, mode)
    pilot_positions = PILOTS[mode][parity & 1]
    data_positions = [q for q in range(per_unit) if q not in pilot_positions]
    layout = []
    for p in range(n):
        if p < lower or p >= n - upper or p == n // 2:
            layout.append((-1, 0))
            continue
        used = p - lower if p < n // 2 else p - lower - 1
        position = used % per_unit
        if position in pilot_positions:
            layout.append((-2, 0))
        else:
            layout.append((used // per_unit, data_positions.index(position)))
    return tuple(layout)


def subcarrier_plan(n, mode, parity, offset, entries):
    """Per physical subcarrier: ('zero',), ('pilot',) or ('data', sample index).

    entries are the carrier's U unit entries (already taken from 128c on).
    """
    units = geometry(n, mode)[1]
    plan = []
    for unit, data_position in unit_layout(n, mode, parity & 1):
        if unit == -1:
            plan.append(("zero",))
        elif unit == -2:
            plan.append(("pilot",))
        else:
            plan.append(("data", 12 * entries[(unit + offset) % units] + data_position))
    return plan


def preamble_values(n, segment, amplitude, bits):
    """Real parts of a preamble symbol by physical subcarrier."""
    lower, upper = PREAMBLE_GUARDS[n]
    values = [0] * n
    for p in range(lower, n - upper):
        v = p - lower
        if v % 3 == segment and p != n // 2:
            values[p] = amplitude * (1 - 2 * bits[v // 3])
    return values


# twiddles and IFFT


@functools.lru_cache(maxsize=None)
def standard_twiddles():
    """Words of a correctly loaded twiddle table, W(r) for r = 1 to 256."""
    words = []
    for r in range(1, 257):
        angle = 2 * np.pi * r / 2048
        cosine = min(spec_round(32768 * np.cos(angle)), 32767)
        sine = min(spec_round(32768 * np.sin(angle)), 32767)
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return tuple(words)


@functools.lru_cache(maxsize=None)
def rotation_factors(words):
    """(C, S) arrays indexed by r = 0 to 511 from 256 table words."""
    cosine = np.zeros(512, dtype=np.int64)
    sine = np.zeros(512, dtype=np.int64)
    for r in range(1, 512):
        if r <= 256:
            word = words[r - 1]
            cosine[r] = to_signed16(word)
            sine[r] = to_signed16(word >> 16)
        else:
            word = words[512 - r - 1]
            cosine[r] = to_signed16(word >> 16)
            sine[r] = to_signed16(word)
    return cosine, sine


def stage_bit(index, stage, first_stage):
    if stage < first_stage:
        return np.zeros_like(index)
    return (index >> (11 - stage)) & 1


def twiddle_exponents(n, stage, multipliers):
    """m_s(n) for every index of an N-point symbol, and the multiplier number.

    The multiplier number is 0 for a constant rotation and 1, 2, ... for the
    general multipliers in pipeline order.
    """
    first_stage = 12 - log2(n)
    index = np.arange(n, dtype=np.int64)
    groups = STAGE_GROUPS[multipliers]
    for number, (first, last) in enumerate(groups, start=1):
        if first <= stage <= last:
            break
    if stage == 11:
        return np.zeros(n, dtype=np.int64), 0
    if stage < last:
        total = np.zeros(n, dtype=np.int64)
        for t in range(first, stage + 1):
            total += stage_bit(index, t, first_stage) << (9 + t - stage)
        return stage_bit(index, stage + 1, first_stage) * total, 0
    total = np.zeros(n, dtype=np.int64)
    for t in range(first, last + 1):
        for j in range(last + 1, 12):
            total += (stage_bit(index, t, first_stage) * stage_bit(index, j, first_stage)) << (t - j + 10)
    return total % 2048, number


def rotate(real, imag, exponents, factors, limits=None):
    cosine, sine = factors
    quadrant = exponents >> 9
    fine = exponents & 511
    c = cosine[fine]
    s = sine[fine]
    product_real = (real * c - imag * s + (1 << 14)) >> 15
    product_imag = (real * s + imag * c + (1 << 14)) >> 15
    if limits is not None:
        turned = fine != 0
        for name, part in (("rotation_real", product_real), ("rotation_imag", product_imag)):
            limits[name + "_high"] += int(((part > 32767) & turned).sum())
            limits[name + "_low"] += int(((part < -32768) & turned).sum())
    turned_real = sat16(product_real)
    turned_imag = sat16(product_imag)
    w_real = np.where(fine == 0, real, turned_real)
    w_imag = np.where(fine == 0, imag, turned_imag)
    out_real = np.select([quadrant == 1, quadrant == 2, quadrant == 3],
                         [sat16(-w_imag), sat16(-w_real), w_imag], w_real)
    out_imag = np.select([quadrant == 1, quadrant == 2, quadrant == 3],
                         [w_real, sat16(-w_imag), sat16(-w_real)], w_imag)
    return out_real, out_imag


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


@functools.lru_cache(maxsize=None)
def reversed_order(n):
    return np.array([bit_reverse(i, log2(n)) for i in range(n)])


def ifft(real, imag, tables=None, multipliers=2, trace=None, limits=None):
    """The block's IFFT on integer input parts; returns time-ordered parts.

    tables maps 1 and 2 to the 256 words of twiddle tables 1 and 2; missing
    tables are taken as correctly loaded. trace, when a list, receives the
    largest |part| after each stage. limits, when a Counter, counts the parts
    that the half differences and the rotations saturate.
    """
    n = len(real)
    standard = rotation_factors(standard_twiddles())
    factors = {0: standard}
    for number in (1, 2):
        words = (tables or {}).get(number)
        factors[number] = rotation_factors(tuple(words)) if words is not None else standard
    a_real = np.array(real, dtype=np.int64)
    a_imag = np.array(imag, dtype=np.int64)
    for stage in range(12 - log2(n), 12):
        half = 1 << (11 - stage)
        shape = (n // (2 * half), 2, half)
        x_real = a_real.reshape(shape)[:, 0, :]
        y_real = a_real.reshape(shape)[:, 1, :]
        x_imag = a_imag.reshape(shape)[:, 0, :]
        y_imag = a_imag.reshape(shape)[:, 1, :]
        sum_real = sat16((x_real + y_real + 1) >> 1)
        sum_imag = sat16((x_imag + y_imag + 1) >> 1)
        difference_real = sat16((x_real - y_real + 1) >> 1)
        difference_imag = sat16((x_imag - y_imag + 1) >> 1)
        a_real = np.stack([sum_real, difference_real], axis=1).reshape(n)
        a_imag = np.stack([sum_imag, difference_imag], axis=1).reshape(n)
        exponents, number = twiddle_exponents(n, stage, multipliers)
        if limits is not None:
            limits["difference_real"] += int(((x_real - y_real + 1) >> 1 > 32767).sum())
            limits["difference_imag"] += int(((x_imag - y_imag + 1) >> 1 > 32767).sum())
        use = factors[number] if number in (1, 2) else standard
        a_real, a_imag = rotate(a_real, a_imag, exponents, use, limits)
        if trace is not None:
            trace.append(int(max(np.abs(a_real).max(), np.abs(a_imag).max())))
    order = reversed_order(n)
    out_real = np.zeros(n, dtype=np.int64)
    out_imag = np.zeros(n, dtype=np.int64)
    out_real[order] = a_real
    out_imag[order] = a_imag
    return out_real, out_imag


def block_shift(peak):
    if peak > 32767:
        return -1
    shift = 0
    while shift < 15 and peak * (1 << (shift + 1)) <= 32767:
        shift += 1
    return shift


def normalize(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift < 0:
        return values >> 1
    return values << shift


def output_scale(values, gain, shift):
    d = gain - shift
    if d >= 0:
        return sat16(values * (1 << d))
    return sat16((values + (1 << (-d - 1))) >> (-d))


# block state


class Settings:
    """One carrier's registers."""

    def __init__(self):
        self.control = 4
        self.offset = 0
        self.segment = 0
        self.pilot_amplitude = 0x5555
        self.preamble_amplitude = 0x5555
        self.output_shift = 0

    @property
    def size(self):
        code = self.control & 7
        return 128 << min(code, 4)

    @property
    def mode(self):
        return (self.control >> 4) & 1

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        return other


class Symbol:
    """A data or preamble symbol accepted by the parser."""

    def __init__(self, tag, number, preamble, settings, table0, twiddles):
        self.tag = tag
        self.number = number
        self.preamble = preamble
        self.settings = settings
        self.table0 = table0
        self.twiddles = twiddles
        self.samples = []
        self.epoch = 0
        self.index = 0

    @property
    def carrier(self):
        return (self.tag >> 5) & 1

    def entries(self):
        """The carrier's unit entries for its mode, from entry 128c on."""
        base = 64 * self.settings.mode
        entries = []
        for i in range(256):
            word = self.table0[base + i // 4]
            entries.append((word >> (8 * (i % 4))) & 0xFF)
        start = 128 * self.carrier
        return entries[start:] + entries[:start]

    def preamble_bits(self):
        bits = []
        for j in range(2048):
            word = self.table0[128 + 64 * self.carrier + j // 32]
            bits.append((word >> (j % 32)) & 1)
        return bits

    def ifft_input(self):
        """IFFT input parts by index k, before normalization, and the peak."""
        s = self.settings
        n = s.size
        real = [0] * n
        imag = [0] * n
        if self.preamble:
            values = preamble_values(n, s.segment, s.preamble_amplitude, self.preamble_bits())
            for p in range(n):
                real[(p + n // 2) % n] = values[p]
            return real, imag, s.preamble_amplitude
        _, units, _, _, _ = geometry(n, s.mode)
        plan = subcarrier_plan(n, s.mode, self.number, s.offset, self.entries()[:units])
        pilots = pilot_sequence(n)
        peak = s.pilot_amplitude
        for i, q in self.samples:
            peak = max(peak, abs(i) + abs(q))
        for p in range(n):
            k = (p + n // 2) % n
            kind = plan[p]
            if kind[0] == "pilot":
                real[k] = s.pilot_amplitude * (1 - 2 * pilots[p])
            elif kind[0] == "data":
                real[k], imag[k] = self.samples[kind[1]]
        return real, imag, peak

    def time_samples(self, multipliers=DESIGN_MULTIPLIERS):
        real, imag, peak = self.ifft_input()
        shift = block_shift(peak)
        real = normalize(real, shift)
        imag = normalize(imag, shift)
        out_real, out_imag = ifft(real, imag, self.twiddles, multipliers)
        gain = self.settings.output_shift
        return output_scale(out_real, gain, shift), output_scale(out_imag, gain, shift)

    def beats(self, multipliers=DESIGN_MULTIPLIERS):
        """The symbol's output beats as 64-bit words."""
        real, imag = self.time_samples(multipliers)
        n = len(real)
        order = list(range(n - n // 8, n)) + list(range(n))
        words = [((int(imag[t]) & 0xFFFF) << 16) | (int(real[t]) & 0xFFFF) for t in order]
        return [(words[2 * b + 1] << 32) | words[2 * b] for b in range(len(words) // 2)]


class Block:
    """Parser, registers and tables; collects accepted symbols in order."""

    def __init__(self):
        self.table0 = [0] * 256
        self.twiddles = {1: [0] * 256, 2: [0] * 256}
        self.symbols = []
        self.discards = 0
        self.aborts = 0
        self.epoch = 0
        self.reset()

    def reset(self):
        """Core reset: registers and parser; tables are kept."""
        self.carriers = [Settings(), Settings()]
        self.start_lead = 1024
        self.downlink_length = 0
        self.state = "header"
        self.packet = None
        self.epoch += 1

    def write_register(self, address, value):
        if address in (START_LEAD, DOWNLINK_LENGTH):
            if address == START_LEAD:
                self.start_lead = value & 0xFFF
            else:
                self.downlink_length = value & 0xFFFF
            return
        carrier = address >> 4
        offset = address & 0xF
        if carrier > 1 or offset > 5:
            return
        s = self.carriers[carrier]
        if offset == CARRIER_CONTROL:
            s.control = value & 0x17
        elif offset == PERMUTATION_OFFSET:
            s.offset = value & 0xFF
        elif offset == PREAMBLE_SEGMENT:
            s.segment = 0 if (value & 3) == 3 else value & 3
        elif offset == PILOT_AMPLITUDE:
            s.pilot_amplitude = value & 0x7FFF
        elif offset == PREAMBLE_AMPLITUDE:
            s.preamble_amplitude = value & 0x7FFF
        else:
            s.output_shift = value & 0xF

    def write_table(self, table, address, word):
        if table == 0:
            self.table0[address] = word
        else:
            self.twiddles[table][address] = word

    def abort(self):
        self.aborts += 1
        self.packet = None

    def finish_symbol(self, symbol):
        symbol.epoch = self.epoch
        symbol.index = len(self.symbols)
        self.symbols.append(symbol)

    def start_packet(self, data, tuser, last):
        """Handle a header beat; returns (discarded, aborted) for this beat."""
        kind = (data >> 28) & 0xF
        tag = tuser & 0x3F
        if kind == TYPE_SYMBOL:
            preamble = (data >> 27) & 1
            number = (data >> 16) & 0x1F
            settings = self.carriers[(tag >> 5) & 1].copy()
            symbol = Symbol(tag, number, preamble, settings, list(self.table0),
                            {k: list(v) for k, v in self.twiddles.items()})
            if preamble:
                if last:
                    self.finish_symbol(symbol)
                    self.state = "header"
                    return False, False
                self.abort()
                self.state = "header"
                return False, True
            if last:
                self.abort()
                self.state = "header"
                return False, True
            self.packet = ("symbol", symbol, data_count(settings.size, settings.mode))
            self.state = "packet"
            return False, False
        if kind == TYPE_CONFIG:
            self.state = "header"
            if last:
                self.write_register((data >> 16) & 0xFF, data & 0xFFFF)
                return False, False
            self.abort()
            return False, True
        if kind == TYPE_TABLE:
            table = (data >> 24) & 3
            if table == 3:
                self.state = "header"
                return True, False
            if last:
                self.abort()
                self.state = "header"
                return False, True
            self.packet = ("table", table, data & 0xFF)
            self.state = "packet"
            return False, False
        self.state = "header"
        return True, False

    def beat(self, data, tuser, last):
        """Feed one accepted beat; returns (discarded, aborted) for it."""
        header = (tuser >> 7) & 1
        if self.state == "header":
            if not header:
                self.discards += 1
                return True, False
            discarded, aborted = self.start_packet(data, tuser, last)
            self.discards += discarded
            return discarded, aborted
        if header:
            self.abort()
            discarded, aborted = self.start_packet(data, tuser, last)
            if aborted:
                raise ValueError("one beat aborts two packets")
            self.discards += discarded
            return discarded, True
        if self.packet[0] == "table":
            _, table, address = self.packet
            self.write_table(table, address, data)
            self.packet = ("table", table, (address + 1) & 0xFF)
            if last:
                self.packet = None
                self.state = "header"
            return False, False
        _, symbol, length = self.packet
        symbol.samples.append((to_signed16(data), to_signed16(data >> 16)))
        if len(symbol.samples) < length:
            if last:
                self.abort()
                self.state = "header"
                return False, True
            return False, False
        self.state = "header"
        if last:
            self.packet = None
            self.finish_symbol(symbol)
            return False, False
        self.abort()
        return False, True


# map-buffer bank runs


def bank_runs(n, mode, parity, offset, entries):
    """Longest run of consecutive generator reads on one bank, in walk order."""
    plan = subcarrier_plan(n, mode, parity, offset, entries)
    longest = 0
    run = 0
    previous = None
    for k in range(n):
        kind = plan[(k + n // 2) % n]
        if kind[0] != "data":
            run = 0
            previous = None
            continue
        bank = (kind[1] // 4) % 4
        run = run + 1 if bank == previous else 1
        previous = bank
        longest = max(longest, run)
    return longest


def worst_bank_run(n, mode, parity):
    """Longest run over any permutation table, by unit boundary.

    Inside a unit the three words fall on three banks, so only the tail of a
    unit and the head of the next can share a bank (when L' = L + 2 mod 4).
    """
    entries = list(range(geometry(n, mode)[1]))
    plan = subcarrier_plan(n, mode, parity, 0, entries)
    per_unit = geometry(n, mode)[0]
    longest = bank_runs(n, mode, parity, 0, entries)
    positions = [i for i in range(per_unit)]
    pilots = PILOTS[mode][parity & 1]
    head = 0
    for q in positions:
        if q in pilots:
            break
        head += 1
    tail = 0
    data_positions = [q for q in positions if q not in pilots]
    last_word = [q for q in data_positions if data_positions.index(q) >= 8]
    for q in reversed(positions):
        if q in pilots or q not in last_word:
            break
        tail += 1
    head = min(head, 4)
    adjacent = False
    for k in range(1, n):
        a = plan[(k - 1 + n // 2) % n]
        b = plan[(k + n // 2) % n]
        if a[0] == "data" and b[0] == "data" and a[1] // 12 != b[1] // 12:
            adjacent = True
    if adjacent:
        longest = max(longest, head + tail)
    return longest


def test_tables(units, seed=1):
    """The permutation tables used by the generated cases."""
    rng = np.random.default_rng(seed + units)
    shuffled = [int(v) for v in rng.permutation(units)]
    evens = list(range(0, units, 2)) + list(range(1, units, 2))
    return {
        "identity": list(range(units)),
        "reversal": list(range(units - 1, -1, -1)),
        "random": shuffled,
        "stride": evens,
    }


def bank_run_table():
    rows = []
    for mode in (PUSC, FUSC):
        for n in SIZES:
            units = geometry(n, mode)[1]
            tables = test_tables(units)
            row = [n, MODE_NAMES[mode]]
            for name in ("identity", "reversal", "random", "stride"):
                worst = 0
                for offset in range(units):
                    for parity in (0, 1):
                        worst = max(worst, bank_runs(n, mode, parity, offset, tables[name]))
                row.append(worst)
            row.append(max(worst_bank_run(n, mode, parity) for parity in (0, 1)))
            rows.append(row)
    return rows


def print_bank_runs():
    print("longest run of generator reads on one map-buffer bank")
    print("(walk in IFFT input order, every offset, even and odd symbols)")
    header = ("N", "mode", "identity", "reversal", "random", "stride", "any table")
    print("%6s %5s %9s %9s %7s %7s %10s" % header)
    for row in bank_run_table():
        print("%6d %5s %9d %9d %7d %7d %10d" % tuple(row))


# self-test


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("ok    %s %s" % (name, detail))
        else:
            self.failed += 1
            print("FAIL  %s %s" % (name, detail))


def ifft_error(n, multipliers, rng, tables=None):
    """Largest error in LSB of the block IFFT against numpy's inverse FFT."""
    real = rng.integers(-16383, 16384, n)
    imag = rng.integers(-16383, 16384, n)
    peak = int((np.abs(real) + np.abs(imag)).max())
    shift = block_shift(peak)
    real = normalize(real, shift)
    imag = normalize(imag, shift)
    out_real, out_imag = ifft(real, imag, tables, multipliers)
    reference = np.fft.ifft(real + 1j * imag)
    return max(np.abs(out_real - reference.real).max(), np.abs(out_imag - reference.imag).max())


def selftest():
    checks = Checks()
    rng = np.random.default_rng(7)

    # twiddles
    words = standard_twiddles()
    w128 = (to_signed16(words[127]), to_signed16(words[127] >> 16))
    w256 = (to_signed16(words[255]), to_signed16(words[255] >> 16))
    checks.check("twiddle W(128)", w128 == (30274, 12540), str(w128))
    checks.check("twiddle W(256)", w256 == (23170, 23170), str(w256))
    checks.check("twiddle W(1) limited", to_signed16(words[0]) == 32767)

    # IFFT against numpy
    for multipliers in (2, 3, 4):
        for n in SIZES:
            error = ifft_error(n, multipliers, rng)
            checks.check("ifft N=%d multipliers=%d" % (n, multipliers), error <= 4.0,
                         "max error %.2f LSB" % error)

    # the same comparison must fail on a wrong table
    wrong = tuple(((w & 0xFFFF) << 16) | (w >> 16) for w in standard_twiddles())
    error = ifft_error(2048, 2, rng, {1: wrong})
    checks.check("ifft with swapped table 1 is caught", error > 100.0, "max error %.1f LSB" % error)

    # full-scale input on the axes saturates no stage with correct tables, and must with tables of
    # (-32768, -32768), which gain up to 1.4
    points = np.array([(32767, 0), (-32767, 0), (0, 32767), (0, -32767)])
    saturating = {1: (0x80008000,) * 256, 2: (0x80008000,) * 256}
    for n in (512, 2048):
        for tables, name in ((None, "no limit reached"), (saturating, "limits reached with gain")):
            values = points[rng.integers(0, 4, n)]
            limits = Counter()
            ifft(values[:, 0], values[:, 1], tables, DESIGN_MULTIPLIERS, limits=limits)
            reached = sum(limits.values())
            checks.check("%s N=%d" % (name, n), (reached > 0) == (tables is not None), "%d parts" % reached)

    # tables reach every rotation of a 2,048-point symbol
    for multipliers in (2, 3, 4):
        seen = set()
        for stage in range(1, 12):
            exponents, number = twiddle_exponents(2048, stage, multipliers)
            if number:
                seen.add(number)
        checks.check("general multipliers for %d" % multipliers, seen == set(range(1, multipliers + 1)))

    # single tone lands on its bin
    n = 256
    real = np.zeros(n, dtype=np.int64)
    imag = np.zeros(n, dtype=np.int64)
    real[5] = 32000
    out_real, out_imag = ifft(real, imag)
    expected = 32000 / n * np.exp(2j * np.pi * 5 * np.arange(n) / n)
    error = max(np.abs(out_real - expected.real).max(), np.abs(out_imag - expected.imag).max())
    checks.check("single tone N=256", error <= 2.0, "max error %.2f LSB" % error)

    # pilot generator against an integer shift register
    state = 0x7FF
    bits = []
    for _ in range(64):
        bits.append((state >> 10) & 1)
        feedback = ((state >> 8) ^ (state >> 10)) & 1
        state = ((state << 1) | feedback) & 0x7FF
    checks.check("pilot sequence", bits == list(pilot_sequence(64)))
    checks.check("pilot sequence starts with ones", list(pilot_sequence(12)[:11]) == [1] * 11)

    # mapping counts
    for mode in (PUSC, FUSC):
        for n in SIZES:
            per_unit, units, lower, upper, d = geometry(n, mode)
            for parity in (0, 1):
                plan = subcarrier_plan(n, mode, parity, 3, list(range(units)))
                data = sorted(kind[1] for kind in plan if kind[0] == "data")
                pilots = sum(1 for kind in plan if kind[0] == "pilot")
                zeros = sum(1 for kind in plan if kind[0] == "zero")
                good = (data == list(range(d)) and pilots == units * (per_unit - 12)
                        and zeros == lower + upper + 1)
                checks.check("map %s N=%d parity %d" % (MODE_NAMES[mode], n, parity), good)
    table = {(PUSC, 2048): (184, 183), (FUSC, 2048): (179, 178), (PUSC, 128): (22, 21),
             (FUSC, 128): (12, 11)}
    for key, guards in table.items():
        checks.check("guards %s N=%d" % (MODE_NAMES[key[0]], key[1]), geometry(key[1], key[0])[2:4] == guards)

    # preamble: every third used subcarrier but DC
    values = preamble_values(2048, 1, 100, [0] * 2048)
    count = sum(1 for v in values if v)
    checks.check("preamble carriers N=2048 segment 1", count == len(range(1, 1705, 3)), str(count))

    # block floating point
    checks.check("shift of 32767", block_shift(32767) == 0)
    checks.check("shift of 32768", block_shift(32768) == -1)
    checks.check("shift of 1", block_shift(1) == 14)
    checks.check("shift of 0", block_shift(0) == 15)
    checks.check("output rounding", list(output_scale(np.array([3, -3, 2, -2]), 0, 1)) == [2, -1, 1, -1])

    # parser recovery
    block = Block()
    block.beat(0x12345678, 0x00, 0)
    block.beat(0x20000000 | 0x10084, 0x80, 1)
    header = 0x10000000
    block.beat(header, 0x80, 0)
    for i in range(10):
        block.beat(i, 0x00, i == 9)
    block.beat(header | 0x08000000, 0x81, 1)
    checks.check("parser discard, abort and preamble",
                 (block.discards, block.aborts, len(block.symbols)) == (1, 1, 1),
                 str((block.discards, block.aborts, len(block.symbols))))
    checks.check("config write", block.carriers[0].offset == 0x84)

    # bank runs stay within the holding-word bound
    worst = max(row[-1] for row in bank_run_table())
    checks.check("bank runs at most 8", worst == 8, str(worst))

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--bank-runs", action="store_true", help="print the map-buffer bank-run table")
    args = parser.parse_args()
    status = 0
    if args.selftest:
        status = 0 if selftest() else 1
    if args.bank_runs:
        print_bank_runs()
    if not (args.selftest or args.bank_runs):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
