#!/usr/bin/env python3
"""Write simulation models of the LVT and SLVT cells that a netlist uses, each a wrapper of the RVT model."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE.findall(text):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            if set(order) != set(directions):
                raise ValueError(f"{name}: ports {order} do not match their declarations")
            models[name] = [(port, directions[port]) for port in order]
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    models = read_models(options.models)
    used = set()
    for path in options.netlists:
        with open(path) as handle:
            used.update(CELL.findall(handle.read()))
    fill = {(base, flavour) for base, flavour in used if base.startswith("FILLER")}
    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used - fill
                     if f"{base}_ASAP7_75t_R" not in models)
    if missing:
        print(f"cell wrappers: no RVT model for {', '.join(missing)}")
        return 1

    with open(options.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        # fill cells of a routed netlist have no ports and no logic
        for base, flavour in sorted(fill):
            handle.write(f"\nmodule {base}_ASAP7_75t_{flavour};\nendmodule\n")
        for base, flavour in sorted(used - fill):
            ports = models[f"{base}_ASAP7_75t_R"]
            handle.write(f"\nmodule {base}_ASAP7_75t_{flavour} ({', '.join(port for port, _ in ports)});\n")
            for port, direction in ports:
                handle.write(f"    {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            handle.write(f"    {base}_ASAP7_75t_R u_cell ({connections});\n")
            handle.write("endmodule\n")
    print(f"cell wrappers: {len(used)} LVT and SLVT cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
