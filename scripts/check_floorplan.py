#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Placed design against the floorplan and scan plan
# ===========================================================================

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares import is_spare, spare_pattern  # noqa: E402

# Die aspect and pin places from the specification's floorplan
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
TOP_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_SIDES = [
    (["core_clk", "core_rst_n", "rq_*", "rc_*"], "south"),
    (["s_axil_*", "ev_*", "cfg_clk", "cfg_rst_n", "trc_clk", "trc_rst_n"], "north"),
    (["scan_clk", "test_mode", "scan_en", "scan_in*", "scan_out*"], "west"),
]
CLOCK_PIN_CENTRE_UM = 2.0
DEF_ORIENT = {"R90": "W", "MY": "FN", "R0": "N"}
CHAINS = {"core_clk": 14, "cfg_clk": 1, "trc_clk": 1}
GROUPS = ("outline", "macros", "keepouts", "pins", "chains", "layers")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def tcl_words(text):
    """Top-level words of a Tcl list, braces removed."""
    words, depth, current = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise CheckError(f"unbalanced braces in '{text}'")
    if current:
        words.append(current)
    return words


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\((\w+)\)\s+(.*)$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            settings[f"{match.group(1)}({match.group(2)})"] = match.group(3).strip()
    return settings


def setting(settings, key):
    if key not in settings:
        raise CheckError(f"settings lack {key}")
    return settings[key]


def setting_list(settings, key):
    words = tcl_words(setting(settings, key))
    if len(words) != 1:
        raise CheckError(f"{key} is not one Tcl list")
    return tcl_words(words[0])


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    if not sizes:
        raise CheckError("no MACRO sizes in the LEF files")
    return sizes, classes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text,
                             re.MULTILINE | re.DOTALL):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path, placed=True):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {},
              "nets": {}, "blockages": [], "layers": set()}
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise CheckError(f"{path} has no {name}")

    for item in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          item, re.DOTALL)
        unplaced = re.search(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
        elif unplaced and not placed:
            design["components"][unplaced.group(1).replace("\\", "")] = (unplaced.group(2), 0.0, 0.0, "N")
        elif item.strip():
            raise CheckError(f"{path}: unplaced or unread component {item.strip()[:80]}")

    for item in sections["PINS"].split(";\n"):
        name = re.search(r"-\s+(\S+)", item)
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if name and ("USE POWER" in item or "USE GROUND" in item):
            continue
        if name and layer and place:
            design["pins"][name.group(1)] = (layer.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale)
            design["layers"].add(layer.group(1))
        elif name and "USE POWER" not in item and "USE GROUND" not in item:
            raise CheckError(f"{path}: pin {name.group(1)} has no layer or place")

    for item in sections["NETS"].split(";\n"):
        name = re.search(r"-\s+(\S+)", item)
        if not name:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
        design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))

    for item in sections.get("BLOCKAGES", "").split(";"):
        if "PLACEMENT" in item:
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if rect:
                design["blockages"].append(([int(value) / scale for value in rect.groups()], "SOFT" in item))
    design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", sections.get("SPECIALNETS", "")))
    return design


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_outline(floorplan, settings, sizes, classes, failures):
    x1, y1, x2, y2 = floorplan["die"]
    width, height = x2 - x1, y2 - y1
    if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append(f"die {width:.2f} x {height:.2f} um is not {ASPECT:.0f}:1")
    expected = (float(setting(settings, "floorplan(die_width)")), float(setting(settings, "floorplan(die_height)")))
    if abs(width - expected[0]) > 0.01 or abs(height - expected[1]) > 0.01:
        failures.append(f"die {width:.2f} x {height:.2f} um differs from the settings' {expected[0]} x {expected[1]}")

    cells = macros = 0.0
    for master, *_ in floorplan["components"].values():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macros += area
        elif not master.startswith("TAPCELL"):
            cells += area
    margin = float(setting(settings, "floorplan(core_margin)"))
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if min(core[0] - x1, core[1] - y1, x2 - core[2], y2 - core[3]) < margin - 0.1:
        failures.append("core inset under the settings' margin")
    utilization = 100.0 * (cells + macros) / core_area
    target = float(setting(settings, "floorplan(target_utilization)"))
    window = float(setting(settings, "floorplan(utilization_window)"))
    print(f"outline: die {width:.2f} x {height:.2f} um, starting utilization {utilization:.2f}% "
          f"(cells {cells:.0f} um2, macros {macros:.0f} um2) against {target:.0f} +/- {window:.1f}%")
    if abs(utilization - target) > window:
        failures.append(f"starting utilization {utilization:.2f}% is not {target:.0f} +/- {window:.1f}%")


