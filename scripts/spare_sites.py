#!/usr/bin/env python3
"""Choose the spare-cell cluster sites of a routed layout so that every register has a cluster nearby."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import macro_boxes, macro_channels, read_def, read_lef, read_settings  # noqa: E402

# The rule is 35 um from every register to a cluster's centre. Sites are chosen at 32 um, because the
# legalizer spreads a cluster's cells over the free sites around its site.
RULE_DISTANCE = 35.0
SITE_DISTANCE = 32.0
# A site this close to a channel counts as in it, because the legalizer can spread the cluster into it.
CLUSTER_EXTENT = 1.0
ROW_STEP = 10
SITE_STEP = 50


def registers(design, cells):
    units = design["units"]
    found = []
    for name, component in design["components"].items():
        if name.startswith("spare_") or not component["master"].startswith(("SDFH", "DFFH")):
            continue
        width, height = cells[component["master"]]["size"]
        x, y = component["place"][0] / units, component["place"][1] / units
        found.append((name, x + width / 2, y + height / 2))
    return found


def inside(boxes, x, y, margin=0.0):
    return any(x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin for x0, y0, x1, y1 in boxes)


def row_pitch(rows):
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise ValueError(f"{len(heights)} row heights, too few for a pitch")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    stray = [height for height in heights if (height - heights[0]) % pitch]
    if stray:
        raise ValueError(f"row at y {stray[0]} is off the pitch of {pitch} from the row at y {heights[0]}")
    return pitch


def candidates(design, boxes, channels, halo):
    units = design["units"]
    pitch = row_pitch(design["rows"])
    found = []
    for row_x, row_y, count, step in design["rows"]:
        if round(row_y / pitch) % ROW_STEP:
            continue
        for site in range(0, count, SITE_STEP):
            x, y = (row_x + site * step) / units, row_y / units
            if inside(boxes, x, y, halo):
                continue
            found.append((x, y, "channel" if inside(channels, x, y, CLUSTER_EXTENT) else "open"))
    return found


def cover(points, places, uncovered, distance):
    reach = [{index for index in uncovered if abs(places[index][1] - x) + abs(places[index][2] - y) <= distance}
             for x, y, _ in points]
    chosen = []
    while uncovered and points:
        best = max(range(len(points)), key=lambda index: len(reach[index] & uncovered))
        gained = reach[best] & uncovered
        if not gained:
            break
        chosen.append(best)
        uncovered -= gained

    # a site whose registers all have another chosen site is dropped, latest choice first
    for best in reversed(list(chosen)):
        others = set().union(*(reach[index] for index in chosen if index != best))
        if reach[best] <= others:
            chosen.remove(best)
    return [points[index] for index in chosen]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.settings, arguments.lef_dir):
        if not os.path.exists(path):
            sys.exit(f"missing input: {path}")
    cells = read_lef(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
    design = read_def(arguments.def_file)
    halo = float(read_settings(arguments.settings)["MACRO_HALO"])

    boxes = [box[1:] for box in macro_boxes(design, cells)]
    channels = macro_channels(macro_boxes(design, cells))
    places = registers(design, cells)
    try:
        points = candidates(design, boxes, channels, halo)
    except ValueError as error:
        sys.exit(f"{arguments.def_file}: {error}")

    # open areas first; a channel gets a cluster only for registers that no open site reaches
    uncovered = set(range(len(places)))
    chosen = cover([point for point in points if point[2] == "open"], places, uncovered, SITE_DISTANCE)
    chosen += cover([point for point in points if point[2] == "channel"], places, uncovered, SITE_DISTANCE)
    if uncovered:
        for index in sorted(uncovered)[:5]:
            print(f"no site within {SITE_DISTANCE} um of {places[index][0]}")
        print(f"{len(uncovered)} registers out of reach")
        return 1

    chosen.sort(key=lambda point: (round(point[1], 1), point[0]))
    with open(arguments.out, "w") as handle:
        handle.write(f"# {len(chosen)} clusters for {len(places)} registers, sites within {SITE_DISTANCE} um of each\n")
        for index, (x, y, kind) in enumerate(chosen):
            handle.write(f"spare_c{index:02d} {x:.3f} {y:.3f} {kind}\n")
    channel_count = sum(1 for point in chosen if point[2] == "channel")
    print(f"spare sites: {len(chosen)} clusters, {channel_count} in channels, for {len(places)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
