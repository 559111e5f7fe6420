#!/usr/bin/env python3
# ===========================================================================
# check_slew.py  Slew at the SRAM clock gates and macro clock pins
# ===========================================================================

import argparse
import ast
import csv
import re
import subprocess
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
COLUMNS = ["kind", "pin", "rise_ps", "fall_ps"]
KINDS = ("gate", "macro")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

def liberty_groups(text, keyword):
    """Name and body of each group KEYWORD (NAME) { ... } at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise CheckError(f"unbalanced group {keyword} ({match.group(1)})")
        yield match.group(1), text[match.end():index - 1]


def attribute(text, name):
    """Value of a simple attribute at the top of a group, before any nested group."""
    level = 0
    for line in text.splitlines():
        if level == 0:
            found = re.match(rf"\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if found:
                return found.group(1).strip()
        level += line.count("{") - line.count("}")
    return None


def macro_clock_limits(paths):
    """Transition limit in ps of every clock pin of the macro views."""
    limits = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        libraries = list(liberty_groups(text, "library"))
        if len(libraries) != 1:
            raise CheckError(f"{path}: {len(libraries)} library groups, not 1")
        _, library = libraries[0]
        unit = attribute(library, "time_unit")
        if unit not in TIME_UNITS:
            raise CheckError(f"{path}: time unit {unit!r} not read")
        default = attribute(library, "default_max_transition")
        for cell, body in liberty_groups(library, "cell"):
            for pin, pin_body in liberty_groups(body, "pin"):
                if attribute(pin_body, "clock") != "true":
                    continue
                value = attribute(pin_body, "max_transition") or default
                if value is None:
                    raise CheckError(f"{path}: {cell}/{pin} has no transition limit")
                limits[f"{cell}/{pin}"] = float(value) * TIME_UNITS[unit]
    if not limits:
        raise CheckError("no clock pin in the macro views")
    return limits


def clock_slew_limit(path):
    """The sign-off clock slew bar at the typical corner, in ps.

    The limits file may tighten it under [limits]; otherwise sign-off's own
    bar for the file's kit stands, as its help on limits gives it.
    """
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    settings = tomllib.loads(Path(path).read_text())
    kit = settings.get("kit")
    if kit is None:
        raise CheckError(f"{path} names no kit")
    value = settings.get("limits", {}).get("clock_slew_ps")
    source = path
    if value is None:
        try:
            text = subprocess.run(["signoff", "help", "limits"], capture_output=True, text=True,
                                  check=True, timeout=60).stdout
        except (OSError, subprocess.SubprocessError) as error:
            raise CheckError(f"signoff help limits: {error}")
        found = re.search(r"^clock_slew_ps = (\{.*?\}|[\d.]+) ", text, re.M)
        if not found:
            raise CheckError("signoff help limits gives no clock_slew_ps")
        value = ast.literal_eval(found.group(1))
        source = "signoff help limits"
    if isinstance(value, dict):
        value = value.get(kit, value.get("*"))
    if not isinstance(value, (int, float)):
        raise CheckError(f"no clock slew limit for kit {kit} in {source}")
    return float(value), source


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def read_report(path):
    """Mode, corner and rows of one session's report."""
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    lines = Path(path).read_text().splitlines()
    header = re.match(r"# mode (\w+), corner (\w+),", lines[0]) if lines else None
    if not header or header.group(1) not in MODES or header.group(2) not in CORNERS:
        raise CheckError(f"{path}: no mode and corner line")
    table = [line for line in lines[1:] if line.strip() and not line.startswith("#")]
    if not table or table[0].split(",") != COLUMNS:
        raise CheckError(f"{path}: unexpected header {table[0] if table else 'none'}")
    rows = []
    for row in csv.DictReader(table):
        if None in row or row["kind"] not in KINDS or not row["pin"]:
            raise CheckError(f"{path}: unreadable line {','.join(str(value) for value in row.values())}")
        for column in ("rise_ps", "fall_ps"):
            if row[column] == "none":
                row[column] = None
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                raise CheckError(f"{path}: unreadable line {','.join(str(value) for value in row.values())}")
        rows.append(row)
    return header.group(1), header.group(2), rows


def main():
    parser = argparse.ArgumentParser(description="slew at the SRAM clock gates and macro clock pins")
    parser.add_argument("reports", nargs="+", help="one report for each mode and corner")
    parser.add_argument("--limits", required=True, help="the specification's sign-off limits")
    parser.add_argument("--macro-lib", action="append", required=True, help="a macro's Liberty view")
    parser.add_argument("--gates", type=int, required=True, help="number of clock gate outputs expected")
    parser.add_argument("--macro-pins", type=int, required=True, help="number of macro clock pins expected")
    parser.add_argument("--summary", help="file that takes a copy of the printed lines")
    options = parser.parse_args()

    output = []
    failures = []
    try:
        pin_limits = macro_clock_limits(options.macro_lib)
        transition_limit = min(pin_limits.values())
        tightest = min(pin_limits, key=pin_limits.get)
        clock_limit, clock_source = clock_slew_limit(options.limits)
        output.append(f"limits: {transition_limit:.1f} ps at every corner ({tightest} max_transition), "
                      f"{clock_limit:.1f} ps at TT (clock slew, {clock_source})")
        output.append(f"{'mode':<6} {'corner':<6} {'kind':<6} {'pins':>5} {'worst ps':>9} {'limit':>7}  pin")

        seen = {}
        for path in options.reports:
            mode, corner, rows = read_report(path)
            if (mode, corner) in seen:
                raise CheckError(f"{path} repeats mode {mode} at {corner}, as {seen[mode, corner]} does")
            seen[mode, corner] = path
            tag = CORNER_TAGS[corner]
            limit = min(transition_limit, clock_limit) if corner == "typical" else transition_limit
            for kind, expected in (("gate", options.gates), ("macro", options.macro_pins)):
                pins = [row for row in rows if row["kind"] == kind]
                if len(pins) != expected:
                    failures.append(f"{mode} at {tag}: {len(pins)} {kind} pins, not {expected}")
                if not pins:
                    continue
                for row in pins:
                    missing = [edge for edge in ("rise", "fall") if row[f"{edge}_ps"] is None]
                    if missing:
                        failures.append(f"{mode} at {tag}: {row['pin']} has no {' or '.join(missing)} slew")
                        continue
                    value = max(row["rise_ps"], row["fall_ps"])
                    if value > limit:
                        failures.append(f"{mode} at {tag}: {row['pin']} slew {value:.1f} ps over {limit:.1f} ps")
                timed = [row for row in pins if row["rise_ps"] is not None and row["fall_ps"] is not None]
                if timed:
                    worst = max(timed, key=lambda row: max(row["rise_ps"], row["fall_ps"]))
                    value = max(worst["rise_ps"], worst["fall_ps"])
                    verdict = "FAIL" if value > limit or len(timed) < len(pins) else "PASS"
                    output.append(f"{mode:<6} {tag:<6} {kind:<6} {len(pins):>5} {value:>9.1f} {limit:>7.1f}  "
                                  f"{worst['pin']}  {verdict}")
        absent = [f"{mode} at {CORNER_TAGS[corner]}" for mode in MODES for corner in CORNERS
                  if (mode, corner) not in seen]
        if absent:
            raise CheckError(f"no report of {', '.join(absent)}")
    except CheckError as error:
        failures.append(str(error))

    output += [f"check_slew: FAIL: {failure}" for failure in failures]
    if not failures:
        output.append("check_slew: PASS")
    print("\n".join(output))
    if options.summary:
        Path(options.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(options.summary).write_text("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