def check_macros(placed, settings, sizes, classes, failures):
    groups = setting_list(settings, "floorplan(macro_row)")
    if len(groups) % 4:
        raise CheckError("floorplan(macro_row) is not in groups of four")
    core = placed["core"]
    macros = {name: component for name, component in placed["components"].items()
              if classes.get(component[0]) == "BLOCK"}
    previous_east = -1.0
    seen = set()
    channels = []
    for index in range(0, len(groups), 4):
        group, master, pattern, arrangement = groups[index:index + 4]
        names = sorted((name for name, component in macros.items()
                        if component[0] == master and fnmatch.fnmatchcase(name, pattern)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not names:
            failures.append(f"macro group {group} is empty")
            continue
        wanted = ["R90"] * len(names) if arrangement == "turned" else ["MY", "R0"] * (len(names) // 2)
        boxes = []
        for name, orientation in zip(names, wanted):
            seen.add(name)
            box = macro_box(macros[name], sizes)
            boxes.append(box)
            if macros[name][3] != DEF_ORIENT[orientation]:
                failures.append(f"{name} is {macros[name][3]}, not {orientation} ({DEF_ORIENT[orientation]})")
            if core[3] - box[3] > 0.3 or box[3] > core[3] + 0.001:
                failures.append(f"{name} does not stand on the north edge of the core")
            if box[0] < previous_east - 0.001:
                failures.append(f"{name} is out of the west to east order")
            previous_east = box[2]
        if arrangement == "pairs":
            for west, east in zip(boxes[0::2], boxes[1::2]):
                channels.append((west[2], min(west[1], east[1]), east[0], core[3]))
        print(f"macros: {group} {', '.join(names)}")
    for name in macros:
        if name not in seen:
            failures.append(f"macro {name} is in no group of the macro row")
    return channels


OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK"}

# Cells whose input the walk back from a macro pin follows, by input pin:
# buffers, inverters and delay cells, and the clock gate of a macro clock pin.
THROUGH = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}


def input_path_cells(placed, macro, members):
    """Cells that drive a macro's pins: buffers and inverters back to a register, clock gates, and ties."""
    drivers = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
    allowed = set()
    for net in members.get(macro, set()):
        for _ in range(6):
            if net not in drivers:
                break
            inst, _ = drivers[net]
            if inst == macro or inst == "PIN":
                break
            master = placed["components"].get(inst, ("",))[0]
            allowed.add(inst)
            through = next((pin for prefix, pin in THROUGH.items() if master.startswith(prefix)), None)
            if through is None:
                break
            net = next((other for other, terms in placed["nets"].items() if (inst, through) in terms), None)
            if net is None:
                break
    return allowed


def check_keepouts(placed, channels, settings, failures, spares, start=None):
    minimum = float(setting(settings, "floorplan(min_channel)"))
    members = {}
    for net, terms in placed["nets"].items():
        for inst, _ in terms:
            members.setdefault(inst, set()).add(net)
    spare_count = 0
    kept = 0
    for channel in channels:
        x1, y1, x2, y2 = channel
        if x2 - x1 < minimum:
            failures.append(f"pin channel at x {x1:.1f} is {x2 - x1:.2f} um wide, under {minimum} um")
        covered = any(soft and box[0] <= x1 + 0.01 and box[2] >= x2 - 0.01 and box[1] <= y1 + 0.01
                      and box[3] >= y2 - 0.01 for box, soft in placed["blockages"])
        if not covered:
            failures.append(f"pin channel at x {x1:.1f} has no soft placement blockage")
        allowed = set()
        for name, component in placed["components"].items():
            if component[0] in placed["blocks"]:
                box = macro_box(component, placed["sizes"])
                if abs(box[2] - x1) < 0.01 or abs(box[0] - x2) < 0.01:
                    allowed |= input_path_cells(placed, name, members)
        # Spares stand in the channels too, so that a fix at a macro's
        # inputs finds cells beside its input registers.
        strays = []
        for name, (master, x, y, _) in placed["components"].items():
            if x1 <= x < x2 and y1 <= y < y2 and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                if name.startswith("hold") or name in allowed:
                    continue
                if is_spare(name, spares):
                    spare_count += 1
                    continue
                if start is not None and name in start:
                    kept += 1
                    continue
                strays.append(name)
        if strays:
            failures.append(f"pin channel at x {x1:.1f} holds {len(strays)} cells of other logic, "
                            f"such as {strays[0]}")
    print(f"keep-outs: {len(channels)} pin channels checked, {spare_count} spare cells ({spares}) in them"
          + (f", {kept} cells of the start layout left as they stand" if start is not None else ""))


def check_pins(placed, failures):
    x1, y1, x2, y2 = placed["die"]
    counts = {}
    for port, (layer, x, y) in placed["pins"].items():
        side = None
        for patterns, wanted in PIN_SIDES:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                side = wanted
        if side is None:
            failures.append(f"port {port} belongs to no edge")
            continue
        at = {"south": abs(y - y1), "north": abs(y2 - y), "west": abs(x - x1)}[side]
        if at > 1.0:
            failures.append(f"port {port} is not on the {side} edge")
        counts[side] = counts.get(side, 0) + 1
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            failures.append(f"port {port} is on {layer}, above {TOP_LAYER}")
    centre = (x1 + x2) / 2
    if abs(placed["pins"]["core_clk"][1] - centre) > CLOCK_PIN_CENTRE_UM:
        failures.append(f"core_clk stands {placed['pins']['core_clk'][1] - centre:+.1f} um from the south centre")
    for prefix, low, high in (("rq_", 55.0, 175.0), ("rc_", 175.0, 285.0)):
        xs = [x for port, (_, x, _) in placed["pins"].items() if port.startswith(prefix)]
        if not xs or min(xs) < low or max(xs) > high:
            failures.append(f"{prefix}* pins span beyond {low:.0f} to {high:.0f} um")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))


