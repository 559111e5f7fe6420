#!/usr/bin/env python3
# ===========================================================================
# check_clock.py  Skew schedule, insertion delay and skew of core_clk
# ===========================================================================

import argparse
import csv
import sys
from pathlib import Path

# The specification's limits
SCHEDULE_MATCH_PS = 15.0
OFFSET_SPAN_PS = 100.0
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0


class CheckError(Exception):
    pass


def read_rows(path):
    """Rows of a CSV file whose comment lines start with '#'."""
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise CheckError(f"{path} holds no table")
    return list(csv.DictReader(lines))


def read_report(path):
    report = {}
    for row in read_rows(path):
        try:
            report[(row["kind"], row["name"])] = {key: float(row[key]) for key in ("count", "value", "min", "max")}
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: unreadable line {row}") from error
    return report


def read_schedule(path):
    schedule = []
    for row in read_rows(path):
        try:
            schedule.append((row["group"], float(row["offset_ss_ps"]), float(row["offset_ff_ps"]), row["reason"]))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: unreadable line {row}") from error
        if not row["reason"] or not row["reason"].strip():
            raise CheckError(f"{path}: group {row['group']} has no reason")
    return schedule


def entry(report, kind, name, path):
    if (kind, name) not in report:
        raise CheckError(f"{path} has no {kind} {name}")
    return report[(kind, name)]


def check(options):
    failures = []
    schedule = read_schedule(options.schedule)
    slow = read_report(options.slow)
    fast = read_report(options.fast)

    # insertion delay and skew of the unscheduled core_clk registers at SS
    registers = entry(slow, "registers", "core_clk", options.slow)
    skew = registers["max"] - registers["min"]
    print(f"core_clk registers at SS: {registers['min']:.1f} to {registers['max']:.1f} ps, "
          f"mean {registers['value']:.1f} ps, skew {skew:.1f} ps")
    if registers["max"] > INSERTION_LIMIT_PS:
        failures.append(f"insertion delay {registers['max']:.1f} ps over {INSERTION_LIMIT_PS:.0f} ps")
    if skew > SKEW_LIMIT_PS:
        failures.append(f"skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")

    # each group against its offset at each corner
    print(f"{'group':<18} {'corner':<6} {'offset':>8} {'intended':>9} {'error':>7}")
    for group, offset_ss, offset_ff, _ in schedule:
        if abs(offset_ss) > OFFSET_SPAN_PS:
            failures.append(f"{group}: scheduled offset {offset_ss:+.0f} ps beyond {OFFSET_SPAN_PS:.0f} ps")
        for corner, report, path, intended in (("SS", slow, options.slow, offset_ss),
                                                ("FF", fast, options.fast, offset_ff)):
            nominal = entry(report, "registers", "core_clk", path)["value"]
            arrival = entry(report, "group", group, path)["value"]
            offset = arrival - nominal
            error = offset - intended
            print(f"{group:<18} {corner:<6} {offset:+8.1f} {intended:+9.1f} {error:+7.1f}")
            if abs(error) > SCHEDULE_MATCH_PS:
                failures.append(f"{group} at {corner}: {offset:+.1f} ps, {error:+.1f} ps from {intended:+.1f}")
            if abs(offset) > OFFSET_SPAN_PS:
                failures.append(f"{group} at {corner}: offset {offset:+.1f} ps beyond {OFFSET_SPAN_PS:.0f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser(description="skew schedule, insertion delay and skew of core_clk")
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--slow", required=True, help="clock report at SS")
    parser.add_argument("--fast", required=True, help="clock report at FF")
    options = parser.parse_args()
    try:
        failures = check(options)
    except CheckError as error:
        print(f"check_clock: FAIL: {error}")
        return 1
    for failure in failures:
        print(f"check_clock: FAIL: {failure}")
    if failures:
        return 1
    print("check_clock: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
