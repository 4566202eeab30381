#!/usr/bin/env python3
"""Cell count, spread and placement density of named regions of a placed layout (DEF)."""

import argparse
import fnmatch
import math
import os
import re
import statistics
import sys

CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
MACRO_LEFS = ("fakeram*.lef", "fakeregfile*.lef")
FLOP_MASTERS = ("*DFH*", "S*DFH*")
FILL_PREFIXES = ("FILLER", "DECAP")
SECTIONS = ("COMPONENTS", "BLOCKAGES")
ROTATED = ("E", "W", "FE", "FW")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class LayoutError(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False}
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if name:
                        masters[name]["size"] = size
                    elif site:
                        sites[site] = size
                elif name and words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = None
                    site = None
    return masters, sites


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "blockages": [], "sections": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section and section not in SECTIONS and "END" not in line:
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) < 2:
                        raise LayoutError(f"line {number}: unparsed DIEAREA")
                    xs, ys = [point[0] for point in points], [point[1] for point in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    row_statement(design, words, number)
                elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    section = words[0]
                    statement = ""
                    design["sections"].add(section)
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise LayoutError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            if section not in SECTIONS:
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                if section == "COMPONENTS":
                    component_statement(design, statement.strip(), number)
                else:
                    blockage_statement(design, statement.strip())
                statement = ""
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no end")
    return design


def row_statement(design, words, number):
    # ROW name site x y orient DO columns BY rows STEP dx dy ;
    try:
        x, y = int(words[3]), int(words[4])
        columns, count = (int(words[7]), int(words[9])) if len(words) > 9 and words[6] == "DO" else (1, 1)
        step_x, step_y = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == "STEP" else (0, 0)
    except (IndexError, ValueError):
        raise LayoutError(f"line {number}: unparsed ROW")
    design["rows"].append({"site": words[2], "x": x, "y": y, "columns": columns, "count": count,
                           "step_x": step_x, "step_y": step_y})


def component_statement(design, text, number):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise LayoutError(f"line {number}: unparsed component {text[:60]}")
    place = PLACE.search(text)
    design["components"][words[1]] = {
        "master": words[2],
        "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
    }


def blockage_statement(design, text):
    # Soft and partial placement blockages stay free row area, because the macro channels they cover still take
    # taps, ties and buffers.
    words = text.split()
    if len(words) < 2 or words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
        return
    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
    for first, second in zip(points[0::2], points[1::2]):
        design["blockages"].append((min(first[0], second[0]), min(first[1], second[1]),
                                    max(first[0], second[0]), max(first[1], second[1])))


def cell_boxes(design, masters):
    # every placed instance as (name, master, box in um, block)
    units = design["units"]
    boxes = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise LayoutError(f"instance {name}: unknown master {component['master']}")
        if component["place"] is None:
            raise LayoutError(f"instance {name} ({component['master']}) is not placed")
        x, y, orientation = component["place"]
        width, height = master["size"]
        if orientation in ROTATED:
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        boxes.append((name, component["master"], box, master["block"]))
    return boxes


def overlap(low, high, other_low, other_high):
    return max(0.0, min(high, other_high) - max(low, other_low))


def free_row_area(design, sites, obstacles, grid):
    # row area of each bin less what macros and hard placement blockages cover
    units = design["units"]
    x0, y0, bin_size, columns, rows = grid
    free = [[0.0] * columns for _ in range(rows)]
    for row in design["rows"]:
        site = sites.get(row["site"])
        if site is None:
            raise LayoutError(f"row site {row['site']} is in no standard-cell LEF")
        for index in range(row["count"]):
            left = row["x"] / units
            bottom = (row["y"] + index * row["step_y"]) / units
            right = left + (row["columns"] - 1) * row["step_x"] / units + site[0]
            top = bottom + site[1]

            # A row is cut at every obstacle edge and bin edge across it, so that each strip is either covered
            # or free along its whole height and lies in one bin row.
            cuts = {bottom, top}
            crossing = [box for box in obstacles if box[1] < top and box[3] > bottom and box[0] < right and box[2] > left]
            for box in crossing:
                cuts.update(value for value in (box[1], box[3]) if bottom < value < top)
            first = int((bottom - y0) // bin_size)
            last = int((top - y0) // bin_size)
            cuts.update(y0 + line * bin_size for line in range(first + 1, last + 1) if bottom < y0 + line * bin_size < top)
            levels = sorted(cuts)
            for low, high in zip(levels, levels[1:]):
                middle = (low + high) / 2
                bin_row = int((middle - y0) // bin_size)
                if not 0 <= bin_row < rows:
                    continue
                covered = sorted((max(box[0], left), min(box[2], right)) for box in crossing
                                 if box[1] <= middle <= box[3])
                spans = []
                start = left
                for covered_left, covered_right in covered:
                    if covered_left > start:
                        spans.append((start, covered_left))
                    start = max(start, covered_right)
                if start < right:
                    spans.append((start, right))
                for span_left, span_right in spans:
                    for column in range(max(0, int((span_left - x0) // bin_size)),
                                        min(columns, int((span_right - x0) // bin_size) + 1)):
                        bin_left = x0 + column * bin_size
                        free[bin_row][column] += overlap(span_left, span_right, bin_left, bin_left + bin_size) * (high - low)
    return free


def bin_overlaps(box, grid):
    x0, y0, bin_size, columns, rows = grid
    for row in range(max(0, int((box[1] - y0) // bin_size)), min(rows, int((box[3] - y0) // bin_size) + 1)):
        bottom = y0 + row * bin_size
        height = overlap(box[1], box[3], bottom, bottom + bin_size)
        for column in range(max(0, int((box[0] - x0) // bin_size)), min(columns, int((box[2] - x0) // bin_size) + 1)):
            left = x0 + column * bin_size
            area = overlap(box[0], box[2], left, left + bin_size) * height
            if area > 0:
                yield row, column, area


def cell_area_by_bin(cells, grid):
    area = [[0.0] * grid[3] for _ in range(grid[4])]
    for _, _, box, _ in cells:
        for row, column, share in bin_overlaps(box, grid):
            area[row][column] += share
    return area


def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(cells, density, grid):
    xs = sorted((box[0] + box[2]) / 2 for _, _, box, _ in cells)
    ys = sorted((box[1] + box[3]) / 2 for _, _, box, _ in cells)
    occupied = {(row, column) for _, _, box, _ in cells for row, column, _ in bin_overlaps(box, grid)}
    values = [density[row][column] for row, column in occupied if density[row][column] is not None]
    return {
        "cells": len(cells),
        "flops": sum(1 for _, master, _, _ in cells if any(fnmatch.fnmatchcase(master, flop) for flop in FLOP_MASTERS)),
        "area_um2": sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box, _ in cells),
        "cx": statistics.fmean(xs), "cy": statistics.fmean(ys),
        "x5": percentile(xs, 0.05), "x95": percentile(xs, 0.95),
        "y5": percentile(ys, 0.05), "y95": percentile(ys, 0.95),
        "sdx": statistics.pstdev(xs), "sdy": statistics.pstdev(ys),
        "bins": len(values),
        "peak": max(values) if values else 0.0,
        "mean": statistics.fmean(values) if values else 0.0,
    }


COLUMNS = (("region", "{}"), ("cells", "{}"), ("flops", "{}"), ("macros", "{}"), ("area_um2", "{:.1f}"),
           ("cx", "{:.1f}"), ("cy", "{:.1f}"), ("x5", "{:.1f}"), ("x95", "{:.1f}"), ("y5", "{:.1f}"),
           ("y95", "{:.1f}"), ("sdx", "{:.1f}"), ("sdy", "{:.1f}"), ("bins", "{}"), ("peak", "{:.3f}"),
           ("mean", "{:.3f}"))


def parse_region(text):
    name, _, patterns = text.partition("=")
    patterns = [pattern for pattern in patterns.split(",") if pattern]
    if not name or not patterns:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=PATTERN[,PATTERN...]")
    return name, patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--lef-dir", required=True, help="platform LEF folder with the standard-cell and macro LEFs")
    parser.add_argument("--region", action="append", type=parse_region, default=[], metavar="NAME=PATTERN[,PATTERN...]",
                        help="instance-name glob patterns of one region; may be repeated")
    parser.add_argument("--bin", type=float, default=10.0, help="density bin size in um (default 10)")
    parser.add_argument("--tsv", metavar="FILE", help="write the table as tab-separated values too")
    arguments = parser.parse_args()
    if arguments.bin <= 0:
        parser.error("--bin must be positive")

    try:
        cell_lefs = [os.path.join(arguments.lef_dir, name) for name in CELL_LEFS]
        macro_lefs = sorted(os.path.join(arguments.lef_dir, name) for name in os.listdir(arguments.lef_dir)
                            if any(fnmatch.fnmatch(name, pattern) for pattern in MACRO_LEFS))
        masters, sites = read_lef(cell_lefs + macro_lefs)
        design = read_def(arguments.def_file)
        for name in ("units", "die"):
            if design[name] is None:
                raise LayoutError(f"{arguments.def_file}: no {'UNITS' if name == 'units' else 'DIEAREA'}")
        if "COMPONENTS" not in design["sections"]:
            raise LayoutError(f"{arguments.def_file}: no COMPONENTS section")
        if not design["rows"]:
            raise LayoutError(f"{arguments.def_file}: no ROW")
        placed = cell_boxes(design, masters)
    except (OSError, UnicodeDecodeError, ValueError, LayoutError) as error:
        print(f"region spread: can't read the input: {error}", file=sys.stderr)
        return 2

    # bin grid
    units = design["units"]
    die = [value / units for value in design["die"]]
    bin_size = arguments.bin
    grid = (die[0], die[1], bin_size, max(1, math.ceil((die[2] - die[0]) / bin_size - 1e-9)),
            max(1, math.ceil((die[3] - die[1]) / bin_size - 1e-9)))
    macros = [entry for entry in placed if entry[3]]
    cells = [entry for entry in placed if not entry[3] and not entry[1].startswith(FILL_PREFIXES)]
    obstacles = [box for _, _, box, _ in macros] + [tuple(value / units for value in box) for box in design["blockages"]]
    try:
        free = free_row_area(design, sites, obstacles, grid)
    except LayoutError as error:
        print(f"region spread: can't read the input: {error}", file=sys.stderr)
        return 2
    used = cell_area_by_bin(cells, grid)
    # Bins with no free row area (under a macro, or outside the rows) get no density.
    density = [[used[row][column] / free[row][column] if free[row][column] > 1e-9 else None
                for column in range(grid[3])] for row in range(grid[4])]

    # regions
    table = []
    for name, patterns in arguments.region:
        members = [entry for entry in cells if any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in patterns)]
        if not members:
            print(f"region spread: region {name} ({','.join(patterns)}) matches no standard cell", file=sys.stderr)
            return 2
        region_macros = sum(1 for entry in macros if any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in patterns))
        table.append(dict(spread(members, density, grid), region=name, macros=region_macros))
    table.append(dict(spread(cells, density, grid), region="all", macros=len(macros)))

    # table
    rows = [[form.format(entry[key]) for key, form in COLUMNS] for entry in table]
    widths = [max(len(key), *(len(row[index]) for row in rows)) for index, (key, _) in enumerate(COLUMNS)]
    print("  ".join(key.ljust(width) if index == 0 else key.rjust(width)
                    for index, ((key, _), width) in enumerate(zip(COLUMNS, widths))))
    for row in rows:
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("\t".join(key for key, _ in COLUMNS) + "\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)

    # whole layout
    total_free = sum(map(sum, free))
    total_used = table[-1]["area_um2"]
    peak_row, peak_column = max(((row, column) for row in range(grid[4]) for column in range(grid[3])
                                 if density[row][column] is not None), key=lambda place: density[place[0]][place[1]],
                                default=(0, 0))
    peak = density[peak_row][peak_column] or 0.0
    print(f"all cells: peak bin density {peak:.3f} in the {bin_size:g} um bin at ({grid[0] + peak_column * bin_size:.0f}, "
          f"{grid[1] + peak_row * bin_size:.0f}), utilization {total_used / total_free if total_free else 0.0:.3f} "
          f"({total_used:.1f} um2 of standard cells in {total_free:.1f} um2 of free row area)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