def check_chains(placed, chain_file, settings, failures):
    if not Path(chain_file).is_file():
        raise CheckError(f"missing {chain_file}")
    chains = {}
    with open(chain_file) as handle:
        for row in csv.DictReader(handle):
            try:
                chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["clock"],
                                                                 row["instance"].replace("\\", "")))
            except (KeyError, ValueError) as error:
                raise CheckError(f"{chain_file}: unreadable line {row}") from error
    by_clock = {}
    for index, members in chains.items():
        clocks = {clock for _, clock, _ in members}
        if len(clocks) != 1:
            failures.append(f"chain {index} crosses clock domains {sorted(clocks)}")
        by_clock[next(iter(clocks))] = by_clock.get(next(iter(clocks)), 0) + 1
    if by_clock != CHAINS:
        failures.append(f"chains by clock {by_clock}, not {CHAINS}")

    pins_on = {}
    for net, terms in placed["nets"].items():
        for term in terms:
            pins_on[term] = net
    scan_flops = {name for name, component in placed["components"].items() if component[0].startswith("SDFH")}
    stitched = set()
    sync_patterns = setting_list(settings, "place(sync_first_stage)")
    def through_buffers(net):
        """The nets that net reaches through buffers and inverter pairs, repair buffers included."""
        reached, queue = {(net, 0)}, [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            for inst, pin in placed["nets"].get(current, []):
                master = placed["components"].get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "INV")):
                    output = pins_on.get((inst, "Y"))
                    step = (output, inverted ^ master.startswith("INV"))
                    if output and step not in reached:
                        reached.add(step)
                        queue.append(step)
        return {current for current, inverted in reached if not inverted}

    for index, members in sorted(chains.items()):
        members.sort()
        previous = through_buffers(pins_on.get(("PIN", f"scan_in[{index}]")))
        broken = False
        for _, _, inst in members:
            if inst in stitched:
                failures.append(f"{inst} stands in two chains")
            stitched.add(inst)
            if inst not in scan_flops:
                failures.append(f"chain {index}: {inst} is no scan flop of the design")
                broken = True
                break
            if pins_on.get((inst, "SI")) not in previous:
                failures.append(f"chain {index}: {inst}/SI is not on the chain's previous output")
                broken = True
                break
            previous = through_buffers(pins_on.get((inst, "QN")))
        last = members[-1][2]
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in sync_patterns):
            failures.append(f"chain {index} ends on the synchronizer first stage {last}")
        if not broken and pins_on.get(("PIN", f"scan_out[{index}]")) not in previous:
            failures.append(f"chain {index} does not reach scan_out[{index}]")
    missing = scan_flops - stitched
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    print(f"chains: {len(chains)}, {len(stitched)} flops")


