#!/usr/bin/env python3
"""Stimulus and expected IFFT input vectors for the map region testbench.

The model follows the interface specification (subcarrier mapping, pilots,
preamble and block floating point) directly, subcarrier by subcarrier.
"""

import argparse
import os
import random

SIZES = [128, 256, 512, 1024, 2048]
UNITS = {False: [6, 16, 30, 60, 120], True: [8, 16, 32, 64, 130]}
PREAMBLE_GUARD = [10, 22, 42, 86, 172]
LATENCY = [n + 64 for n in SIZES]

OP_END = 0
OP_CONFIG = 1
OP_TABLE = 2
OP_OPEN = 3
OP_SAMPLE = 4
OP_ABORT = 5
OP_IDLE = 6
OP_START = 7
OP_WAIT = 8

START_ALWAYS = 0
START_RANDOM = 1
START_LOW = 2


def noise_bits(n):
    register = [1] * 11
    bits = []
    for _ in range(n):
        bits.append(register[10])
        register = [register[8] ^ register[10]] + register[:10]
    return bits


NOISE = noise_bits(2048)


def shift_of(peak):
    if peak > 32767:
        return -1
    for s in range(15, -1, -1):
        if peak * (1 << s) <= 32767:
            return s
    raise ValueError(peak)


def scale(value, s):
    if s < 0:
        return value >> 1
    result = value << s
    assert -32768 <= result <= 32767
    return result


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 65536 if i & 0x8000 else i), (q - 65536 if q & 0x8000 else q)


def pilot_places(fusc, odd):
    if fusc:
        return {6} if odd else {0}
    return {0, 12} if odd else {4, 8}


