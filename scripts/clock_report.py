#!/usr/bin/env python3
"""Clock insertion and skew by region, and the enable timing of the clock gates, on a routed layout."""

import argparse
import csv
import os
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = {"func": ("constraints/salamis_dlm.sdc", ["core_clk", "dfe_clk"]),
         "shift": ("constraints/salamis_dlm_shift.sdc", ["scan_clk"])}
GATES = ["u_map_gate", "u_ifft_front_gate", "u_ifft_back_gate", "u_output_gate"]
REGIONS = GATES + ["always_on", "dfe"]
KINDS = ["region", "macro", "enable", "gate_enable"]
FIELDS = ["mode", "corner", "kind", "name", "clock", "count", "early_ps", "late_ps", "mean_ps"]

MEASURE_TCL = r"""
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_def $def_file

# the technology LEF gives the cuts no resistance, so they take the kit's figures, in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
# the first session extracts, and every session times from the file, so that all corners see the same wires
if {![file exists $spef_file]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
}
read_spef $spef_file
set_propagated_clock [all_clocks]

# region of a clock pin: the regional gate, branch or root above it, through any other clock gate
proc region_of {iterm gates} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[string match core_clock_branch_always_on* [$net getName]]} { return always_on }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return unknown }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        foreach gate $gates {
            if {$name eq "$gate.u_cell"} { return $gate }
        }
        if {$name eq "u_dfe_clock_mux.u_cell"} { return dfe }
        if {$name eq "u_core_clock_mux.u_cell"} { return core_root }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return unknown }
        set net [$input getNet]
    }
    return unknown
}

sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    set master [[$db_pin getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    set vertex [lindex [$pin vertices] 0]
    set early [::clock_arrival::edges $vertex rise min]
    set late [::clock_arrival::edges $vertex rise max]
    set region [region_of $db_pin $gates]
    dict for {key time} $late {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        set low [expr {[dict exists $early $key] ? [dict get $early $key] : $time}]
        puts [format "SINK\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $kind $region $clock [get_full_name $pin] [expr {$low * 1e12}] [expr {$time * 1e12}]]
    }
}

# enables of the regional gates, then of every other clock gate
foreach gate $gates {
    set pin [get_pins $gate.u_cell/ENA]
    puts [format "ENABLE\t%s\t%s\t%s" $gate [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^(.*)\.u_cell$} $name -> gate] && $gate in $gates} continue
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    puts [format "GATE\t%s\t%s\t%s" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
puts "DONE"
"""


