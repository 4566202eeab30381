#!/usr/bin/env python3
"""Leakage of the spare cells in their tied state, from the state-dependent leakage of the kit's Liberty files."""

import argparse
import collections
import gzip
import re
import sys

# the tie state: NAND inputs high, every other input low
HIGH_INPUT_CELLS = ("NAND",)


def read_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n  cell \((\S+)\) \{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        states = [(float(value), when) for value, when in
                  re.findall(r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : \"([^\"]*)\";", body)]
        pins = {}
        for pin, pin_body in re.findall(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            direction = re.search(r"direction : (\w+);", pin_body)
            function = re.search(r"function : \"([^\"]*)\";", pin_body)
            pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[name] = (states, pins)
    return cells


def evaluate(expression, values):
    if expression is None:
        raise TypeError("no function")
    text = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: word.group(1) if word.group(1) in ("not", "and", "or")
                  else f"values['{word.group(1)}']", text)
    return bool(eval(text, {"values": values}))


def tied_leakage(name, states, pins):
    high = name.startswith(HIGH_INPUT_CELLS)
    values = {pin: high for pin, (direction, _) in pins.items() if direction == "input"}
    free = []
    for pin, (direction, function) in pins.items():
        if direction != "output":
            continue
        try:
            values[pin] = evaluate(function, values)
        except (KeyError, TypeError):
            free.append(pin)
    # a register's stored state is not set by the ties, so both values are taken
    totals = []
    for state in range(2 ** len(free)):
        for index, pin in enumerate(free):
            values[pin] = bool(state >> index & 1)
        matched = [value for value, when in states if evaluate(when, values)]
        if not matched:
            raise ValueError(f"{name}: no leakage state matches {values}")
        totals.append(sum(matched))
    return min(totals), max(totals)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="spare list with instance and master columns")
    parser.add_argument("--liberty", action="append", nargs="+", required=True, metavar="CORNER=FILE",
                        help="Liberty files of a corner")
    arguments = parser.parse_args()

    counts = collections.Counter()
    with open(arguments.spares) as handle:
        header = handle.readline().split()
        if header[:2] != ["instance", "master"]:
            print(f"spare leakage: unexpected header in {arguments.spares}")
            return 2
        for line in handle:
            words = line.split()
            if words:
                counts[words[1]] += 1
    if not counts:
        print(f"spare leakage: no spare cells in {arguments.spares}")
        return 2

    files = collections.defaultdict(list)
    for group in arguments.liberty:
        for entry in group:
            corner, path = entry.split("=", 1)
            files[corner].append(path)

    print(f"{'master':24} {'count':>5}" + "".join(f" {corner + ' nW':>16}" for corner in files))
    totals = {corner: [0.0, 0.0] for corner in files}
    rows = {master: [] for master in counts}
    for corner, paths in files.items():
        cells = {}
        for path in paths:
            cells.update(read_cells(path, counts))
        for master, count in counts.items():
            if master not in cells:
                print(f"spare leakage: {master} is in no Liberty file of {corner}")
                return 2
            low, high = tied_leakage(master, *cells[master])
            totals[corner][0] += count * low
            totals[corner][1] += count * high
            rows[master].append(f"{count * low / 1000:7.2f}-{count * high / 1000:<7.2f}" if low != high
                                else f"{count * low / 1000:16.2f}")
    for master, count in sorted(counts.items()):
        print(f"{master:24} {count:5}" + "".join(f" {row:>16}" for row in rows[master]))
    print(f"{'all spares':24} {sum(counts.values()):5}" +
          "".join(f" {low / 1000:7.2f}-{high / 1000:<7.2f}" for low, high in totals.values()))
    print("the flip-flops' range covers both stored values; Liberty gives pW, the table nW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