def table_entry(table, index):
    return (table[index // 4] >> (8 * (index % 4))) & 0xFF


def expected_symbol(table, config, carrier, number, preamble, samples):
    """IFFT input values of one symbol in k order, with its shift."""
    size = config["size"]
    n = SIZES[size]
    out = [0] * n
    if preamble:
        amplitude = config["preamble_amplitude"]
        s = shift_of(amplitude)
        guard = PREAMBLE_GUARD[size]
        for p in range(guard, n - guard + 1):
            v = p - guard
            if v % 3 != config["segment"] or p == n // 2:
                continue
            j = v // 3
            bit = (table[128 + 64 * carrier + j // 32] >> (j % 32)) & 1
            k = (p - n // 2) % n
            out[k] = pack(scale(amplitude * (1 - 2 * bit), s), 0)
        return out, s

    fusc = config["fusc"]
    width = 13 if fusc else 14
    units = UNITS[fusc][size]
    lower = n // 2 - width * units // 2
    amplitude = config["pilot_amplitude"]
    peak = amplitude
    for word in samples:
        i, q = unpack(word)
        peak = max(peak, abs(i) + abs(q))
    s = shift_of(peak)
    pilots = pilot_places(fusc, number % 2)
    base = 64 if fusc else 0
    for p in range(n):
        if p < lower or p > n - lower or p == n // 2:
            continue
        u = p - lower if p < n // 2 else p - lower - 1
        unit, place = divmod(u, width)
        k = (p - n // 2) % n
        if place in pilots:
            out[k] = pack(scale(amplitude * (1 - 2 * NOISE[p]), s), 0)
            continue
        d = sum(1 for x in range(place) if x not in pilots)
        logical = table_entry(table, 4 * base + 128 * carrier + (unit + config["offset"]) % units)
        i, q = unpack(samples[12 * logical + d])
        out[k] = pack(scale(i, s), scale(q, s))
    return out, s


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.expected = []
        self.table = [self.rng.getrandbits(32) for _ in range(256)]
        self.config = [self.default_config(), self.default_config()]
        self.loaded = set()
        self.previous_size = None
        self.previous_measured = False

    @staticmethod
    def default_config():
        return {"size": 4, "fusc": False, "offset": 0, "segment": 0,
                "pilot_amplitude": 0x5555, "preamble_amplitude": 0x5555, "output_shift": 0}

    def command(self, op, value=0):
        self.commands.append((op << 60) | value)

    def set_config(self, carrier, **fields):
        self.config[carrier].update(fields)
        c = self.config[carrier]
        value = (c["size"] | (int(c["fusc"]) << 3) | (c["offset"] << 4) | (c["segment"] << 12)
                 | (c["pilot_amplitude"] << 14) | (c["preamble_amplitude"] << 29)
                 | (c["output_shift"] << 44) | (carrier << 56))
        self.command(OP_CONFIG, value)

    def load_words(self, words):
        self.command(OP_IDLE, 0)
        for address, data in words:
            self.table[address] = data
            self.command(OP_TABLE, (address << 32) | data)

    def load_permutation(self, carrier, fusc, size, entries=None):
        units = UNITS[fusc][size]
        if entries is None:
            entries = list(range(units))
            self.rng.shuffle(entries)
        table = list(self.table)
        base = (64 if fusc else 0) * 4 + 128 * carrier
        for index, value in enumerate(entries):
            position = base + index
            word = table[position // 4]
            shift = 8 * (position % 4)
            table[position // 4] = (word & ~(0xFF << shift)) | (value << shift)
        first = base // 4
        last = (base + units - 1) // 4
        self.load_words([(a, table[a]) for a in range(first, last + 1)])

    def load_preamble_bits(self, carrier):
        words = [(128 + 64 * carrier + w, self.rng.getrandbits(32)) for w in range(64)]
        self.load_words(words)

    def start_mode(self, mode):
        self.command(OP_START, mode)

    def wait(self, cycles):
        self.command(OP_WAIT, cycles)

    def random_samples(self, count, peak):
        samples = []
        for _ in range(count):
            i = self.rng.randint(-peak, peak)
            rest = peak - abs(i)
            q = self.rng.randint(-rest, rest)
            samples.append(pack(i, q))
        return samples

    def open(self, carrier, antenna, number, preamble):
        tag = antenna | (carrier << 5)
        self.command(OP_OPEN, tag | (number << 6) | (int(preamble) << 11))
        return tag

    def send(self, samples, gaps=0, stop=None):
        stop = len(samples) if stop is None else stop
        for index, word in enumerate(samples[:stop]):
            gap = self.rng.randint(0, gaps) if gaps else 0
            last = int(index == len(samples) - 1)
            self.command(OP_SAMPLE, word | (last << 32) | (gap << 40))

    def symbol(self, carrier, antenna=None, number=None, preamble=False, peak=None,
               samples=None, gaps=0, measure=False):
        config = self.config[carrier]
        antenna = self.rng.randrange(32) if antenna is None else antenna
        number = self.rng.randrange(32) if number is None else number
        tag = self.open(carrier, antenna, number, preamble)
        if not preamble:
            count = 12 * UNITS[config["fusc"]][config["size"]]
            if samples is None:
                peak = self.rng.choice([300, 4000, 12000, 20000, 32767]) if peak is None else peak
                samples = self.random_samples(count, peak)
            assert len(samples) == count
            self.send(samples, gaps)
        out, s = expected_symbol(self.table, config, carrier, number, preamble, samples or [])
        header = ((1 << 31) | config["size"] | (tag << 3) | ((s & 0x1F) << 9)
                  | (config["output_shift"] << 14) | (int(measure) << 18))
        self.expected.append(header)
        self.expected.extend(out)

    def aborted(self, carrier, sent, same_cycle_open=False):
        config = self.config[carrier]
        count = 12 * UNITS[config["fusc"]][config["size"]]
        self.open(carrier, self.rng.randrange(32), self.rng.randrange(32), False)
        samples = self.random_samples(count, 32767)
        self.send(samples, 0, stop=sent)
        self.command(OP_ABORT, int(same_cycle_open))

    def write(self, directory, corrupt=False):
        expected = list(self.expected)
        if corrupt:
            index = len(expected) // 2
            while expected[index] == 0 or expected[index] >> 31:
                index += 1
            expected[index] ^= 1
        note = "// generated by gen_map_cases.py, do not edit\n"
        with open(os.path.join(directory, self.name + ".stim"), "w") as f:
            f.write(note)
            for word in self.commands + [OP_END << 60]:
                f.write("%016x\n" % word)
        with open(os.path.join(directory, self.name + ".expect"), "w") as f:
            f.write(note)
            for word in expected + [0xFFFFFFFF]:
                f.write("%08x\n" % word)


def mapping_case():
    case = Case("mapping", 1)
    case.load_preamble_bits(0)
    case.load_preamble_bits(1)
    case.start_mode(START_RANDOM)
    offsets = [0, 255, 7, 130, 64, 1, 200, 119, 33, 250]
    for size in range(5):
        for fusc in (False, True):
            carrier = 0 if size == 4 else (size + int(fusc)) % 2
            case.load_permutation(carrier, fusc, size)
            case.set_config(carrier, size=size, fusc=fusc, offset=offsets[2 * size + int(fusc)],
                            segment=case.rng.randrange(3),
                            pilot_amplitude=case.rng.choice([0x5555, 0x1000, 12345, 300]),
                            preamble_amplitude=case.rng.choice([0x5555, 0x7fff, 2000]),
                            output_shift=case.rng.randrange(16))
            case.symbol(carrier, number=2 * case.rng.randrange(16), gaps=1 if size < 2 else 0)
            case.symbol(carrier, number=2 * case.rng.randrange(16) + 1)
        carrier = size % 2 if size < 4 else 0
        case.set_config(carrier, segment=size % 3)
        case.symbol(carrier, preamble=True, number=0)
    return case


def abort_case():
    case = Case("abort", 2)
    case.load_preamble_bits(0)
    case.start_mode(START_ALWAYS)
    case.load_permutation(0, False, 0)
    case.load_permutation(1, True, 1)
    case.set_config(0, size=0, fusc=False, offset=3, segment=1)
    case.set_config(1, size=1, fusc=True, offset=9, pilot_amplitude=7000, output_shift=3)
    case.symbol(0)
    case.aborted(1, 30)
    case.symbol(1)
    case.aborted(0, 0)
    case.symbol(0)
    case.aborted(1, 191)
    case.symbol(0, preamble=True)
    case.aborted(0, 17, same_cycle_open=True)
    case.symbol(1)
    case.symbol(0)
    case.aborted(1, 100)
    case.aborted(0, 5)
    case.symbol(0)
    case.load_permutation(0, False, 3)
    case.set_config(0, size=3, offset=200)
    case.aborted(0, 500)
    case.symbol(0)
    case.symbol(1)
    return case


def scaling_case():
    case = Case("scaling", 3)
    case.load_preamble_bits(0)
    case.load_preamble_bits(1)
    case.start_mode(START_ALWAYS)
    case.load_permutation(0, False, 0)
    case.load_permutation(1, False, 1)
    case.set_config(0, size=0, fusc=False, offset=2, pilot_amplitude=0x5555, output_shift=5)
    case.set_config(1, size=1, fusc=False, offset=11, pilot_amplitude=100, output_shift=15)
    count = 72

    # s = -1 from one sample of |I| + |Q| = 32768, then from a full negative sample
    samples = case.random_samples(count, 20000)
    samples[40] = pack(32767, 1)
    case.symbol(0, samples=samples)
    samples = case.random_samples(count, 20000)
    samples[3] = pack(-32768, -32768)
    case.symbol(0, samples=samples)

    # s = 0 at the limit
    samples = case.random_samples(count, 20000)
    samples[71] = pack(32767, 0)
    case.symbol(0, samples=samples)

    # pilot amplitude sets the peak
    case.symbol(1, peak=60)
    case.set_config(1, pilot_amplitude=1)
    case.symbol(1, samples=[pack(0, 0)] * 191 + [pack(0, -1)])

    # s = 15 needs a zero peak
    case.set_config(1, pilot_amplitude=0)
    case.symbol(1, samples=[0] * 192)
    case.symbol(1, peak=2)

    # preamble amplitudes
    for amplitude in (0x7fff, 0x5555, 300, 1, 0):
        case.set_config(0, preamble_amplitude=amplitude, segment=amplitude % 3)
        case.symbol(0, preamble=True)
    return case


def throughput_case():
    case = Case("throughput", 4)
    case.load_preamble_bits(0)
    case.start_mode(START_ALWAYS)
    case.load_permutation(0, False, 0)
    case.load_permutation(1, True, 1)
    case.set_config(0, size=0, fusc=False, offset=5)
    case.set_config(1, size=1, fusc=True, offset=77)
    for index in range(6):
        case.symbol(0, measure=index > 0)
    for index in range(4):
        case.symbol(1, measure=index > 0)
    case.load_permutation(0, False, 3)
    case.set_config(0, size=3, offset=33)
    for index in range(3):
        case.symbol(0, measure=index > 0)
    case.symbol(0, preamble=True, measure=True)

    # larger to smaller sizes, tables loaded beforehand so that nothing waits for idle
    case.load_permutation(0, True, 4)
    case.load_permutation(1, False, 0)
    case.load_permutation(0, False, 2)
    case.set_config(0, size=4, fusc=True, offset=140)
    case.set_config(1, size=0, fusc=False, offset=4)
    case.symbol(0)
    case.symbol(0, measure=True)
    case.set_config(0, size=2, fusc=False, offset=17)
    case.symbol(1)
    case.symbol(0)
    case.symbol(1)

    case.start_mode(START_RANDOM)
    for _ in range(3):
        case.symbol(1)
    case.symbol(0)

    # the last symbol waits for its start slot with no traffic that would wake the region
    case.start_mode(START_LOW)
    case.symbol(0)
    case.wait(700)
    case.start_mode(START_ALWAYS)
    return case


CASES = {"mapping": mapping_case, "abort": abort_case, "scaling": scaling_case,
         "throughput": throughput_case}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        CASES[name]().write(args.out, args.corrupt)


if __name__ == "__main__":
    main()
