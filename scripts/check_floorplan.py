#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the layout settings to the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

CHAIN_COUNT = 8
DFE_CHAIN = 7
MID_EDGE_TOLERANCE = 0.05
RESERVED_SHARE = 1.0 / 3.0
RESERVED_TOLERANCE = 0.03
SIGNAL_LAYERS = "M2-M7"
# The core is sized for 52% with every flip-flop counted as the scan flip-flop that replaces it. Taps add half
# a point and placement a few port and repair buffers, so a placed figure more than 2 points away means that
# the netlist no longer fits the outline that was frozen for it.
UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.02
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)

# spare cells
SPARE_KIT = {
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
    "nand0": "NAND2xp33_ASAP7_75t_R",
    "nand1": "NAND2xp33_ASAP7_75t_R",
    "nor0": "NOR2xp33_ASAP7_75t_R",
    "nor1": "NOR2xp33_ASAP7_75t_R",
    "inv0": "INVxp33_ASAP7_75t_R",
    "inv1": "INVxp33_ASAP7_75t_R",
    "xor": "XOR2xp5_ASAP7_75t_R",
    "aoi22": "AOI22xp33_ASAP7_75t_R",
    "oai22": "OAI22xp33_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
SPARE_TIES = {"tiehi": ("high", "H"), "tielo": ("low", "L")}
SPARE_NAME = re.compile(r"(spare_c\d{2})_(\w+)")
SPARE_DISTANCE = 35.0
SPARE_AREA_BUDGET = 60.0

# pins against a reference layout
PIN_GEOMETRY = ("LAYER", "POLYGON", "VIA")
PIN_STATUSES = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[name]["block"] = True
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_def(path, until=None, sections=("COMPONENTS", "PINS", "NETS", "BLOCKAGES")):
    design = {"components": {}, "pins": {}, "pin_entries": {}, "nets": {}, "blockages": [], "rows": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section and section not in sections and "END" not in line:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = None
                if words[1] == until:
                    break
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and len(words) == 3:
                section = words[0]
                statement = ""
            elif section in sections:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        name = words[1]
        place = None
        layer = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
            if word == "LAYER":
                layer = words[index + 1]
        design["pin_entries"][name] = pin_entry(words)
        if "SPECIAL" in words:
            return
        design["pins"][name] = {"place": place, "layer": layer, "net": words[words.index("NET") + 1]}
    elif section == "NETS":
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        design["nets"][name] = connections
    elif section == "BLOCKAGES":
        rect = [int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])] if "RECT" in text else []
        kind = "layer" if words[1] == "LAYER" else "placement"
        layer = words[2] if kind == "layer" else None
        design["blockages"].append({"kind": kind, "layer": layer, "rect": rect[:4], "soft": "SOFT" in words})


def def_points(words):
    points = []
    for index, word in enumerate(words):
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    return points


def pin_entry(words):
    entry = {"use": None, "special": False, "ports": []}
    clauses = [[]]
    for word in filter(None, (word.rstrip(";") for word in words[2:])):
        if word == "+":
            clauses.append([])
        else:
            clauses[-1].append(word)
    for clause in clauses:
        if not clause:
            continue
        keyword = clause[0]
        if keyword == "USE":
            entry["use"] = clause[1]
        elif keyword == "SPECIAL":
            entry["special"] = True
        elif keyword == "PORT" or (keyword in PIN_GEOMETRY + PIN_STATUSES and not entry["ports"]):
            entry["ports"].append({"shapes": [], "place": None})
        if keyword in PIN_GEOMETRY:
            entry["ports"][-1]["shapes"].append((keyword, clause[1], tuple(def_points(clause))))
        elif keyword in PIN_STATUSES:
            x, y = def_points(clause)[0]
            entry["ports"][-1]["place"] = (keyword, x, y, clause[-1])
    return entry


def utilization_areas(design, cells):
    units = design["units"]
    rows = design["rows"]
    row_height = 0.27
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + int(row_height * units)
    area = {"core": (x1 - x0) * (y1 - y0) / units ** 2, "cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0,
            "unknown": []}
    for component in design["components"].values():
        master = cells.get(component["master"])
        if master is None:
            area["unknown"].append(component["master"])
            continue
        size = master["size"][0] * master["size"][1]
        if master["block"]:
            area["macros"] += size
        elif component["master"].startswith(FILL_PREFIXES):
            area["fill"] += size
        elif component["master"].startswith(TAP_PREFIXES):
            area["taps"] += size
        else:
            area["cells"] += size
    area["figure"] = (area["cells"] + area["taps"] + area["macros"]) / area["core"]
    return area


