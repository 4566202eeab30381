#!/usr/bin/env python3
"""Prove the project's clock gate model equal to the kit's cell, whose function is read from its Liberty statetable."""

import argparse
import collections
import gzip
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys

MITER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_model_miter.sv")
DEPTH = 4
TIMEOUT = 120


class CheckError(Exception):
    pass


# liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """The text between the brace at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise CheckError("a group has no closing brace")


def outer_level(body):
    """The body with every nested group taken out."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def read_cell(path, name):
    text = read_text(path)
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
    if not match:
        raise CheckError(f"{os.path.basename(path)} has no cell {name}")
    body = group_body(text, match.end())

    pins = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
        attributes = outer_level(group_body(body, pin.end()))
        direction = re.search(r"\bdirection\s*:\s*(\w+)", attributes)
        function = re.search(r'\b(state_function|function)\s*:\s*"([^"]*)"', attributes)
        pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(2) if function else None)

    tables = list(re.finditer(r'\bstatetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)', body))
    if len(tables) != 1:
        raise CheckError(f"the cell has {len(tables)} statetables, where the check takes one")
    table_body = group_body(body, tables[0].end())
    rows = re.search(r'\btable\s*:\s*"([^"]*)"', table_body.replace("\\\n", " "))
    if not rows:
        raise CheckError("the statetable has no table")
    inputs = tables[0].group(1).split()
    states = tables[0].group(2).split()
    if len(states) != 1:
        raise CheckError(f"the statetable has {len(states)} internal nodes, where the check takes one")
    return pins, inputs, states[0], parse_rows(rows.group(1), len(inputs))


def parse_rows(text, width):
    rows = []
    for row in text.replace("\\", " ").split(","):
        fields = row.split(":")
        if len(fields) != 3:
            raise CheckError(f"unparsed statetable row '{row.strip()}'")
        inputs, current, following = (field.split() for field in fields)
        if len(inputs) != width or len(current) != 1 or len(following) != 1:
            raise CheckError(f"statetable row '{row.strip()}' has the wrong number of values")
        unknown = [value for value in inputs + current if value not in ("L", "H", "-")]
        if unknown or following[0] not in ("L", "H", "N"):
            raise CheckError(f"statetable row '{row.strip()}' holds values other than L, H, - and N")
        rows.append((inputs + current, following[0]))
    return rows


def matches(pattern, values):
    return all(want == "-" or (want == "H") == value for want, value in zip(pattern, values))


def check_coverage(rows, width):
    """Every input and state combination must meet rows that agree on one next value."""
    for values in itertools.product((False, True), repeat=width + 1):
        found = {following for pattern, following in rows if matches(pattern, values)}
        found = {("H" if values[-1] else "L") if value == "N" else value for value in found}
        if len(found) != 1:
            shown = " ".join("H" if value else "L" for value in values)
            state = "no row" if not found else "rows that disagree"
            raise CheckError(f"the statetable has {state} for {shown}")


# liberty boolean expressions, into verilog

def expression_to_verilog(text, names):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "~" + unary()
        operand = primary()
        while peek() == "'":
            take()
            operand = "~" + operand
        return operand

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        if token in names:
            return names[token]
        raise CheckError(f"function '{text}' names '{token}', which is no pin of the cell")

    result = either()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return result


def write_kit(path, module, pins, inputs, state, rows):
    outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
    if set(inputs) != {pin for pin, (direction, _) in pins.items() if direction == "input"}:
        raise CheckError("the statetable's inputs are not the cell's input pins")
    if outputs != ["GCLK"]:
        raise CheckError(f"the cell's outputs are {', '.join(outputs)}, where the check takes GCLK alone")
    if not pins["GCLK"][1]:
        raise CheckError("GCLK has no function")
    check_coverage(rows, len(inputs))

    names = {name: name for name in inputs}
    names[state] = "next_state"
    width = len(inputs) + 1
    lines = [f"module {module} ({', '.join(f'input wire {name}' for name in inputs)}, output wire GCLK,",
             "    output wire latch_held);", "",
             "    reg held;", "    reg next_state;", "",
             "    always @* begin",
             "        next_state = held;",
             f"        casez ({{{', '.join(inputs)}, held}})"]
    for pattern, following in rows:
        bits = "".join({"L": "0", "H": "1", "-": "?"}[value] for value in pattern)
        value = {"L": "1'b0", "H": "1'b1", "N": "held"}[following]
        lines.append(f"            {width}'b{bits}: next_state = {value};")
    lines += ["        endcase", "    end", "",
              "    always @($global_clock)", "        held <= next_state;", "",
              "    assign latch_held = held;",
              f"    assign GCLK = {expression_to_verilog(pins['GCLK'][1], names)};", "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# proof

def write_wrappers(path, cells, instances):
    """One top for each cell under each instance name, since the probe takes its region from the name."""
    lines = []
    for cell in cells:
        for instance in instances:
            lines += [f"module {wrapper_name(cell, instance)} (input wire CLK, input wire ENA, input wire SE,",
                      "    output wire GCLK);",
                      f"    {cell} {instance} (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));",
                      "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def wrapper_name(cell, instance):
    return f"gate_model_{cell}_{instance}"


def write_reference(command, top, sources, folder):
    output = os.path.join(folder, "model.v")
    words = shlex.split(command.format(top=top, output=output, sources=" ".join(sources)))
    with open(os.path.join(folder, "reference.log"), "w") as log:
        run = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if run.returncode != 0 or not os.path.isfile(output):
        raise CheckError(f"no reference netlist of the model (exit {run.returncode}, see {folder}/reference.log)")
    return output


def write_job(path, top, netlist, kit, kit_module):
    script = f"""[options]
