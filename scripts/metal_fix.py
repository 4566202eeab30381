#!/usr/bin/env python3
"""Assign the gates of a metal-only fix to free spare cells and write the edits.

The gates come from a table (eco/address/spare_gates.txt). Each gate takes a spare of its kind from the
clusters nearest to the logic that it connects to, chosen by estimated wire length, and the script writes the
layout edits, the list of used spares, the nets whose pins change, a report of the assignment and the
synthesis netlist carrying the same edits.
"""

import argparse
import re
import sys
from collections import defaultdict

KINDS = {
    "NAND2": ("nand", ["A", "B"], "Y"),
    "NOR2": ("nor", ["A", "B"], "Y"),
    "INV": ("inv", ["A"], "Y"),
    "XOR2": ("xor", ["A", "B"], "Y"),
    "AOI22": ("aoi22", ["A1", "A2", "B1", "B2"], "Y"),
    "OAI22": ("oai22", ["A1", "A2", "B1", "B2"], "Y"),
    "AO22": ("ao22", ["A1", "A2", "B1", "B2"], "Y"),
    "BUF": ("buf", ["A"], "Y"),
}
NET_PREFIX = "address_"


def fail(message):
    print(f"metal fix: {message}", file=sys.stderr)
    sys.exit(2)


def read_gates(path):
    gates = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3 or fields[1] not in KINDS:
            fail(f"{path}:{number}: cannot read '{line}'")
        name, kind = fields[0], fields[1]
        pins = {}
        drives = None
        for field in fields[2:]:
            pin, _, reference = field.partition("=")
            if not reference:
                fail(f"{path}:{number}: '{field}' has no net")
            if pin == "drives":
                drives = reference
            elif pin in KINDS[kind][1]:
                pins[pin] = reference
            else:
                fail(f"{path}:{number}: {kind} has no input {pin}")
        missing = [pin for pin in KINDS[kind][1] if pin not in pins]
        if missing:
            fail(f"{path}:{number}: {name} leaves {' '.join(missing)} unconnected")
        gates.append({"name": name, "kind": kind, "pins": pins, "drives": drives})
    if not gates:
        fail(f"{path}: no gates")
    names = [gate["name"] for gate in gates]
    if len(set(names)) != len(names):
        fail(f"{path}: a gate name is used twice")
    return gates


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (cell, {pin: net}), and net -> [(instance, pin)]."""
    text = open(path).read()
    instances = {}
    loads = defaultdict(list)
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            net = net.lstrip("\\").strip()
            if net:
                pins[pin] = net
                loads[net].append((name, pin))
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return text, instances, loads


def read_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"{path}: no placed components")
    return places


def resolve(reference, instances, loads, gate_nets, tie_nets):
    """The net that a pin reference names in one netlist."""
    if reference in gate_nets:
        return gate_nets[reference]
    if reference in ("high", "low"):
        return tie_nets[reference]
    inverted = reference.startswith("~")
    name, _, pin = reference.lstrip("~").rpartition("/")
    if name not in instances or pin not in instances[name][1]:
        fail(f"no pin {reference.lstrip('~')}")
    net = instances[name][1][pin]
    if not inverted:
        return net
    inverters = [load for load, load_pin in loads[net]
                 if load_pin == "A" and instances[load][0].startswith("INV") and "Y" in instances[load][1]]
    if len(inverters) != 1:
        fail(f"{len(inverters)} inverters on {net}, the net of {reference.lstrip('~')}; one expected")
    return instances[inverters[0]][1]["Y"]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True, help="gate table of the fix")
    parser.add_argument("--netlist", required=True, help="routed netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start database")
    parser.add_argument("--synth", required=True, help="synthesis netlist of the start database's function")
    parser.add_argument("--clusters", type=int, default=4, help="nearest clusters searched")
    parser.add_argument("--tcl", required=True, help="layout edits")
    parser.add_argument("--used", required=True, help="used spares with their gate")
    parser.add_argument("--nets", required=True, help="nets whose pins change")
    parser.add_argument("--report", required=True, help="assignment report")
    parser.add_argument("--synth-out", required=True, help="synthesis netlist with the same edits")
    args = parser.parse_args()

    gates = read_gates(args.gates)
    _, instances, loads = read_netlist(args.netlist)
    places = read_places(args.def_file)
    dbu = 1000.0

    # free spares by cluster and kind
    spares = defaultdict(lambda: defaultdict(list))
    for name, (cell, pins) in instances.items():
        match = re.match(r"(spare_c\d+)_(nand|nor|inv|xor|aoi22|oai22|ao22|buf|flop|tiehi|tielo)\d?$", name)
        if not match or match.group(2) in ("tiehi", "tielo", "flop"):
            continue
        cluster, kind = match.group(1), match.group(2)
        ties = {f"{cluster}_high", f"{cluster}_low"}
        if any(net not in ties for pin, net in pins.items()):
            continue
        if name not in places:
            fail(f"spare {name} is not placed")
        spares[cluster][kind].append(name)
    if not spares:
        fail("no free spares in the netlist")
    centres = {}
    for cluster, kinds in spares.items():
        points = [places[name][1:] for names in kinds.values() for name in names]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # nets of the start netlist that the gates connect to, with the places of their pins
    gate_nets = {gate["name"]: NET_PREFIX + gate["name"] for gate in gates}
    fixed = {}
    for gate in gates:
        for pin, reference in list(gate["pins"].items()) + ([("drives", gate["drives"])] if gate["drives"] else []):
            if reference in gate_nets or reference in ("high", "low"):
                continue
            net = resolve(reference, instances, loads, gate_nets, {})
            if pin == "drives":
                name = reference.rpartition("/")[0]
                fixed[(gate["name"], "drives")] = (net, [places[name][1:]])
                continue
            points = [places[load][1:] for load, _ in loads[net] if load in places]
            if not points:
                fail(f"net {net} of {reference} has no placed pin")
            fixed[(gate["name"], pin)] = (net, points)

    # clusters nearest to the logic
    logic_points = [point for _, points in fixed.values() for point in points]
    middle = (sum(x for x, _ in logic_points) / len(logic_points), sum(y for _, y in logic_points) / len(logic_points))
    nearest = sorted(centres, key=lambda cluster: (distance(centres[cluster], middle), cluster))[:args.clusters]
    candidates = defaultdict(list)
    for cluster in nearest:
        for kind, names in spares[cluster].items():
            candidates[kind].extend(sorted(names))

    # wire length estimate: a branch to the nearest pin of a tapped net, and the span of each new net
    def cost(assignment):
        total = 0
        for gate in gates:
            here = places[assignment[gate["name"]]][1:]
            for pin, reference in gate["pins"].items():
                if (gate["name"], pin) in fixed:
                    total += min(distance(here, point) for point in fixed[(gate["name"], pin)][1])
            users = [places[assignment[other["name"]]][1:] for other in gates
                     if gate["name"] in other["pins"].values()]
            if gate["drives"]:
                users += fixed[(gate["name"], "drives")][1]
            points = [here] + users
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            total += (max(xs) - min(xs)) + (max(ys) - min(ys))
        return total

    assignment = {}
    taken = set()
    for gate in gates:
        kind = KINDS[gate["kind"]][0]
        free = [name for name in candidates[kind] if name not in taken]
        if not free:
            fail(f"no free {gate['kind']} in the clusters {' '.join(nearest)}")
        best = min(free, key=lambda name: (distance(places[name][1:], middle), name))
        assignment[gate["name"]] = best
        taken.add(best)

    # improve by moves and swaps until no change shortens the wire
    improved = True
    while improved:
        improved = False
        for gate in gates:
            kind = KINDS[gate["kind"]][0]
            for name in candidates[kind]:
                trial = dict(assignment)
                holder = next((other for other, spare in assignment.items() if spare == name), None)
                if holder == gate["name"]:
                    continue
                if holder:
                    trial[holder] = assignment[gate["name"]]
                trial[gate["name"]] = name
                if cost(trial) < cost(assignment):
                    assignment = trial
                    improved = True

    # nets of the fix, resolved in the layout's netlist
    cluster_of = {gate["name"]: re.match(r"(spare_c\d+)_", assignment[gate["name"]]).group(1) for gate in gates}
    connections = []
    changed = set(gate_nets.values())
    for gate in gates:
        spare = assignment[gate["name"]]
        cluster = cluster_of[gate["name"]]
        ties = {"high": f"{cluster}_high", "low": f"{cluster}_low"}
        old_pins = instances[spare][1]
        for pin, reference in gate["pins"].items():
            net = resolve(reference, instances, loads, gate_nets, ties)
            if old_pins.get(pin) != net:
                connections.append((spare, pin, net))
                changed.update({net, old_pins[pin]} - {None})
        connections.append((spare, KINDS[gate["kind"]][2], gate_nets[gate["name"]]))
        if gate["drives"]:
            name, _, pin = gate["drives"].rpartition("/")
            changed.add(instances[name][1][pin])
            connections.append((name, pin, gate_nets[gate["name"]]))

    with open(args.tcl, "w") as tcl:
        tcl.write("set block [ord::get_db_block]\n")
        for net in sorted(gate_nets.values()):
            tcl.write(f"odb::dbNet_create $block {net}\n")
        for instance, pin, net in connections:
            tcl.write(f"\n# {instance} {pin}\n")
            tcl.write(f"set iterm [[$block findInst {{{instance}}}] findITerm {pin}]\n")
            tcl.write("if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }\n")
            tcl.write(f"$iterm connect [$block findNet {{{net}}}]\n")
    with open(args.used, "w") as used:
        for gate in gates:
            used.write(f"{assignment[gate['name']]} {gate['name']}\n")
    with open(args.nets, "w") as nets:
        for net in sorted(changed):
            nets.write(net + "\n")

    # the same edits in the synthesis netlist: the spare gates as new instances, ties as constants
    text, synth_instances, synth_loads = read_netlist(args.synth)
    additions = []
    for net in sorted(gate_nets.values()):
        additions.append(f"  wire {net};\n")
    rewired = {}
    for gate in gates:
        spare = assignment[gate["name"]]
        cell = places[spare][0]
        pins = []
        for pin, reference in gate["pins"].items():
            net = resolve(reference, synth_instances, synth_loads, gate_nets, {"high": "1'b1", "low": "1'b0"})
            pins.append(f".{pin}({net})")
        pins.append(f".{KINDS[gate['kind']][2]}({gate_nets[gate['name']]})")
        additions.append(f"  {cell} {spare} ({', '.join(pins)});\n")
        if gate["drives"]:
            name, _, pin = gate["drives"].rpartition("/")
            rewired[name] = (pin, gate_nets[gate["name"]])
    for name, (pin, net) in rewired.items():
        escaped = "\\" + name if not re.match(r"^[A-Za-z_]\w*$", name) else name
        start = text.find(escaped + " ")
        if start < 0:
            fail(f"{name} is not in {args.synth}")
        end = text.find(";", start)
        body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end], count=1)
        if count != 1:
            fail(f"{name} has no pin {pin} in {args.synth}")
        text = text[:start] + body + text[end:]
    position = text.rfind("endmodule")
    if position < 0:
        fail(f"{args.synth} has no endmodule")
    text = text[:position] + "  // release 1.3 fix on spare cells\n" + "".join(additions) + text[position:]
    with open(args.synth_out, "w") as output:
        output.write(text)

    # report
    with open(args.report, "w") as report:
        report.write(f"clusters searched: {' '.join(nearest)}, nearest to the logic at "
                     f"({middle[0] / dbu:.1f}, {middle[1] / dbu:.1f}) um\n")
        report.write(f"estimated wire: {cost(assignment) / dbu:.1f} um\n\n")
        report.write(f"{'gate':<18} {'spare':<18} {'cell':<24} {'x_um':>8} {'y_um':>8}  inputs\n")
        for gate in gates:
            spare = assignment[gate["name"]]
            cell, x, y = places[spare]
            cluster = cluster_of[gate["name"]]
            ties = {"high": f"{cluster}_high", "low": f"{cluster}_low"}
            inputs = " ".join(f"{pin}={resolve(reference, instances, loads, gate_nets, ties)}"
                              for pin, reference in gate["pins"].items())
            output = f" -> {gate['drives']}" if gate["drives"] else ""
            report.write(f"{gate['name']:<18} {spare:<18} {cell:<24} {x / dbu:8.3f} {y / dbu:8.3f}  {inputs}{output}\n")
        report.write(f"\nnets whose pins change: {len(changed)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
