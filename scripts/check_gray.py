#!/usr/bin/env python3
# ===========================================================================
# check_gray.py  Event FIFO Gray pointer buses on the final layout
# ===========================================================================

import argparse
import csv
import os
import sys
from pathlib import Path

# The functional SDC's bound on the pointer bits. A slower bit could still
# be settling when the pointer changes again.
DELAY_LIMIT_PS = 800.0

# The core_clk period comes from CORE_CLK_PERIOD_PS, as the functional SDC
# takes it, 1000 ps when unset; the report's core_clk rows must agree.
DEFAULT_CORE_PERIOD_PS = 1000.0

# The spread limit is half the core_clk period, so that the arrival windows
# of two successive pointer values stay apart at the synchronizers.
SPREAD_SHARE = 0.5

# The reset indication must reach its synchronizer before any bit of the
# cleared pointer, so that the far side is in reset before it can act on
# that pointer. The registered read enable adds one trc_clk cycle on top.
LEAD_LIMIT_PS = 0.0

# The reset synchronizer's output falls as soon as the reset is asserted,
# so the cleared pointer can leave on the very next edge instead of one
# period later. The pointer may then arrive first, but by less than one
# period of the receiving clock less 250 ps for setup and metastability, so
# that it is captured at most one edge ahead of the indication, which the
# registered read enable covers.
ASYNC_MARGIN_PS = 250.0

POINTER_WIDTH = 7

# Pointer bus, its launching clock, the reset indication that leaves one
# edge of that clock ahead of the cleared pointer, and the receiving clock
BUSES = (
    ("write_gray", "core_clk", "core_reset", "trc_clk"),
    ("read_gray", "trc_clk", "trace_reset", "core_clk"),
)

COLUMNS = ["kind", "group", "bit", "clock", "period_ps", "launch",
           "late_delay_ps", "early_arrival_ps", "late_arrival_ps"]
NUMBERS = ("period_ps", "late_delay_ps", "early_arrival_ps", "late_arrival_ps")
KINDS = ("pointer", "indication")


class CheckError(Exception):
    pass