def macro_boxes(design, cells):
    units = design["units"]
    boxes = []
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if not master or not master["block"] or component["place"] is None:
            continue
        width, height = master["size"]
        x, y = component["place"][0] / units, component["place"][1] / units
        boxes.append((name, x, y, x + width, y + height))
    return boxes


# A channel is the gap between two macros side by side that is narrower than CHANNEL_LIMIT, over the height
# that both macros share. The map and delay-line channels are 10 and 8 um wide, and the open areas 30 um or more.
CHANNEL_LIMIT = 20.0


def macro_channels(boxes):
    channels = []
    for _, left_x0, left_y0, left_x1, left_y1 in boxes:
        right = None
        for _, x0, y0, x1, y1 in boxes:
            if x0 <= left_x1 or x0 - left_x1 >= CHANNEL_LIMIT or min(left_y1, y1) <= max(left_y0, y0):
                continue
            if right is None or x0 < right[0]:
                right = (x0, y0, x1, y1)
        if right is not None:
            channels.append((left_x1, max(left_y0, right[1]), right[0], min(left_y1, right[3])))
    return channels


def check(design, settings, cells):
    failures = []
    units = design["units"]
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    halo = float(settings["MACRO_HALO"])

    # utilization: standard cells, taps included and fill left out, and macros over the core area
    area = utilization_areas(design, cells)
    for name in area["unknown"]:
        failures.append(f"no LEF view of {name}")
    utilization = area["figure"]
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.3f} is not within {UTILIZATION_TOLERANCE} of {UTILIZATION_TARGET}")
    macros = {name: component for name, component in design["components"].items()
              if cells.get(component["master"], {}).get("block")}
    aspect = die_width / die_height
    planned = settings.get("OUTLINE_ASPECT") or settings["CORE_ASPECT"]
    if abs(aspect - float(planned)) > 0.05:
        failures.append(f"outline aspect {aspect:.2f} is not {planned}")

    # macros: orientation and keep-outs
    boxes = []
    for name, component in macros.items():
        place = component["place"]
        if place is None or place[3] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is not fixed")
            continue
        if place[2] not in ("N", "FN"):
            failures.append(f"macro {name} has orientation {place[2]}")
        width, height = cells[component["master"]]["size"]
        x, y = place[0] / units, place[1] / units
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if master is None or master["block"] or component["place"] is None:
            continue
        x, y = component["place"][0] / units, component["place"][1] / units
        width, height = master["size"]
        for macro, x0, y0, x1, y1 in boxes:
            if x < x1 - 1e-6 and x + width > x0 + 1e-6 and y < y1 - 1e-6 and y + height > y0 + 1e-6:
                failures.append(f"{name} lies in the keep-out of {macro}")
                break

    # pin sides
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        edge = "west" if x < 1 else "east" if x > die_width - 1 else "south" if y < 1 else "north" if y > die_height - 1 else "inside"
        plain = name.replace("\\", "")
        wanted = "west" if plain.startswith("s_axis_") or plain == "core_clk" else \
            "east" if plain.startswith("m_dfe_") or plain == "dfe_clk" else "south"
        if edge != wanted:
            failures.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        if plain in ("core_clk", "dfe_clk") and abs(y - die_height / 2) > MID_EDGE_TOLERANCE * die_height:
            failures.append(f"pin {name} is not at the middle of its edge")

    # routing layers
    # M1 holds the cells' pins and the row rails, so signals route from M2.
    if settings["SIGNAL_LAYERS"] != SIGNAL_LAYERS:
        failures.append(f"signal layers {settings['SIGNAL_LAYERS']}, not {SIGNAL_LAYERS}")
    reserved = sorted((b["rect"][0], b["rect"][2]) for b in design["blockages"] if b["kind"] == "layer" and b["layer"] == "M7")
    covered = sum(x1 - x0 for x0, x1 in reserved) / units
    if abs(covered / die_width - RESERVED_SHARE) > RESERVED_TOLERANCE:
        failures.append(f"M7 bands cover {covered / die_width:.3f} of the width, not a third")
    gaps = [reserved[index + 1][0] - reserved[index][0] for index in range(len(reserved) - 1)]
    if gaps and max(gaps) - min(gaps) > units:
        failures.append("M7 bands are not evenly spaced")

    failures.extend(check_chains(design, cells))
    return failures, utilization


