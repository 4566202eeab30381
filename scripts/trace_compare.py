#!/usr/bin/env python3
"""Compare the top-level port traces of two source copies, edge by edge, over testbench runs."""

import argparse
import concurrent.futures
import itertools
import os
import shutil
import subprocess
import sys
import time

BUILD_TIMEOUT = 900
RUN_TIMEOUT = 900
REPORT_PREFIX = "- "
SIDES = ("release", "patched")


class CompareError(Exception):
    pass


def build(side, root, rtl_dir, args):
    """Build the bench of one copy with the trace monitor bound to the top; returns the binary."""
    work = os.path.join(args.work, side)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.build_threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "-I" + os.path.join(root, "tb"), "--top-module", "salamis_dlm_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench"]
    command += args.models
    command += sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".v"))
    command += [args.monitor, os.path.join(root, "tb", "salamis_dlm_tb.sv")]
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CompareError(f"the {side} bench did not build in {BUILD_TIMEOUT} s, see {log_path}")
    binary = os.path.abspath(os.path.join(work, "obj", "bench"))
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CompareError(f"the {side} bench did not build, see {log_path}")
    return binary


def run(side, binary, root, name, args):
    """One run of one copy, from the copy's root; returns the reason it failed or None."""
    work = os.path.join(args.work, side)
    trace_path = os.path.abspath(os.path.join(work, name + ".trace"))
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = [binary, "+test=" + name, "+period_ns=" + args.period_ns, "+port_trace=" + trace_path]
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired as hang:
        with open(os.path.join(work, name + ".log"), "wb") as log:
            log.write(hang.stdout or b"")
        return f"no end after {RUN_TIMEOUT} s"
    output = result.stdout.decode(errors="replace")
    with open(os.path.join(work, name + ".log"), "w") as log:
        log.write(output)
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith(REPORT_PREFIX)]
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("ERROR") or line.startswith("%Error"):
            return line[:160]
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    if not lines or lines[-1] != "BENCH PASS":
        return "the last line is not BENCH PASS"
    return None


def compare(name, args):
    """Compare the two traces of a run; returns the reason they differ or None, and the lines compared."""
    paths = [os.path.join(args.work, side, name + ".trace") for side in SIDES]
    for side, path in zip(SIDES, paths):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return f"no trace from the {side} copy", 0
    with open(paths[0]) as release, open(paths[1]) as patched:
        header = release.readline().split()
        if patched.readline().split() != header or header[:2] != ["clock", "cycle"]:
            return "the traces do not start with the same header", 0
        number = 1
        for number, (before, after) in enumerate(itertools.zip_longest(release, patched), start=2):
            if before == after:
                continue
            if before is None or after is None:
                return f"the {SIDES[before is not None]} trace ends at line {number - 1}", number
            before, after = before.split(), after.split()
            if before[:2] != after[:2]:
                return (f"line {number}: {' '.join(before[:2])} edge in the release copy, "
                        f"{' '.join(after[:2])} edge in the patched copy"), number
            for port, old, new in zip(header[2:], before[2:], after[2:]):
                if old != new:
                    return (f"{before[0]} cycle {before[1]}: port {port} is {old} in the release copy, "
                            f"{new} in the patched copy"), number
            return f"line {number}: the lines differ in length", number
    if number < 2:
        return "the traces hold no edge", 0
    return None, number


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="source copy whose traces are the reference")
    parser.add_argument("--patched", required=True, help="source copy with the patch under test")
    parser.add_argument("--change", help="a patch applied to the patched copy's RTL in the work folder")
    parser.add_argument("--monitor", required=True, help="the port trace monitor, bound to the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the bench")
    parser.add_argument("--period-ns", required=True, help="core_clk period, as +period_ns= takes it")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-threads", type=int, default=2, help="threads of each of the two builds")
    parser.add_argument("--keep", action="store_true", help="keep the traces of equal runs")
    args = parser.parse_args()

    started = time.time()
    roots = dict(zip(SIDES, (args.release, args.patched)))
    try:
        if shutil.which("verilator") is None:
            raise CompareError("verilator is not on the path")
        for path in [args.monitor] + args.models + [os.path.join(root, "tb", "salamis_dlm_tb.sv")
                                                     for root in roots.values()]:
            if not os.path.isfile(path):
                raise CompareError(f"{path} is missing")
        rtl_dirs = {side: os.path.join(root, "rtl") for side, root in roots.items()}
        for side in SIDES:
            shutil.rmtree(os.path.join(args.work, side), ignore_errors=True)
            os.makedirs(os.path.join(args.work, side))

        # the deliberate change is made on a copy of the RTL, so that the patched copy stays as built
        if args.change:
            changed = os.path.join(args.work, "patched", "rtl")
            shutil.copytree(rtl_dirs["patched"], changed)
            with open(args.change) as patch:
                result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d",
                                         os.path.join(args.work, "patched")], stdin=patch)
            if result.returncode != 0:
                raise CompareError(f"{args.change} does not apply to {rtl_dirs['patched']}")
            rtl_dirs["patched"] = changed

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {side: pool.submit(build, side, roots[side], rtl_dirs[side], args) for side in SIDES}
            binaries = {side: future.result() for side, future in futures.items()}
    except (CompareError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    # both copies of a run side by side, the runs in the order given
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(name, side): pool.submit(run, side, binaries[side], roots[side], name, args)
                   for name in args.runs for side in SIDES}
        outcomes = {key: future.result() for key, future in futures.items()}

    failed = 0
    width = max(len(name) for name in args.runs)
    for name in args.runs:
        reasons = [f"the {side} run failed: {outcomes[name, side]}" for side in SIDES if outcomes[name, side]]
        difference, lines = compare(name, args)
        if difference:
            reasons.insert(0, difference)
        if reasons:
            failed += 1
            print(f"{name:<{width}}  FAIL  {'; '.join(reasons)}")
        else:
            print(f"{name:<{width}}  pass  {lines - 1} edges equal")
            if not args.keep:
                for side in SIDES:
                    os.remove(os.path.join(args.work, side, name + ".trace"))
    print(f"{len(args.runs)} runs at {args.period_ns} ns compared in {time.time() - started:.0f} s, "
          f"{failed} differ or failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
