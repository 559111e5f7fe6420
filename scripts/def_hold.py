#!/usr/bin/env python3
# ===========================================================================
# def_hold.py  Held wiring for a scratch route, and its splice
# ===========================================================================
"""The router rips up and reroutes the neighbours of the nets that it
routes, and a fixed wire type does not stop it. The hold DEF therefore
makes every net but those listed special, its regular wiring turned into
special shapes of the same size, so that the router sees them only as
obstacles, and the splice takes the listed nets' new wiring back into the
patched DEF, whose other nets keep theirs.
"""

import argparse
import re
import sys
from pathlib import Path


class DefError(Exception):
    pass


# ---------------------------------------------------------------------------
# Technology
# ---------------------------------------------------------------------------

def read_tech(lef_path):
    """Routing layer widths and order, and each via's bottom and top layer."""
    widths, order, vias = {}, [], {}
    layer, layer_type, via, via_layers = None, None, None, []
    for line in Path(lef_path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2 and layer is None:
            layer, layer_type = words[1], None
        elif words[0] == "TYPE" and layer is not None:
            layer_type = words[1]
            if layer_type == "ROUTING":
                order.append(layer)
        elif words[0] == "WIDTH" and layer is not None and layer_type == "ROUTING" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
            layer = None
        elif words[0] == "VIA" and layer is None and len(words) >= 2:
            via, via_layers = words[1], []
        elif words[0] == "LAYER" and via is not None:
            via_layers.append(words[1])
        elif words[0] == "END" and via is not None and words[1:2] == [via]:
            vias[via] = via_layers
            via = None
    return widths, order, vias


def via_ends(layers, order):
    routing = [name for name in layers if name in order]
    if not routing:
        raise DefError(f"via on layers {layers} has no routing layer")
    routing.sort(key=order.index)
    return routing[0], routing[-1]


# ---------------------------------------------------------------------------
# DEF sections
# ---------------------------------------------------------------------------

def split_sections(text):
    """Text before NETS and SPECIALNETS, their entries, and the text after."""
    found = {}
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise DefError(f"no {name} section")
        found[name] = match
    return found


def entries(body):
    """Entries of a NETS or SPECIALNETS body, each as its text."""
    items, current = [], []
    for line in body.splitlines(keepends=True):
        if line.lstrip().startswith("- ") and not current:
            current = [line]
        elif current:
            current.append(line)
        elif line.strip():
            raise DefError(f"line outside an entry: {line.strip()}")
        if current and line.rstrip().endswith(";"):
            items.append("".join(current))
            current = []
    if current:
        raise DefError("entry without its closing ';'")
    return items


def entry_name(entry):
    return entry.split(None, 2)[1]


def def_vias(text, order):
    vias = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    if match:
        for entry in entries(match.group(1)):
            words = entry.split()
            if "LAYERS" in words:
                index = words.index("LAYERS")
                vias[words[1]] = words[index + 1:index + 4]
            else:
                vias[words[1]] = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
    return vias


def nondefault_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.MULTILINE | re.DOTALL)
    if match:
        for entry in entries(match.group(1)):
            rules[entry_name(entry)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return rules


# ---------------------------------------------------------------------------
# Regular wiring as shapes
# ---------------------------------------------------------------------------

def tokens(entry):
    return re.findall(r"\(|\)|[^\s()]+", entry)


def wiring_shapes(entry, widths, vias, order, rules):
    """Rectangles and vias of a net's regular wiring: (layer, x1, y1, x2, y2) and (via, x, y, bottom)."""
    words = tokens(entry)
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1])
        if rule is None:
            raise DefError(f"{entry_name(entry)}: unknown non-default rule")
    rectangles, placed_vias = [], []
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") \
                or words[index] == "NEW":
            index += 2 if words[index] == "+" else 1
            layer = words[index]
            index += 1
            width = widths.get(layer)
            if rule and layer in rule:
                width = rule[layer]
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
                    extension = int(values[2]) if len(values) > 2 else None
                    if width is None:
                        raise DefError(f"{entry_name(entry)}: no width on {layer}")
                    point = (x, y, width // 2 if extension is None else extension)
                    if previous is not None:
                        rectangles.append(segment(layer, previous, point, width))
                    previous = point
                    index = close + 1
                elif word == "VIRTUAL":
                    close = words.index(")", index)
                    values = words[index + 2:close]
                    previous = (int(values[0]), int(values[1]), width // 2)
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                    rectangles.append((layer, previous[0] + dx1, previous[1] + dy1,
                                       previous[0] + dx2, previous[1] + dy2))
                    index = close + 1
                elif word == "MASK":
                    index += 2
                else:
                    if word not in vias:
                        raise DefError(f"{entry_name(entry)}: unknown via or word {word}")
                    bottom, top = via_ends(vias[word], order)
                    placed_vias.append((word, previous[0], previous[1], bottom))
                    layer = top if layer == bottom else bottom
                    width = widths.get(layer)
                    if rule and layer in rule:
                        width = rule[layer]
                    index += 1
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
        else:
            index += 1
    return rectangles, placed_vias


def segment(layer, start, end, width):
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    if (x1, y1) > (x2, y2):
        (x1, y1, ext1), (x2, y2, ext2) = (x2, y2, ext2), (x1, y1, ext1)
    if y1 == y2:
        return (layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    if x1 == x2:
        return (layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    raise DefError(f"diagonal wire on {layer} at ({x1} {y1})")


def connections(entry):
    head = entry.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def special_entry(entry, widths, vias, order, rules):
    name = entry_name(entry)
    terms = " ".join(f"( {inst} {pin} )" for inst, pin in connections(entry))
    use = re.search(r"\+ USE (\S+)", entry)
    rectangles, placed_vias = wiring_shapes(entry, widths, vias, order, rules)
    lines = [f"    - {name} {terms} + USE {use.group(1) if use else 'SIGNAL'}"]
    for number, (via, x, y, bottom) in enumerate(placed_vias):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {bottom} 0 ( {x} {y} ) {via}")
    for layer, x1, y1, x2, y2 in rectangles:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;\n", len(rectangles) + len(placed_vias)


def unrouted_entry(entry):
    return entry.split("+ ROUTED", 1)[0].split("\n      + ROUTED", 1)[0].rstrip().rstrip(";").rstrip() + " ;\n"


def read_net_list(path):
    names = [line.strip() for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path} lists no net")
    return names


def replace_section(text, match, name, items):
    body = "".join(items)
    return text[:match.start()] + f"{name} {len(items)} ;\n{body}END {name}\n" + text[match.end():]


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def hold(options):
    widths, order, vias = read_tech(options.lef)
    text = Path(options.def_file).read_text()
    vias.update(def_vias(text, order))
    rules = nondefault_widths(text)
    route = set(read_net_list(options.nets))
    sections = split_sections(text)
    special = entries(sections["SPECIALNETS"].group(2))
    regular, found, shapes = [], set(), 0
    for entry in entries(sections["NETS"].group(2)):
        name = entry_name(entry)
        if name in route:
            regular.append(unrouted_entry(entry))
            found.add(name)
        else:
            converted, count = special_entry(entry, widths, vias, order, rules)
            special.append(converted)
            shapes += count
    missing = route - found
    if missing:
        raise DefError(f"{len(missing)} nets to route are not in the DEF, such as {sorted(missing)[0]}")
    # The later section first, so that the earlier match's offsets hold.
    text = replace_section(text, sections["NETS"], "NETS", regular)
    text = replace_section(text, split_sections(text)["SPECIALNETS"], "SPECIALNETS", special)
    Path(options.out).write_text(text)
    print(f"hold: {len(special) - len(entries(sections['SPECIALNETS'].group(2)))} nets held with {shapes} shapes, "
          f"{len(regular)} to route")


def splice(options):
    route = read_net_list(options.nets)
    routed_text = Path(options.routed).read_text()
    routed = {entry_name(entry): entry for entry in entries(split_sections(routed_text)["NETS"].group(2))}
    text = Path(options.def_file).read_text()
    sections = split_sections(text)
    items, replaced = [], 0
    wanted = set(route)
    for entry in entries(sections["NETS"].group(2)):
        name = entry_name(entry)
        if name in wanted:
            if name not in routed:
                raise DefError(f"{name} is not in the routed DEF")
            new = routed[name]
            if sorted(connections(new)) != sorted(connections(entry)):
                raise DefError(f"{name} has other pins in the routed DEF")
            if "+ ROUTED" not in new:
                raise DefError(f"{name} has no wiring in the routed DEF")
            items.append(new)
            replaced += 1
        else:
            items.append(entry)
    if replaced != len(wanted):
        raise DefError(f"{len(wanted) - replaced} nets to route are not in {options.def_file}")
    Path(options.out).write_text(replace_section(text, sections["NETS"], "NETS", items))
    print(f"splice: {replaced} nets take their new wiring, {len(items) - replaced} keep theirs")


def compare(options):
    """Every start net keeps its pins and wiring; only listed nets are new or changed."""
    route = set(read_net_list(options.nets))
    start = {entry_name(entry): entry for entry in entries(split_sections(Path(options.start).read_text())["NETS"].group(2))}
    final = {entry_name(entry): entry for entry in entries(split_sections(Path(options.final).read_text())["NETS"].group(2))}
    changed = sorted(name for name, entry in start.items() if name not in route and final.get(name) != entry)
    added = sorted(name for name in final if name not in start and name not in route)
    unrouted = sorted(name for name in route if "+ ROUTED" not in final.get(name, ""))
    for name in changed[:10]:
        print(f"compare: FAIL: {name} differs from the start" if name in final else f"compare: FAIL: {name} is gone")
    for name in added[:10]:
        print(f"compare: FAIL: {name} is new and not listed")
    for name in unrouted[:10]:
        print(f"compare: FAIL: {name} is listed but has no wiring")
    held = len(start) - len(route & set(start))
    print(f"compare: {held - len(changed)} of {held} start nets unchanged, {len(route)} listed nets, "
          f"{len(changed)} changed, {len(added)} added unlisted, {len(unrouted)} listed without wiring")
    if changed or added or unrouted:
        raise DefError("the final layout changes wiring that it must hold")


def main():
    parser = argparse.ArgumentParser(description="held wiring for a scratch route, and its splice")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--nets", required=True, help="nets to route, one a line")
    hold_parser.add_argument("--lef", required=True, help="technology LEF")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--start", required=True)
    compare_parser.add_argument("--final", required=True)
    compare_parser.add_argument("--nets", required=True)
    options = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "compare": compare}[options.command](options)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"def_hold {options.command}: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
