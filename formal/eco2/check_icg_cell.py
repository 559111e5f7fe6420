#!/usr/bin/env python3
# ===========================================================================
# check_icg_cell.py  Clock gate model against the kit's Liberty function
# ===========================================================================
"""check_icg_cell.py --lib LIB... --model MODEL.sv --work DIR [--expect-fail]

Reads the statetable and the output function of the clock gate cell from
every Liberty file given, which must all agree, writes them out as a
reference module and proves with SymbiYosys that the behavioural model
gives the same gated clock for every sequence of its inputs, once the
clock has been low. A table or function that this script can't read stops
it. With --expect-fail it exits 0 only when the proof finds a
counterexample, to show that the check catches a wrong model."""

import argparse
import gzip
import re
import subprocess
import sys
import time
from pathlib import Path

CELL = "ICGx8DC_ASAP7_75t_R"
CLOCK, OUTPUT = "CLK", "GCLK"
LIBERTY_OPERATORS = {"&": "&", "*": "&", "|": "|", "+": "|", "!": "!", "(": "(", ")": ")"}


class LibertyError(Exception):
    pass


def cell_group(text, cell):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise LibertyError(f"no cell {cell}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    raise LibertyError(f"cell {cell} is not closed")


def pin_group(cell_text, pin):
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), cell_text)
    if not match:
        raise LibertyError(f"no pin {pin}")
    depth = 0
    for position in range(match.end() - 1, len(cell_text)):
        if cell_text[position] == "{":
            depth += 1
        elif cell_text[position] == "}":
            depth -= 1
            if depth == 0:
                return cell_text[match.end():position]
    raise LibertyError(f"pin {pin} is not closed")


def read_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    body = cell_group(text, cell)

    # Statetable: one internal node from the inputs
    match = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{\s*table\s*:\s*"([^"]*)"\s*;?\s*\}', body)
    if not match:
        raise LibertyError("no statetable")
    inputs = match.group(1).split()
    nodes = match.group(2).split()
    if len(nodes) != 1:
        raise LibertyError(f"statetable has {len(nodes)} internal nodes")
    rows = []
    for row in match.group(3).split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise LibertyError(f"statetable row not read: '{row.strip()}'")
        values, current, following = fields[0], fields[1][0], fields[2][0]
        if any(value not in ("L", "H", "-") for value in values) or current != "-" \
                or following not in ("L", "H", "N"):
            raise LibertyError(f"statetable row uses a value this check does not model: '{row.strip()}'")
        rows.append((tuple(values), following))

    # Output function of the internal node and the inputs
    output = pin_group(body, OUTPUT)
    match = re.search(r'\b(?:state_)?function\s*:\s*"([^"]*)"', output)
    if not match:
        raise LibertyError(f"no function on {OUTPUT}")
    function = match.group(1)

    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    return {"inputs": inputs, "node": nodes[0], "rows": rows, "function": function,
            "kind": kind.group(1) if kind else None}


def function_to_sv(function, names):
    tokens = re.findall(r"[A-Za-z_]\w*|\S", function)
    out = []
    previous_operand = False
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise LibertyError(f"function names unknown pin {token}")
            if previous_operand:
                raise LibertyError(f"function uses juxtaposition: '{function}'")
            out.append(token)
            previous_operand = True
        elif token in LIBERTY_OPERATORS:
            out.append(LIBERTY_OPERATORS[token])
            previous_operand = token == ")"
        else:
            raise LibertyError(f"function operator '{token}' not read: '{function}'")
    return " ".join(out)


def check_table(cell):
    """Every input value is covered, and no two rows disagree."""
    count = len(cell["inputs"])
    for code in range(2 ** count):
        values = ["H" if code >> (count - 1 - index) & 1 else "L" for index in range(count)]
        results = {following for row, following in cell["rows"]
                   if all(entry in ("-", value) for entry, value in zip(row, values))}
        if len(results) != 1:
            raise LibertyError(f"statetable gives {sorted(results) or 'nothing'} for {' '.join(values)}")


def reference_module(cell):
    lines = ["module liberty_icg (", ]
    lines += [f"  input  logic {name}," for name in cell["inputs"]]
    lines += [f"  output logic {OUTPUT}", ");", "", f"  logic {cell['node']};", "", "  always_latch begin"]
    for row, following in cell["rows"]:
        if following == "N":
            continue
        terms = [f"{name} == 1'b{1 if value == 'H' else 0}"
                 for name, value in zip(cell["inputs"], row) if value != "-"]
        condition = " && ".join(terms) if terms else "1'b1"
        lines.append(f"    if ({condition}) {cell['node']} <= 1'b{1 if following == 'H' else 0};")
    lines += ["  end", "",
              f"  assign {OUTPUT} = {function_to_sv(cell['function'], cell['inputs'] + [cell['node']])};",
              "", "endmodule", ""]
    return "\n".join(lines)


