#!/usr/bin/env python3
# ===========================================================================
# check_hold_buffers.py  Hold buffer area against the budget at FF
# ===========================================================================

import argparse
import sys

from check_clock import CheckError, entry, read_report

# The specification's budget, a share of the standard-cell area
HOLD_BUFFER_BUDGET_PCT = 8.0


def main():
    parser = argparse.ArgumentParser(description="hold buffer area against its budget")
    parser.add_argument("--fast", required=True, help="clock report at FF")
    options = parser.parse_args()
    try:
        report = read_report(options.fast)
        buffers = entry(report, "area", "hold_buffers", options.fast)
        cells = entry(report, "area", "standard_cells", options.fast)
        hold = entry(report, "slack", "hold", options.fast)
        spares = entry(report, "area", "spare_cells", options.fast)
    except CheckError as error:
        print(f"check_hold_buffers: FAIL: {error}")
        return 1
    if cells["value"] <= 0:
        print("check_hold_buffers: FAIL: no standard-cell area")
        return 1
    share = 100.0 * buffers["value"] / cells["value"]
    print(f"hold buffers: {buffers['count']:.0f} cells, {buffers['value']:.1f} um2 of {cells['value']:.1f} um2, "
          f"{share:.2f}% against {HOLD_BUFFER_BUDGET_PCT:.0f}%; worst hold slack at FF {hold['value']:.1f} ps")
    if spares["count"]:
        print(f"spares: {spares['count']:.0f} cells, {spares['value']:.1f} um2, {spares['min']:.0f} in use, "
              f"none counted as hold buffers")
    if share >= HOLD_BUFFER_BUDGET_PCT:
        print("check_hold_buffers: FAIL: hold buffers over budget")
        return 1
    print("check_hold_buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
