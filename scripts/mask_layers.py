#!/usr/bin/env python3
"""Compare the mask layers of two routed layouts (DEF): metal shapes, vias and the cell placements."""

import argparse
import collections
import os
import sys

METAL_FIX_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
BASE = "base"
EXAMPLES = 3
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
NET_KEYWORDS = {"SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
                "SHIELDNET", "VOLTAGE", "NONDEFAULTRULE", "SUBNET", "XTALK", "SHIELD", "ROUTED", "FIXED", "COVER",
                "NOSHIELD", "RECT", "POLYGON", "VIA"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unreadable(Exception):
    pass


def read_tech(path, units):
    layers = {}
    vias = {}
    block = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(words) > 1:
                    block = (words[0], words[1])
                    if words[0] == "VIA":
                        vias[words[1]] = {"layers": [], "cuts": {}}
                        via_layer = None
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE"):
                    block = (words[0], words[1] if words[0] == "NONDEFAULTRULE" else words[0])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                block = None
            elif block[0] == "LAYER" and words[0] == "TYPE" and block[1] not in layers:
                layers[block[1]] = words[1].rstrip(";")
            elif block[0] == "VIA" and words[0] == "LAYER":
                via_layer = words[1].rstrip(";")
                vias[block[1]]["layers"].append(via_layer)
            elif block[0] == "VIA" and words[0] == "RECT" and via_layer:
                rect = tuple(round(float(value) * units) for value in words[1:5])
                vias[block[1]]["cuts"].setdefault(via_layer, []).append(rect)
    for via in vias.values():
        via["metals"] = [layer for layer in via["layers"] if layers.get(layer) == "ROUTING"]
        via["cuts"] = {layer: rects for layer, rects in via["cuts"].items() if layers.get(layer) == "CUT"}
    return layers, vias


def statements(path):
    # (section, tokens) for every statement of the sections read here, and the header lines
    section = None
    tokens = []
    sections = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) == 3:
                    section = words[0]
                    tokens = []
                elif words[0] in ("UNITS", "DESIGN"):
                    yield "HEADER", words
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", section]:
                yield "END", [section]
                section = None
                continue
            for word in words:
                if word.endswith(";") and word != ";":
                    tokens.append(word[:-1])
                    word = ";"
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if section is not None or not ended:
        raise Unreadable(f"{path} ends before END DESIGN")


def transform(rect, orient, x, y):
    turn = ORIENTS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


def number(token):
    try:
        return int(token)
    except ValueError:
        return float(token)


def def_via(tokens, layers):
    # a via of the DEF's VIAS section, by cut rectangles or by the parameters of a via rule
    name = tokens[1]
    fields = {}
    index = 2
    rects = collections.defaultdict(list)
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                values = [number(token) for token in tokens[index + 3:index + 11] if token not in "()"]
                rects[layer].append(tuple(values[:4]))
                index += 11
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            fields[key] = tokens[index + 2:end]
            index = end
        else:
            index += 1
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"]
        width, height = (number(value) for value in fields["CUTSIZE"])
        space_x, space_y = (number(value) for value in fields.get("CUTSPACING", ["0", "0"]))
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (number(value) for value in fields.get("ORIGIN", ["0", "0"]))
        total_x = columns * width + (columns - 1) * space_x
        total_y = rows * height + (rows - 1) * space_y
        pattern = fields.get("PATTERN")
        cuts = []
        for row in range(rows):
            for column in range(columns):
                x = -total_x / 2 + column * (width + space_x) + origin_x
                y = -total_y / 2 + row * (height + space_y) + origin_y
                cuts.append((x, y, x + width, y + height))
        if pattern:
            cuts.append(("pattern", " ".join(pattern)))
        return name, {"metals": [bottom, top], "cuts": {cut: cuts}}
    metals = [layer for layer in rects if layers.get(layer) == "ROUTING"]
    cuts = {layer: found for layer, found in rects.items() if layers.get(layer) == "CUT"}
    if not cuts:
        raise Unreadable(f"via {name} has no cut layer")
    return name, {"metals": metals, "cuts": cuts}