def harness_module(cell):
    ports = ", ".join(f".{name}({name})" for name in cell["inputs"])
    inputs = "\n".join(f"  input logic {name}{',' if index < len(cell['inputs']) - 1 else ''}"
                       for index, name in enumerate(cell["inputs"]))
    return f"""module icg_cell_equiv (
{inputs}
);

  logic model_output;
  logic liberty_output;

  {CELL} u_model ({ports}, .{OUTPUT}(model_output));
  liberty_icg u_liberty ({ports}, .{OUTPUT}(liberty_output));

  // Both latches hold an unknown value until the clock first falls
  logic opened = 1'b0;

  always_ff @(negedge {CLOCK}) opened <= 1'b1;

  always_comb begin
    if (opened || !{CLOCK}) begin
      assert (model_output == liberty_output);
    end
    cover (opened && {CLOCK} && model_output);
    cover (opened && {CLOCK} && !model_output);
  end

endmodule
"""


SBY = """[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth 6
multiclock on
timeout {seconds}

[engines]
smtbmc yices

[script]
read_slang --top icg_cell_equiv model.sv liberty_icg.sv icg_cell_equiv.sv
prep -top icg_cell_equiv

[files]
model.sv
liberty_icg.sv
icg_cell_equiv.sv
"""


def run_task(work, task, seconds):
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "icg_cell.sby", task], cwd=work, capture_output=True, text=True,
                                timeout=seconds + 60)
        log = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        log, code = "time-out\n", None
    (work / f"{task}.log").write_text(log)
    status_file = work / f"icg_cell_{task}" / "status"
    verdict = status_file.read_text().split()[0] if status_file.exists() and status_file.read_text().split() else "NONE"
    if code is None:
        verdict = "TIMEOUT"
    return verdict, code, log, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("--expect-fail", action="store_true")
    options = parser.parse_args()

    cells = {}
    for path in options.lib:
        try:
            cells[path] = read_cell(path, CELL)
            check_table(cells[path])
        except (LibertyError, OSError) as error:
            print(f"icg cell: FAIL, {path}: {error}")
            return 1
    first = next(iter(cells.values()))
    for path, cell in cells.items():
        if (cell["inputs"], cell["rows"], cell["function"]) != (first["inputs"], first["rows"], first["function"]):
            print(f"icg cell: FAIL, {path} gives another function than {options.lib[0]}")
            return 1
    table = ", ".join(" ".join(row) + " : " + following for row, following in first["rows"])
    print(f"icg cell: {CELL} ({first['kind']}) in {len(cells)} Liberty files: "
          f"{first['node']} from ({' '.join(first['inputs'])}) by {table}; {OUTPUT} = {first['function']}")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("icg_cell_*"):
        subprocess.run(["rm", "-rf", str(old)], check=True)
    (work / "model.sv").write_text(Path(options.model).read_text())
    (work / "liberty_icg.sv").write_text(reference_module(first))
    (work / "icg_cell_equiv.sv").write_text(harness_module(first))
    (work / "icg_cell.sby").write_text(SBY.format(seconds=options.seconds))

    verdict, code, log, seconds = run_task(work, "prove", options.seconds)
    failed = re.search(r"failed assertion .* at icg_cell_equiv\.sv:(\d+)\.\S* step (\d+)", log)
    if options.expect_fail:
        if verdict == "FAIL" and failed:
            line = (work / "icg_cell_equiv.sv").read_text().splitlines()[int(failed.group(1)) - 1].strip()
            print(f"icg cell: {options.model} fails as expected in {seconds:.0f} s, step {failed.group(2)}: {line}")
            return 0
        print(f"icg cell: {options.model} gave {verdict} (exit {code}) without a failed assertion, "
              f"log {work / 'prove.log'}")
        return 1
    if code != 0 or verdict != "PASS" or "successful proof by k-induction" not in log:
        print(f"icg cell: FAIL, proof {verdict} (exit {code}), log {work / 'prove.log'}")
        return 1
    prove_seconds = seconds

    verdict, code, log, seconds = run_task(work, "cover", options.seconds)
    reached = len(re.findall(r"reached cover statement", log))
    if code != 0 or verdict != "PASS" or reached != 2:
        print(f"icg cell: FAIL, cover {verdict} with {reached} of 2 reached, log {work / 'cover.log'}")
        return 1
    print(f"icg cell: PASS, {options.model} equals the Liberty function by k-induction in {prove_seconds:.0f} s,"
          f" both covers reached in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
