#!/usr/bin/env python3
"""Compare a speed grade's SDC with the released one.

The two files must agree line for line, except where the release has the core clock's period: there the
grade must have its own period. Any other difference fails (exit 1); a file that can't be read exits 2.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        print(f"sdc compare: can't read {path}: {error}", file=sys.stderr)
        sys.exit(2)


def clock_period(lines, clock, path):
    for line in lines:
        words = line.split()
        if words[:1] == ["create_clock"] and "-name" in words and words[words.index("-name") + 1] == clock:
            if "-period" in words:
                return float(words[words.index("-period") + 1])
    print(f"sdc compare: no create_clock for {clock} in {path}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True, help="the grade's period of the clock, in ps")
    args = parser.parse_args()

    release = read_lines(args.release)
    grade = read_lines(args.grade)
    release_period = clock_period(release, args.clock, args.release)
    grade_period = clock_period(grade, args.clock, args.grade)

    failures = []
    if grade_period != args.period:
        failures.append(f"{args.clock} period is {grade_period:g} ps, not {args.period:g}")
    if len(release) != len(grade):
        failures.append(f"{len(release)} lines in the release, {len(grade)} in the grade")

    scaled = 0
    for number, (old, new) in enumerate(zip(release, grade), start=1):
        if old == new:
            if any(NUMBER.match(word) and float(word) == release_period for word in old.split()):
                failures.append(f"line {number}: keeps the released period {release_period:g}: {old.strip()}")
            continue
        old_words = old.split()
        new_words = new.split()
        if len(old_words) != len(new_words):
            failures.append(f"line {number}: differs beyond a value: {new.strip()}")
            continue
        for old_word, new_word in zip(old_words, new_words):
            if old_word == new_word:
                continue
            if (NUMBER.match(old_word) and NUMBER.match(new_word) and float(old_word) == release_period
                    and float(new_word) == args.period):
                scaled += 1
            else:
                failures.append(f"line {number}: '{old_word}' became '{new_word}': {new.strip()}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(grade)} lines equal but {scaled} values of the period, {release_period:g} to {args.period:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
