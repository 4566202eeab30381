#!/usr/bin/env python3
"""Run testbench runs at one core_clk period and judge their ends and figures."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

BUILD_TIMEOUT = 900
RUN_TIMEOUT = 900
REPORT_PREFIX = "- "


class RunError(Exception):
    pass


def bound(text):
    """[RUN:]FIGURE=VALUE"""
    name, _, value = text.partition("=")
    run, _, figure = name.rpartition(":")
    try:
        return run or None, figure, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not [RUN:]FIGURE=NUMBER")


def period(text):
    try:
        float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a period in ns")
    return text


def build(args):
    """Build the bench from the copy's RTL and bench with the given models; returns the binary."""
    if shutil.which("verilator") is None:
        raise RunError("verilator is not on the path")
    rtl_dir = os.path.join(args.root, "rtl")
    bench_source = os.path.join(args.root, "tb", "salamis_dlm_tb.sv")
    for path in [bench_source] + args.models:
        if not os.path.isfile(path):
            raise RunError(f"{path} is missing")
    object_dir = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.build_threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "-I" + os.path.join(args.root, "tb"), "--top-module", "salamis_dlm_tb",
               "--Mdir", object_dir, "-o", "bench"]
    command += args.models
    command += sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".v"))
    command.append(bench_source)
    log_path = os.path.join(args.work, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise RunError(f"the build did not end in {BUILD_TIMEOUT} s, see {log_path}")
    binary = os.path.abspath(os.path.join(object_dir, "bench"))
    if result.returncode != 0 or not os.path.isfile(binary):
        raise RunError(f"the bench did not build, see {log_path}")
    return binary


def run(binary, name, args):
    """One run from the copy's root; returns the reason it failed or None, its figures and their lines."""
    # the bench reads its cases by a path from the folder it runs in
    command = [os.path.abspath(binary), "+test=" + name, "+period_ns=" + args.period_ns]
    log_path = os.path.join(args.work, name.replace("/", "_") + ".log")
    try:
        result = subprocess.run(command, cwd=args.root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
        output = result.stdout.decode(errors="replace")
        reason = None
    except subprocess.TimeoutExpired as hang:
        output = (hang.stdout or b"").decode(errors="replace")
        result = None
        reason = f"no end after {args.timeout} s"
    with open(log_path, "w") as log:
        log.write(output)

    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith(REPORT_PREFIX)]
    figures = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "FIGURE" and len(fields) == 3:
            try:
                figures[fields[1]] = float(fields[2])
            except ValueError:
                pass
    if reason is None:
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
        if failed:
            reason = failed[0] + (f" (first: {errors[0][:160]})" if errors else "")
        elif errors:
            reason = errors[0][:200]
        elif result.returncode != 0:
            reason = f"exit code {result.returncode}"
        elif not lines or lines[-1] != "BENCH PASS":
            reason = "the last line is not BENCH PASS"
    return reason, figures, [line for line in lines if line.startswith("FIGURE")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", required=True, help="run names, as +test= takes them")
    parser.add_argument("--root", required=True, help="source copy whose root the bench runs in")
    parser.add_argument("--period-ns", type=period, required=True, help="core_clk period, as +period_ns= takes it")
    parser.add_argument("--work", required=True, help="folder for the build and the run logs")
    parser.add_argument("--bench", help="a built bench; without it the bench is built from the copy")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models, to build the bench")
    parser.add_argument("--min", type=bound, action="append", default=[], metavar="[RUN:]FIGURE=VALUE")
    parser.add_argument("--max", type=bound, action="append", default=[], metavar="[RUN:]FIGURE=VALUE")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=RUN_TIMEOUT, help="seconds for one run")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.isdir(args.root):
            raise RunError(f"{args.root} is not a folder")
        if args.bench:
            binary = os.path.abspath(args.bench)
            if not os.access(binary, os.X_OK):
                raise RunError(f"{args.bench} is not an executable bench")
        elif args.models:
            binary = build(args)
        else:
            raise RunError("give a built bench (--bench) or the models to build one (--models)")
    except (RunError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {name: pool.submit(run, binary, name, args) for name in args.runs}
            results = {name: future.result() for name, future in futures.items()}
    except OSError as error:
        print(f"ERROR a run could not start: {error}")
        return 2

    failed = 0
    width = max(len(name) for name in args.runs)
    for name in args.runs:
        reason, figures, lines = results[name]
        print(f"{name:<{width}}  {'FAIL' if reason else 'pass'}  {reason or ''}".rstrip())
        for line in lines:
            print(f"{'':<{width}}  {line}")
        failed += reason is not None
    checks = len(args.runs)

    # bounds on figures, each judged in every run that prints its figure, or in the run named
    for limits, kind in ((args.min, "min"), (args.max, "max")):
        for run_name, figure, value in limits:
            names = [run_name] if run_name else args.runs
            seen = False
            for name in names:
                figures = results[name][1] if name in results else {}
                if figure not in figures:
                    if run_name:
                        checks += 1
                        failed += 1
                        print(f"FAIL {name}: FIGURE {figure} was not printed")
                    continue
                seen = True
                checks += 1
                measured = figures[figure]
                if (kind == "min" and measured < value) or (kind == "max" and measured > value):
                    failed += 1
                    print(f"FAIL {name}: FIGURE {figure} {measured:g} is {'below' if kind == 'min' else 'above'} "
                          f"the bound {value:g}")
                else:
                    print(f"pass {name}: FIGURE {figure} {measured:g} within the bound {value:g}")
            if not run_name and not seen:
                checks += 1
                failed += 1
                print(f"FAIL no run printed FIGURE {figure}")

    print(f"{len(args.runs)} runs at {args.period_ns} ns in {time.time() - started:.0f} s, logs in {args.work}")
    print(f"checks: {checks - failed} passed, {failed} failed")
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
