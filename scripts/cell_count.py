#!/usr/bin/env python3
# ===========================================================================
# cell_count.py  Cell counts and Vt mix of a gate netlist
# ===========================================================================
"""cell_count.py NETLIST [--units NETLIST] [--lib FILE]... [--target N] [--growth F]

Counts the instances of the top module of a flat netlist by kind and by Vt
flavour, with their area where Liberty files are given, and estimates the
placed count from the synthesized one. With --units, a netlist that keeps
the design's modules apart gives the count by unit, each instance counted
with everything below it.

Exits 1 where SLVT cells exceed the specification's 25% of instances, and 2
where a file can't be read or holds no cell.
"""

import argparse
import collections
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SLVT_LIMIT = 0.25


def modules_of(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[#(;](.*?)\bendmodule\b", text, re.S):
        cells = [(master, name) for master, name in INSTANCE.findall(match.group(2)) if master not in KEYWORDS]
        found[match.group(1)] = cells
    return found


def areas_of(paths):
    area = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = None
            for line in handle:
                if found := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                    cell = found.group(1)
                elif cell and (found := re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)):
                    area.setdefault(cell, float(found.group(1)))
                    cell = None
    return area


def kind_of(master):
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("fake"):
        return "macro"
    if re.match(r"(BUF|HB\d|INV|CKINV)", master):
        return "buffer, inverter"
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    return "logic"


def flavour_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return FLAVOURS[found.group(1)] if found else "macro"


def flat_count(modules, top, library):
    """{master: count} of library cells under the top, through any kept modules."""
    counts = collections.Counter()
    memo = {}

    def walk(name):
        if name in memo:
            return memo[name]
        total = collections.Counter()
        for master, _ in modules.get(name, []):
            if master in modules:
                total += walk(master)
            else:
                total[master] += 1
        memo[name] = total
        return total

    counts += walk(top)
    return counts


def main():
    parser = argparse.ArgumentParser(description="cell counts of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="requester")
    parser.add_argument("--units", help="the same design with its modules kept")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--target", type=int, default=48000, help="placed-instance target")
    parser.add_argument("--growth", type=float, default=0.15, help="placement growth over synthesis")
    options = parser.parse_args()

    try:
        modules = modules_of(options.netlist)
        area = areas_of(options.lib)
    except OSError as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 2
    if options.top not in modules:
        print(f"cell_count: no module {options.top} in {options.netlist}", file=sys.stderr)
        return 2

    counts = flat_count(modules, options.top, area)
    total = sum(counts.values())
    if not total:
        print(f"cell_count: {options.netlist} holds no cell", file=sys.stderr)
        return 2
    placeable = total - sum(count for master, count in counts.items() if kind_of(master) == "macro")

    print(f"Netlist  {options.netlist}")
    print()
    print(f"{'Kind':<20}{'Cells':>10}{'Area um2':>14}")
    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    for master, count in counts.items():
        by_kind[kind_of(master)] += count
        area_by_kind[kind_of(master)] += count * area.get(master, 0.0)
    for kind in sorted(by_kind, key=lambda name: -by_kind[name]):
        print(f"{kind:<20}{by_kind[kind]:>10}{area_by_kind[kind]:>14.1f}")
    print(f"{'total':<20}{total:>10}{sum(area_by_kind.values()):>14.1f}")
    missing = sorted(master for master in counts if master not in area) if area else []
    if missing:
        print(f"no Liberty area for {len(missing)} cells, such as {missing[0]}")
    print()

    by_flavour = collections.Counter()
    for master, count in counts.items():
        by_flavour[flavour_of(master)] += count
    print(f"{'Flavour':<20}{'Cells':>10}{'Share':>10}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM", "macro"):
        if by_flavour[flavour]:
            print(f"{flavour:<20}{by_flavour[flavour]:>10}{by_flavour[flavour] / total:>10.1%}")
    slvt = by_flavour["SLVT"] / total
    print()

    estimate = round(placeable * (1 + options.growth))
    print(f"Placed estimate  {estimate} ({placeable} standard cells + {options.growth:.0%}), target about {options.target}")

    if options.units:
        units = modules_of(options.units)
        if options.top not in units:
            print(f"cell_count: no module {options.top} in {options.units}", file=sys.stderr)
            return 2
        print()
        print(f"{'Unit':<40}{'Module':<28}{'Cells':>10}")
        whole = 0
        rows = []
        for master, name in units[options.top]:
            if master in units:
                count = sum(flat_count(units, master, area).values())
                rows.append((name.lstrip("\\"), master, count))
                whole += count
        loose = sum(1 for master, _ in units[options.top] if master not in units)
        for name, master, count in sorted(rows):
            print(f"{name:<40}{master:<28}{count:>10}")
        print(f"{'(top-level cells)':<40}{'':<28}{loose:>10}")
        print(f"{'total':<40}{'':<28}{whole + loose:>10}")

    if slvt > SLVT_LIMIT:
        print(f"FAIL: SLVT cells are {slvt:.1%} of instances, above {SLVT_LIMIT:.0%}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
