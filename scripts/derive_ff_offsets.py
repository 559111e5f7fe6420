#!/usr/bin/env python3
# ===========================================================================
# derive_ff_offsets.py  FF offsets of the gated SRAM clock paths
# ===========================================================================
"""Derives each scheduled group's FF offset from the SS delays of its clock
paths (scripts/clock_paths.tcl), and compares it with a schedule's FF
column. A path's FF delay is taken as its SS cell, gate and wire delays
scaled by the FF to SS ratios below; the difference between the scaled and
the SS offset of a group is carried to the group's scheduled SS offset."""

import argparse
import csv
import sys
from pathlib import Path

# FF to SS delay ratios: the tree's buffers and muxes, the x8 clock gate on
# a macro pin and the wires (from the kit's Liberty tables at these paths'
# slews and loads; wire delay does not scale with the corner)
RATIO_CELLS = 0.60
RATIO_GATE = 0.47
RATIO_WIRES = 1.00


class CheckError(Exception):
    pass


def table(path):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise CheckError(f"{path} holds no table")
    return list(csv.DictReader(lines))


def scaled(row):
    return (RATIO_CELLS * float(row["cells_ps"]) + RATIO_GATE * float(row["gate_ps"])
            + RATIO_WIRES * float(row["wires_ps"]))


def derive(paths, schedule):
    rows = table(paths)
    registers = [row for row in rows if row["kind"] == "registers"]
    if len(registers) != 1:
        raise CheckError(f"{paths} has no registers row")
    nominal = registers[0]
    groups = {}
    for row in rows:
        if row["kind"] != "pin":
            continue
        try:
            offset_ss = float(row["arrival_ps"]) - float(nominal["arrival_ps"])
            offset_scaled = scaled(row) - scaled(nominal)
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{paths}: unreadable line {row}") from error
        groups.setdefault(row["group"], []).append(offset_scaled - offset_ss)
    derived = {}
    for entry in table(schedule):
        group = entry["group"]
        if group not in groups:
            raise CheckError(f"{paths} has no pin of group {group}")
        shift = sum(groups[group]) / len(groups[group])
        derived[group] = (float(entry["offset_ss_ps"]), float(entry["offset_ss_ps"]) + shift,
                          float(entry["offset_ff_ps"]))
    return derived


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="clock_paths.tcl report at SS")
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    options = parser.parse_args()
    try:
        derived = derive(options.paths, options.schedule)
    except CheckError as error:
        print(f"derive_ff_offsets: FAIL: {error}")
        return 1
    failures = []
    print(f"{'group':<18} {'SS':>6} {'FF derived':>11} {'FF scheduled':>13}")
    for group, (offset_ss, offset_ff, scheduled) in derived.items():
        print(f"{group:<18} {offset_ss:+6.0f} {offset_ff:+11.1f} {scheduled:+13.0f}")
        if abs(round(offset_ff) - scheduled) > options.tolerance:
            failures.append(f"{group}: scheduled FF offset {scheduled:+.0f} ps, derived {offset_ff:+.1f} ps")
    if failures:
        for failure in failures:
            print(f"derive_ff_offsets: {failure}")
        print("derive_ff_offsets: FAIL")
        return 1
    print("derive_ff_offsets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
