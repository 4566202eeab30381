#!/usr/bin/env python3
"""Plant mutants in the lines that an ECO's RTL patch adds or changes, and run the patched bench on each."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

BUILD_TIMEOUT = 900
RUN_TIMEOUT = 60
REPORT_PREFIX = "- "

# name, file, text, replacement, runs in the order tried; a mutant of several texts gives tuples of both
MUTANTS = [
    ("config_lost_reset", "dlm_config.v",
     "conjugate_q <= 1'b0;", "",
     ("conjugate", "resets")),
    ("config_bit_4", "dlm_config.v",
     "conjugate_q <= config_data[5];", "conjugate_q <= config_data[4];",
     ("conjugate", "sizes")),
    ("writer_carrier_0", "dlm_map_writer.v",
     "open_conjugate    = carrier_conjugate[carrier];", "open_conjugate    = carrier_conjugate[0];",
     ("conjugate",)),
    ("generator_bit_held", "dlm_perm_gen.v",
     "walk_fields <= descriptor[47:14];", "walk_fields <= {1'b0, descriptor[46:14]};",
     ("conjugate",)),
    ("pilot_wrong_bit", "dlm_pilot.v",
     "conjugate <= walk_descriptor[33];", "conjugate <= walk_descriptor[32];",
     ("conjugate",)),
    ("front_stuck", "dlm_ifft_front.v",
     "conjugate <= in_conjugate;", "conjugate <= conjugate;",
     ("conjugate",)),
    ("back_queue_held", "dlm_ifft_back.v",
     "queue_conjugate[write_pointer] <= in_conjugate;", "queue_conjugate[write_pointer] <= 1'b0;",
     ("conjugate",)),
    ("back_write_pointer", "dlm_ifft_back.v",
     "scale_conjugate <= queue_conjugate[read_pointer];", "scale_conjugate <= queue_conjugate[write_pointer];",
     ("conjugate",)),
    ("back_output_held", "dlm_ifft_back.v",
     "out_conjugate <= scale_conjugate;", "out_conjugate <= out_conjugate;",
     ("conjugate",)),
    ("output_unlimited", "dlm_cp_buffer.v",
     "negated = (in_quadrature == 16'h8000) ? 16'h7fff : 16'd0 - in_quadrature;",
     "negated = 16'd0 - in_quadrature;",
     ("conjugate",)),
    ("output_ignored", "dlm_cp_buffer.v",
     "{in_conjugate ? negated : in_quadrature, in_data[15:0]}",
     "{in_quadrature, in_data[15:0]}",
     ("conjugate",)),
    ("output_negates_i", "dlm_cp_buffer.v",
     "{in_conjugate ? negated : in_quadrature, in_data[15:0]}",
     "{in_quadrature, in_conjugate ? 16'd0 - in_data[15:0] : in_data[15:0]}",
     ("conjugate",)),
]

# the same negation written another way: the check must report it as a survivor
NO_OP = [
    ("output_no_op", "dlm_cp_buffer.v",
     "16'h7fff : 16'd0 - in_quadrature;", "16'h7fff : ~in_quadrature + 16'd1;",
     ("conjugate",)),
]

# release 1.3: the abort of a configuration write to an address without a register
ADDRESS_RUNS = ("malformed", "sizes")
ADDRESS_MUTANTS = [
    ("field_shifted", "dlm_axis_rx.v",
     "header_address = main_data_q[23:16];", "header_address = main_data_q[22:15];",
     ADDRESS_RUNS),
    ("offset_6_used", "dlm_axis_rx.v",
     "(header_address[3:0] <= 4'd5)", "(header_address[3:0] <= 4'd6)",
     ADDRESS_RUNS),
    ("offset_5_unused", "dlm_axis_rx.v",
     "(header_address[3:0] <= 4'd5)", "(header_address[3:0] <= 4'd4)",
     ADDRESS_RUNS),
    ("bit_5_ignored", "dlm_axis_rx.v",
     "(header_address[7:5] == 3'd0)", "(header_address[7:6] == 2'd0)",
     ADDRESS_RUNS),
    ("carrier_1_unused", "dlm_axis_rx.v",
     "(header_address[7:5] == 3'd0)", "(header_address[7:4] == 4'd0)",
     ADDRESS_RUNS),
    ("global_pair_wide", "dlm_axis_rx.v",
     "(header_address[7:1] == 7'h10)", "(header_address[7:2] == 6'h08)",
     ADDRESS_RUNS),
    ("global_pair_unused", "dlm_axis_rx.v",
     " | (header_address[7:1] == 7'h10);", ";",
     ADDRESS_RUNS),
    ("used_inverted", "dlm_axis_rx.v",
     "config_start & ~address_used;", "config_start & address_used;",
     ADDRESS_RUNS),
    ("every_write", "dlm_axis_rx.v",
     "config_start & ~address_used;", "config_start;",
     ADDRESS_RUNS),
    ("any_header", "dlm_axis_rx.v",
     "config_start & ~address_used;", "header_beat & ~address_used;",
     ADDRESS_RUNS),
    ("pulse_late", "dlm_axis_rx.v",
     ("header_address = main_data_q[23:16];", "config_start & ~address_used;"),
     ("header_address = out_data_q[23:16];", "config_q & ~address_used;"),
     ADDRESS_RUNS),
    ("event_dropped", "dlm_axis_rx.v",
     "table_cut | config_unused;", "table_cut;",
     ADDRESS_RUNS),
    ("cut_dropped", "dlm_axis_rx.v",
     "data_abort | table_cut | config_unused;", "data_abort | config_unused;",
     ADDRESS_RUNS),
]

ADDRESS_NO_OP = [
    ("range_no_op", "dlm_axis_rx.v",
     "(header_address[3:0] <= 4'd5)", "(header_address[3:0] < 4'd6)",
     ("malformed",)),
]

# release 2.1: the macro clock gates, whose open gate changes no port value, so the macro clock checker is
# bound into the bench to catch a gate that opens in the wrong cycles. The delay lines of the 64-word
# register files read and write in the same cycles, so the mutants that tell a read from a write go in the
# 128-word file, whose banks see a read without a write at each bank boundary.
POWER_RUNS = ("gating", "sizes")
POWER_MUTANTS = [
    ("ram_gate_open", "dlm_sram_256x128.v",
     ".enable      (enable),", ".enable      (1'b1),",
     POWER_RUNS),
    ("ram_gate_shut", "dlm_sram_256x32.v",
     ".enable      (enable),", ".enable      (1'b0),",
     POWER_RUNS),
    ("ram_gate_on_write", "dlm_sram_256x128.v",
     ".enable      (enable),", ".enable      (write),",
     POWER_RUNS),
    ("ram_test_open", "dlm_sram_256x32.v",
     ".test_enable (test_mode),", ".test_enable (1'b1),",
     POWER_RUNS),
    ("ram_clock_ungated", "dlm_sram_256x128.v",
     ".clk     (macro_clock),", ".clk     (clock),",
     POWER_RUNS),
    ("regfile_gate_open", "dlm_rf_64x64.v",
     ".enable      (read | write),", ".enable      (1'b1),",
     POWER_RUNS),
    ("regfile_gate_shut", "dlm_rf_128x64.v",
     ".enable      (read | write),", ".enable      (1'b0),",
     POWER_RUNS),
    ("regfile_write_only", "dlm_rf_128x64.v",
     ".enable      (read | write),", ".enable      (write),",
     POWER_RUNS),
    ("regfile_read_only", "dlm_rf_128x64.v",
     ".enable      (read | write),", ".enable      (read),",
     POWER_RUNS),
    ("regfile_both", "dlm_rf_128x64.v",
     ".enable      (read | write),", ".enable      (read & write),",
     POWER_RUNS),
    ("regfile_test_open", "dlm_rf_128x64.v",
     ".test_enable (test_mode),", ".test_enable (1'b1),",
     POWER_RUNS),
    ("regfile_write_ungated", "dlm_rf_64x64.v",
     ".wclk      (macro_clock),", ".wclk      (clock),",
     POWER_RUNS),
    ("regfile_read_ungated", "dlm_rf_128x64.v",
     ".rclk      (macro_clock),", ".rclk      (clock),",
     POWER_RUNS),
    ("front_mode_high", "dlm_ifft_front.v",
     ".test_mode  (test_mode),", ".test_mode  (1'b1),",
     POWER_RUNS),
    ("back_mode_high", "dlm_ifft_back.v",
     ".test_mode     (test_mode),", ".test_mode     (1'b1),",
     POWER_RUNS),
    ("top_mode_high", "salamis_dlm.v",
     ".test_mode          (test_mode),", ".test_mode          (1'b1),",
     POWER_RUNS),
]

POWER_NO_OP = [
    ("enable_no_op", "dlm_rf_64x64.v",
     ".enable      (read | write),", ".enable      (write | read),",
     ("gating",)),
]

SETS = {
    "conjugate": (MUTANTS, NO_OP),
    "address": (ADDRESS_MUTANTS, ADDRESS_NO_OP),
    "power": (POWER_MUTANTS, POWER_NO_OP),
}

# The copy of release 2.1 is the grade's, whose bench reads its cases below the copy's own root and runs at
# the grade's period, which must be given. Its runs must show the checker's report with every clock pin of
# the 20 macros.
PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = {
    "power": {"sources": (os.path.join(PROJECT_ROOT, "eco", "power", "macro_clock_check.sv"),),
              "period_ns": None, "in_source": True, "report": "- macro clock check: 29 clock pins,"},
}
DEFAULT_BENCH = {"sources": (), "period_ns": "1", "in_source": False, "report": None}


class CheckError(Exception):
    pass


def added_lines(patch_path):
    """Lines that the patch adds or changes, by file name."""
    added = {}
    current = None
    with open(patch_path) as handle:
        for line in handle:
            if line.startswith("+++ "):
                current = os.path.basename(line[4:].split()[0])
                added.setdefault(current, set())
            elif line.startswith("+") and current is not None:
                added[current].add(line[1:].rstrip())
    return added


def mutate(text, file_name, old, new, added):
    pairs = zip(old, new) if isinstance(old, tuple) else [(old, new)]
    for before, after in pairs:
        count = text.count(before)
        if count != 1:
            raise CheckError(f"{file_name}: '{before}' matches {count} times, not once")
        start = text.index(before)
        first = text.rfind("\n", 0, start) + 1
        last = text.find("\n", start + len(before))
        last = len(text) if last < 0 else last
        for line in text[first:last].split("\n"):
            if line.rstrip() not in added.get(file_name, ()):
                raise CheckError(f"{file_name}: '{line.strip()}' is not a line that the patch adds or changes")
        text = text.replace(before, after)
    return text


def build(work, rtl_dir, args):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.build_threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "-I" + os.path.join(args.source, "tb"), "--top-module", "salamis_dlm_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench"]
    command += args.models
    command += sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".v"))
    command += args.bench["sources"]
    command.append(os.path.join(args.source, "tb", "salamis_dlm_tb.sv"))
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0 and os.path.exists(os.path.join(work, "obj", "bench"))


def run(work, name, args):
    """Run the bench once; returns None on a pass, else the reason it failed."""
    # The bench runs in the caller's folder, which must be the project root, because the patched bench
    # reads its cases by a path from there, unless the set's copy holds them itself.
    log_path = os.path.join(work, name + ".log")
    binary = os.path.join(work, "obj", "bench")
    folder = None
    if args.bench["in_source"]:
        binary = os.path.abspath(binary)
        folder = args.source
    command = [binary, "+test=" + name, "+period_ns=" + args.bench["period_ns"]]
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired as hang:
        with open(log_path, "wb") as log:
            log.write(hang.stdout or b"")
        return f"no end after {RUN_TIMEOUT} s"
    output = result.stdout.decode(errors="replace")
    with open(log_path, "w") as log:
        log.write(output)
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith(REPORT_PREFIX)]
    for line in lines:
        if line.startswith("ERROR") or line.startswith("%Error"):
            return line.split(": got")[0]
    for line in lines:
        if line.startswith("BENCH FAIL"):
            return line
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    report = args.bench["report"]
    if report and not any(line.startswith(report) for line in output.splitlines()):
        return f"no line '{report}'"
    return None


def check(name, replacements, runs, args):
    """Build one copy of the patched RTL and try its runs in turn until one fails."""
    work = os.path.join(args.work, name)
    rtl_dir = os.path.join(work, "rtl")
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(args.source, "rtl"), rtl_dir)
    for file_name, text in replacements.items():
        with open(os.path.join(rtl_dir, file_name), "w") as handle:
            handle.write(text)
    if not build(work, rtl_dir, args):
        return {"built": False, "log": os.path.join(work, "build.log")}
    failures = []
    for run_name in runs:
        reason = run(work, run_name, args)
        if reason is not None:
            failures.append((run_name, reason))
            if name != "unmutated":
                break
    return {"built": True, "failures": failures}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy, with rtl/, tb/ and tests/cases/")
    parser.add_argument("--patch", required=True, help="the RTL patch whose added lines may be mutated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the bench")
    parser.add_argument("--no-op", action="store_true", help="plant only a rewrite that changes nothing")
    parser.add_argument("--set", choices=sorted(SETS), default="conjugate",
                        help="the mutants of release 1.1 (conjugate), 1.3 (address) or 2.1 (power)")
    parser.add_argument("--period-ns", help="core_clk period of the runs, for a set of a speed grade")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--build-threads", type=int, default=2)
    args = parser.parse_args()

    started = time.time()
    args.bench = dict(BENCH.get(args.set, DEFAULT_BENCH))
    mutants = SETS[args.set][1] if args.no_op else SETS[args.set][0]
    try:
        if args.period_ns:
            if not args.period_ns.replace(".", "", 1).isdigit():
                raise CheckError(f"'{args.period_ns}' is not a period in ns")
            args.bench["period_ns"] = args.period_ns
        if args.bench["period_ns"] is None:
            raise CheckError(f"the set {args.set} needs the core_clk period (--period-ns)")
        if shutil.which("verilator") is None:
            raise CheckError("verilator is not on the path")
        for path in [args.patch, os.path.join(args.source, "tb", "salamis_dlm_tb.sv")] + args.models + \
                list(args.bench["sources"]):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        added = added_lines(args.patch)
        rtl_dir = os.path.join(args.source, "rtl")
        planted = {}
        for name, file_name, old, new, runs in mutants:
            with open(os.path.join(rtl_dir, file_name)) as handle:
                planted[name] = ({file_name: mutate(handle.read(), file_name, old, new, added)}, runs)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    all_runs = []
    for _, _, _, _, runs in mutants:
        all_runs += [name for name in runs if name not in all_runs]
    planted["unmutated"] = ({}, tuple(all_runs))

    os.makedirs(args.work, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(check, name, replacements, runs, args)
                   for name, (replacements, runs) in planted.items()}
        results = {name: future.result() for name, future in futures.items()}

    # the unmutated copy first: mutants are judged only against a bench that passes
    baseline = results.pop("unmutated")
    if not baseline["built"]:
        print(f"ERROR the unmutated copy does not build, see {baseline['log']}")
        return 2
    if baseline["failures"]:
        for run_name, reason in baseline["failures"]:
            print(f"ERROR the unmutated copy fails run {run_name}: {reason}")
        return 2
    print(f"unmutated copy passes {', '.join(all_runs)}")

    survivors = 0
    broken = 0
    width = max(len(name) for name in results)
    for name, _, _, _, runs in mutants:
        result = results[name]
        if not result["built"]:
            broken += 1
            print(f"{name:<{width}}  not built  see {result['log']}")
        elif result["failures"]:
            run_name, reason = result["failures"][0]
            print(f"{name:<{width}}  caught     {run_name:<9}  {reason[:100]}")
        else:
            survivors += 1
            print(f"{name:<{width}}  survived   {', '.join(runs)} pass")
    caught = len(mutants) - survivors - broken
    print(f"{caught} of {len(mutants)} mutants caught, {survivors} survived, {broken} not built, "
          f"in {time.time() - started:.0f} s")
    if broken:
        return 2
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
