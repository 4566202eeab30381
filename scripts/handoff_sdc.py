#!/usr/bin/env python3
"""Write a mode's SDC for the hand-off, with every port budget tied to the reference register found on the
routed layout, so that it reads without the sign-off procedures."""

import argparse
import re
import sys

ARRIVAL = re.compile(r"\{\*\}\[at_mean_arrival\s+(\S+)\]")
CLOCK = re.compile(r"^create_clock\s.*-name\s+(\S+)\s")
SOURCE = re.compile(r"^source\s+\S*sdc\.tcl\s*$")
LEFT_OVER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|source|proc)\b")

NOTE = [
    "# Clocks propagate through the routed tree. Each port delay counts from the clock pin of the register",
    "# nearest the mean clock arrival at every corner of the mode, as found on the routed layout.",
]


class SdcError(Exception):
    pass


def read_references(path):
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise SdcError(f"{path} line {number}: expected a clock and a pin")
            references[words[0]] = words[1]
    if not references:
        raise SdcError(f"{path}: no reference pin")
    return references


def resolve(lines, references):
    written = []
    noted = False
    for number, line in enumerate(lines, 1):
        if SOURCE.match(line):
            written += NOTE
            noted = True
            continue

        def reference(match):
            clock = match.group(1)
            if clock not in references:
                raise SdcError(f"line {number}: no reference pin for {clock}")
            return f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"

        line = ARRIVAL.sub(reference, line)
        code = line.split("#", 1)[0]
        if LEFT_OVER.search(code) or "{*}" in code:
            raise SdcError(f"line {number}: left unresolved: {line.strip()}")
        written.append(line)
        clock = CLOCK.match(line)
        if clock:
            written.append(f"set_propagated_clock [get_clocks {clock.group(1)}]")
    if not noted:
        raise SdcError("the SDC does not source the sign-off procedures, so nothing was resolved")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the project's SDC of the mode")
    parser.add_argument("--references", required=True, help="clock and reference pin, one pair a line")
    parser.add_argument("--out", required=True, help="standalone SDC to write")
    arguments = parser.parse_args()
    try:
        references = read_references(arguments.references)
        with open(arguments.sdc) as handle:
            lines = handle.read().splitlines()
        written = resolve(lines, references)
    except (OSError, SdcError) as error:
        print(f"handoff sdc: {error}", file=sys.stderr)
        return 2
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"handoff sdc: {arguments.out}, reference pins {', '.join(f'{clock} {pin}' for clock, pin in sorted(references.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
