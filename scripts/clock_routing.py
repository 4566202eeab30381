#!/usr/bin/env python3
"""Compare the routing of every clock net between two routed DEFs, and write the places of the cells that the
second one adds, for the layout picture."""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|TAPCELL)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                components[words[1]] = (words[2], match and (int(match.group(1)), int(match.group(2))))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    text = [line]
                else:
                    text.append(line)
                if line.rstrip().endswith(";") and current is not None:
                    nets[current] = "".join(text)
                    current = None
    if units is None or not components or not nets:
        sys.exit("%s: no units, components or nets read" % path)
    return units, components, nets


def parse_net(text):
    body = " ".join(text.split())
    pins = set(re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0]))
    use = re.search(r"\+ USE (\w+)", body)
    routing = ""
    if "+ ROUTED" in body:
        routing = body.split("+ ROUTED", 1)[1]
        routing = re.split(r" \+ (?!RECT|MASK|VIRTUAL)[A-Z]+ | ;$", routing)[0]
    segments = set(part.strip() for part in re.split(r"\bNEW\b", routing) if part.strip())
    return pins, use.group(1) if use else "SIGNAL", segments


def wire_length(segments):
    total = 0
    for segment in segments:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
        previous = None
        for x, y in points:
            if previous is not None:
                x_value = previous[0] if x == "*" else int(x)
                y_value = previous[1] if y == "*" else int(y)
                total += abs(x_value - previous[0]) + abs(y_value - previous[1])
                previous = (x_value, y_value)
            elif x != "*" and y != "*":
                previous = (int(x), int(y))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--marks", help="boxes around the added cells, in um, one a line")
    args = parser.parse_args()

    units, before_components, before_nets = read_def(args.before)
    _, after_components, after_nets = read_def(args.after)

    added = sorted(name for name, (master, _) in after_components.items()
                   if name not in before_components and not FILL.match(master))
    if args.marks:
        with open(args.marks, "w") as marks:
            for name in added:
                x, y = after_components[name][1]
                marks.write("%.3f %.3f %s\n" % (x / units, y / units, name))

    clock_nets = sorted(name for name, text in before_nets.items() if parse_net(text)[1] == "CLOCK")
    clock_nets += sorted(name for name, text in after_nets.items()
                         if name not in before_nets and parse_net(text)[1] == "CLOCK")
    if not clock_nets:
        sys.exit("no clock nets in %s" % args.before)

    print("%-40s %7s %7s %9s %9s  %s" % ("clock net", "sinks", "added", "um before", "um after", "routing"))
    moved = 0
    for name in clock_nets:
        if name not in after_nets:
            print("%-40s removed" % name)
            moved += 1
            continue
        after_pins, _, after_segments = parse_net(after_nets[name])
        if name in before_nets:
            before_pins, _, before_segments = parse_net(before_nets[name])
        else:
            before_pins, before_segments = set(), set()
        if before_segments == after_segments and before_pins == after_pins:
            continue
        new_pins = after_pins - before_pins
        if before_segments == after_segments:
            state = "unchanged"
        else:
            state = "%d of %d segments kept" % (len(before_segments & after_segments), len(before_segments))
            moved += 1
        print("%-40s %7d %7d %9.1f %9.1f  %s" % (name, len(after_pins), len(new_pins),
                                                 wire_length(before_segments) / units,
                                                 wire_length(after_segments) / units, state))
        for inst, pin in sorted(new_pins):
            print("    new sink %s/%s" % (inst.replace("\\", ""), pin))
    print("clock nets: %d, rerouted: %d, cells added: %d" % (len(clock_nets), moved, len(added)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