def check_layers(placed, settings, failures):
    signal = setting(settings, "flow(signal_layers)")
    top = signal.split("-")[-1]
    if LAYER_ORDER.index(top) > LAYER_ORDER.index(TOP_LAYER):
        failures.append(f"signal layers {signal} reach above {TOP_LAYER}")
    above = sorted(layer for layer in placed["layers"]
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER))
    if above:
        failures.append(f"shapes on {', '.join(above)}, above {TOP_LAYER}")
    print(f"layers: signal {signal}, shapes on {', '.join(sorted(placed['layers']))}")


def main():
    parser = argparse.ArgumentParser(description="placed design against the floorplan and scan plan")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", action="append", required=True, help="settings files, later ones winning")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", help="an ECO's start layout, whose cells in the channels are not judged again")
    parser.add_argument("--only", default=",".join(GROUPS),
                        help=f"comma-separated groups of {', '.join(GROUPS)}; an ECO layout without its own "
                             "floorplan and chains takes macros,keepouts")
    options = parser.parse_args()
    groups = options.only.split(",")
    failures = []
    try:
        unknown = [group for group in groups if group not in GROUPS]
        if unknown:
            raise CheckError(f"unknown group {unknown[0]}")
        settings = {}
        for path in options.settings:
            settings.update(read_settings(path))
        sizes, classes = read_lef_sizes(options.lef)
        floorplan = read_def(options.floorplan, placed=False)
        placed = read_def(options.placed)
        for design, path in ((floorplan, options.floorplan), (placed, options.placed)):
            rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", Path(path).read_text(),
                              re.MULTILINE)
            if not rows:
                raise CheckError(f"{path} has no ROW")
            xs = [int(x) for x, _, _, _ in rows] + [int(x) + int(count) * int(step) for x, _, count, step in rows]
            ys = [int(y) for _, y, _, _ in rows]
            design["core"] = [min(xs) / 1000.0, min(ys) / 1000.0, max(xs) / 1000.0, (max(ys) + 270) / 1000.0]
        placed["sizes"] = sizes
        placed["blocks"] = {master for master, kind in classes.items() if kind == "BLOCK"}
        if "outline" in groups:
            check_outline(floorplan, settings, sizes, classes, failures)
        if "macros" in groups or "keepouts" in groups:
            channels = check_macros(placed, settings, sizes, classes, failures)
        if "keepouts" in groups:
            start = None
            if options.start:
                start = set(read_def(options.start)["components"])
            check_keepouts(placed, channels, settings, failures, spare_pattern(), start)
        if "pins" in groups:
            check_pins(placed, failures)
        if "chains" in groups:
            check_chains(placed, options.chains, settings, failures)
        if "layers" in groups:
            check_layers(placed, settings, failures)
    except (CheckError, ValueError, OSError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1
    for failure in failures[:40]:
        print(f"check_floorplan: FAIL: {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