def gate_arcs_unconditional(path, work):
    # The kit conditions the clock gates' CLK to GCLK arcs on ENA or SE, and the timer then passes no edge
    # through a gate whose test enable is held at 1, so every gated register would go untimed in shift mode.
    copy = os.path.join(work, "liberty", os.path.basename(path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(path) as handle:
        text = handle.read()
    condition = 'when : "(ENA) + (!ENA * SE)";'
    if text.count("cell (ICG") and not text.count(condition):
        raise RuntimeError(f"{path}: no conditioned clock gate arc was found")
    with open(copy, "w") as handle:
        handle.write(text.replace(condition, ""))
    return copy


def liberty_files(process, work=None):
    files = []
    for flavour in ["RVT", "LVT", "SLVT"]:
        for group in ["INVBUF_{f}_{p}_nldm_220122.lib.gz", "SIMPLE_{f}_{p}_nldm_211120.lib.gz",
                      "AO_{f}_{p}_nldm_211120.lib.gz", "OA_{f}_{p}_nldm_211120.lib.gz", "SEQ_{f}_{p}_nldm_220123.lib"]:
            files.append(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + group.format(f=flavour, p=process)))
    files += [os.path.join(PLATFORM, "lib", "NLDM", macro + ".lib") for macro in MACROS]
    if work:
        files = [gate_arcs_unconditional(path, work) if "_SEQ_" in path else path for path in files]
    return files


def lef_files():
    lef = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ["R", "L", "SL"]]
    return files + [os.path.join(lef, macro + ".lef") for macro in MACROS]


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def measure_session(def_file, spef_file, mode, corner, work, timeout):
    sdc, clocks = MODES[mode]
    script = os.path.join(work, f"{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(f"set lef_files {tcl_list(lef_files())}\n")
        handle.write(f"set lib_files {tcl_list(liberty_files(CORNERS[corner], work))}\n")
        handle.write(f"set def_file {{{def_file}}}\nset sdc_file {{{sdc}}}\nset spef_file {{{spef_file}}}\n")
        handle.write(f"set platform {{{PLATFORM}}}\nset gates {tcl_list(GATES)}\n")
        handle.write(MEASURE_TCL)
    log = os.path.join(work, f"{mode}_{corner}.log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        raise RuntimeError(f"{mode}/{corner}: the timing session failed (exit {result.returncode}), see {log}")

    rows = []
    gates = []
    sinks = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "SINK":
            _, kind, region, clock, pin, early, late = fields
            if clock not in clocks:
                continue
            sinks.setdefault(("region", region, clock), []).append(float(late))
            if kind == "macro":
                sinks.setdefault(("macro", region, clock), []).append(float(late))
        elif fields[0] in ("ENABLE", "GATE"):
            _, gate, setup, hold = fields
            row = {"mode": mode, "corner": corner, "kind": "enable" if fields[0] == "ENABLE" else "gate_enable",
                   "name": gate, "clock": "core_clk", "count": 1, "early_ps": float(hold), "late_ps": float(setup),
                   "mean_ps": ""}
            (rows if fields[0] == "ENABLE" else gates).append(row)
    if not sinks:
        raise RuntimeError(f"{mode}/{corner}: no clock pin was timed, see {log}")
    rows += sorted(gates, key=lambda row: row["name"])
    for kind in ("region", "macro"):
        for (_, region, clock), lates in sorted(item for item in sinks.items() if item[0][0] == kind):
            rows.append({"mode": mode, "corner": corner, "kind": kind, "name": region, "clock": clock,
                         "count": len(lates), "early_ps": min(lates), "late_ps": max(lates),
                         "mean_ps": sum(lates) / len(lates)})
    return rows


def measure(args):
    os.makedirs(args.work, exist_ok=True)
    spef = os.path.abspath(os.path.join(args.work, "extracted.spef"))
    if os.path.exists(spef):
        os.remove(spef)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            rows += measure_session(os.path.abspath(args.def_file), spef, mode, corner, args.work, args.timeout)
    with open(args.measurements, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)


def read_measurements(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: the header is not {' '.join(FIELDS)}")
        for number, row in enumerate(reader, start=2):
            try:
                row["count"] = int(row["count"])
                row["early_ps"] = float(row["early_ps"])
                row["late_ps"] = float(row["late_ps"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}, line {number}: unreadable figures")
            if row["mode"] not in MODES or row["corner"] not in CORNERS or row["kind"] not in KINDS:
                raise ValueError(f"{path}, line {number}: unknown mode, corner or kind")
            rows.append(row)
    return rows


def judge(rows, insertion_limit, skew_limit):
    failures = []
    lines = []
    macro_lines = []
    for mode in MODES:
        for corner in CORNERS:
            for clock in MODES[mode][1]:
                selected = {kind: [row for row in rows if row["mode"] == mode and row["corner"] == corner
                                   and row["kind"] == kind and row["clock"] == clock] for kind in ("region", "macro")}
                regions = selected["region"]
                if not regions:
                    failures.append(f"{mode}/{corner}/{clock}: no measurement")
                    continue
                names = {row["name"] for row in regions}
                if names - set(REGIONS):
                    failures.append(f"{mode}/{corner}/{clock}: sinks outside every region: {sorted(names - set(REGIONS))}")
                expected = {"core_clk": set(GATES + ["always_on"]), "dfe_clk": {"dfe"}, "scan_clk": set(REGIONS)}[clock]
                if names != expected:
                    failures.append(f"{mode}/{corner}/{clock}: regions {sorted(names)}, expected {sorted(expected)}")
                macros = {row["name"] for row in selected["macro"]}
                if macros - names:
                    failures.append(f"{mode}/{corner}/{clock}: macro pins outside the regions: {sorted(macros - names)}")

                # macro pins are in the region rows as well; they are judged again in case a table disagrees
                timed = regions + selected["macro"]
                insertion = max(row["late_ps"] for row in timed)
                skew = insertion - min(row["early_ps"] for row in timed)
                for row in regions:
                    lines.append(f"{mode:6} {corner:8} {clock:9} {row['name']:18} {row['count']:6d} "
                                 f"{row['early_ps']:8.1f} {row['late_ps']:8.1f} {row['late_ps'] - row['early_ps']:7.1f}")
                lines.append(f"{mode:6} {corner:8} {clock:9} {'all':18} {sum(r['count'] for r in regions):6d} "
                             f"{insertion - skew:8.1f} {insertion:8.1f} {skew:7.1f}")
                for row in selected["macro"]:
                    macro_lines.append(f"{mode:6} {corner:8} {clock:9} {row['name']:18} {row['count']:6d} "
                                       f"{row['early_ps']:8.1f} {row['late_ps']:8.1f} {row['late_ps'] - row['early_ps']:7.1f}")
                if insertion > insertion_limit:
                    failures.append(f"{mode}/{corner}/{clock}: insertion {insertion:.1f} ps over {insertion_limit} ps")
                if skew > skew_limit:
                    failures.append(f"{mode}/{corner}/{clock}: skew {skew:.1f} ps over {skew_limit} ps")

    if macro_lines:
        lines.append("")
        lines.append("macro clock pins by region, counted in the rows above as well (ps)")
        lines.append("mode   corner   clock     region               pins    first     last  spread")
        lines += macro_lines

    lines.append("")
    lines.append("region_enable: setup and hold slack at the gates' enable pins (ps)")
    for corner in ("slow", "fast"):
        enables = [row for row in rows if row["kind"] == "enable" and row["corner"] == corner and row["mode"] == "func"]
        if sorted(row["name"] for row in enables) != sorted(GATES):
            failures.append(f"region_enable/{corner}: {len(enables)} of {len(GATES)} enable paths measured")
        for row in enables:
            lines.append(f"{corner:8} {row['name']:18} setup {row['late_ps']:8.1f} hold {row['early_ps']:8.1f}")
            if row["late_ps"] < 0 or row["early_ps"] < 0:
                failures.append(f"region_enable/{corner}/{row['name']}: slack below 0")

    gates = [row for row in rows if row["kind"] == "gate_enable" and row["mode"] == "func"]
    if gates:
        names = {row["name"] for row in gates}
        width = max(len(name) for name in names)
        lines.append("")
        lines.append("gate_enable: setup and hold slack at the enable pins of the clock gates below the regions (ps)")
        for corner in ("slow", "fast"):
            enables = sorted((row for row in gates if row["corner"] == corner), key=lambda row: row["name"])
            if {row["name"] for row in enables} != names:
                failures.append(f"gate_enable/{corner}: {len(enables)} of {len(names)} clock gates measured")
            for row in enables:
                lines.append(f"{corner:8} {row['name']:{width}} setup {row['late_ps']:8.1f} hold {row['early_ps']:8.1f}")
                if row["late_ps"] < 0 or row["early_ps"] < 0:
                    failures.append(f"gate_enable/{corner}/{row['name']}: slack below 0")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", help="routed DEF to measure")
    parser.add_argument("--measurements", required=True, help="table to write, or to judge alone without --def")
    parser.add_argument("--work", default="build/clock", help="folder for the sessions' scripts and logs")
    parser.add_argument("--insertion", type=float, default=350.0, help="largest insertion delay, ps")
    parser.add_argument("--skew", type=float, default=80.0, help="largest skew of a clock over all its regions, ps")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each timing session")
    args = parser.parse_args()

    try:
        if args.def_file:
            if not os.path.exists(args.def_file):
                raise FileNotFoundError(f"no layout at {args.def_file}")
            measure(args)
        rows = read_measurements(args.measurements)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"clock report: FAIL, it could not run: {error}")
        return 1

    lines, failures = judge(rows, args.insertion, args.skew)
    print("latest clock arrival at each register and macro clock pin, late derate included (ps)")
    print("mode   corner   clock     region              sinks    first     last  spread")
    print("\n".join(lines))
    print()
    if failures:
        print("\n".join(failures))
        print(f"clock report: FAIL, {len(failures)} finding(s), limits {args.insertion:g} ps insertion, {args.skew:g} ps skew")
        return 1
    print(f"clock report: PASS, limits {args.insertion:g} ps insertion, {args.skew:g} ps skew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
