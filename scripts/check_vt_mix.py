#!/usr/bin/env python3
# ===========================================================================
# check_vt_mix.py  SLVT share of the instances of a netlist
# ===========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares import is_spare, spare_pattern  # noqa: E402

# The specification's limit, a share of the instances
SLVT_LIMIT_PCT = 25.0

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s+(\S+)\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist's instances")
    parser.add_argument("netlist")
    parser.add_argument("--budget", type=float, default=SLVT_LIMIT_PCT,
                        help="the layout's own SLVT budget in percent, at most the limit")
    options = parser.parse_args()
    if not 0.0 < options.budget <= SLVT_LIMIT_PCT:
        print(f"check_vt_mix: FAIL: budget {options.budget}% is not within the limit of {SLVT_LIMIT_PCT:.0f}%")
        return 1
    budget = options.budget
    path = Path(options.netlist)
    if not path.is_file():
        print(f"check_vt_mix: FAIL: missing {path}")
        return 1
    # Spares count among the instances, as any placed cell does.
    pattern = spare_pattern()
    counts = Counter()
    spares = 0
    for cell, vt, name in CELL.findall(path.read_text()):
        if not PHYSICAL.match(cell):
            counts[vt] += 1
            spares += is_spare(name, pattern)
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_mix: FAIL: no ASAP7 cell instance in {path}")
        return 1
    shares = {vt: 100.0 * counts[vt] / total for vt in ("R", "L", "SL")}
    print(f"instances {total}: RVT {counts['R']} ({shares['R']:.1f}%), LVT {counts['L']} ({shares['L']:.1f}%), "
          f"SLVT {counts['SL']} ({shares['SL']:.1f}%) against {budget:g}%"
          + (f", {spares} spares ({pattern}) among them" if spares else ""))
    if shares["SL"] > budget:
        print("check_vt_mix: FAIL: SLVT share over the " + ("limit" if budget == SLVT_LIMIT_PCT else "budget"))
        return 1
    print("check_vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
