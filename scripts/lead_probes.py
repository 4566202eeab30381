#!/usr/bin/env python3
"""Probe the START_LEAD window: for each row, one lead must pass and the next must drop a symbol."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_runs  # noqa: E402

DROP_MESSAGE = "status_event[2]: a symbol was dropped"
GENERATOR_TIMEOUT = 600


class ProbeError(Exception):
    pass


def probe_row(text):
    """N:DFE_PS:PASS:DROP[:FIRST_N], DROP none for a row without a drop"""
    fields = text.split(":")
    try:
        if len(fields) not in (4, 5):
            raise ValueError
        size, dfe_ps, passing = int(fields[0]), int(fields[1]), int(fields[2])
        drop = None if fields[3] == "none" else int(fields[3])
        first = int(fields[4]) if len(fields) == 5 else None
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not N:DFE_PS:PASS:DROP[:FIRST_N]")
    return size, dfe_ps, passing, drop, first


def row_label(row):
    size, dfe_ps, _, _, first = row
    label = f"{size} points, dfe_clk {dfe_ps} ps"
    return label + (f", after {first}-point symbols" if first else "")


def case_name(row, lead):
    size, dfe_ps, _, _, first = row
    return f"lead_probes/n{size}_dfe{dfe_ps}" + (f"_after{first}" if first else "") + f"_r{lead}"


def generate(args, row, lead):
    """Write one probe case with the copy's generator into the folder that the bench reads."""
    size, dfe_ps, _, _, first = row
    command = [sys.executable, os.path.join(args.source, "model", "gen_cases.py"),
               "--out", os.path.join(args.root, args.cases), "--core-period-ps", str(args.core_ps),
               "--lead-probe", case_name(row, lead), str(size), str(lead), "--dfe-ps", str(dfe_ps)]
    if first:
        command += ["--first-size", str(first)]
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment,
                                timeout=GENERATOR_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ProbeError(f"the generator did not end in {GENERATOR_TIMEOUT} s for {case_name(row, lead)}")
    if result.returncode != 0:
        output = result.stdout.decode(errors="replace").strip().splitlines()
        raise ProbeError(f"the generator failed for {case_name(row, lead)}: {output[-1] if output else ''}")


def judge(args, name):
    """Run one probe; returns its verdict (pass, drop, fail or broken) and a detail."""
    reason, figures, _ = bench_runs.run(args.bench, name, args)
    if reason is None:
        rate = figures.get("output_msps")
        return "pass", f"({rate:g} Msps)" if rate is not None else ""
    log_path = os.path.join(args.work, name.replace("/", "_") + ".log")
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.strip() and not line.startswith(bench_runs.REPORT_PREFIX)]
    errors = [line for line in lines if line.startswith("ERROR")]
    if not any(line.startswith("BENCH FAIL") for line in lines):
        return "broken", reason
    if errors and errors[0].endswith(DROP_MESSAGE):
        return "drop", errors[0].split(":")[0].replace("ERROR ", "")
    return "fail", reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="source copy whose generator, RTL and bench are used")
    parser.add_argument("--root", required=True, help="folder that the bench runs in")
    parser.add_argument("--cases", required=True, help="case folder that the bench reads, relative to the root")
    parser.add_argument("--period-ns", type=bench_runs.period, required=True, help="core_clk period")
    parser.add_argument("--work", required=True, help="folder for the build and the run logs")
    parser.add_argument("--probe", type=probe_row, action="append", required=True,
                        metavar="N:DFE_PS:PASS:DROP[:FIRST_N]")
    parser.add_argument("--bench", help="a built bench; without it the bench is built from the copy")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models, to build the bench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=bench_runs.RUN_TIMEOUT, help="seconds for one run")
    args = parser.parse_args()
    args.core_ps = round(float(args.period_ns) * 1000)

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    runs = []
    for row in args.probe:
        runs.append((row, row[2], False))
        if row[3] is not None:
            runs.append((row, row[3], True))

    # cases, then the bench from the copy
    try:
        for folder in (args.source, args.root, os.path.join(args.root, args.cases)):
            if not os.path.isdir(folder):
                raise ProbeError(f"{folder} is not a folder")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for future in [pool.submit(generate, args, row, lead) for row, lead, _ in runs]:
                future.result()
        if args.bench:
            args.bench = os.path.abspath(args.bench)
            if not os.access(args.bench, os.X_OK):
                raise ProbeError(f"{args.bench} is not an executable bench")
        elif args.models:
            args.bench = bench_runs.build(argparse.Namespace(root=args.source, models=args.models, work=args.work,
                                                             build_threads=args.build_threads))
        else:
            raise ProbeError("give a built bench (--bench) or the models to build one (--models)")
    except (ProbeError, bench_runs.RunError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(judge, args, case_name(row, lead)) for row, lead, _ in runs]
            verdicts = [future.result() for future in futures]
    except OSError as error:
        print(f"ERROR a run could not start: {error}")
        return 2

    failed = 0
    broken = 0
    for (row, lead, expect_drop), (verdict, detail) in zip(runs, verdicts):
        label = row_label(row)
        if verdict == "broken":
            broken += 1
            print(f"ERROR {label}: {lead} did not end: {detail}")
        elif verdict == ("drop" if expect_drop else "pass"):
            print(f"ok    {label}: {lead} {'drops a symbol ' if expect_drop else 'passes '}{detail}".rstrip())
        elif expect_drop:
            failed += 1
            print(f"FAIL  {label}: {lead} should drop a symbol and "
                  + ("passed" if verdict == "pass" else f"failed otherwise: {detail}"))
        else:
            failed += 1
            print(f"FAIL  {label}: {lead} should pass and "
                  + (f"dropped a symbol {detail}" if verdict == "drop" else f"failed: {detail}"))

    print(f"{len(runs)} probes of {len(args.probe)} rows at {args.period_ns} ns in {time.time() - started:.0f} s, "
          f"logs in {args.work}")
    print(f"probes: {len(runs) - failed - broken} as expected, {failed} not, {broken} without a verdict")
    if broken:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
