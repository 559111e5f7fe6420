#!/usr/bin/env python3
# ===========================================================================
# check_distances.py  Macro input and port register distances
# ===========================================================================

import argparse
import fnmatch
import sys

from check_clock import CheckError, read_rows

# Manhattan distances in um. The input registers of a pair's two macros
# fill its pin channel (28.5 um) from both pin columns and spread along them
# as they are legalized, so each stands within a channel's width of the
# nearest pin that it drives; its distance to its other pins follows from
# theirs and is reported but not held. The registers of a port bus of some
# 400 pins in 110 um fill a band a few rows deep inside the core edge and
# spread along it, and under the north edge they stand south of the macro
# below the pin, whose depth the report gives.
MACRO_INPUT_LIMIT_UM = 30.0
PORT_LIMIT_UM = 20.0
NORTH_SPREAD_UM = 40.0

# Ports without a register of their own, by design
PORTS_WITHOUT_REGISTER = ["scan_*", "test_mode", "*_clk", "*_rst_n", "rq_ready", "ev_ready"]


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: unreadable line {row}") from error


def check_macro_inputs(path, failures):
    rows = read_rows(path)
    kinds = {}
    nearest = {}
    farthest = 0.0
    for row in rows:
        kind = row.get("kind")
        kinds[kind] = kinds.get(kind, 0) + 1
        distance = number(row, "distance_um", path)
        where = f"{row['macro']}/{row['pin']}"
        if kind == "register":
            farthest = max(farthest, distance)
            if distance < nearest.get(row["source"], (float("inf"), ""))[0]:
                nearest[row["source"]] = (distance, where)
        elif kind not in ("port_register", "tie"):
            failures.append(f"{where}: driven by {kind} {row['source']}, not by a register")
    worst = 0.0
    for register, (distance, where) in sorted(nearest.items()):
        worst = max(worst, distance)
        if distance > MACRO_INPUT_LIMIT_UM:
            failures.append(f"{register} stands {distance:.1f} um from its nearest pin {where}")
    print(f"macro inputs: {len(rows)} pins, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f"; {len(nearest)} registers, each within {worst:.1f} um of a pin it drives against "
          + f"{MACRO_INPUT_LIMIT_UM:.0f} um, farthest pin {farthest:.1f} um")


def check_ports(path, failures):
    rows = read_rows(path)
    without = []
    worst = {}
    # a register behind an output belongs to that port, even where an input
    # reaches it through a gate
    output_registers = {row["register"] for row in rows if row["direction"] == "OUTPUT" and row["register"]}
    for row in rows:
        if row["direction"] == "INPUT" and row["register"] in output_registers:
            row["register"] = ""
        port, edge = row["port"], row["edge"]
        if edge not in ("south", "north", "west", "east"):
            raise CheckError(f"{path}: unknown edge {edge} of {port}")
        if not row["register"]:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in PORTS_WITHOUT_REGISTER):
                without.append(port)
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in PORTS_WITHOUT_REGISTER):
            continue
        distance = number(row, "distance_um", path)
        limit = PORT_LIMIT_UM if edge != "north" else number(row, "depth_um", path) + NORTH_SPREAD_UM
        worst[edge] = max(worst.get(edge, -limit), distance - limit)
        if distance > limit:
            failures.append(f"{port}: register {row['register']} {distance:.1f} um from its {edge} pin, "
                            f"limit {limit:.1f} um")
    print("port registers: nearest approach to the limit " + ", ".join(
        f"{edge} {worst[edge]:+.1f} um" for edge in sorted(worst)))
    if without:
        print(f"note: {len(without)} ports reach no register, such as {', '.join(without[:6])}")


def main():
    parser = argparse.ArgumentParser(description="macro input and port register distances")
    parser.add_argument("--macro-inputs", required=True)
    parser.add_argument("--ports", required=True)
    options = parser.parse_args()
    failures = []
    try:
        check_macro_inputs(options.macro_inputs, failures)
        check_ports(options.ports, failures)
    except CheckError as error:
        print(f"check_distances: FAIL: {error}")
        return 1
    for failure in failures[:40]:
        print(f"check_distances: FAIL: {failure}")
    if failures:
        print(f"check_distances: {len(failures)} failures")
        return 1
    print("check_distances: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
