#!/usr/bin/env python3
"""Idle-to-full standard-cell power from two power runs of the sign-off command."""

import argparse
import json
import sys

LIMIT_PCT = 15.0


def cell_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"power_ratio: cannot read {path}: {error}")
    power = report.get("checks", {}).get("power", {})
    verdict = power.get("verdict", power.get("status")) if isinstance(power, dict) else None
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        sys.exit(f"power_ratio: {path} has no {', '.join(missing)} (power check: {verdict})")
    # pads only exist at a top level, so a block's report may leave the figure out
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="report.json of the sustained workload's window")
    parser.add_argument("--idle", required=True, help="report.json of the uplink window with every region stopped")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    full, full_figures = cell_power(args.full)
    idle, idle_figures = cell_power(args.idle)
    if full <= 0:
        sys.exit(f"power_ratio: full-load standard-cell power is {full:.3f} mW")
    ratio = 100.0 * idle / full

    print(f"full load  {full:8.3f} mW standard cells ({full_figures['power_mw']:.3f} mW in all)")
    print(f"idle       {idle:8.3f} mW standard cells ({idle_figures['power_mw']:.3f} mW in all)")
    print(f"ratio      {ratio:8.2f} % (limit {args.limit:g} %)")
    if ratio > args.limit:
        print("power_ratio: FAIL")
        return 1
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