def check_chains(design, cells):
    failures = []
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def driver(net):
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin.startswith(("scan_in", "s_axis", "frame", "core", "dfe", "test", "scan_en")):
                    return ("PIN", pin)
                continue
            master = cells.get(design["components"][component]["master"], {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                return (component, pin)
        return None

    # the dfe_clk domain: nets behind the port's clock mux and any buffers of that tree
    dfe_nets = set()
    pending = [design["pins"]["dfe_clk"]["net"]]
    while pending:
        current = pending.pop()
        for component, pin in design["nets"].get(current, []):
            if component == "PIN" or component not in design["components"]:
                continue
            master = cells.get(design["components"][component]["master"], {})
            if master.get("pins", {}).get(pin) != "INPUT" or design["components"][component]["master"].startswith(("DFF", "SDF", "ICG")):
                continue
            for output, direction in master["pins"].items():
                net = pin_net.get((component, output))
                if direction == "OUTPUT" and net and net not in dfe_nets:
                    dfe_nets.add(net)
                    pending.append(net)
    registers = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    spares = {name for name in registers if name.startswith("spare_")}

    def domain(register):
        return "dfe" if pin_net.get((register, "CLK")) in dfe_nets else "core"

    def fan_in_domains(net, depth):
        if depth > 3:
            return set()
        source = driver(net)
        if source is None or source[0] == "PIN":
            return set()
        component = source[0]
        if component in registers:
            return {domain(component)}
        master = cells.get(design["components"][component]["master"], {})
        found = set()
        for pin, direction in master.get("pins", {}).items():
            if direction == "INPUT" and (component, pin) in pin_net:
                found |= fan_in_domains(pin_net[(component, pin)], depth + 1)
        return found

    def reached(net):
        # loads of a net, seen through the buffers and inverters that repair puts in
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin.replace("\\", "")))
                    continue
                master = design["components"][component]["master"]
                if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    pending.append(pin_net.get((component, "Y")))
                elif pin == "SI":
                    found.append((component, pin))
        return found

    chained = set()
    for chain in range(CHAIN_COUNT):
        port = f"scan_in\\[{chain}\\]"
        if port not in design["pins"]:
            port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            failures.append(f"no port scan_in[{chain}]")
            continue
        net = design["pins"][port]["net"]
        order = []
        ending = []
        while True:
            found = reached(net)
            following = [component for component, pin in found if pin == "SI" and component not in order]
            ending = [pin for component, pin in found if component == "PIN"]
            if len(following) != 1:
                break
            order.append(following[0])
            net = pin_net.get((following[0], "QN"))
        for register in order:
            if register in spares:
                failures.append(f"{register} is on chain {chain}")
        if not order or f"scan_out[{chain}]" not in ending:
            failures.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        chained |= set(order)
        domains = {domain(register) for register in order}
        wanted = {"dfe"} if chain == DFE_CHAIN else {"core"}
        if domains != wanted:
            failures.append(f"chain {chain} holds {sorted(domains)} flip-flops, not only {sorted(wanted)}")
        last = order[-1]
        if fan_in_domains(pin_net.get((last, "D")), 0) - {domain(last)}:
            failures.append(f"chain {chain} ends on the synchronizer stage {last}")
    # spare flip-flops stay off the chains
    if registers - chained - spares:
        failures.append(f"{len(registers - chained - spares)} scan flip-flops are on no chain")
    return failures


def absolute_shapes(entry):
    shapes = []
    for port in entry["ports"]:
        _, x, y, orientation = port["place"] or (None, 0, 0, "N")
        turn = ORIENTATIONS[orientation]
        for kind, name, points in port["shapes"]:
            moved = [(x + dx, y + dy) for dx, dy in (turn(*point) for point in points)]
            if kind == "LAYER":
                xs, ys = [point[0] for point in moved], [point[1] for point in moved]
                moved = [(min(xs), min(ys)), (max(xs), max(ys))]
            shapes.append((kind, name, tuple(moved)))
    return sorted(shapes)