mode prove
depth {DEPTH}

[engines]
smtbmc yices

[script]
read_verilog -icells {os.path.basename(netlist)}
hierarchy -top {top}
select -assert-count 1 t:$dlatch
async2sync
select -assert-count 1 t:$ff
rename -enumerate -pattern latch_held% t:$ff %x:+[Q] t:$ff %d
cd {top}
rename -output latch_held0 latch_held
cd
read_verilog -formal {os.path.basename(kit)}
read_verilog -formal -DMODEL_CELL={top} -DKIT_CELL={kit_module} {os.path.basename(MITER)}
prep -top gate_model_miter

[files]
{os.path.abspath(netlist)}
{os.path.abspath(kit)}
{MITER}
"""
    with open(path, "w") as handle:
        handle.write(script)


def read_status(folder):
    try:
        with open(os.path.join(folder, "status")) as handle:
            return handle.read().split()[0]
    except (OSError, IndexError):
        return None


def read_trace(path):
    """Values of the miter's own signals at each step of a counterexample."""
    codes = {}
    step_code = None
    steps = []
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[4] == "smt_step":
                step_code = words[3]
            elif words[0] == "$var" and len(scope) == 1:
                codes[words[3]] = words[4]
            elif words[0][0] == "b" and len(words) == 2:
                if words[1] == step_code:
                    steps.append(dict(steps[-1]) if steps else {})
                elif steps and words[1] in codes:
                    steps[-1][codes[words[1]]] = words[0][1:]
    return steps


def describe_difference(folder):
    traces = sorted(name for name in os.listdir(os.path.join(folder, "engine_0")) if name.endswith(".vcd"))
    for trace in traces:
        steps = read_trace(os.path.join(folder, "engine_0", trace))
        for number, values in enumerate(steps):
            if values.get("model_gclk") != values.get("kit_gclk"):
                inputs = ", ".join("".join(step.get(name, "?") for name in ("CLK", "ENA", "SE"))
                                   for step in steps[:number + 1])
                return (f"after CLK ENA SE = {inputs}: the model gives {values.get('model_gclk')}"
                        f" and the kit {values.get('kit_gclk')}")
    return "(no trace was written)"


def explain_error(log):
    latches = re.search(r"selection contains (\d+) elements instead of the asserted 1: t:\$dlatch", log)
    if latches:
        return f"the model holds {latches.group(1)} latches, where the proof pairs exactly one with the kit's node"
    errors = re.findall(r"ERROR: (.*)", log)
    return errors[0].strip() if errors else "no error line"


def prove(cell, instance, netlist, kit, kit_module, folder):
    job = os.path.join(folder, "proof.sby")
    write_job(job, wrapper_name(cell, instance), netlist, kit, kit_module)
    shutil.rmtree(os.path.join(folder, "proof"), ignore_errors=True)
    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return 2, f"no answer in {TIMEOUT} s"
    log = run.stdout + run.stderr
    with open(os.path.join(folder, "proof.log"), "w") as handle:
        handle.write(log)

    status = read_status(os.path.join(folder, "proof"))
    if status == "PASS" and run.returncode == 0:
        return 0, "GCLK equal to the kit's cell for every input sequence from every start value of the latch"
    if status == "FAIL":
        return 1, f"GCLK differs from the kit's cell {describe_difference(os.path.join(folder, 'proof'))}"
    return 2, f"the prover ended with {status or 'no status'} (exit {run.returncode}): {explain_error(log)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the clock gate model's source, read as it is")
    parser.add_argument("--cell", action="append", required=True, metavar="CELL=LIBERTY",
                        help="a cell of the model and the kit's Liberty file that holds it")
    parser.add_argument("--instance", action="append", required=True,
                        help="an instance name to elaborate each cell under")
    parser.add_argument("--reference", required=True,
                        help="command that writes a flat reference netlist, with {top}, {output} and {sources}")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    cells = [entry.partition("=") for entry in arguments.cell]
    wrappers = os.path.join(arguments.work, "wrappers.v")
    write_wrappers(wrappers, [cell for cell, _, _ in cells], arguments.instance)

    results = collections.Counter()
    for cell, _, liberty in cells:
        kit_module = f"kit_{cell}"
        kit = os.path.join(arguments.work, f"{kit_module}.v")
        try:
            write_kit(kit, kit_module, *read_cell(liberty, cell))
            print(f"kit: {cell} from {os.path.basename(liberty)}")
        except (CheckError, OSError) as error:
            print(f"UNDECIDED {cell}: {error}")
            results[2] += len(arguments.instance)
            continue
        for instance in arguments.instance:
            folder = os.path.join(arguments.work, cell, instance)
            os.makedirs(folder, exist_ok=True)
            try:
                netlist = write_reference(arguments.reference, wrapper_name(cell, instance),
                                          [arguments.model, wrappers], folder)
                status, text = prove(cell, instance, netlist, kit, kit_module, folder)
            except (CheckError, OSError, subprocess.TimeoutExpired) as error:
                status, text = 2, str(error)
            print(f"{('PASS', 'FAIL', 'UNDECIDED')[status]} {cell} as {instance}: {text}")
            results[status] += 1

    print(f"gate model: {results[0]} proved, {results[1]} differ, {results[2]} undecided")
    return 2 if results[2] else 1 if results[1] else 0


if __name__ == "__main__":
    sys.exit(main())