class Layout:
    def __init__(self, path, tech_layers, tech_vias):
        self.path = path
        self.layers = tech_layers
        self.vias = dict(tech_vias)
        self.shapes = collections.Counter()
        self.units = None
        self.seen = set()

    # A via counts once on its cut layer. Its metal pads are not counted on the metal layers, so a new V1 shows
    # on V1 alone.
    def via(self, name, x, y, orient="N"):
        via = self.vias.get(name)
        if via is None:
            raise Unreadable(f"{self.path}: via {name} is neither in the DEF nor in the technology LEF")
        for layer, cuts in via["cuts"].items():
            placed = tuple(sorted(transform(cut, orient, x, y) if len(cut) == 4 else cut for cut in cuts))
            self.shapes[(layer, "via", placed)] += 1
        return via["metals"]

    def read(self):
        for section, tokens in statements(self.path):
            if section == "HEADER" and tokens[0] == "UNITS":
                self.units = int(tokens[3])
            elif section == "END":
                self.seen.add(tokens[0])
            elif section == "VIAS":
                name, via = def_via(tokens, self.layers)
                self.vias[name] = via
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section in ("NETS", "SPECIALNETS"):
                self.net(tokens, section == "SPECIALNETS")
        for section in ("COMPONENTS", "NETS"):
            if section not in self.seen:
                raise Unreadable(f"{self.path} has no {section} section")
        if self.units is None:
            raise Unreadable(f"{self.path} has no UNITS")

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        self.shapes[(BASE, "cell", name, master, place)] += 1

    def pin(self, tokens):
        ports = [{"shapes": [], "place": None}]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif token == "LAYER" and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                start = tokens.index("(", index)
                values = [int(value) for value in tokens[start:start + 8] if value not in "()"]
                ports[-1]["shapes"].append((layer, "pin", tuple(values[:4])))
                index = start + 8
                continue
            elif token == "VIA" and tokens[index - 1] == "+":
                start = tokens.index("(", index)
                ports[-1]["shapes"].append(("via", tokens[index + 1], int(tokens[start + 1]), int(tokens[start + 2])))
            elif token in ("PLACED", "FIXED", "COVER"):
                ports[-1]["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 1
        for port in ports:
            x, y, orient = port["place"] or (0, 0, "N")
            for shape in port["shapes"]:
                if shape[0] == "via":
                    dx, dy = ORIENTS[orient](shape[2], shape[3])
                    self.via(shape[1], x + dx, y + dy)
                else:
                    self.shapes[(shape[0], "pin", transform(shape[2], orient, x, y))] += 1

    def net(self, tokens, special):
        rule = "-"
        index = 0
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif keyword in WIRING:
                index = self.wiring(tokens, index + 2, special, rule)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                index = self.special_shape(tokens, index + 1)
            else:
                index += 2

    def special_shape(self, tokens, index):
        keyword, name = tokens[index], tokens[index + 1]
        index += 2
        if tokens[index:index + 2] == ["+", "MASK"]:
            index += 3
        orient = "N"
        if tokens[index] in ORIENTS:
            orient = tokens[index]
            index += 1
        points = []
        while index < len(tokens) and tokens[index] == "(":
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
            index += 4
        if keyword == "VIA":
            for x, y in points:
                self.via(name, x, y, orient)
        elif keyword == "RECT":
            (x1, y1), (x2, y2) = points[:2]
            self.shapes[(name, "rect", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))] += 1
        else:
            self.shapes[(name, "polygon", tuple(points))] += 1
        return index

    def wiring(self, tokens, index, special, net_rule):
        layer = tokens[index]
        rule = net_rule
        index += 1
        width = None
        if special:
            width = int(tokens[index])
            index += 1
        point = None
        mask = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                following = tokens[index + 1]
                if following in NET_KEYWORDS:
                    return index
                if following == "MASK":
                    mask = tokens[index + 2]
                index += 3 if following in ("SHAPE", "MASK", "STYLE") else 2
                continue
            if token == "NEW":
                layer = tokens[index + 1]
                rule = net_rule
                index += 2
                if special:
                    width = int(tokens[index])
                    index += 1
                point = None
                continue
            if token == "TAPER":
                rule = "taper"
                index += 1
                continue
            if token == "TAPERRULE":
                rule = f"taper {tokens[index + 1]}"
                index += 2
                continue
            if token == "STYLE":
                index += 2
                continue
            if token == "MASK":
                mask = tokens[index + 1]
                index += 2
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                extension = values[2] if len(values) > 2 else None
                current = (x, y, extension)
                if point is not None:
                    ends = tuple(sorted((point, current), key=lambda end: (end[0], end[1], str(end[2]))))
                    self.shapes[(layer, "wire", width if special else rule, mask, ends)] += 1
                point = current
                mask = None
                index = end + 1
                continue
            if token == "RECT":
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                x, y = point[0], point[1]
                self.shapes[(layer, "rect", mask, (x + min(dx1, dx2), y + min(dy1, dy2),
                                                   x + max(dx1, dx2), y + max(dy1, dy2)))] += 1
                mask = None
                index = end + 1
                continue
            if token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]), None)
                index = end + 1
                continue

            # a via at the last point, possibly an array, after which the path goes on in its other metal
            name = token
            index += 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index < len(tokens) and tokens[index] == "DO":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            if point is None:
                raise Unreadable(f"{self.path}: via {name} before any point")
            for column in range(columns):
                for row in range(rows):
                    metals = self.via(name, point[0] + column * step_x, point[1] + row * step_y, orient)
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            mask = None
        return index