def outline_position(point, die):
    # distance along the outline, counter-clockwise from the south-west corner
    x, y = point
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    edge = min((y - y0, 0), (x1 - x, 1), (y1 - y, 2), (x - x0, 3))[1]
    return (x - x0, width + y - y0, width + height + x1 - x, 2 * width + height + y1 - y)[edge]


def outline_order(design, names):
    placed = []
    for name in names:
        entry = design["pin_entries"][name]
        if entry["special"] or entry["use"] in ("POWER", "GROUND") or not entry["ports"]:
            continue
        place = entry["ports"][0]["place"]
        if place is not None:
            placed.append((outline_position(place[1:3], design["die"]), name))
    return [name for _, name in sorted(placed)]


def unknown_orientations(entry):
    return [port["place"][3] for port in entry["ports"] if port["place"] and port["place"][3] not in ORIENTATIONS]


def die_text(die):
    return "missing" if die is None else f"({die[0]} {die[1]}) ({die[2]} {die[3]})"


def first_difference(ours, theirs):
    for index, (mine, other) in enumerate(zip(ours, theirs)):
        if mine != other:
            return index
    return None if len(ours) == len(theirs) else min(len(ours), len(theirs))


def compare_pins(design, reference, label):
    failures = []
    pins = design["pin_entries"]
    wanted = reference["pin_entries"]
    units = design["units"]

    def where(entry):
        places = [port["place"] for port in entry["ports"]]
        return " and ".join("unplaced" if place is None else f"({place[1] / units:.3f}, {place[2] / units:.3f})"
                            for place in places)

    def shape_text(shape):
        kind, name, points = shape
        return f"{name} {' '.join(f'({x} {y})' for x, y in points)}" + ("" if kind == "LAYER" else f" {kind.lower()}")

    # names and outline
    for name in wanted:
        if name not in pins:
            failures.append(f"pin {name} of {label} is missing")
    for name in pins:
        if name not in wanted:
            failures.append(f"pin {name} is not in {label}")
    if design.get("units") != reference.get("units"):
        failures.append(f"DEF units {design.get('units')}, {reference.get('units')} in {label}")
        return failures
    if design.get("die") != reference.get("die"):
        failures.append(f"die area {die_text(design.get('die'))}, {die_text(reference.get('die'))} in {label}")
        if design.get("die") is None:
            return failures
    common = [name for name in pins if name in wanted]

    # status, place, layers and shapes
    for name in common:
        entry, other = pins[name], wanted[name]
        if len(entry["ports"]) != len(other["ports"]):
            failures.append(f"pin {name} has {len(entry['ports'])} ports, {len(other['ports'])} in {label}")
            continue
        if unknown_orientations(entry):
            failures.append(f"pin {name} has orientation {', '.join(unknown_orientations(entry))}")
            continue
        statuses = [port["place"][0] if port["place"] else "unplaced" for port in entry["ports"]]
        other_statuses = [port["place"][0] if port["place"] else "unplaced" for port in other["ports"]]
        if statuses != other_statuses:
            failures.append(f"pin {name} is {' and '.join(statuses)}, {' and '.join(other_statuses)} in {label}")
        points = [port["place"] and port["place"][1:3] for port in entry["ports"]]
        other_points = [port["place"] and port["place"][1:3] for port in other["ports"]]
        if points != other_points:
            failures.append(f"pin {name} is at {where(entry)} um, at {where(other)} um in {label}")
        layers = sorted({shape[1] for port in entry["ports"] for shape in port["shapes"]})
        other_layers = sorted({shape[1] for port in other["ports"] for shape in port["shapes"]})
        if layers != other_layers:
            failures.append(f"pin {name} is on {', '.join(layers) or 'no layer'}, "
                            f"on {', '.join(other_layers) or 'no layer'} in {label}")
        shapes, other_shapes = absolute_shapes(entry), absolute_shapes(other)
        if points == other_points and layers == other_layers and shapes != other_shapes:
            if len(shapes) != len(other_shapes):
                failures.append(f"pin {name} has {len(shapes)} shapes, {len(other_shapes)} in {label}")
            else:
                pairs = [(mine, theirs) for mine, theirs in zip(shapes, other_shapes) if mine != theirs]
                failures.append(f"pin {name} differs from {label} in {len(pairs)} of {len(shapes)} shapes, first "
                                f"{shape_text(pairs[0][0])} against {shape_text(pairs[0][1])}")

    # order along the outline and in the PINS section
    # Pins missing on either side are left out, so one missing pin is reported once and not as a shifted order.
    ours, theirs = outline_order(design, common), outline_order(reference, common)
    index = first_difference(ours, theirs)
    if index is not None:
        failures.append(f"pin order along the outline differs from {label} at pin {index + 1}: "
                        f"{', '.join(ours[index:index + 3])}, against {', '.join(theirs[index:index + 3])}")
    ours, theirs = common, [name for name in wanted if name in pins]
    index = first_difference(ours, theirs)
    if index is not None:
        failures.append(f"PINS section order differs from {label} at entry {index + 1}: "
                        f"{', '.join(ours[index:index + 3])}, against {', '.join(theirs[index:index + 3])}")
    return failures