def read_report(path):
    """Rows of one corner's report, keyed by group."""
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise CheckError(f"{path} holds no table")
    if lines[0].split(",") != COLUMNS:
        raise CheckError(f"{path}: unexpected header {lines[0]}")
    groups = {}
    for line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{path}: unreadable line {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["bit"] = int(row["bit"])
            for key in NUMBERS:
                row[key] = float(row[key])
        except ValueError as error:
            raise CheckError(f"{path}: unreadable line {line}") from error
        if row["kind"] not in KINDS or not row["launch"]:
            raise CheckError(f"{path}: unreadable line {line}")
        groups.setdefault(row["group"], []).append(row)
    return groups


def group_rows(groups, name, kind, clock, path):
    rows = groups.get(name, [])
    if not rows:
        raise CheckError(f"{path} has no {name} rows")
    for row in rows:
        if row["kind"] != kind or row["clock"] != clock:
            raise CheckError(f"{path}: {name} bit {row['bit']} is a {row['kind']} on {row['clock']}, "
                             f"not a {kind} on {clock}")
        if row["period_ps"] <= 0.0:
            raise CheckError(f"{path}: {name} has no clock period")
    return rows


def core_period_ps():
    """The core_clk period that the functional SDC takes."""
    text = os.environ.get("CORE_CLK_PERIOD_PS", "").strip()
    if not text:
        return DEFAULT_CORE_PERIOD_PS
    try:
        period = float(text)
    except ValueError as error:
        raise CheckError(f"CORE_CLK_PERIOD_PS={text} is no number") from error
    if period <= 0.0:
        raise CheckError(f"CORE_CLK_PERIOD_PS={text} is not positive")
    return period


def clock_periods(groups, path, core_period):
    """Period of each launching clock, from its pointer rows; core_clk's
    must be the one that the SDC takes."""
    periods = {}
    for bus, clock, _, _ in BUSES:
        values = {row["period_ps"] for row in groups.get(bus, [])}
        if len(values) != 1:
            raise CheckError(f"{path}: {bus} rows give {len(values)} periods of {clock}, not one")
        periods[clock] = values.pop()
    if abs(periods["core_clk"] - core_period) > 0.5:
        raise CheckError(f"{path}: core_clk period {periods['core_clk']:.1f} ps, but CORE_CLK_PERIOD_PS gives "
                         f"{core_period:.1f} ps")
    return periods


def check_corner(label, path, core_period):
    """Summary lines and failures of one corner."""
    groups = read_report(path)
    expected = {bus for bus, _, _, _ in BUSES} | {indication for _, _, indication, _ in BUSES}
    unknown = sorted(set(groups) - expected)
    if unknown:
        raise CheckError(f"{path}: unknown groups {unknown}")
    periods = clock_periods(groups, path, core_period)
    spread_limit = SPREAD_SHARE * core_period

    lines = []
    failures = []
    for bus, clock, indication, receiver in BUSES:
        bits = group_rows(groups, bus, "pointer", clock, path)
        numbers = sorted(row["bit"] for row in bits)
        if numbers != list(range(POINTER_WIDTH)):
            raise CheckError(f"{path}: {bus} has bits {numbers}, not 0 to {POINTER_WIDTH - 1}")
        resets = group_rows(groups, indication, "indication", clock, path)
        if len(resets) != 1:
            raise CheckError(f"{path}: {indication} has {len(resets)} rows, not 1")
        reset = resets[0]

        worst = max(bits, key=lambda row: row["late_delay_ps"])
        spread = worst["late_delay_ps"] - min(row["late_delay_ps"] for row in bits)
        earliest = min(bits, key=lambda row: row["early_arrival_ps"])
        lead = reset["period_ps"] + earliest["early_arrival_ps"] - reset["late_arrival_ps"]
        async_lead = lead - reset["period_ps"]
        async_limit = -(periods[receiver] - ASYNC_MARGIN_PS)

        bus_failures = []
        if worst["late_delay_ps"] > DELAY_LIMIT_PS:
            bus_failures.append(f"worst delay {worst['late_delay_ps']:.1f} ps over {DELAY_LIMIT_PS:.0f} ps")
        if spread > spread_limit:
            bus_failures.append(f"spread {spread:.1f} ps over {spread_limit:.1f} ps")
        if lead <= LEAD_LIMIT_PS:
            bus_failures.append(f"lead {lead:.1f} ps, not above {LEAD_LIMIT_PS:.0f} ps")
        if async_lead <= async_limit:
            bus_failures.append(f"lead at an asynchronous assertion {async_lead:.1f} ps, "
                                f"not above {async_limit:.1f} ps")

        verdict = "FAIL" if bus_failures else "PASS"
        lines.append(f"{bus:<10} {label:<6} {worst['late_delay_ps']:8.1f} {worst['bit']:>4} {spread:8.1f} "
                     f"{lead:8.1f} {async_lead:8.1f}  {verdict}")
        failures += [f"{bus} at {label}: {failure}" for failure in bus_failures]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="event FIFO Gray pointer buses on the final layout")
    parser.add_argument("--slow", required=True, help="report at SS")
    parser.add_argument("--fast", required=True, help="report at FF")
    parser.add_argument("--summary", help="file that takes a copy of the printed lines")
    options = parser.parse_args()

    output = [f"{'bus':<10} {'corner':<6} {'worst ps':>8} {'bit':>4} {'spread':>8} {'lead':>8} {'async':>8}  result"]
    failures = []
    try:
        core_period = core_period_ps()
        output.insert(0, f"core_clk {core_period:.1f} ps: spread limit {SPREAD_SHARE * core_period:.1f} ps")
        for label, path in (("SS", options.slow), ("FF", options.fast)):
            lines, corner_failures = check_corner(label, path, core_period)
            output += lines
            failures += corner_failures
    except CheckError as error:
        output.append(f"check_gray: FAIL: {error}")
        failures.append(str(error))
    else:
        output += [f"check_gray: FAIL: {failure}" for failure in failures]
        if not failures:
            output.append("check_gray: PASS")

    print("\n".join(output))
    if options.summary:
        Path(options.summary).write_text("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
