#!/usr/bin/env python3
# ===========================================================================
# eco4_wiring.py  Cut and branch wiring of the metal-only patch
# ===========================================================================
"""eco4_wiring.py prepare --def PATCHED.def --moves MOVES.csv --lef TECH.lef --cell-lef LEF... --out DIR
eco4_wiring.py judge   --drc SCRATCH_DRC.rpt --plan DIR/plan.json --avoid AVOID.txt
eco4_wiring.py splice  --def DIR/cut.def --routed SCRATCH.def --out DIR/spliced.def --plan DIR/plan.json

prepare: every net that lost a pin to the patch loses the wires and vias
that touch that pin's shapes, and nothing else (cut.def). Each net that
gained pins keeps its wiring; a branch net joins its new pins to the
nearest pin it already had. New nets are routed whole. The scratch DEF
holds every other net as special shapes, as scripts/def_hold.py does.

splice: the branch wiring is added to its net, the new nets take theirs,
and every other net keeps its wiring as it was in cut.def.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_hold import (DefError, connections, def_vias, entries, entry_name, nondefault_widths,  # noqa: E402
                      read_tech, replace_section, special_entry, split_sections, tokens, unrouted_entry,
                      via_ends)

ORIENTATIONS = ("N", "S", "FN", "FS")
ANCHOR_LAYERS = ("M2", "M3", "M4")
TIE_NET = re.compile(r"^spare_\d+_tie_low$")
ANCHOR_END = 60          # nm kept clear of a wire's ends and joins, where its vias stand
ANCHOR_SHORTEST = 144    # nm, the shortest stretch that a branch may end on
ANCHOR_LONGEST = 432     # nm, the longest
AVOID_MARGIN = 200       # nm around an anchor whose route failed


# ---------------------------------------------------------------------------
# Cells and places
# ---------------------------------------------------------------------------

def read_cell_pins(paths):
    """{master: (width, height, {pin: [(layer, x1, y1, x2, y2)]})} in DEF units."""
    cells = {}
    for path in paths:
        master, pin, layer, size, pins = None, None, None, None, None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pins, size = words[1], {}, None
            elif master and words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif master and words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                pins[pin].append((layer, x1, y1, x2, y2))
            elif master and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif master and words[0] == "END" and words[1:2] == [master]:
                cells[master] = (size, pins)
                master = None
    return cells


def read_components(text):
    places = {}
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise DefError("no COMPONENTS section")
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             match.group(1), re.MULTILINE):
        places[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
    return places


def pin_shapes(cells, places, instance, pin):
    master, x, y, orientation = places[instance]
    if master not in cells:
        raise DefError(f"no LEF for {master}")
    (width, height), pins = cells[master]
    if pin not in pins:
        raise DefError(f"{master} has no pin {pin}")
    shapes = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        if orientation == "N":
            box = (x1, y1, x2, y2)
        elif orientation == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orientation == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orientation == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        else:
            raise DefError(f"{instance}: orientation {orientation}")
        shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return shapes


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] \
        and first[2] < second[4] and second[2] < first[4]


def touches(point_layer, x, y, shape):
    return point_layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]


# ---------------------------------------------------------------------------
# Wiring elements
# ---------------------------------------------------------------------------

def elements(entry, widths, vias, order, rules):
    """A net's regular wiring as separate elements, each with its DEF text
    and its shapes: ('wire', layer, p1, p2), ('via', name, p), ('rect', layer, p, box)."""
    words = tokens(entry)
    found = []
    index = 0
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1])
    while index < len(words):
        if (words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER")) or words[index] == "NEW":
            index += 2 if words[index] == "+" else 1
            layer = words[index]
            index += 1
            width = (rule or {}).get(layer, widths.get(layer))
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "TAPER":
                    width = widths.get(layer)
                    index += 1
                else:
                    index += 2
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    point = (x, y, values[2] if len(values) > 2 else None)
                    if previous is not None:
                        found.append(("wire", layer, previous, point, width))
                    previous = point
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    box = tuple(int(value) for value in words[index + 2:close])
                    found.append(("rect", layer, previous, box, width))
                    index = close + 1
                elif word == "VIRTUAL":
                    close = words.index(")", index)
                    values = words[index + 2:close]
                    previous = (int(values[0]), int(values[1]), None)
                    index = close + 1
                elif word == "MASK":
                    index += 2
                else:
                    if word not in vias:
                        raise DefError(f"{entry_name(entry)}: unknown via or word {word}")
                    bottom, top = via_ends(vias[word], order)
                    found.append(("via", word, previous, bottom, top))
                    layer = top if layer == bottom else bottom
                    width = (rule or {}).get(layer, widths.get(layer))
                    index += 1
        else:
            index += 1
    return found


def element_text(element):
    kind = element[0]
    if kind == "wire":
        _, layer, start, end, _ = element
        first = f"( {start[0]} {start[1]}{'' if start[2] is None else ' ' + start[2]} )"
        second = f"( {end[0]} {end[1]}{'' if end[2] is None else ' ' + end[2]} )"
        return f"NEW {layer} {first} {second}"
    if kind == "rect":
        _, layer, point, box, _ = element
        return f"NEW {layer} ( {point[0]} {point[1]} ) RECT ( {' '.join(str(v) for v in box)} )"
    _, name, point, bottom, _ = element
    return f"NEW {bottom} ( {point[0]} {point[1]} ) {name}"


def element_touches(element, shape):
    kind = element[0]
    if kind == "via":
        _, _, point, bottom, top = element
        return touches(bottom, point[0], point[1], shape) or touches(top, point[0], point[1], shape)
    if kind == "rect":
        _, layer, point, box, _ = element
        return overlaps((layer, point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]), shape)
    _, layer, start, end, width = element
    half = width // 2
    box = (layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
           max(start[0], end[0]) + half, max(start[1], end[1]) + half)
    return overlaps(box, shape)


def rebuild(entry, kept):
    """The entry's head with the kept elements as its wiring."""
    head = entry.split("\n      + ROUTED", 1)[0].split(" + ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
    if not kept:
        return head + " ;\n"
    lines = [head]
    for number, element in enumerate(kept):
        text = element_text(element)
        lines.append("      " + ("+ ROUTED " + text[4:] if number == 0 else text))
    return "\n".join(lines) + " ;\n"


# ---------------------------------------------------------------------------
# Pruning
# ---------------------------------------------------------------------------

HELD_LAYERS = {"M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"}


def element_layers(element):
    if element[0] == "via":
        return {element[3], element[4], element[1]}
    return {element[1]}


def element_points(element):
    """Points where other elements can join: (layer, x, y)."""
    if element[0] == "via":
        _, _, point, bottom, top = element
        return [(bottom, point[0], point[1]), (top, point[0], point[1])]
    if element[0] == "rect":
        _, layer, point, _, _ = element
        return [(layer, point[0], point[1])]
    _, layer, start, end, _ = element
    return [(layer, start[0], start[1]), (layer, end[0], end[1])]


def holds_point(element, point):
    layer, x, y = point
    if element[0] == "via":
        return element[2][0] == x and element[2][1] == y and layer in (element[3], element[4])
    if element[0] == "rect":
        _, rect_layer, anchor, box, _ = element
        return layer == rect_layer and anchor[0] + box[0] <= x <= anchor[0] + box[2] \
            and anchor[1] + box[1] <= y <= anchor[1] + box[3]
    _, wire_layer, start, end, _ = element
    return layer == wire_layer and min(start[0], end[0]) <= x <= max(start[0], end[0]) \
        and min(start[1], end[1]) <= y <= max(start[1], end[1])


def neighbours(found):
    links = {index: set() for index in range(len(found))}
    for index, element in enumerate(found):
        for point in element_points(element):
            for other, candidate in enumerate(found):
                if other != index and holds_point(candidate, point):
                    links[index].add(other)
                    links[other].add(index)
    return links


def prune(found, lost_shapes, kept_shapes):
    """The elements left once those on the lost pins, and each branch that
    then dangles, are taken out."""
    links = neighbours(found)
    anchored = {index for index, element in enumerate(found)
                if any(element_touches(element, shape) for shape in kept_shapes)}
    removed = {index for index, element in enumerate(found)
               if any(element_touches(element, shape) for shape in lost_shapes) and index not in anchored}
    frontier = [other for index in removed for other in links[index]]
    while frontier:
        index = frontier.pop()
        if index in removed or index in anchored or element_layers(found[index]) & HELD_LAYERS:
            continue
        if len([other for other in links[index] if other not in removed]) <= 1:
            removed.add(index)
            frontier.extend(links[index])
    return [element for index, element in enumerate(found) if index not in removed]


def connected(found, groups):
    """Whether the elements join every pin, each a group of shapes, into one piece."""
    if len(groups) < 2:
        return True
    links = neighbours(found)
    touching = [{index for index, element in enumerate(found) if any(element_touches(element, shape)
                                                                     for shape in group)}
                for group in groups]
    if any(not group for group in touching):
        return False
    seen = set()
    stack = [next(iter(touching[0]))]
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        stack.extend(links[index] - seen)
    return all(group & seen for group in touching)


# ---------------------------------------------------------------------------
# Prepare
# ---------------------------------------------------------------------------

def prepare(options):
    widths, order, vias = read_tech(options.lef)
    text = Path(options.def_file).read_text()
    vias.update(def_vias(text, order))
    rules = nondefault_widths(text)
    cells = read_cell_pins(options.cell_lef)
    places = read_components(text)
    avoid = defaultdict(list)
    if options.avoid and Path(options.avoid).exists():
        for line in Path(options.avoid).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                avoid[words[0]].append((words[1],) + tuple(int(word) for word in words[2:6]))

    moves = []
    with open(options.moves) as handle:
        for row in csv.DictReader(handle):
            moves.append(row)
    lost = defaultdict(list)       # net -> pins that left it
    gained = defaultdict(list)     # net -> pins that joined it
    for row in moves:
        if row["old_net"]:
            lost[row["old_net"]].append((row["instance"], row["pin"]))
        gained[row["new_net"]].append((row["instance"], row["pin"]))

    sections = split_sections(text)
    nets = {entry_name(entry): entry for entry in entries(sections["NETS"].group(2))}
    new_nets = sorted(net for net in gained if net not in lost and all(
        (instance, pin) in gained[net] for instance, pin in connections(nets[net])) and "+ ROUTED" not in nets[net])

    # Cut each lost pin out of its old net's wiring, with the branch that
    # served it alone, back to the first junction or kept pin
    cut_entries = {}
    cut_report = []
    for net, pins in sorted(lost.items()):
        entry = nets[net]
        found = elements(entry, widths, vias, order, rules)
        if not found:
            cut_report.append(f"{net}: no wiring to cut at {len(pins)} pins")
            continue
        if TIE_NET.match(net):
            # A spare tie net's trunk runs over the pins that it ties, so a
            # used pin is reached only once the cluster's tie net is routed
            # again; it is local and has no shape above M3.
            if any(element_layers(element) & HELD_LAYERS for element in found):
                raise DefError(f"{net} has shapes on M5 or above")
            cut_entries[net] = rebuild(entry, [])
            new_nets.append(net)
            cut_report.append(f"{net}: tie net routed again within its cluster, without {len(pins)} used pins")
            continue
        lost_shapes = [shape for instance, pin in pins for shape in pin_shapes(cells, places, instance, pin)]
        kept_pins = [pin for pin in connections(entry) if pin not in pins and pin not in gained.get(net, [])]
        kept_groups = [pin_shapes(cells, places, instance, pin) for instance, pin in kept_pins if instance != "PIN"]
        kept_shapes = [shape for group in kept_groups for shape in group]
        kept = prune(found, lost_shapes, kept_shapes)
        removed = [element for element in found if element not in kept]
        if not removed:
            raise DefError(f"{net}: no wire or via touches {pins}")
        high = [element for element in removed if element_layers(element) & HELD_LAYERS]
        if high:
            raise DefError(f"{net}: the cut would take {len(high)} shapes on M5 or above")
        if not connected(kept, kept_groups):
            raise DefError(f"{net}: the cut splits the wiring of its kept pins")
        cut_entries[net] = rebuild(entry, kept)
        cut_report.append(f"{net}: {len(removed)} of {len(found)} wiring elements cut at {len(pins)} pins")

    # Branches of nets that keep their wiring and gain pins. Each joins its
    # new pins to a stretch of the net's own wire on M2 to M4, nearest to
    # them, which the scratch route sees as a pin of the branch.
    branches = {}
    wiring = {}
    for net, pins in sorted(gained.items()):
        if net in new_nets:
            continue
        entry = cut_entries.get(net, nets[net])
        found = elements(entry, widths, vias, order, rules)
        wiring[net] = found
        centre = (sum(places[i][1] for i, _ in pins) // len(pins), sum(places[i][2] for i, _ in pins) // len(pins))
        anchor = anchor_stretch(found, centre, avoid.get(net, []))
        if anchor is None:
            # The cut left this net no wire but at its pins: it is routed whole
            if any(element_layers(element) & HELD_LAYERS for element in found):
                raise DefError(f"{net} keeps shapes on M5 or above but no wire on M2 to M4 to branch from")
            cut_entries[net] = rebuild(entry, [])
            new_nets.append(net)
            cut_report.append(f"{net}: routed whole, since the cut left {len(found)} elements and no stretch of wire")
            continue
        branches[net] = {"name": f"eco4_branch_{len(branches)}", "pins": pins, "anchor": anchor}

    # The cut DEF: the patched DEF with the cuts
    items = [cut_entries.get(entry_name(entry), entry) for entry in entries(sections["NETS"].group(2))]
    cut_text = replace_section(text, sections["NETS"], "NETS", items)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cut.def").write_text(cut_text)

    # The scratch DEF: new nets and branches to route, all else held. The
    # held shapes of a branch's net that cover its anchor are left out.
    sections = split_sections(cut_text)
    special = entries(sections["SPECIALNETS"].group(2))
    regular = []
    held = 0
    branch_pins = {(instance, pin) for branch in branches.values() for instance, pin in branch["pins"]}
    for entry in entries(sections["NETS"].group(2)):
        name = entry_name(entry)
        if name in new_nets:
            regular.append(unrouted_entry(entry))
            continue
        if name in branches:
            layer, box = branches[name]["anchor"]
            kept = split_around(wiring[name], layer, box)
            keep_pins = [pin for pin in connections(entry) if pin not in branch_pins]
            entry = rebuild(entry, kept)
            entry = re.sub(r"^(    - \S+ ).*?( \+ USE| ;)", lambda m: m.group(1) + " ".join(
                f"( {i} {p} )" for i, p in keep_pins) + m.group(2), entry, count=1, flags=re.MULTILINE | re.DOTALL)
        converted, _ = special_entry(entry, widths, vias, order, rules)
        special.append(converted)
        held += 1
    pins_text = []
    for net, branch in branches.items():
        anchor = branch["name"].replace("branch", "anchor")
        terms = " ".join(f"( {i} {p} )" for i, p in branch["pins"]) + f" ( PIN {anchor} )"
        regular.append(f"    - {branch['name']} {terms} + USE SIGNAL ;\n")
        layer, (x1, y1, x2, y2) = branch["anchor"]
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        pins_text.append(f"    - {anchor} + NET {branch['name']} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )\n"
                         f"        + FIXED ( {x} {y} ) N ;\n")
    scratch = replace_section(cut_text, sections["NETS"], "NETS", regular)
    scratch = replace_section(scratch, split_sections(scratch)["SPECIALNETS"], "SPECIALNETS", special)
    pins_match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", scratch, re.MULTILINE | re.DOTALL)
    if not pins_match:
        raise DefError("no PINS section")
    scratch = (scratch[:pins_match.start()] + f"PINS {int(pins_match.group(1)) + len(pins_text)} ;\n"
               + pins_match.group(2) + "".join(pins_text) + "END PINS\n" + scratch[pins_match.end():])
    (out / "scratch.def").write_text(scratch)
    route = new_nets + [branch["name"] for branch in branches.values()]
    (out / "route_nets.txt").write_text("\n".join(route) + "\n")
    plan = {"new_nets": new_nets,
            "branches": {net: {"name": b["name"], "pins": b["pins"], "anchor": b["anchor"]} for net, b in branches.items()},
            "cut": sorted(cut_entries)}
    (out / "plan.json").write_text(json.dumps(plan, indent=2, sort_keys=True) + "\n")
    report = [f"new nets {len(new_nets)}, branches {len(branches)}, nets cut {len(cut_entries)}, held {held}"]
    report += cut_report
    for net, b in branches.items():
        layer, box = b["anchor"]
        report.append(f"{b['name']}: {len(b['pins'])} new pins of {net}, from its {layer} wire at "
                      f"({(box[0] + box[2]) / 2000:.3f}, {(box[1] + box[3]) / 2000:.3f}) um")
    (out / "prepare.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def anchor_stretch(found, centre, avoid=()):
    """The stretch of a wire on M2 to M4 nearest a point, clear of the
    wire's ends and of every point where another shape of the net joins
    it, as long as the room there allows, up to ANCHOR_LONGEST."""
    best = None
    for element in found:
        if element[0] != "wire" or element[1] not in ANCHOR_LAYERS:
            continue
        _, layer, start, end, width = element
        horizontal = start[1] == end[1]
        axis = 0 if horizontal else 1
        low, high = sorted((start[axis], end[axis]))
        stops = sorted({low, high} | {point[1 + axis] for other in found if other is not element
                                      for point in element_points(other)
                                      if point[0] == layer and holds_point(element, point)})
        for left, right in zip(stops, stops[1:]):
            room_low, room_high = left + ANCHOR_END, right - ANCHOR_END
            if room_high - room_low < ANCHOR_SHORTEST:
                continue
            target = centre[axis]
            middle = min(max(target, room_low + ANCHOR_SHORTEST // 2), room_high - ANCHOR_SHORTEST // 2)
            half = min(ANCHOR_LONGEST // 2, middle - room_low, room_high - middle)
            if horizontal:
                box = (middle - half, start[1] - width // 2, middle + half, start[1] + width // 2)
                point = (middle, start[1])
            else:
                box = (start[0] - width // 2, middle - half, start[0] + width // 2, middle + half)
                point = (start[0], middle)
            if any(area[0] == layer and area[1] - AVOID_MARGIN < box[2] and box[0] < area[3] + AVOID_MARGIN
                   and area[2] - AVOID_MARGIN < box[3] and box[1] < area[4] + AVOID_MARGIN for area in avoid):
                continue
            cost = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
            if best is None or cost < best[0]:
                best = (cost, layer, box)
    return None if best is None else (best[1], best[2])


def split_around(found, layer, box):
    """The wiring with the wire under an anchor cut into the pieces beside it."""
    result = []
    for element in found:
        if element[0] != "wire" or element[1] != layer or not element_touches(element, (layer,) + box):
            result.append(element)
            continue
        _, _, start, end, width = element
        axis = 0 if start[1] == end[1] else 1
        first, second = sorted((start, end), key=lambda point: point[axis])
        gap_low, gap_high = (box[0], box[2]) if axis == 0 else (box[1], box[3])

        def at(point, value):
            return (value, point[1], "0") if axis == 0 else (point[0], value, "0")
        if gap_low - first[axis] > 0:
            result.append(("wire", layer, first, at(first, gap_low), width))
        if second[axis] - gap_high > 0:
            result.append(("wire", layer, at(second, gap_high), second, width))
    return result


# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------

def splice(options):
    plan = json.loads(Path(options.plan).read_text())
    routed_text = Path(options.routed).read_text()
    routed = {entry_name(entry): entry for entry in entries(split_sections(routed_text)["NETS"].group(2))}
    text = Path(options.def_file).read_text()
    sections = split_sections(text)
    by_branch = {branch["name"]: net for net, branch in plan["branches"].items()}
    wiring = {}
    for name, entry in routed.items():
        if "+ ROUTED" not in entry and (name in by_branch or name in plan["new_nets"]):
            raise DefError(f"{name} has no wiring in the scratch route")
        if name in by_branch or name in plan["new_nets"]:
            wiring[name] = entry.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
    missing = [name for name in list(by_branch) + plan["new_nets"] if name not in wiring]
    if missing:
        raise DefError(f"{len(missing)} nets are not in the scratch route, such as {missing[0]}")
    items = []
    for entry in entries(sections["NETS"].group(2)):
        name = entry_name(entry)
        body = entry.rstrip().rstrip(";").rstrip()
        if name in plan["new_nets"]:
            head = unrouted_entry(entry).rstrip().rstrip(";").rstrip()
            items.append(f"{head}\n      + ROUTED {wiring[name]} ;\n")
        elif name in plan["branches"]:
            branch = wiring[plan["branches"][name]["name"]]
            if "+ ROUTED" in body:
                items.append(f"{body}\n      NEW {branch} ;\n")
            else:
                items.append(f"{body}\n      + ROUTED {branch} ;\n")
        else:
            items.append(entry)
    Path(options.out).write_text(replace_section(text, sections["NETS"], "NETS", items))
    print(f"splice: {len(plan['new_nets'])} new nets and {len(plan['branches'])} branches wired")


# ---------------------------------------------------------------------------
# Judge
# ---------------------------------------------------------------------------

def judge(options):
    """Fails on a violation of the scratch route that the splice does not
    clear. A branch touches its own net's held wiring at its anchor, which
    the scratch route takes for another net's, and the anchor's cut leaves
    line ends in the held wire: those go once spliced. Every other violation
    fails, and a branch in one gets its anchor moved."""
    plan = json.loads(Path(options.plan).read_text())
    base = {branch["name"]: net for net, branch in plan["branches"].items()}
    text = Path(options.drc).read_text()
    found = re.findall(r"violation type: ([^\n]+)\n\tsrcs: ([^\n]*)\n\tbbox = ([^\n]*)\n", text)
    if len(found) != text.count("violation type:"):
        raise DefError(f"{options.drc}: {text.count('violation type:') - len(found)} violations could not be read")
    cleared, kept, moved = 0, [], set()
    for kind, sources, box in found:
        nets = re.findall(r"net:(\S+)", sources)
        if len(nets) == 2 and nets[0] != nets[1] and (base.get(nets[0]) == nets[1] or base.get(nets[1]) == nets[0]):
            cleared += 1
            continue
        # Held wiring is e3's, which is clean, but for the cut that an anchor
        # makes in its net's wire in the scratch DEF alone: a line end there
        # against a held neighbour goes once the wire is whole again.
        routed = set(base) | set(plan["new_nets"])
        if nets and not set(nets) & routed and set(nets) & set(plan["branches"]) and "Short" not in kind:
            cleared += 1
            continue
        kept.append(f"{kind} {sources} {box}")
        for net in nets:
            if net in base:
                moved.add(base[net])
    lines = []
    for net in sorted(moved):
        layer, area = plan["branches"][net]["anchor"]
        lines.append(f"{net} {layer} {' '.join(str(value) for value in area)}")
    if lines:
        with open(options.avoid, "a") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"judge: {cleared} violations at anchors, which the splice clears; {len(kept)} others")
    for line in kept:
        print(f"  {line}")
    if kept:
        print(f"judge: FAIL, {len(moved)} anchors to move")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("prepare", "splice", "judge"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--moves")
    parser.add_argument("--lef")
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--routed")
    parser.add_argument("--plan")
    parser.add_argument("--drc", help="violations left by the scratch route")
    parser.add_argument("--avoid", help="anchors whose route failed, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        if options.step == "prepare":
            prepare(options)
        elif options.step == "judge":
            return judge(options)
        else:
            splice(options)
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f"eco4_wiring {options.step}: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