def read_sites(path):
    sites = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not re.fullmatch(r"spare_c\d{2}", words[0]) or words[3] not in ("open", "channel"):
                raise ValueError(f"{path} line {number}: {line.strip()}")
            if words[0] in sites:
                raise ValueError(f"{path} line {number}: {words[0]} is listed twice")
            sites[words[0]] = (float(words[1]), float(words[2]), words[3])
    return sites


def read_used(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] in used:
                raise ValueError(f"{path} line {number}: {words[0]} is listed twice")
            used[words[0]] = " ".join(words[1:]) or "used"
    return used


def spare_clusters(design):
    clusters = {}
    strays = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
        else:
            strays.append(name)
    return clusters, strays


def pin_nets(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    return pin_net


def centre(component, cells, units):
    master = cells.get(component["master"])
    if master is None or component["place"] is None:
        return None
    width, height = master["size"]
    return component["place"][0] / units + width / 2, component["place"][1] / units + height / 2


def check_spares(design, cells, sites, start, used=None):
    failures = []
    report = []
    units = design["units"]
    components = design["components"]
    pin_net = pin_nets(design)

    def direction(component, pin):
        master = components.get(component, {}).get("master")
        return cells.get(master, {}).get("pins", {}).get(pin)

    # kit and names
    clusters, strays = spare_clusters(design)
    for name in strays:
        failures.append(f"{name} belongs to no spare cluster")
    kit = collections.Counter(SPARE_KIT.values())
    for cluster, members in sorted(clusters.items()):
        masters = collections.Counter(components[name]["master"] for name in members.values())
        for master in sorted(set(kit) | set(masters)):
            if masters[master] != kit[master]:
                failures.append(f"cluster {cluster} holds {masters[master]} {master}, its kit {kit[master]}")
        for role, name in sorted(members.items()):
            if role not in SPARE_KIT:
                failures.append(f"{name} is not a cell of the spare kit")
            elif components[name]["master"] != SPARE_KIT[role]:
                failures.append(f"{name} is a {components[name]['master']}, not {SPARE_KIT[role]}")

    # clusters against the plan
    for cluster in sorted(set(sites) - set(clusters)):
        failures.append(f"cluster {cluster} is missing")
    for cluster in sorted(set(clusters) - set(sites)):
        failures.append(f"cluster {cluster} is not in the sites file")

    # used spares of a metal fix
    listed = used is not None
    used = used or {}
    gates = {name for members in clusters.values() for role, name in members.items()
             if role in SPARE_KIT and role not in SPARE_TIES}
    ties = {name for members in clusters.values() for role, name in members.items() if role in SPARE_TIES}
    for name in sorted(set(used) - gates):
        failures.append(f"{name} is listed as used but is {'a tie cell' if name in ties else 'not a spare cell'}")
    tie_nets = {f"{cluster}_{level}" for cluster in clusters for level, _ in SPARE_TIES.values()}

    # tie nets and open outputs
    for cluster, members in sorted(clusters.items()):
        for role, (level, pin) in SPARE_TIES.items():
            net = f"{cluster}_{level}"
            drivers = [f"{component} {output}" for component, output in design["nets"].get(net, [])
                       if direction(component, output) == "OUTPUT"]
            if role not in members or drivers != [f"{members[role]} {pin}"]:
                failures.append(f"net {net} is driven by {', '.join(drivers) or 'nothing'}, not {cluster}_{role} {pin}")
        for role, name in sorted(members.items()):
            master = cells.get(components[name]["master"])
            if role not in SPARE_KIT or role in SPARE_TIES or master is None:
                continue
            wanted = f"{cluster}_high" if role.startswith("nand") else f"{cluster}_low"
            # a used gate's inputs are on logic or its own ties, and an unused input may stay tied either way
            if name in used:
                for pin, kind in sorted(master["pins"].items()):
                    net = pin_net.get((name, pin))
                    loads = [entry for entry in design["nets"].get(net, []) if entry != (name, pin)]
                    if kind == "INPUT" and net is None:
                        failures.append(f"{name} input {pin} is open")
                    elif kind == "INPUT" and net in tie_nets - {f"{cluster}_high", f"{cluster}_low"}:
                        failures.append(f"{name} input {pin} is on {net}, a tie net of another cluster")
                    elif kind == "OUTPUT" and not loads:
                        failures.append(f"{name} is listed as used but its output is open")
                continue
            for pin, kind in sorted(master["pins"].items()):
                net = pin_net.get((name, pin))
                if kind == "INPUT" and net is None:
                    failures.append(f"{name} input {pin} is not tied")
                elif kind == "INPUT" and net != wanted:
                    failures.append(f"{name} input {pin} is on {net}, not {wanted}")
                elif kind == "OUTPUT" and net is not None:
                    loads = [f"{component} {other}" for component, other in design["nets"][net]
                             if (component, other) != (name, pin)]
                    if loads:
                        failures.append(f"{name} output {pin} drives {', '.join(loads[:3])} on net {net}")

    # cluster centres
    centres = {}
    for cluster, members in sorted(clusters.items()):
        points = []
        for name in members.values():
            point = centre(components[name], cells, units)
            if point is None:
                failures.append(f"{name} is not placed")
            else:
                points.append(point)
        if points:
            centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # register distance
    registers = []
    for name, component in components.items():
        if name.startswith("spare_") or not component["master"].startswith(("SDFH", "DFFH")):
            continue
        point = centre(component, cells, units)
        if point is not None:
            registers.append((name, point))
    needed = set()
    beyond = []
    worst = (0.0, "-")
    for name, (x, y) in registers:
        distances = [(abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items()]
        nearest = min(distances, default=(float("inf"), None))[0]
        near = [cluster for distance, cluster in distances if distance <= SPARE_DISTANCE]
        if len(near) == 1:
            needed.add(near[0])
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > SPARE_DISTANCE:
            beyond.append((name, nearest))
    if beyond:
        first = ", ".join(f"{name} {distance:.1f} um" for name, distance in beyond[:3])
        failures.append(f"{len(beyond)} registers are more than {SPARE_DISTANCE:.0f} um from every spare cluster, "
                        f"first {first}")

    # clusters in channels
    channels = macro_channels(macro_boxes(design, cells))
    in_channels = 0
    for cluster, (x, y) in sorted(centres.items()):
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channels):
            continue
        in_channels += 1
        if cluster not in needed:
            failures.append(f"cluster {cluster} lies in a macro channel where every register has another cluster "
                            f"within {SPARE_DISTANCE:.0f} um")

    report.append(f"spare clusters: {len(clusters)} placed, {len(sites)} in the sites file, {in_channels} in channels")
    if listed:
        partial = partial_clusters(clusters, used)
        report.append(f"spare use: {len(set(used) & gates)} gates used, partial clusters "
                      f"{', '.join(f'{cluster} ({count} used)' for cluster, count in partial.items()) or 'none'}")
    report.append(f"spare distance: {len(registers)} registers, worst {worst[0]:.1f} um ({worst[1]}), "
                  f"limit {SPARE_DISTANCE:.0f} um")

    # area budget and utilization margin
    area = utilization_areas(design, cells)
    spare_area = 0.0
    for members in clusters.values():
        for name in members.values():
            size = cells.get(components[name]["master"], {}).get("size", (0.0, 0.0))
            spare_area += size[0] * size[1]
    if start is None:
        report.append(f"spare area: {spare_area:.1f} um2")
    else:
        before = utilization_areas(start, cells)
        growth = area["cells"] + area["taps"] - before["cells"] - before["taps"]
        other = round(growth - spare_area, 1) + 0.0
        report.append(f"area growth: spares {spare_area:.1f} um2, other {other:.1f} um2, total {growth:.1f} um2, "
                      f"margin {SPARE_AREA_BUDGET - growth:.1f} um2 to {SPARE_AREA_BUDGET:.0f} um2")
        if growth > SPARE_AREA_BUDGET:
            failures.append(f"cell area grew {growth:.1f} um2 over the start layout, "
                            f"above {SPARE_AREA_BUDGET:.0f} um2")
    upper = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    used = area["cells"] + area["taps"] + area["macros"]
    report.append(f"utilization margin: {upper * area['core'] - used:.1f} um2, "
                  f"{100 * (upper - area['figure']):.2f} points to {100 * upper:.0f}%, spares included")
    return report, failures


def partial_clusters(clusters, used):
    counts = {}
    for cluster, members in sorted(clusters.items()):
        count = sum(1 for role, name in members.items() if name in used and role not in SPARE_TIES)
        if count:
            counts[cluster] = count
    return counts


def write_spare_list(path, design, cells, used=None):
    units = design["units"]
    pin_net = pin_nets(design)
    clusters, _ = spare_clusters(design)
    roles = list(SPARE_KIT)
    partial = partial_clusters(clusters, used or {})
    with open(path, "w") as handle:
        handle.write("instance master x_um y_um orientation cluster tie_nets" +
                     (" cluster_state use\n" if used is not None else "\n"))
        for cluster, members in sorted(clusters.items()):
            for role in sorted(members, key=lambda role: roles.index(role) if role in roles else len(roles)):
                name = members[role]
                component = design["components"][name]
                pins = cells.get(component["master"], {}).get("pins", {})
                kind = "OUTPUT" if role in SPARE_TIES else "INPUT"
                nets = sorted({pin_net[(name, pin)] for pin, direction in pins.items()
                               if direction == kind and (name, pin) in pin_net})
                if used and name in used:
                    nets = [net for net in nets if net in (f"{cluster}_high", f"{cluster}_low")]
                place = component["place"]
                where = f"{place[0] / units:.3f} {place[1] / units:.3f} {place[2]}" if place else "- - -"
                line = f"{name} {component['master']} {where} {cluster} {','.join(nets) or '-'}"
                if used is not None:
                    state = "partial" if cluster in partial else "whole"
                    line += f" {state} {used.get(name, '-') if role not in SPARE_TIES else '-'}"
                handle.write(line + "\n")


def print_failures(failures):
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"... {len(failures) - 50} more")


