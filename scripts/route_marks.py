#!/usr/bin/env python3
"""Marks for the layout picture: the named cells, and the wire segments of the named nets, in um."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="nets whose wires are marked, one a line")
    parser.add_argument("--cells", required=True, help="cells to mark, the name first on each line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = {line.split()[0] for line in open(args.nets) if line.strip()}
    cells = {line.split()[0] for line in open(args.cells) if line.strip() and not line.startswith("#")}
    units = None
    section = None
    current = None
    layer = None
    marks = []
    found_cells = set()
    found_nets = set()
    for line in open(args.def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        if re.match(r"(COMPONENTS|NETS) \d+", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1).replace("\\", "") in cells:
                name = match.group(1).replace("\\", "")
                found_cells.add(name)
                marks.append(f"{int(match.group(2)) / units:.3f} {int(match.group(3)) / units:.3f} {name}")
        elif section == "NETS":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if current not in nets:
                continue
            for layer_name, body in re.findall(r"(?:ROUTED|NEW) (M\d+) ([^N;]*)", line):
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", body)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous and (x, y) != previous:
                        marks.append(f"{min(x, previous[0]) / units:.3f} {min(y, previous[1]) / units:.3f} "
                                     f"{max(x, previous[0]) / units:.3f} {max(y, previous[1]) / units:.3f} {current}")
                    previous = (x, y)
                found_nets.add(current)
    if units is None:
        print(f"route marks: {args.def_file} has no units", file=sys.stderr)
        sys.exit(2)
    missing = cells - found_cells
    if missing:
        print(f"route marks: cells not placed: {' '.join(sorted(missing))}", file=sys.stderr)
        sys.exit(2)
    with open(args.out, "w") as output:
        output.write("\n".join(marks) + "\n")
    print(f"route marks: {len(found_cells)} cells, {len(found_nets)} routed nets, {len(marks) - len(found_cells)} segments")


if __name__ == "__main__":
    main()