def describe(key, units):
    def um(value):
        return f"{value / units:.3f}"

    layer, kind = key[0], key[1]
    if kind == "cell":
        place = key[4]
        where = f"at {um(place[0])},{um(place[1])} {place[2]}" if place else "unplaced"
        return f"{key[3]} {key[2]} {where}"
    if kind == "via":
        cuts = [cut for cut in key[2] if len(cut) == 4]
        x = (min(cut[0] for cut in cuts) + max(cut[2] for cut in cuts)) / 2
        y = (min(cut[1] for cut in cuts) + max(cut[3] for cut in cuts)) / 2
        return f"via of {len(cuts)} cuts at {um(x)},{um(y)}"
    if kind == "wire":
        (x1, y1, _), (x2, y2, _) = key[4]
        return f"wire {um(x1)},{um(y1)} to {um(x2)},{um(y2)}"
    if kind in ("rect", "pin"):
        rect = key[-1]
        shape = "patch" if kind == "rect" else "pin shape"
        return f"{shape} {um(rect[0])},{um(rect[1])} to {um(rect[2])},{um(rect[3])}"
    return f"{kind} {key[2:]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 1 is a change outside the allowed layers, "
                                     "2 an input that can't be read.")
    parser.add_argument("--before", required=True, metavar="DEF", help="routed layout of the release")
    parser.add_argument("--after", required=True, metavar="DEF", help="routed layout of the fix")
    parser.add_argument("--tech-lef", metavar="LEF", help="layers and vias of the kit, by default from FLOW_HOME",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--allow", nargs="*", default=METAL_FIX_LAYERS, metavar="LAYER",
                        help=f"layers that may change, by default those of a metal fix ({' '.join(METAL_FIX_LAYERS)}); "
                             f"'{BASE}' stands for the cell placements")
    arguments = parser.parse_args()

    try:
        for path in (arguments.tech_lef, arguments.before, arguments.after):
            if not os.path.isfile(path):
                raise Unreadable(f"missing input: {path}")
        units = None
        with open(arguments.before) as handle:
            for line in handle:
                if line.startswith("UNITS"):
                    units = int(line.split()[3])
                    break
        if units is None:
            raise Unreadable(f"{arguments.before} has no UNITS")
        tech_layers, tech_vias = read_tech(arguments.tech_lef, units)
        if not tech_layers or not tech_vias:
            raise Unreadable(f"{arguments.tech_lef} has no layers or vias")
        layouts = [Layout(path, tech_layers, tech_vias) for path in (arguments.before, arguments.after)]
        for layout in layouts:
            layout.read()
        if layouts[0].units != layouts[1].units:
            raise Unreadable(f"units differ: {layouts[0].units} and {layouts[1].units}")
    except (Unreadable, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"mask layers: can't read the layouts: {error}", file=sys.stderr)
        return 2

    before, after = layouts[0].shapes, layouts[1].shapes
    added = after - before
    removed = before - after
    present = {key[0] for key in before} | {key[0] for key in after}
    order = [BASE] + [layer for layer, kind in tech_layers.items() if kind in ("ROUTING", "CUT")]
    shown = [layer for layer in order if layer in present or layer in (BASE, "M1") or layer in arguments.allow]
    shown += sorted(present - set(order))
    counts = {layer: [0, 0] for layer in shown}
    for key, count in added.items():
        counts[key[0]][0] += count
    for key, count in removed.items():
        counts[key[0]][1] += count

    print(f"{'layer':8} {'added':>9} {'removed':>9}")
    for layer in shown:
        print(f"{layer:8} {counts[layer][0]:9} {counts[layer][1]:9}")
    failures = [layer for layer in shown if layer not in arguments.allow and any(counts[layer])]
    for layer in failures:
        print(f"FAIL {layer} changed outside the allowed layers: {counts[layer][0]} added, {counts[layer][1]} removed")
        for word, found in (("added", added), ("removed", removed)):
            keys = sorted((key for key in found if key[0] == layer), key=str)[:EXAMPLES]
            for key in keys:
                print(f"  {word} {describe(key, units)}")
    changed = sum(1 for layer in shown if any(counts[layer]))
    print(f"mask layers: {changed} changed, {len(failures)} outside the allowed list")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
