#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate netlist from each scan_out back to its scan_in."""

import argparse
import re
import sys

CHAIN_COUNT = 8
DFE_CHAIN = 7
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_CELL = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
RECORD_LINE = re.compile(r"^chain (\d+): (\d+) flip-flops")
SPARE_NAME = re.compile(r"^(spare_c\d+)_")
SPARE_TIED_PINS = ("CLK", "D", "SE", "SI")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    instances = {}
    drivers = {}
    aliases = {}
    ports = set()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("endmodule", "wire", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            declared = re.sub(r"\[[^\]]*\]", " ", statement[len(keyword):])
            ports.update(net_name(port) for port in declared.split(","))
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|\S+)\s*$", statement)
            if not match:
                raise NetlistError(f"unparsed assignment: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if connection.startswith("{") or not connection:
                continue
            pins[pin] = net_name(connection)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if modules != 1:
        raise NetlistError(f"expected one module, found {modules}")
    return instances, drivers, aliases, ports


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def clock_domain(instances, drivers, aliases, net):
    for _ in range(64):
        net = resolve(net, aliases)
        if net not in drivers:
            return f"undriven ({net})"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if "clock_mux" in name:
            return "dfe" if "dfe" in name else "core"
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif PASS_CELL.match(cell):
            net = pins["A"]
        else:
            return f"{cell} {name}"
    return "loop"


def trace_chain(instances, drivers, aliases, index):
    net = resolve(f"scan_out[{index}]", aliases)
    start = f"scan_in[{index}]"
    flops = []
    inversions = 0
    visited = set()
    while net != start:
        if net in visited:
            raise NetlistError(f"chain {index} loops at net {net}")
        visited.add(net)
        if net not in drivers:
            raise NetlistError(f"chain {index}: net {net} has no driver and is not {start}")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_CELL.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            if "SI" not in pins:
                raise NetlistError(f"chain {index}: {name} has an open scan input")
            net = pins["SI"]
        elif PASS_CELL.match(cell):
            inversions += 1 if INVERTING_CELL.match(cell) else 0
            net = pins["A"]
        else:
            raise NetlistError(f"chain {index}: net {net} is driven by {cell} {name}, not a scan cell or buffer")
        net = resolve(net, aliases)
    flops.reverse()
    return flops, inversions % 2


def loaded_nets(instances, aliases):
    loaded = {resolve(source, aliases) for source in aliases.values()}
    for _, pins in instances.values():
        loaded.update(resolve(net, aliases) for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return loaded


def check_spares(instances, drivers, aliases, ports, chain_of):
    problems = []
    spares = sorted(name for name, (cell, _) in instances.items()
                    if SCAN_CELL.match(cell) and SPARE_NAME.match(name))
    loaded = loaded_nets(instances, aliases) if spares else set()
    for name in spares:
        if name in chain_of:
            problems.append(f"{name} is on chain {chain_of[name]}")
        cluster = SPARE_NAME.match(name).group(1)
        ties = {(f"{cluster}_tiehi", "H"), (f"{cluster}_tielo", "L")}
        pins = instances[name][1]
        for pin in SPARE_TIED_PINS:
            if pin not in pins:
                problems.append(f"{name} {pin} is open, not tied in {cluster}")
            elif drivers.get(resolve(pins[pin], aliases)) not in ties:
                problems.append(f"{name} {pin} is on net {pins[pin]}, not a tie net of {cluster}")

        # open: an empty connection, none at all or a net without loads
        output = pins.get("QN")
        if output is not None and (resolve(output, aliases) in loaded or output.split("[")[0] in ports):
            problems.append(f"{name} QN is connected to net {output}")
    return spares, problems


def read_record(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = RECORD_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--record", help="stitching log with one 'chain N: M flip-flops' line a chain")
    parser.add_argument("--plusargs", help="write each chain's length and polarity as simulator plusargs")
    options = parser.parse_args()

    try:
        instances, drivers, aliases, ports = read_netlist(options.netlist)
        chains = [trace_chain(instances, drivers, aliases, index) for index in range(CHAIN_COUNT)]
    except (NetlistError, KeyError, OSError) as error:
        print(f"scan chains: cannot trace: {error}")
        return 2

    problems = []
    record = read_record(options.record) if options.record else None
    if record is not None and sorted(record) != list(range(CHAIN_COUNT)):
        problems.append(f"the stitching record lists chains {sorted(record)}")
        record = {}

    on_chains = set()
    chain_of = {}
    print(f"{'chain':>5} {'length':>6} {'inverts':>7}  domain  first / last flip-flop")
    for index, (flops, inverts) in enumerate(chains):
        domains = {clock_domain(instances, drivers, aliases, instances[name][1].get("CLK", "")) for name in flops}
        expected = {"dfe"} if index == DFE_CHAIN else {"core"}
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        print(f"{index:>5} {len(flops):>6} {'yes' if inverts else 'no':>7}  {','.join(sorted(domains)):6}  {first} / {last}")
        if not flops:
            problems.append(f"chain {index} holds no flip-flop")
        if domains != expected:
            problems.append(f"chain {index} is clocked from {sorted(domains)}, expected {sorted(expected)}")
        if record and record.get(index) != len(flops):
            problems.append(f"chain {index} has {len(flops)} flip-flops, the stitching record {record.get(index)}")
        repeated = on_chains.intersection(flops)
        if repeated:
            problems.append(f"chain {index} repeats {len(repeated)} flip-flops of another chain")
        on_chains.update(flops)
        chain_of.update((name, index) for name in flops)

    # spare flip-flops stay off the chains, tied in their own cluster
    spares, spare_problems = check_spares(instances, drivers, aliases, ports, chain_of)
    problems.extend(spare_problems)
    set_aside = [name for name in spares if name not in on_chains]
    scan_cells = [name for name, (cell, _) in instances.items() if SCAN_CELL.match(cell)]
    off_chains = [name for name in scan_cells if name not in on_chains and not SPARE_NAME.match(name)]
    print(f"scan flip-flops: {len(scan_cells)}, on chains: {len(on_chains)}, spares set aside: {len(set_aside)}")
    if off_chains:
        problems.append(f"{len(off_chains)} scan flip-flops are on no chain, {off_chains[0]} first")

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            for index, (flops, inverts) in enumerate(chains):
                handle.write(f"+chain{index}_length={len(flops)} +chain{index}_inverts={inverts}\n")

    for problem in problems:
        print(f"scan chains: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
