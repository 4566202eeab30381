#!/usr/bin/env python3
"""Hold the SLVT share of the placed standard cells in a DEF to its limit, and print the Vt mix."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
PLACED = ("PLACED", "FIXED", "COVER")


class DefError(Exception):
    pass


def read_components(path):
    declared = None
    components = []
    statement = ""
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit():
                        raise DefError(f"line {number}: unparsed section header")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if not match:
                raise DefError(f"line {number}: unparsed component: {statement.strip()[:80]}")
            status = next((word for word in PLACED if f"+ {word}" in match.group(3)), "UNPLACED")
            components.append((match.group(1), match.group(2), status))
            statement = ""
    if declared is None:
        raise DefError("no COMPONENTS section")
    if inside:
        raise DefError("the COMPONENTS section has no end")
    if len(components) != declared:
        raise DefError(f"{declared} components declared, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of the counted cells")
    options = parser.parse_args()

    try:
        components = read_components(options.def_file)
    except (DefError, OSError) as error:
        print(f"slvt: cannot read {options.def_file}: {error}")
        return 2

    counts = collections.Counter()
    slvt_masters = collections.Counter()
    left_out = collections.Counter()
    unplaced = []
    for name, master, status in components:
        match = CELL.match(master)
        if MACRO.match(master):
            left_out["macros"] += 1
            continue
        if not match:
            print(f"slvt: {name} is of an unknown master {master}")
            return 2
        if PHYSICAL.match(master):
            left_out["taps and fill"] += 1
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        counts[match.group(2)] += 1
        if match.group(2) == "SL":
            slvt_masters[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt: no placed standard cell in {options.def_file}")
        return 2
    if unplaced:
        print(f"slvt: {len(unplaced)} cells are not placed, {unplaced[0]} first")
        return 2

    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for suffix, flavour in FLAVOURS:
        print(f"{flavour:8} {counts[suffix]:>7} {counts[suffix] / total:>7.1%}")
    print(f"{'total':8} {total:>7}")
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    print("most used SLVT cells: " + ", ".join(f"{master} {count}" for master, count in slvt_masters.most_common(5)))

    share = counts["SL"] / total
    verdict = "pass" if share <= options.limit else "FAIL"
    print(f"slvt: {share:.1%} of {total} placed cells, limit {options.limit:.0%}: {verdict}")
    return 0 if share <= options.limit else 1


if __name__ == "__main__":
    sys.exit(main())
