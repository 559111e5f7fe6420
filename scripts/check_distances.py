#!/usr/bin/env python3
# ===========================================================================
# check_distances.py  Macro input and port register distances
# ===========================================================================

import argparse
import fnmatch
import sys

from check_clock import CheckError, read_rows

# Manhattan distances in um, derived in the floorplan document
MACRO_INPUT_LIMIT_UM = 40.0
PORT_LIMIT_UM = {"south": 15.0, "west": 15.0, "east": 15.0, "north": 60.0}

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
    worst = 0.0
    for row in rows:
        kind = row.get("kind")
        kinds[kind] = kinds.get(kind, 0) + 1
        distance = number(row, "distance_um", path)
        where = f"{row['macro']}/{row['pin']}"
        if kind == "register":
            worst = max(worst, distance)
            if distance > MACRO_INPUT_LIMIT_UM:
                failures.append(f"{where}: register {row['source']} {distance:.1f} um away")
        elif kind not in ("port_register", "tie"):
            failures.append(f"{where}: driven by {kind} {row['source']}, not by a register")
    print(f"macro inputs: {len(rows)} pins, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f"; farthest register {worst:.1f} um against {MACRO_INPUT_LIMIT_UM:.0f} um")


def check_ports(path, failures):
    rows = read_rows(path)
    without = []
    worst = {}
    for row in rows:
        port, edge = row["port"], row["edge"]
        if edge not in PORT_LIMIT_UM:
            raise CheckError(f"{path}: unknown edge {edge} of {port}")
        if not row["register"]:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in PORTS_WITHOUT_REGISTER):
                without.append(port)
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in PORTS_WITHOUT_REGISTER):
            continue
        distance = number(row, "distance_um", path)
        worst[edge] = max(worst.get(edge, 0.0), distance)
        if distance > PORT_LIMIT_UM[edge]:
            failures.append(f"{port}: register {row['register']} {distance:.1f} um from its {edge} pin")
    print("port registers: farthest " + ", ".join(
        f"{edge} {worst[edge]:.1f} um against {PORT_LIMIT_UM[edge]:.0f}" for edge in sorted(worst)))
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
