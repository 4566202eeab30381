#!/usr/bin/env python3
"""Copy the routes of the named nets from a routed DEF into another DEF of the same design.

Every other line of the target DEF is kept as it is. The script fails if a named net is missing from either
file, is not routed in the source, or has other pins there, and a net with two or more pins must be routed in the source.
"""

import argparse
import re
import sys


def fail(message):
    print(f"splice: {message}", file=sys.stderr)
    sys.exit(2)


def net_entries(lines, path):
    """Line ranges of the entries in the NETS section, by net name."""
    entries = {}
    start = end = None
    for number, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            start = number
        elif line.startswith("END NETS"):
            end = number
            break
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    number = start + 1
    while number < end:
        match = re.match(r"\s*- (\S+)", lines[number])
        if not match:
            fail(f"{path}:{number + 1}: cannot read '{lines[number].strip()}'")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                fail(f"{path}: net {match.group(1)} has no end")
        entries[match.group(1).replace("\\", "")] = (first, number + 1)
        number += 1
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", required=True, help="DEF that receives the routes")
    parser.add_argument("--source", required=True, help="DEF with the new routes")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")
    target = open(args.target).read().splitlines(keepends=True)
    source = open(args.source).read().splitlines(keepends=True)
    target_entries = net_entries(target, args.target)
    source_entries = net_entries(source, args.source)

    replacements = {}
    for name in names:
        if name not in target_entries or name not in source_entries:
            fail(f"net {name} is not in both DEFs")
        old = "".join(target[slice(*target_entries[name])])
        new = "".join(source[slice(*source_entries[name])])
        if pins(old) != pins(new):
            fail(f"net {name} has other pins in {args.source}")
        if "ROUTED" not in new and len(pins(new)) > 1:
            fail(f"net {name} is not routed in {args.source}")
        replacements[target_entries[name][0]] = (target_entries[name][1], new)

    with open(args.out, "w") as output:
        number = 0
        while number < len(target):
            if number in replacements:
                end, text = replacements[number]
                output.write(text)
                number = end
            else:
                output.write(target[number])
                number += 1
    print(f"splice: routes of {len(replacements)} nets copied into {args.out}")


if __name__ == "__main__":
    main()