def unreadable(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--aspect", help="width to height of the outline, in place of the settings' CORE_ASPECT")
    parser.add_argument("--lef-dir")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="print the utilization of another stage's layout beside the check")
    parser.add_argument("--spare-sites", metavar="FILE", help="planned spare clusters; turns on the spare-cell rules")
    parser.add_argument("--start-def", metavar="DEF", help="routed layout before the spares, for the area budget")
    parser.add_argument("--spare-list", metavar="FILE",
                        help="write the spare cells with their places and tie nets, one line each. With "
                             "--used-spares two columns follow: cluster_state, which is partial for every cell of a "
                             "cluster that has a used gate and whole otherwise, and use, the gate's function in the "
                             "fix (the rest of the line) or - for a cell still spare. tie_nets then names the tie "
                             "nets left on a used gate's inputs")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare gates wired into logic by a metal fix, one instance a line, optionally followed "
                             "by its function, with # comments. A listed gate must drive a load, and its inputs may "
                             "be on logic or its own cluster's tie nets. Every other spare keeps the tied rules")
    parser.add_argument("--pins-def", metavar="DEF",
                        help="layout whose pins this one copies: every pin's name, layers, shapes, place and status, "
                             "the order of the signal pins around the outline and the order of the PINS section "
                             "must be equal. Net names are not compared")
    parser.add_argument("--pins-only", action="store_true",
                        help="run the pin comparison alone, without the settings, LEF and other rules")
    arguments = parser.parse_args()
    if arguments.pins_only and not arguments.pins_def:
        parser.error("--pins-only needs --pins-def")
    if arguments.pins_only and (arguments.spare_sites or arguments.spare_list or arguments.stage):
        parser.error("--pins-only takes no spare or stage options")
    if not arguments.pins_only and not (arguments.settings and arguments.lef_dir):
        parser.error("--settings and --lef-dir are needed unless --pins-only is given")
    if arguments.start_def and not arguments.spare_sites:
        parser.error("--start-def needs --spare-sites")
    if arguments.used_spares and not arguments.spare_sites:
        parser.error("--used-spares needs --spare-sites")
    inputs = (arguments.def_file, arguments.settings, arguments.lef_dir, arguments.spare_sites, arguments.start_def,
              arguments.used_spares, arguments.pins_def)
    for path in inputs:
        if path and not os.path.exists(path):
            unreadable(f"missing input: {path}")

    # pin reference
    # Only the header and the PINS section of a layout are read for the pin comparison, to keep it quick.
    if arguments.pins_def:
        try:
            reference = read_def(arguments.pins_def, until="PINS", sections=("PINS",))
            if not reference["pin_entries"] or "units" not in reference or "die" not in reference:
                raise ValueError(f"{arguments.pins_def} has no pins, units or die area")
            for name, entry in reference["pin_entries"].items():
                if unknown_orientations(entry):
                    raise ValueError(f"pin {name} has orientation {', '.join(unknown_orientations(entry))}")
        except (OSError, ValueError, KeyError, IndexError) as error:
            unreadable(f"unreadable pin reference: {error}")
        pins_line = (f"pins: {len(reference['pin_entries'])} equal to {arguments.pins_def} "
                     f"in shape, layer, place and order")
    if arguments.pins_only:
        try:
            design = read_def(arguments.def_file, until="PINS", sections=("PINS",))
        except (OSError, ValueError, KeyError, IndexError) as error:
            unreadable(f"unreadable layout: {error}")
        failures = compare_pins(design, reference, arguments.pins_def)
        if not failures:
            print(pins_line)
        print_failures(failures)
        if failures:
            count = f"{len(failures)} failure" + ("" if len(failures) == 1 else "s")
            print(f"pins: {count} against {arguments.pins_def}")
        sys.exit(1 if failures else 0)

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        unreadable(f"no LEF in {arguments.lef_dir}")
    settings = read_settings(arguments.settings)
    cells = read_lef(lefs)
    design = read_def(arguments.def_file)
    if arguments.aspect:
        settings["OUTLINE_ASPECT"] = arguments.aspect
    failures, utilization = check(design, settings, cells)

    report = []
    used = None
    if arguments.spare_sites:
        try:
            sites = read_sites(arguments.spare_sites)
            used = read_used(arguments.used_spares) if arguments.used_spares else None
            start = read_def(arguments.start_def, until="COMPONENTS") if arguments.start_def else None
            if start is not None and (not start["rows"] or "units" not in start):
                raise ValueError(f"{arguments.start_def} has no rows or units")
        except (OSError, ValueError, KeyError, IndexError) as error:
            unreadable(f"unreadable spare input: {error}")
        report, spare_failures = check_spares(design, cells, sites, start, used)
        failures.extend(spare_failures)
    if arguments.pins_def:
        pin_failures = compare_pins(design, reference, arguments.pins_def)
        if not pin_failures:
            report.append(pins_line)
        failures.extend(pin_failures)
    if arguments.spare_list:
        write_spare_list(arguments.spare_list, design, cells, used)
    stages = [(os.path.splitext(os.path.basename(arguments.def_file))[0], arguments.def_file)] + [tuple(entry.split("=", 1)) for entry in arguments.stage]
    print(f"{'stage':10} {'cells um2':>10} {'taps um2':>9} {'macros um2':>10} {'core um2':>9} {'fill um2':>9} {'utilization':>11}")
    for name, path in stages:
        if not os.path.exists(path):
            failures.append(f"no layout for stage {name} at {path}")
            continue
        area = utilization_areas(design if path == arguments.def_file else read_def(path), cells)
        print(f"{name:10} {area['cells']:10.0f} {area['taps']:9.0f} {area['macros']:10.0f} {area['core']:9.0f} "
              f"{area['fill']:9.0f} {100 * area['figure']:10.1f}%")
    for line in report:
        print(line)
    print_failures(failures)
    print(f"utilization {utilization:.3f}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
