#!/usr/bin/env python3
# ===========================================================================
# spare_map.py  Spare map of a layout as a reStructuredText table
# ===========================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares import is_spare, spare_pattern  # noqa: E402


def read_clusters(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def cell_boxes(def_path, pattern, widths):
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{def_path} has no COMPONENTS")
    boxes = defaultdict(list)
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.MULTILINE)
    for name, master, x, y in place.findall(section.group(0)):
        if is_spare(name, pattern):
            if master not in widths:
                raise ValueError(f"no LEF size for {master}")
            x, y = int(x) / 1000.0, int(y) / 1000.0
            width, height = widths[master]
            cluster = re.match(r"([^_]+_\d+)_", name)
            if not cluster:
                raise ValueError(f"spare {name} names no cluster")
            boxes[cluster.group(1)].append((x, y, x + width, y + height))
    return boxes


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="spare map of a layout as a table")
    parser.add_argument("--clusters", required=True, help="cluster table of the grid")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs")
    options = parser.parse_args()
    try:
        pattern = spare_pattern()
        clusters = read_clusters(options.clusters)
        boxes = cell_boxes(options.def_file, pattern, lef_sizes(options.lef))
    except (OSError, ValueError) as error:
        print(f"spare_map: FAIL: {error}", file=sys.stderr)
        return 1
    header = ("Cluster", "Grid x (um)", "Grid y (um)", "Cells", "Cells' box x (um)", "Cells' box y (um)", "Pin channel")
    rows = []
    for cluster in clusters:
        shapes = boxes.get(cluster["cluster"], [])
        if not shapes:
            print(f"spare_map: FAIL: {cluster['cluster']} has no cell in {options.def_file}", file=sys.stderr)
            return 1
        x1, y1 = min(box[0] for box in shapes), min(box[1] for box in shapes)
        x2, y2 = max(box[2] for box in shapes), max(box[3] for box in shapes)
        channel = cluster["region"].replace("pin_channel_", "") if cluster["region"] else "none"
        rows.append((f"``{cluster['cluster']}``", f"{float(cluster['x_um']):.2f}", f"{float(cluster['y_um']):.2f}",
                     str(len(shapes)), f"{x1:.2f} to {x2:.2f}", f"{y1:.2f} to {y2:.2f}", channel))
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
