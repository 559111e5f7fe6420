#!/usr/bin/env python3
# ===========================================================================
# check_views.py  Hand-off views against the final layout
# ===========================================================================
"""Check the hand-off views of the block against its final layout.

    check_views.py --handoff DIR --def FINAL.def --db FINAL.odb --netlist FINAL.v
                   --spef-slow SPEF --spef-fast SPEF --committed DIR --work DIR
                   --report FILE --router COMMAND [--bad-copy]

Three parts, each at SS and FF and in both modes:
  sdc     the plain SDC, read in a fresh sta session on the final netlist,
          times the same slacks as the committed SDC, whose session log
          (committed_MODE_TAG.log in --committed) wrote it
  model   a wrapper that holds the block as a macro (LEF and Liberty)
          times each interface's worst setup and hold slack within the
          allowed difference of the router's flat timing with the same
          budgets
  pins    every LEF pin has the layer and rectangle of the final DEF's pin
          of that name, and lies clear of the LEF's obstructions
--bad-copy runs the check on copies of the views with one Liberty arc 50 ps
slower and one LEF pin moved, and passes only if it fails on both.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "ss"), ("fast", "ff"))
TOP = "requester_wrapper"

# Both sides of a comparison print three decimals
SDC_TOLERANCE_PS = 0.002

# A slack difference smaller than this is equal, whatever the allowance
PRINT_STEP_PS = 0.001


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def liberty_name(mode, tag):
    return f"requester_{tag}.lib" if mode == "func" else f"requester_{mode}_{tag}.lib"


def read_lef(path):
    """Pin shapes {name: [(layer, rect)]}, their uses and OBS {layer: [rect]}."""
    pins = defaultdict(list)
    uses = {}
    obstructions = defaultdict(list)
    section = None
    pin = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, pin, layer = "pin", words[1], None
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] == "USE":
            uses[pin] = words[1]
        elif section and words[0] == "RECT":
            if len(words) != 6 or words[5] != ";" or layer is None:
                raise CheckError(f"{path} line {number}: unread shape: {line.strip()}")
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == "pin":
                pins[pin].append((layer, rect))
            else:
                obstructions[layer].append(rect)
        elif section and words[0] in ("POLYGON", "PATH", "VIA"):
            raise CheckError(f"{path} line {number}: unread shape: {line.strip()}")
    if not pins:
        raise CheckError(f"{path} holds no pin")
    return pins, uses, obstructions


def read_def_pins(path):
    """Pin shapes {name: [(layer, rect)]} of a DEF, in its database units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    end = text.find("\nEND PINS")
    if not units or not start or end < 0:
        raise CheckError(f"{path}: no UNITS or PINS section")
    if units.group(1) != "1000":
        raise CheckError(f"{path}: {units.group(1)} units a micron, where 1000 were expected")
    pins = {}
    for block in text[start.end():end].split(";"):
        block = block.strip()
        if not block:
            continue
        name = re.match(r"- (\S+) \+ NET", block)
        if not name:
            raise CheckError(f"{path}: unread pin: {block[:80]}")
        shapes = []
        for port in block.split("+ PORT")[1:] if "+ PORT" in block else [block]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                raise CheckError(f"{path}: pin {name.group(1)} has no placed shape")
            if place.group(3) != "N":
                raise CheckError(f"{path}: pin {name.group(1)} is turned {place.group(3)}, which this check can't read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        pins[name.group(1)] = shapes
    if len(pins) != int(start.group(1)):
        raise CheckError(f"{path}: {len(pins)} pins read of {start.group(1)}")
    return pins


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_pins(lef_path, def_path):
    lef_pins, uses, obstructions = read_lef(lef_path)
    def_pins = read_def_pins(def_path)
    faults = []
    for name, shapes in sorted(def_pins.items()):
        if name not in lef_pins:
            faults.append(f"{name}: missing from the LEF")
        elif sorted(lef_pins[name]) != sorted(shapes):
            faults.append(f"{name}: LEF {sorted(lef_pins[name])[:2]} against DEF {sorted(shapes)[:2]}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF, not in the DEF")
    for name, shapes in sorted(lef_pins.items()):
        for layer, rect in shapes:
            if any(overlaps(rect, block) for block in obstructions.get(layer, [])):
                faults.append(f"{name}: shape on {layer} lies under an obstruction")
                break
    top_layers = {layer for name, use in uses.items() if use in ("POWER", "GROUND") for layer, _ in lef_pins[name]}
    for level in range(1, 8):
        if f"M{level}" not in obstructions:
            faults.append(f"no obstruction on M{level}")
    if "M7" not in top_layers:
        faults.append("no supply pin on M7")
    return len(def_pins), faults


# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

def bus_ports(names):
    """{base: (high, low) or None} from pin names such as rq_data[3]."""
    ports = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            high, low = ports.get(base) or (bit, bit)
            ports[base] = (max(high, bit), min(low, bit))
        elif re.fullmatch(r"\w+", name):
            ports[name] = None
        else:
            raise CheckError(f"pin name {name} can't stand in a Verilog port list")
    return ports


def write_wrapper(lef_path, path):
    pins, uses, _ = read_lef(lef_path)
    directions = {}
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"]:
            directions[pin] = words[1].lower()
    signals = [name for name in pins if uses.get(name) not in ("POWER", "GROUND")]
    ports = bus_ports(signals)
    lines = [f"// Generated by scripts/check_views.py from {lef_path}",
             f"module {TOP} ({', '.join(sorted(ports))});"]
    for base, span in sorted(ports.items()):
        member = f"{base}[{span[1]}]" if span else base
        direction = {"input": "input", "output": "output", "inout": "inout"}[directions[member]]
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(ports))
    lines += [f"  requester u_requester (\n    {connections}\n  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def sdc_commands(path):
    """The commands of an SDC, continuation lines joined."""
    commands = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = pending + line
        pending = ""
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append(line.strip())
    if pending:
        raise CheckError(f"{path} ends inside a command")
    return commands


# The plain SDC's commands that name the block's inside are left out at the
# wrapper. Its derates stay: the models' clock-to-output arcs carry none.
INSIDE = re.compile(r"get_pins|get_cells|get_nets|get_lib_cells|^current_design")


def write_wrapper_sdc(plain_path, path):
    kept = [command for command in sdc_commands(plain_path) if not INSIDE.search(command)]
    if not any(command.startswith("set_input_delay") for command in kept):
        raise CheckError(f"{plain_path} has no input delay")
    Path(path).write_text(f"# Generated by scripts/check_views.py from {plain_path}\n" + "\n".join(kept) + "\n")


# ---------------------------------------------------------------------------
# Allowed difference
# ---------------------------------------------------------------------------

# The port drivers give 15 to 20 ps of slew at the pins, which lies in the
# tables' 10 to 20 ps interval.
SLEW_LOW, SLEW_HIGH = 10.0, 20.0

# Clock slew at the macro pin against the flat clock port's net, whose
# wire the model lumps into its pin capacitance
CLOCK_SLEW_SPREAD_PS = 5.0

# The port drive cells' delays as the router's timer and OpenSTA compute them
DRIVER_TIMERS_PS = 1.0


def liberty_tables(path):
    """{pin: {kind: [(axes, rows)]}}, each axis a (variable, points) pair."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        if len(variables) != len(indices):
            raise CheckError(f"{path}: template {name} has {len(variables)} variables and {len(indices)} indices")
        templates[name] = list(zip(variables, indices))
    tables = defaultdict(lambda: defaultdict(list))
    for pin_match in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{', text):
        pin = pin_match.group(1)
        end = text.find('\n    pin("', pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        for timing in body.split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+);", timing)
            kind = kind.group(1) if kind else "combinational"
            for template, values in re.findall(r"\w+\((\w+)\)\s*\{\s*values\(([^;]*)\);", timing):
                if template == "scalar":
                    continue
                if template not in templates:
                    raise CheckError(f"{path}: table of {pin} uses unknown template {template}")
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                tables[pin][kind].append((templates[template], rows))
    if not tables:
        raise CheckError(f"{path}: no timing table read")
    return tables


def interpolation_error(variable, axis, values):
    """Bound h^2/8 |f''| on linear interpolation where the ports operate.

    Slews lie between 10 and 20 ps. The load of an output, 4 fF, lies at or
    below the first point of the capacitance axis, so its first interval is
    taken, with the curvature of the first three points."""
    if "capacitance" in variable:
        spans = [(0, 1)]
    else:
        low = max(index for index, point in enumerate(axis) if point <= SLEW_LOW)
        high = min(index for index, point in enumerate(axis) if point >= SLEW_HIGH)
        spans = [(low, high)]
    worst = 0.0
    for low, high in spans:
        step = axis[high] - axis[low]
        for middle in range(max(low, 1), min(high, len(axis) - 2) + 1):
            left, right = axis[middle] - axis[middle - 1], axis[middle + 1] - axis[middle]
            curvature = 2 * ((values[middle + 1] - values[middle]) / right
                             - (values[middle] - values[middle - 1]) / left) / (left + right)
            worst = max(worst, step * step / 8 * abs(curvature))
    return worst


def table_error(axes, rows):
    if len(axes) == 1:
        return interpolation_error(axes[0][0], axes[0][1], rows[0])
    worst = 0.0
    for row in rows:
        worst = max(worst, interpolation_error(axes[1][0], axes[1][1], row))
    for column in range(len(rows[0])):
        worst = max(worst, interpolation_error(axes[0][0], axes[0][1], [row[column] for row in rows]))
    return worst


def allowances(liberty_path, pins_by_interface):
    """Allowed difference in ps for each (interface, direction, check)."""
    tables = liberty_tables(liberty_path)
    clock_slope = 0.0
    for pin, kinds in tables.items():
        for axes, rows in kinds.get("max_clock_tree_path", []) + kinds.get("min_clock_tree_path", []):
            axis, values = axes[0][1], rows[0]
            for index in range(len(axis) - 1):
                if axis[index] < SLEW_HIGH + CLOCK_SLEW_SPREAD_PS:
                    slope = (values[index + 1] - values[index]) / (axis[index + 1] - axis[index])
                    clock_slope = max(clock_slope, abs(slope))
    latency = clock_slope * CLOCK_SLEW_SPREAD_PS
    allowed = {}
    for key, pins in pins_by_interface.items():
        interface, direction, check = key
        kinds = {("in", "setup"): ["setup_rising", "setup_falling"], ("in", "hold"): ["hold_rising", "hold_falling"]}
        kinds = kinds.get((direction, check), ["rising_edge", "falling_edge"])
        interpolation = 0.0
        for pin in pins:
            for kind in kinds:
                for axes, rows in tables.get(pin, {}).get(kind, []):
                    interpolation = max(interpolation, table_error(axes, rows))
        allowed[key] = (round(interpolation + latency + DRIVER_TIMERS_PS, 2), interpolation, latency)
    return allowed


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

def parse_log(path):
    """{(interface, direction, check): (slack or None, port)} of a session's log."""
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    results = {}
    done = False
    for line in open(path):
        words = line.split()
        if words[:1] != ["VIEWS"]:
            continue
        if words[1:2] == ["error"]:
            raise CheckError(f"{path}: {line.strip()}")
        if words[1:2] == ["slack"] and len(words) == 7:
            results[tuple(words[2:5])] = (None if words[5] == "none" else float(words[5]), words[6])
        elif words[1:2] == ["worst"] and len(words) == 5:
            results[("all", "-", words[2])] = (None if words[3] == "none" else float(words[3]), words[4])
        elif words[1:] == ["done"]:
            done = True
        elif words[1:2] != ["plain"]:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not done:
        raise CheckError(f"{path}: the session did not reach its end")
    if not any(key[0] != "all" for key in results):
        raise CheckError(f"{path}: no slack reported")
    return results


def run_session(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, env=dict(os.environ, **environment),
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"{log}: session ended with status {status}")
    return parse_log(log)


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def pins_of_interfaces(lef_path):
    pins, uses, _ = read_lef(lef_path)
    directions = {}
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"]:
            directions[pin] = {"INPUT": "in", "OUTPUT": "out"}.get(words[1], "inout")
    groups = defaultdict(list)
    patterns = (("rq", r"rq_"), ("rc", r"rc_"), ("s_axil", r"s_axil_"), ("ev", r"ev_"), ("scan", r"scan_(in|out)\["))
    for pin in pins:
        for interface, pattern in patterns:
            if re.match(pattern, pin):
                for check in ("setup", "hold"):
                    groups[(interface, directions[pin], check)].append(pin)
    return groups


def check(options, handoff, work, modes, corners):
    """Rows of the table and the faults found."""
    work.mkdir(parents=True, exist_ok=True)
    lef = handoff / "requester.lef"
    wrapper = work / "wrapper.v"
    write_wrapper(lef, wrapper)
    groups = pins_of_interfaces(lef)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for mode in modes:
            for corner, tag in corners:
                name = f"{mode}_{tag}"
                plain_sdc = handoff / f"requester_{name}.sdc"
                wrapper_sdc = work / f"wrapper_{name}.sdc"
                write_wrapper_sdc(plain_sdc, wrapper_sdc)
                common = {"VIEW_CORNER": corner, "VIEW_MODE": mode}
                spef = options.spef_slow if corner == "slow" else options.spef_fast
                jobs[(name, "plain")] = pool.submit(
                    run_session, f"{options.sta} scripts/views_timing.tcl",
                    dict(common, VIEW_ROLE="plain", VIEW_SDC=str(plain_sdc), VIEW_NETLIST=options.netlist,
                         VIEW_SPEF=spef), work / f"plain_{name}.log")
                jobs[(name, "layout")] = pool.submit(
                    run_session, f"{options.router} scripts/views_timing.tcl",
                    dict(common, VIEW_ROLE="layout", VIEW_SDC=str(plain_sdc), VIEW_DB=options.db, VIEW_SPEF=spef),
                    work / f"layout_{name}.log")
                jobs[(name, "model")] = pool.submit(
                    run_session, f"{options.openroad} scripts/views_timing.tcl",
                    dict(common, VIEW_ROLE="model", VIEW_SDC=str(wrapper_sdc), VIEW_LEF=str(lef),
                         VIEW_LIBERTY=str(handoff / liberty_name(mode, tag)), VIEW_WRAPPER=str(wrapper),
                         VIEW_TOP=TOP), work / f"model_{name}.log")
        results = {key: job.result() for key, job in jobs.items()}

    rows = []
    sdc_rows = []
    faults = []
    for mode in modes:
        for corner, tag in corners:
            name = f"{mode}_{tag}"
            text = (handoff / f"requester_{name}.sdc").read_text()
            for word in ("/opt/signoff", "source", "at_mean_arrival", "reference_pin"):
                if word in text:
                    faults.append(f"sdc {name}: the plain SDC holds '{word}'")
            committed = parse_log(Path(options.committed) / f"committed_{name}.log")
            plain = results[(name, "plain")]
            if set(committed) != set(plain):
                faults.append(f"sdc {name}: the plain SDC times other groups than the committed one")
            for key in sorted(committed):
                first, second = committed[key][0], plain.get(key, (None,))[0]
                same = (first is None and second is None) or (
                    first is not None and second is not None and abs(first - second) <= SDC_TOLERANCE_PS)
                if key[0] == "all":
                    sdc_rows.append((mode, tag.upper(), key[2], first, second, "pass" if same else "FAIL"))
                if not same:
                    faults.append(f"sdc {name} {' '.join(key)}: committed {first}, plain {second}")

            allowed = allowances(handoff / liberty_name(mode, tag), groups)
            layout, model = results[(name, "layout")], results[(name, "model")]
            for key in sorted(key for key in layout if key[0] != "all"):
                if key not in model:
                    faults.append(f"model {name} {' '.join(key)}: no slack in the model's report")
                    continue
                flat, modelled = layout[key][0], model[key][0]
                limit = allowed.get(key, (DRIVER_TIMERS_PS,))[0]
                if flat is None or modelled is None:
                    difference = None
                    verdict = "pass" if flat is None and modelled is None else "FAIL"
                else:
                    difference = modelled - flat
                    verdict = "pass" if abs(difference) <= limit + PRINT_STEP_PS else "FAIL"
                # The sign-off timer reads the flat layout in OpenSTA, so the model may be
                # more pessimistic than that, but no more optimistic than the allowance.
                signoff_flat = plain.get(key, (None,))[0]
                if modelled is not None:
                    if signoff_flat is None:
                        verdict = "FAIL"
                        faults.append(f"model {name} {' '.join(key)}: no flat OpenSTA slack to compare")
                    elif modelled - signoff_flat > limit + PRINT_STEP_PS:
                        verdict = "FAIL"
                        faults.append(f"model {name} {' '.join(key)}: model {modelled} above the flat OpenSTA "
                                      f"slack {signoff_flat} by more than {limit} ps")
                rows.append((key[0], key[1], key[2], tag.upper(), mode, flat, modelled, difference, limit,
                             signoff_flat, verdict))
                if verdict == "FAIL" and difference is not None and abs(difference) > limit + PRINT_STEP_PS:
                    faults.append(f"model {name} {' '.join(key)}: flat {flat}, model {modelled} "
                                  f"(at {model[key][1]}), allowed {limit} ps")
            for key in sorted(key for key in set(model) - set(layout) if key[0] != "all"):
                faults.append(f"model {name} {' '.join(key)}: slack in the model only")

    compared, pin_faults = check_pins(lef, options.def_file)
    faults += [f"pins {fault}" for fault in pin_faults]
    return rows, sdc_rows, compared, pin_faults, faults


def number(value, digits=3):
    return "none" if value is None else f"{value:.{digits}f}"


def write_report(path, rows, sdc_rows, compared, pin_faults, faults, revision, allowed_note, handoff):
    lines = [f"Views check of {handoff} against the final layout, at {revision}", ""]
    lines.append("Model against flat timing (slacks in ps; flat: the router's timer on the final database and")
    lines.append("SPEF; model: the wrapper in OpenSTA; OpenSTA: flat in sta, which the model may not exceed")
    lines.append("by more than the allowance)")
    lines.append("")
    header = (f"{'Interface':<9} {'Dir':<4} {'Check':<6} {'Corner':<6} {'Mode':<6} {'Flat':>9} {'Model':>9} "
              f"{'Diff':>7} {'Allowed':>8} {'OpenSTA':>9}  Result")
    lines += [header, "-" * len(header)]
    for interface, direction, check, corner, mode, flat, model, difference, limit, sta, verdict in rows:
        lines.append(f"{interface:<9} {direction:<4} {check:<6} {corner:<6} {mode:<6} {number(flat):>9} "
                     f"{number(model):>9} {number(difference):>7} {limit:>8.2f} {number(sta):>9}  {verdict}")
    lines += ["", allowed_note, "", "Plain SDC in a fresh sta session against the committed SDC (worst slack, ps)", ""]
    header = f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Committed':>10} {'Plain':>10}  Result"
    lines += [header, "-" * len(header)]
    for mode, corner, check, first, second, verdict in sdc_rows:
        lines.append(f"{mode:<6} {corner:<6} {check:<6} {number(first):>10} {number(second):>10}  {verdict}")
    lines += ["", f"LEF pins against the final DEF: {compared} pins compared, {len(pin_faults)} faults"]
    lines += [f"  {fault}" for fault in pin_faults[:20]]
    lines += [""] + [f"FAULT {fault}" for fault in faults]
    lines.append(f"VIEWS CHECK: {'FAIL' if faults else 'PASS'}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return "\n".join(lines)


ALLOWED_NOTE = ("Allowed: the linear interpolation error of the model's tables over the 10 to 20 ps of slew\n"
                "that the port drivers give and the first load interval, where the outputs' 4 fF lie\n"
                "(h^2/8 times the tables' curvature), plus the clock latency that\n"
                f"the model folds in, taken as the steepest clock tree path slope times {CLOCK_SLEW_SPREAD_PS:g} ps of\n"
                "clock slew between the flat port net and the model's lumped pin, plus "
                f"{DRIVER_TIMERS_PS:g} ps for the port\ndrive cells, which two timers compute.")


# ---------------------------------------------------------------------------
# Bad copies
# ---------------------------------------------------------------------------

def make_bad_copies(handoff, bad, worst_pin):
    """Copies with one setup arc 50 ps slower and one pin moved by one pitch."""
    bad.mkdir(parents=True, exist_ok=True)
    for item in handoff.iterdir():
        if item.is_file():
            shutil.copy(item, bad / item.name)
    liberty = (bad / "requester_ss.lib").read_text()
    start = liberty.index(f'\n    pin("{worst_pin}")')
    arc = liberty.index("timing_type : setup_rising;", start)
    arc_end = liberty.index("\n      }\n", arc)
    head = arc + len("timing_type : setup_rising;")
    shift = lambda match: ",".join(f"{float(value) + 50:g}" for value in match.group(1).split(","))
    slower = re.sub(r'"([-\d.,e]+)"', lambda match: f'"{shift(match)}"', liberty[head:arc_end])
    if slower == liberty[head:arc_end]:
        raise CheckError(f"no setup table of {worst_pin} to change")
    (bad / "requester_ss.lib").write_text(liberty[:head] + slower + liberty[arc_end:])
    lef = (bad / "requester.lef").read_text()
    moved = "rq_valid"
    start = lef.index(f"  PIN {moved}\n")
    rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
    match = rect.search(lef, start)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    shifted = f"RECT  {x1 + 0.048:g} {y1:g} {x2 + 0.048:g} {y2:g} ;"
    (bad / "requester.lef").write_text(lef[:match.start()] + shifted + lef[match.end():])
    return worst_pin, moved


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the final layout")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--committed", required=True, help="folder of the committed SDC's session logs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--router", required=True, help="command that runs a layout script")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit -threads 1")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bad-copy", action="store_true", help="check copies with one fault each, which must fail")
    options = parser.parse_args()

    revision = subprocess.run("git describe --always --dirty", shell=True, capture_output=True,
                              text=True).stdout.strip() or "an unknown commit"
    handoff, work = Path(options.handoff), Path(options.work)
    try:
        if not options.bad_copy:
            rows, sdc_rows, compared, pin_faults, faults = check(
                options, handoff, work, MODES, CORNERS)
            print(write_report(options.report, rows, sdc_rows, compared, pin_faults, faults, revision,
                               ALLOWED_NOTE, handoff))
            return 1 if faults else 0

        good = parse_log(work / "model_func_ss.log")
        worst_pin = good[("rc", "in", "setup")][1].split("/")[-1]
        bad = work / "bad"
        slowed, moved = make_bad_copies(handoff, bad / "views", worst_pin)
        print(f"bad copy: setup arc of {slowed} 50 ps slower in requester_ss.lib, "
              f"pin {moved} moved by 0.048 um in requester.lef")
        rows, sdc_rows, compared, pin_faults, faults = check(
            options, bad / "views", bad, ("func",), (("slow", "ss"),))
        text = write_report(Path(options.report).with_name("views_bad_copy.txt"), rows, sdc_rows, compared,
                            pin_faults, faults, revision, ALLOWED_NOTE, bad / "views")
        print("\n".join(line for line in text.splitlines() if line.startswith(("FAULT", "VIEWS CHECK"))))
        caught_arc = any(fault.startswith(f"model func_ss rc in setup") for fault in faults)
        caught_pin = any(fault.startswith(f"pins {moved}:") for fault in faults)
        print(f"bad copy: slower arc {'caught' if caught_arc else 'MISSED'}, moved pin "
              f"{'caught' if caught_pin else 'MISSED'}")
        return 0 if caught_arc and caught_pin else 1
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"views check: FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
