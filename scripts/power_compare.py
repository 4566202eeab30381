#!/usr/bin/env python3
"""Full-load power of a level against a base level's sign-off report, by class of instance."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

CLASSES = ["macros, from their views", "macros, per-macro figure", "clock tree", "registers", "logic"]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|delaybuf_|core_clock_|scan_clock_|macro_clock_|dfe_clock_)"
                         r"|^u_\w+_clock_mux\.u_cell$")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO_CELLS = re.compile(r"^fake(ram|regfile)")
TOLERANCE_MW = 0.1


class Unreadable(Exception):
    pass


def load_level(report_path, instances_path, limits_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{report_path}: {error}")
    try:
        figures = report["checks"]["power"]["figures"]
        power = float(figures["power_mw"]["value"])
        macro = float(figures["macro_power_mw"]["value"])
        pads = float(figures.get("pad_power_mw", {}).get("value") or 0.0)
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{report_path}: no power_mw and macro_power_mw in the power check")

    limits_path = limits_path or os.path.join("signoff", f"{report.get('name', '')}.limits.toml")
    try:
        with open(limits_path, "rb") as handle:
            per_macro = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Unreadable(f"{limits_path}: no [power.macro_mw] table ({error})")

    instances_path = instances_path or os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    classes = dict.fromkeys(CLASSES, 0.0)
    count = 0
    try:
        with open(instances_path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if not {"instance", "cell", "total_w"} <= set(reader.fieldnames or []):
                raise Unreadable(f"{instances_path}: no instance, cell and total_w columns")
            for number, row in enumerate(reader, start=2):
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    raise Unreadable(f"{instances_path}, line {number}: unreadable power")
                classes[classify(row["instance"], row["cell"], per_macro)] += watts * 1e3
                # The sign-off adds each macro's figure from the limits to the table at full rate, whatever the
                # macro's activity, so gating its clock only moves the part from its view.
                if row["cell"] in per_macro:
                    classes["macros, per-macro figure"] += float(per_macro[row["cell"]])
                count += 1
    except OSError as error:
        raise Unreadable(f"{instances_path}: {error}")
    if not count:
        raise Unreadable(f"{instances_path}: no instances")

    return {"name": report.get("name", report_path), "power": power, "macro": macro,
            "cells": power - macro - pads, "classes": classes, "instances": count}


def classify(instance, cell, per_macro):
    if cell in per_macro or MACRO_CELLS.match(cell):
        return "macros, from their views"
    if cell.startswith("ICG") or CLOCK_NAMES.search(instance):
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="report.json of the base level")
    parser.add_argument("--new", required=True, help="report.json of the level judged")
    parser.add_argument("--base-instances", help="instance table of the base level's power check")
    parser.add_argument("--new-instances", help="instance table of the judged level's power check")
    parser.add_argument("--base-limits", help="limits with the base level's [power.macro_mw]")
    parser.add_argument("--new-limits", help="limits with the judged level's [power.macro_mw]")
    parser.add_argument("--share", type=float, default=0.8, help="largest full-load power as a share of the base's")
    parser.add_argument("--cells-share", type=float, default=1.0,
                        help="largest standard-cell power as a share of the base's")
    args = parser.parse_args()

    try:
        base = load_level(args.base, args.base_instances, args.base_limits)
        new = load_level(args.new, args.new_instances, args.new_limits)
    except Unreadable as error:
        print(f"power_compare: cannot read {error}")
        return 2

    rows = [(name, base["classes"][name], new["classes"][name]) for name in CLASSES]
    rows.append(("sum of classes", sum(base["classes"].values()), sum(new["classes"].values())))
    rows.append(("report power_mw", base["power"], new["power"]))
    rows.append(("report macro_power_mw", base["macro"], new["macro"]))
    rows.append(("standard cells", base["cells"], new["cells"]))
    print(f"base {base['name']} ({args.base})")
    print(f"new  {new['name']} ({args.new})")
    print()
    print(f"{'full load (mW)':26} {'base':>9} {'new':>9} {'change':>9}")
    for name, before, after in rows:
        print(f"{name:26} {before:9.2f} {after:9.2f} {after - before:+9.2f}")
    print()

    results = []
    limit = args.share * base["power"]
    results.append(("full-load power", new["power"] <= limit,
                    f"{new['power']:.2f} mW, limit {limit:.2f} mW ({100 * args.share:g} % of {base['power']:.2f} mW)"))
    cells_limit = args.cells_share * base["cells"]
    results.append(("standard-cell power", new["cells"] <= cells_limit,
                    f"{new['cells']:.2f} mW, limit {cells_limit:.2f} mW ({100 * args.cells_share:g} % of "
                    f"{base['cells']:.2f} mW)"))
    # the classes must account for the report's figures, or an instance went unparsed or into the wrong class
    for label, level in (("base", base), ("new", new)):
        total = sum(level["classes"].values())
        macros = level["classes"][CLASSES[0]] + level["classes"][CLASSES[1]]
        results.append((f"classes of {label}",
                        abs(total - level["power"]) <= TOLERANCE_MW and abs(macros - level["macro"]) <= TOLERANCE_MW,
                        f"{total:.2f} mW in {level['instances']} instances against {level['power']:.2f} mW, "
                        f"macros {macros:.2f} against {level['macro']:.2f} mW"))
    for name, passed, text in results:
        print(f"{name:20} {'PASS' if passed else 'FAIL'}  {text}")
    misses = sum(not passed for _, passed, _ in results)
    print(f"power_compare: {'FAIL, ' + str(misses) + ' target(s) missed' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
