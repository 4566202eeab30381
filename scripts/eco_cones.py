#!/usr/bin/env python3
"""Find the registers whose next state a functional change touches, and write the edits that take their
fan-in cones from the patched synthesized netlist into the routed database of the release."""

import argparse
import glob
import gzip
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
FUNCTION = re.compile(r"^([A-Za-z0-9]+?)x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$")


def read_directions(lef_files):
    directions = {}
    master = pin = None
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for kind, low, high, names in re.findall(r"\b(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                if low:
                    self.vectors[name] = (int(low), int(high))
                bits = self.expand(name)
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
        body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, pins in body.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if not net:
                    continue
                if net.startswith("{"):
                    items = [item.strip() for item in net.strip("{} \n").split(",")]
                    bits = []
                    for item in items:
                        bits.extend(self.expand(item))
                    for index, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = bit
                else:
                    bits = self.expand(net)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections["%s[%d]" % (pin, index)] = bit
            self.instances[self.plain(name)] = (cell, connections)

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def expand(self, name):
        name = self.plain(name.strip())
        if name in self.vectors:
            low, high = self.vectors[name]
            step = 1 if high >= low else -1
            return ["%s[%d]" % (name, index) for index in range(low, high + step, step)][::-1]
        return [name]

    def index(self, directions):
        self.driver = {}
        self.loads = {}
        self.input_pins = {}
        for name, (cell, connections) in self.instances.items():
            self.input_pins[name] = []
            pins = directions.get(cell)
            if pins is None:
                sys.exit("no LEF view of %s (%s)" % (cell, name))
            for pin, net in connections.items():
                direction = pins.get(pin, pins.get(pin.split("[")[0]))
                if direction is None:
                    sys.exit("no direction for %s/%s of %s" % (name, pin, cell))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    self.input_pins[name].append((pin, net))

    def registers(self):
        return [name for name, (cell, _) in self.instances.items() if REGISTER.match(cell)]


def read_functions(liberty_files):
    functions = {}
    cell = pin = None
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Signatures:
    """Values of nets under random patterns at every register, port and macro output, shared by both netlists
    by leaf name, so that nets of equal function get equal values."""

    WIDTH = 512

    def __init__(self, functions, seed=1):
        import random
        self.functions = functions
        self.random = random.Random(seed)
        self.leaves = {}
        self.mask = (1 << self.WIDTH) - 1

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.WIDTH)
        return self.leaves[key]

    def of(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = self.leaf(("port", current))
                stack.pop()
                continue
            name, pin = driver
            cell, connections = netlist.instances[name]
            expression = None
            if not REGISTER.match(cell) and not CLOCK_GATE.match(cell):
                expression = self.functions.get(cell, {}).get(pin)
            if expression is None:
                memo[current] = self.leaf(("leaf", name, pin))
                stack.pop()
                continue
            inputs = netlist.input_pins[name]
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: memo[n] for p, n in inputs}
            if expression in ("0", "1"):
                value = self.mask if expression == "1" else 0
            else:
                value = eval(expression, {"__builtins__": {}}, values)
            memo[current] = value & self.mask
            stack.pop()
        return memo[net]


