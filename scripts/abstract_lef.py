#!/usr/bin/env python3
# ===========================================================================
# abstract_lef.py  Pin access cut into a whole-layer abstract
# ===========================================================================
"""Open each pin of a whole-layer abstract LEF to the router above it.

    abstract_lef.py RAW.lef OUT.lef --tech TECH.lef [--top-layer M7]

RAW.lef is write_abstract_lef -bloat_occupied_layers output, which blocks
every used layer over the whole die, pins included, so that a chip router
finds no access to them. On each layer that holds pins, the obstruction is
rewritten as the die less every pin shape grown by one routing pitch of
that layer. Other layers keep their whole-die block. The script fails if
a routing layer up to the top layer is not blocked, if no supply pin lies
on the top layer, or if the file has a shape it can't read.
"""

import argparse
import re
import sys
from collections import defaultdict


class LefError(Exception):
    pass


def read_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer:
            pitches[layer] = round(float(words[1]) * 1000)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return pitches


def to_dbu(text):
    return round(float(text) * 1000)


def from_dbu(value):
    return f"{value / 1000:g}"


def read_abstract(lines):
    """Pin shapes by layer, the pins' uses, the die and the span of OBS."""
    pins = defaultdict(list)
    uses = {}
    die = None
    obs_start = obs_end = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise LefError(f"line {number + 1}: unread SIZE: {line.strip()}")
            die = (0, 0, to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "PIN" and obs_start is None:
            pin = words[1]
            layer = None
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if len(words) < 5 or layer is None:
                raise LefError(f"line {number + 1}: unread pin shape: {line.strip()}")
            pins[layer].append((pin, tuple(to_dbu(value) for value in words[1:5])))
        elif words[0] in ("POLYGON", "PATH") and pin:
            raise LefError(f"line {number + 1}: pin {pin} has a {words[0]}, which this script can't cut")
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start = number
        elif words[0] == "END" and len(words) == 1 and obs_start is not None and obs_end is None:
            obs_end = number
    if die is None or obs_start is None or obs_end is None:
        raise LefError("no SIZE or no OBS section in the abstract")
    return pins, uses, die, obs_start, obs_end


def obstruction_layers(lines, die):
    layers = []
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.append(layer)
        elif words[0] == "RECT":
            if tuple(to_dbu(value) for value in words[1:5]) != die:
                raise LefError(f"layer {layer} is not blocked over the whole die: {line.strip()}")
        else:
            raise LefError(f"unread obstruction line: {line.strip()}")
    return layers


def subtract(die, holes):
    """The die less the holes, as rectangles in columns."""
    x_low, y_low, x_high, y_high = die
    edges = sorted({x_low, x_high} | {x for hole in holes for x in (hole[0], hole[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        blocked = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        free = []
        bottom = y_low
        for low, high in blocked:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y_high:
            free.append((bottom, y_high))
        columns.append((left, right, free))

    # Join neighbouring columns whose free spans are the same
    rects = []
    open_spans = {}
    for left, right, free in columns:
        spans = set(free)
        for span in list(open_spans):
            if span not in spans:
                start = open_spans.pop(span)
                rects.append((start, span[0], left, span[1]))
        for span in free:
            open_spans.setdefault(span, left)
    for span, start in open_spans.items():
        rects.append((start, span[0], x_high, span[1]))
    return sorted(rects)


def main():
    parser = argparse.ArgumentParser(description="cut pin access into a whole-layer abstract")
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top-layer", default="M7")
    options = parser.parse_args()

    try:
        pitches = read_pitches(options.tech)
        lines = open(options.raw).read().splitlines()
        pins, uses, die, obs_start, obs_end = read_abstract(lines)
        layers = obstruction_layers(lines[obs_start + 1:obs_end], die)

        top = int(options.top_layer.lstrip("M"))
        missing = [f"M{level}" for level in range(1, top + 1) if f"M{level}" not in layers]
        if missing:
            raise LefError(f"no obstruction on {' '.join(missing)}")
        supplies = {pin for pin, rect in pins.get(options.top_layer, []) if uses.get(pin) in ("POWER", "GROUND")}
        if not {"POWER", "GROUND"} <= {uses[pin] for pin in supplies}:
            raise LefError(f"no power and ground pins on {options.top_layer}")

        body = []
        for layer in layers:
            body.append(f"    LAYER {layer} ;")
            if layer not in pins:
                body.append("     RECT  " + " ".join(from_dbu(value) for value in die) + " ;")
                continue
            if layer not in pitches:
                raise LefError(f"no pitch for pin layer {layer} in {options.tech}")
            grow = pitches[layer]
            holes = [(max(die[0], x1 - grow), max(die[1], y1 - grow), min(die[2], x2 + grow), min(die[3], y2 + grow))
                     for pin, (x1, y1, x2, y2) in pins[layer]]
            for rect in subtract(die, holes):
                body.append("     RECT  " + " ".join(from_dbu(value) for value in rect) + " ;")
        for layer in pins:
            if layer not in layers:
                print(f"abstract_lef: pins on {layer}, which has no obstruction")

        text = "\n".join(lines[:obs_start + 1] + body + lines[obs_end:]) + "\n"
        with open(options.out, "w") as handle:
            handle.write(text)
        opened = ", ".join(f"{len(pins[layer])} on {layer}" for layer in sorted(pins))
        print(f"abstract_lef: obstructions on {' '.join(layers)}; pins opened: {opened}")
    except (LefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"abstract_lef: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
