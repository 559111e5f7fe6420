#!/usr/bin/env python3
# ===========================================================================
# gray_bad_copy.py  A copy of a Gray pointer report just past one limit
# ===========================================================================

# Writes a copy of scripts/gray_report.tcl's report in which one figure is
# moved 20 ps past a limit of scripts/check_gray.py that follows the
# core_clk period, for the check's bad-input run.
#
#   spread      the slowest write_gray bit's late delay is set to the
#               fastest bit's plus half the period plus 20 ps; where that
#               would pass the SDC's 800 ps bound, the slowest is set 10 ps
#               under the bound and the fastest brought down to match
#   async_lead  trace_reset's late arrival is set to read_gray's earliest
#               arrival plus the period less 250 ps plus 20 ps

import argparse
import csv
import io
import sys
from pathlib import Path

PAST_PS = 20.0
ASYNC_MARGIN_PS = 250.0
DELAY_CAP_PS = 800.0 - 10.0


def main():
    parser = argparse.ArgumentParser(description="Gray pointer report copy just past one limit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--case", required=True, choices=("spread", "async_lead"))
    parser.add_argument("--period-ps", required=True, type=float, help="core_clk period")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = Path(options.report).read_text()
    comments = [line for line in text.splitlines() if line.startswith("#")]
    rows = list(csv.DictReader(line for line in text.splitlines() if line.strip() and not line.startswith("#")))
    if not rows:
        print(f"gray_bad_copy: {options.report} holds no rows")
        return 1
    columns = list(rows[0].keys())

    if options.case == "spread":
        bits = [row for row in rows if row["group"] == "write_gray"]
        if len(bits) < 2:
            print("gray_bad_copy: fewer than two write_gray bits")
            return 1
        fastest = min(bits, key=lambda row: float(row["late_delay_ps"]))
        slowest = max((row for row in bits if row is not fastest), key=lambda row: float(row["late_delay_ps"]))
        spread = options.period_ps / 2 + PAST_PS
        low = float(fastest["late_delay_ps"])
        if low + spread > DELAY_CAP_PS:
            low = DELAY_CAP_PS - spread
        if low < 0.0:
            print(f"gray_bad_copy: a spread of {spread:.1f} ps does not fit under {DELAY_CAP_PS:.0f} ps")
            return 1
        fastest["late_delay_ps"] = f"{low:.2f}"
        slowest["late_delay_ps"] = f"{low + spread:.2f}"
        what = (f"write_gray bits {fastest['bit']} and {slowest['bit']} late delays "
                f"{fastest['late_delay_ps']} and {slowest['late_delay_ps']} ps")
    else:
        bits = [row for row in rows if row["group"] == "read_gray"]
        resets = [row for row in rows if row["group"] == "trace_reset"]
        if not bits or len(resets) != 1:
            print("gray_bad_copy: no read_gray bits or not one trace_reset row")
            return 1
        earliest = min(float(row["early_arrival_ps"]) for row in bits)
        resets[0]["late_arrival_ps"] = f"{earliest + options.period_ps - ASYNC_MARGIN_PS + PAST_PS:.2f}"
        what = f"trace_reset late arrival {resets[0]['late_arrival_ps']} ps"

    out = io.StringIO()
    out.write("".join(line + "\n" for line in comments))
    writer = csv.DictWriter(out, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    Path(options.out).write_text(out.getvalue())
    print(f"gray_bad_copy: {options.case}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
