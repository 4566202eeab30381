#!/usr/bin/env python3
"""Hold the block's abstract LEF to the M7 bands kept for the top level, and to its M7 supply pins."""

import argparse
import re
import sys

EPSILON = 1e-6
SUPPLIES = (("VDD", "POWER"), ("VSS", "GROUND"))
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    values = []
    for name in ("M7_BAND_PITCH", "M7_BAND_WIDTH"):
        try:
            values.append(float(settings[name]))
        except (KeyError, ValueError):
            raise LefError(f"{path}: no number for {name}")
    pitch, width = values
    if not 0 < width < pitch:
        raise LefError(f"{path}: bands of {width} um at {pitch} um pitch")
    return pitch, width


def statements(path):
    pending = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END"):
                yield number, words
                continue
            pending += words
            while ";" in pending:
                cut = pending.index(";")
                yield number, pending[:cut]
                pending = pending[cut + 1:]
    if pending:
        raise LefError(f"{path}: the last statement has no end")


def numbers(words, number):
    if words and words[0] == "MASK":
        words = words[2:]
    try:
        return [float(word) for word in words]
    except ValueError:
        raise LefError(f"line {number}: unparsed coordinates {' '.join(words)}")


def read_abstract(path):
    # shapes are (pin, layer, box), with no pin for an obstruction
    macro = None
    size = None
    shapes = []
    pins = {}
    directions = {}
    pin = None
    section = None
    layer = None
    ended = False
    for number, words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise LefError(f"line {number}: a second macro, {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {number}: unparsed size")
            size = numbers([words[1], words[3]], number)
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = None
        elif keyword == "USE" and pin is not None and section is None:
            pins[pin] = words[1]
        elif keyword == "DIRECTION" and pin is not None and section is None:
            directions[pin] = words[1]
        elif keyword in ("PORT", "OBS"):
            section = keyword
            layer = None
        elif keyword == "LAYER" and section is not None:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section is not None:
            if layer is None:
                raise LefError(f"line {number}: a shape before any layer")
            values = numbers(words[1:], number)
            if len(values) < 4 or len(values) % 2 or (keyword == "RECT" and len(values) != 4):
                raise LefError(f"line {number}: unparsed {keyword.lower()}")
            xs, ys = values[0::2], values[1::2]
            owner = pin if section == "PORT" else None
            shapes.append((owner, layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "VIA" and section is not None:
            raise LefError(f"line {number}: a via in a pin or obstruction, whose layers this check does not read")
        elif keyword == "END":
            if section is not None and len(words) == 1:
                section = None
            elif pin is not None and words[1:] == [pin]:
                pin = None
            elif words[1:] == [macro]:
                ended = True
                break
    if macro is None:
        raise LefError(f"{path}: no macro")
    if not ended:
        raise LefError(f"{path}: macro {macro} has no end")
    if size is None:
        raise LefError(f"{path}: macro {macro} has no size")
    return macro, size, pins, shapes, directions


def bands(width, pitch, band_width):
    found = []
    x = 0.0
    while x + band_width <= width + EPSILON:
        found.append((x, x + band_width))
        x += pitch
    return found


def check(size, pins, shapes, pitch, band_width):
    findings = []
    reserved = bands(size[0], pitch, band_width)
    for owner, layer, box in shapes:
        if layer != "M7":
            continue
        for index, (left, right) in enumerate(reserved):
            if box[0] < right - EPSILON and box[2] > left + EPSILON:
                what = "obstruction" if owner is None else f"pin {owner}"
                findings.append(f"M7 band {index} ({left:.3f} to {right:.3f} um): {what} "
                                + " ".join(f"{value:.3f}" for value in box))
    for name, use in SUPPLIES:
        if pins.get(name) != use or not any(owner == name and layer == "M7" for owner, layer, _ in shapes):
            findings.append(f"no {name} pin of USE {use} on M7")
    return reserved, findings


def compare(size, pins, shapes, reference):
    # outline and every pin's use and shapes against another abstract of the same block
    _, reference_size, reference_pins, reference_shapes, _ = reference
    findings = []
    if any(abs(a - b) > EPSILON for a, b in zip(size, reference_size)):
        findings.append(f"size {size[0]:.3f} x {size[1]:.3f} um, the reference's {reference_size[0]:.3f} x {reference_size[1]:.3f}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins or name not in reference_pins:
            findings.append(f"pin {name} only in the {'reference' if name in reference_pins else 'checked LEF'}")
            continue
        if pins[name] != reference_pins[name]:
            findings.append(f"pin {name} of USE {pins[name]}, the reference's {reference_pins[name]}")
        own = sorted((layer, box) for owner, layer, box in shapes if owner == name)
        theirs = sorted((layer, box) for owner, layer, box in reference_shapes if owner == name)
        if len(own) != len(theirs):
            findings.append(f"pin {name}: {len(own)} shapes, the reference's {len(theirs)}")
            continue
        for (layer, box), (reference_layer, reference_box) in zip(own, theirs):
            if layer != reference_layer or any(abs(x - y) > EPSILON for x, y in zip(box, reference_box)):
                findings.append(f"pin {name}: {layer} " + " ".join(f"{value:.3f}" for value in box)
                                + f", the reference's {reference_layer} " + " ".join(f"{value:.3f}" for value in reference_box))
                break
    return findings


def pin_edges(size, shapes):
    # the edges each pin's shapes touch, with the pin's place along each edge
    width, height = size
    found = {}
    for owner, _, box in shapes:
        if owner is None:
            continue
        touched = found.setdefault(owner, {})
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for edge, touches, place in (("west", box[0] <= EPSILON, middle_y), ("east", box[2] >= width - EPSILON, middle_y),
                                     ("south", box[1] <= EPSILON, middle_x), ("north", box[3] >= height - EPSILON, middle_x)):
            if touches:
                touched[edge] = min(place, touched.get(edge, place))
    return found


def out_of_order(ranks):
    # the fewest pins whose removal leaves the rest in the reference's order (longest increasing run)
    if not ranks:
        return set()
    best = [1] * len(ranks)
    previous = [None] * len(ranks)
    for index, rank in enumerate(ranks):
        for before in range(index):
            if ranks[before] < rank and best[before] + 1 > best[index]:
                best[index] = best[before] + 1
                previous[index] = before
    index = max(range(len(ranks)), key=lambda position: (best[position], -position))
    kept = set()
    while index is not None:
        kept.add(index)
        index = previous[index]
    return set(range(len(ranks))) - kept


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def compare_order(size, pins, shapes, directions, reference):
    # signal pins against an abstract of another outline: direction, use, layer, edge and order along each edge
    _, reference_size, reference_pins, reference_shapes, reference_directions = reference
    findings = []
    edges = pin_edges(size, shapes)
    reference_edges = pin_edges(reference_size, reference_shapes)
    placed = {}
    compared = 0
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins or name not in reference_pins:
            use = reference_pins.get(name) if name in reference_pins else pins.get(name)
            if use not in SUPPLY_USES:
                findings.append(f"pin {name} only in the {'reference' if name in reference_pins else 'checked LEF'}")
            continue
        if pins[name] in SUPPLY_USES and reference_pins[name] in SUPPLY_USES:
            continue
        compared += 1
        if pins[name] != reference_pins[name]:
            findings.append(f"pin {name} of USE {pins[name]}, the reference's {reference_pins[name]}")
        if directions.get(name) != reference_directions.get(name):
            findings.append(f"pin {name}: direction {directions.get(name)}, the reference's {reference_directions.get(name)}")
        layers = "/".join(sorted({layer for owner, layer, _ in shapes if owner == name})) or "none"
        reference_layers = "/".join(sorted({layer for owner, layer, _ in reference_shapes if owner == name})) or "none"
        if layers != reference_layers:
            findings.append(f"pin {name}: layer {layers}, the reference's {reference_layers}")
        own = edges.get(name, {})
        theirs = reference_edges.get(name, {})
        if not own or sorted(own) != sorted(theirs):
            findings.append(f"pin {name}: {'/'.join(sorted(own)) or 'no'} edge, "
                            f"the reference's {'/'.join(sorted(theirs)) or 'none'}")
        elif len(own) == 1:
            edge = next(iter(own))
            placed.setdefault(edge, []).append((own[edge], theirs[edge], name))

    # order along each edge
    for edge in ("west", "east", "south", "north"):
        entries = placed.get(edge, [])
        direction = "from the south" if edge in ("west", "east") else "from the west"
        reference_rank = {name: rank for rank, (_, _, name) in enumerate(sorted(entries, key=lambda entry: (entry[1], entry[2])))}
        ordered = [name for _, _, name in sorted(entries, key=lambda entry: (entry[0], entry[2]))]
        for index in sorted(out_of_order([reference_rank[name] for name in ordered])):
            name = ordered[index]
            findings.append(f"pin {name}: {ordinal(index + 1)} of {len(ordered)} along the {edge} edge {direction}, "
                            f"the reference's {ordinal(reference_rank[name] + 1)}")
    return findings, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--settings", required=True, help="layout settings with M7_BAND_PITCH and M7_BAND_WIDTH")
    references = parser.add_mutually_exclusive_group()
    references.add_argument("--same-as", metavar="LEF", help="abstract whose outline and pins this one must have")
    references.add_argument("--same-order-as", metavar="LEF",
                            help="abstract of another outline whose signal pins this one must have with the same "
                                 "direction, use, layers and edge, in the same order along each edge")
    arguments = parser.parse_args()
    try:
        pitch, band_width = read_settings(arguments.settings)
        macro, size, pins, shapes, directions = read_abstract(arguments.lef)
        reference = read_abstract(arguments.same_as) if arguments.same_as else None
        order_reference = read_abstract(arguments.same_order_as) if arguments.same_order_as else None
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"check lef: can't read the input: {error}")
        return 2

    reserved, findings = check(size, pins, shapes, pitch, band_width)
    if reference is not None:
        findings += compare(size, pins, shapes, reference)
    if order_reference is not None:
        order_findings, compared = compare_order(size, pins, shapes, directions, order_reference)
        findings += order_findings
    if not reserved:
        print(f"check lef: {macro} is {size[0]:.3f} um wide, too narrow for a band")
        return 2
    for finding in findings:
        print(finding)
    m7_shapes = sum(1 for _, layer, _ in shapes if layer == "M7")
    print(f"check lef: {macro}, {len(reserved)} M7 bands of {band_width:g} um at {pitch:g} um pitch, "
          f"{m7_shapes} M7 shapes, {len(findings)} findings"
          + (f", outline and {len(pins)} pins compared with {arguments.same_as}" if reference is not None else "")
          + (f", {compared} signal pins compared in edge and order with {arguments.same_order_as}"
             if order_reference is not None else ""))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
