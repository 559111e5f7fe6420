#!/usr/bin/env python3
# ===========================================================================
# spare_grid.py  Spare cluster places over the standard-cell area
# ===========================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

import numpy

SAMPLE_UM = 0.5
REGISTER = re.compile(r"^(DFF|SDF)")


class GridError(Exception):
    pass


def read_spare_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+spare\((\w+)\)\s+(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and words[1] != "BLOCK":
                name = None
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    text = Path(path).read_text()
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.MULTILINE)
    if not rows:
        raise GridError(f"{path} has no ROW")
    height = 270
    core = (min(int(x) for x, _, _, _ in rows) / 1000.0, min(int(y) for _, y, _, _ in rows) / 1000.0,
            max(int(x) + int(count) * int(step) for x, _, count, step in rows) / 1000.0,
            (max(int(y) for _, y, _, _ in rows) + height) / 1000.0)
    section = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise GridError(f"{path} has no COMPONENTS")
    macros, registers = [], []
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.MULTILINE)
    for name, master, x, y, orient in place.findall(section.group(0)):
        x, y = int(x) / 1000.0, int(y) / 1000.0
        if master in sizes:
            width, tall = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            macros.append((x, y, x + width, y + tall))
        elif REGISTER.match(master):
            registers.append((x, y))
    regions = {}
    for name, x1, y1, x2, y2 in re.findall(r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE FENCE",
                                           text, re.MULTILINE):
        regions[name] = tuple(int(value) / 1000.0 for value in (x1, y1, x2, y2))
    if not macros:
        raise GridError(f"{path} places no macro of the LEFs given")
    return core, macros, registers, regions


def free_samples(core, macros, halo, inset):
    xs = numpy.arange(core[0] + inset, core[2] - inset + 1e-9, SAMPLE_UM)
    ys = numpy.arange(core[1] + inset, core[3] - inset + 1e-9, SAMPLE_UM)
    grid_x, grid_y = numpy.meshgrid(xs, ys, indexing="ij")
    free = numpy.ones(grid_x.shape, dtype=bool)
    for x1, y1, x2, y2 in macros:
        free &= ~((grid_x >= x1 - halo) & (grid_x <= x2 + halo) & (grid_y >= y1 - halo) & (grid_y <= y2 + halo))
    return numpy.column_stack((grid_x[free], grid_y[free]))


def staggered_grid(core, macros, pitch, rows, halo):
    """Rows of points at the pitch, every other row shifted by half a pitch; points on a macro are dropped."""
    row_pitch = (core[3] - core[1]) / rows
    points = []
    for row in range(rows):
        y = core[1] + row_pitch * (row + 0.5)
        x = core[0] + (pitch / 2.0 if row % 2 else 0.0)
        while x < core[2]:
            if not any(x1 - halo <= x <= x2 + halo and y1 - halo <= y <= y2 + halo for x1, y1, x2, y2 in macros):
                points.append((x, y))
            x += pitch
    return numpy.array(points)


def relax(points, samples, rounds):
    """Each point to the centroid of the free area nearest to it, then onto that area's nearest sample."""
    for _ in range(rounds):
        owner = nearest(samples, points)
        points = numpy.array([samples[owner == index].mean(axis=0) if (owner == index).any() else point
                              for index, point in enumerate(points)])
    owner = nearest(samples, points)
    placed = []
    for index, point in enumerate(points):
        own = samples[owner == index]
        placed.append(own[numpy.argmin(((own - point) ** 2).sum(axis=1))])
    return numpy.array(placed), numpy.bincount(nearest(samples, numpy.array(placed)), minlength=len(points))


def nearest(samples, points):
    best = numpy.zeros(len(samples), dtype=int)
    distance = numpy.full(len(samples), numpy.inf)
    for index, point in enumerate(points):
        here = ((samples - point) ** 2).sum(axis=1)
        closer = here < distance
        best[closer] = index
        distance[closer] = here[closer]
    return best


def main():
    parser = argparse.ArgumentParser(description="spare cluster places over the standard-cell area")
    parser.add_argument("--def", dest="def_file", required=True, help="start layout")
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the macros")
    parser.add_argument("--settings", required=True, help="flow/spares.tcl")
    parser.add_argument("--out", required=True, help="cluster table (CSV)")
    parser.add_argument("--expect", type=int, help="number of clusters the grid must give")
    options = parser.parse_args()
    try:
        settings = read_spare_settings(options.settings)
        for key in ("pitch", "rows", "relax_rounds", "macro_halo", "edge_inset"):
            if key not in settings:
                raise GridError(f"{options.settings} lacks spare({key})")
        pitch = float(settings["pitch"])
        halo = float(settings["macro_halo"])
        core, macros, registers, regions = read_layout(options.def_file, macro_sizes(options.lef))
        samples = free_samples(core, macros, halo, float(settings["edge_inset"]))
        points = staggered_grid(core, macros, pitch, int(settings["rows"]), halo)
        points, shares = relax(points, samples, int(settings["relax_rounds"]))
    except (GridError, OSError) as error:
        print(f"spare_grid: FAIL: {error}")
        return 1
    if options.expect is not None and len(points) != options.expect:
        print(f"spare_grid: FAIL: {len(points)} clusters, not {options.expect}")
        return 1

    order = sorted(range(len(points)), key=lambda index: (round(points[index][1], 1), points[index][0]))
    with open(options.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        handle.write(f"# generated by scripts/spare_grid.py from {options.def_file} and {options.settings}\n")
        writer.writerow(["cluster", "x_um", "y_um", "region", "area_um2"])
        for number, index in enumerate(order):
            x, y = points[index]
            region = next((name for name, (x1, y1, x2, y2) in sorted(regions.items())
                           if x1 <= x <= x2 and y1 <= y <= y2), "")
            writer.writerow([f"spare_{number:02d}", f"{x:.3f}", f"{y:.3f}", region,
                             f"{shares[index] * SAMPLE_UM * SAMPLE_UM:.0f}"])

    reach = numpy.sqrt(((numpy.array(registers)[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    area = len(samples) * SAMPLE_UM * SAMPLE_UM
    print(f"spare grid: {len(points)} clusters over {area:.0f} um2 of standard-cell area, "
          f"{area / len(points):.0f} um2 each")
    print(f"spare grid: {len(registers)} registers, nearest cluster at most {reach.max():.1f} um away, "
          f"99% within {numpy.percentile(reach, 99):.1f} um, {int((reach > 14.0).sum())} beyond 14 um")
    in_regions = sum(1 for row in open(options.out) if row.count(",") == 4 and ",pin_channel" in row)
    print(f"spare grid: {in_regions} clusters in pin channels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