def cone(netlist, net, stop):
    """Combinational cells that drive net, up to registers, clock gates, macros and ports."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        name, _ = driver
        cell, connections = netlist.instances[name]
        if stop(cell):
            continue
        cells.add(name)
        stack.extend(input_net for _, input_net in netlist.input_pins[name])
    return cells


def verilog_name(name, netlist):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) or name in netlist.inputs or name in netlist.outputs:
        return name
    return "\\" + name + " "


def write_patched_netlist(path, start, patched, created, new_names, new_registers, changed_registers, inside,
                          boundary):
    """The release's synthesized netlist with the edits of the layout's edit script, and its dead cells swept, so
    that the ECO's netlist is compared with a synthesis of its own structure."""
    text = open(start.path).read()

    def net_of(net):
        if net in inside:
            return inside[net]
        driver = boundary[net]
        if driver is None:
            return net
        return start.instances[driver[0]][1][driver[1]]

    # changed registers take the new cones, and their old input logic is swept when nothing else reads it
    loads = {net: list(pins) for net, pins in start.loads.items()}
    dead_nets = []
    for name in changed_registers:
        old = start.instances[name][1]["D"]
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(verilog_name(name, start).rstrip()) +
                             r"\s*\((?:(?!\);).)*?\.D\()([^)]*)(\))", re.S | re.M)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(inside[patched.instances[name][1]["D"]],
                                                                               start) + match.group(3), text)
        if count != 1:
            sys.exit("input of %s not found in %s" % (name, start.path))
        loads[old] = [load for load in loads.get(old, []) if load[0] != name]
        dead_nets.append(old)
    removed = []
    while dead_nets:
        net = dead_nets.pop()
        if loads.get(net) or net in start.outputs or net not in start.driver:
            continue
        driver = start.driver[net][0]
        cell = start.instances[driver][0]
        if REGISTER.match(cell) or CLOCK_GATE.match(cell) or not FUNCTION.match(cell):
            continue
        removed.append(driver)
        for pin, input_net in start.input_pins[driver]:
            loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != driver]
            dead_nets.append(input_net)
        pattern = re.compile(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(verilog_name(driver, start).rstrip()) +
                             r"\s*\(.*?\);\n", re.S | re.M)
        text, count = pattern.subn("", text)
        if count != 1:
            sys.exit("cell %s not found in %s" % (driver, start.path))

    # new nets and cells
    added = ["  // release 1.1 edits, written by scripts/eco_cones.py"]
    for net in sorted(inside.values(), key=lambda name: int(name.rsplit("_", 1)[1])):
        added.append("  wire %s;" % net)
    for name in created:
        cell, connections = patched.instances[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if name in new_registers and pin == "CLK":
                sibling = sorted(register for register in start.registers()
                                 if patched.instances[register][1].get("CLK") == net)[0]
                target = start.instances[sibling][1]["CLK"]
            else:
                target = net_of(net)
            pins.append("    .%s(%s)" % (pin, verilog_name(target, start)))
        added.append("  %s %s (\n%s\n  );" % (cell, verilog_name(new_names[name], start), ",\n".join(pins)))
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(added) + "\n" + text[position:]
    with open(path, "w") as out:
        out.write(text)
    print("patched netlist: %d cells added, %d removed (%s)" % (len(created), len(removed), ", ".join(sorted(removed)[:4])))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders of every master")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--tcl", required=True, help="edit script for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="the release's synthesized netlist with the same edits")
    args = parser.parse_args()

    lef_files = []
    for entry in args.lef:
        lef_files.extend(sorted(glob.glob(os.path.join(entry, "*.lef"))) if os.path.isdir(entry) else [entry])
    directions = read_directions(lef_files)

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    start.index(directions)
    patched.index(directions)

    # registers whose clock or next state differ
    signatures = Signatures(read_functions(args.liberty))
    start_memo = {}
    patched_memo = {}
    start_registers = set(start.registers())
    new_registers = []
    changed_registers = []
    for name in sorted(patched.registers()):
        cell, connections = patched.instances[name]
        if name not in start_registers:
            new_registers.append(name)
            continue
        start_connections = start.instances[name][1]
        for pin in ("D", "CLK"):
            if signatures.of(start, start_connections[pin], start_memo) != \
                    signatures.of(patched, connections[pin], patched_memo):
                changed_registers.append(name)
                break
    # a register that reads a new one has changed, also where random patterns can't show it (a sample
    # of -32768, say, has a chance of one in 65,536 a pattern)
    reads_new = {}

    def reads_new_register(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None:
                reads_new[current] = False
                stack.pop()
                continue
            name, _ = driver
            cell = patched.instances[name][0]
            if REGISTER.match(cell) or CLOCK_GATE.match(cell) or not (FUNCTION.match(cell) or TIE.match(cell)):
                reads_new[current] = name in new_registers
                stack.pop()
                continue
            waiting = [n for _, n in patched.input_pins[name] if n not in reads_new]
            if waiting:
                stack.extend(waiting)
                continue
            reads_new[current] = any(reads_new[n] for _, n in patched.input_pins[name])
            stack.pop()
        return reads_new[net]

    for name in sorted(patched.registers()):
        if name not in new_registers and name not in changed_registers and \
                reads_new_register(patched.instances[name][1]["D"]):
            changed_registers.append(name)
    changed_registers.sort()

    removed = sorted(start_registers - set(patched.registers()))
    if removed:
        sys.exit("registers of the release missing from the patched netlist: %s" % ", ".join(removed[:10]))

    # cones of the new and changed registers in the patched netlist
    def stop(cell):
        return REGISTER.match(cell) or CLOCK_GATE.match(cell) or not (FUNCTION.match(cell) or TIE.match(cell))

    targets = new_registers + changed_registers
    cells = set()
    for name in targets:
        cells |= cone(patched, patched.instances[name][1]["D"], stop)
    created = sorted(cells) + new_registers

    # nets: inside the new logic, or a boundary net that the release database already has
    inside = {}
    boundary = {}
    for name in created:
        cell, connections = patched.instances[name]
        for pin, net in connections.items():
            driver = patched.driver.get(net)
            if driver is not None and driver[0] in created or net in inside:
                inside.setdefault(net, "eco_net_%d" % len(inside))
            elif name in new_registers and pin == "CLK":
                continue
            else:
                boundary.setdefault(net, driver)

    lines = []
    for net, new_name in sorted(inside.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        lines.append("eco_net %s" % new_name)
    for net, driver in sorted(boundary.items(), key=lambda item: str(item)):
        if driver is None:
            if net not in patched.inputs:
                sys.exit("boundary net %s has no driver and is no input" % net)
            lines.append("eco_port_net %s %s" % (tcl_word(net), tcl_word(net)))
            continue
        name, pin = driver
        if name not in start.instances:
            sys.exit("boundary driver %s of %s is not in the release" % (name, net))
        lines.append("eco_driver_net %s %s %s" % (tcl_word(net), tcl_word(name), pin))

    number = 0
    new_names = {}
    for name in created:
        cell, connections = patched.instances[name]
        if name in new_registers:
            new_names[name] = name
        else:
            new_names[name] = "eco_cell_%d" % number
            number += 1
        lines.append("eco_cell %s %s" % (tcl_word(new_names[name]), cell))
        for pin, net in sorted(connections.items()):
            if name in new_registers and pin == "CLK":
                continue
            target = inside.get(net)
            if target is not None:
                lines.append("eco_connect %s %s %s" % (tcl_word(new_names[name]), pin, target))
            else:
                lines.append("eco_connect_boundary %s %s %s" % (tcl_word(new_names[name]), pin, tcl_word(net)))

    # new registers take the clock leaf of the nearest register of the release with the same clock; the edit
    # script lists every such register, and the layout tool picks the nearest once the new ones are placed
    for name in new_registers:
        clock = patched.instances[name][1]["CLK"]
        siblings = sorted(register for register in start_registers
                          if patched.instances[register][1].get("CLK") == clock)
        if not siblings:
            sys.exit("no register of the release shares the clock of %s" % name)
        lines.append("eco_clock %s {%s}" % (tcl_word(name), " ".join(tcl_word(sibling) for sibling in siblings)))

    # changed registers: the new cone drives their inputs
    for name in changed_registers:
        target = inside.get(patched.instances[name][1]["D"])
        if target is None:
            sys.exit("changed register %s: its input is not driven by the new cone" % name)
        lines.append("eco_reconnect %s D %s" % (tcl_word(name), target))

    with open(args.tcl, "w") as out:
        out.write("# written by scripts/eco_cones.py from %s\n" % os.path.basename(args.patched))
        out.write("\n".join(lines) + "\n")

    if args.netlist:
        write_patched_netlist(args.netlist, start, patched, created, new_names, new_registers, changed_registers,
                              inside, boundary)

    # estimate: the cells that synthesis made for the cones
    combinational = [name for name in cells if not TIE.match(patched.instances[name][0])]
    with open(args.report, "w") as out:
        out.write("new registers %d\n" % len(new_registers))
        for name in new_registers:
            out.write("  new %s %s\n" % (name, patched.instances[name][0]))
        out.write("changed registers %d\n" % len(changed_registers))
        for name in changed_registers:
            out.write("  changed %s\n" % name)
        out.write("cone cells %d (%d logic, %d ties)\n" % (len(cells), len(combinational),
                                                           len(cells) - len(combinational)))
        out.write("estimate %d cells\n" % (len(cells) + len(new_registers)))
        out.write("boundary nets %d, new nets %d\n" % (len(boundary), len(inside)))
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
