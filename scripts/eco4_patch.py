#!/usr/bin/env python3
# ===========================================================================
# eco4_patch.py  Metal-only patch onto the spare cells
# ===========================================================================
"""eco4_patch.py cone --routed FINAL.v --def FINAL.def --lib LIB... --terms TERMS.csv
                   --register-map MAP.csv --out DIR
eco4_patch.py assign --routed FINAL.v --def FINAL.def --lib LIB... --mapped MAPPED.v
                     --register-map MAP.csv --skew-schedule CSV --out DIR

The cone step binds each input of the patch logic (eco/eco4/patch.v) to a
routed net: a register's output, the net on a pin or its nearest copy, or
a net whose signature over the registers equals a term's. A term that no
routed net carries is built in the cone from its expression. It writes
the cone module, whose inputs are the routed nets, and a Liberty file of
the spare kinds, onto which synthesis maps the cone.

The assign step gives each mapped cell the nearest free spare of its kind,
checks that the register map's spare flop is the nearest free one, takes a
clock leaf that the test clock mux reaches through buffers alone with
registers only as sinks, and writes the router's edit list and a report.
Equivalence of the final netlist is proved apart; signatures only pick
the nets.
"""

import argparse
import csv
import fnmatch
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import (ALL, Design, PatchError, base_pin, group_end, pin_bits, read_def,  # noqa: E402
                       read_liberty)
from netlist import Instance, Netlist  # noqa: E402

SPARE_PATTERN = re.compile(r"^spare_")
SPARE_KINDS = ("INVx2", "BUFx2", "NAND2xp5", "NOR2xp33", "AOI22xp5", "OAI22xp5", "XOR2xp5", "HB1xp67")
SPARE_FLOP = "DFFHQNx1_ASAP7_75t_R"
DELAY_CELL = "HB1xp67_ASAP7_75t_R"
ISOLATION_BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx2_ASAP7_75t_R"
ISOLATE_BELOW_PS = 150
CRITICAL_OUTPUTS = ("rdata_next", "resp_next", "unmapped_next", "unlisted_next", "error_word_next")
REPEAT_UM = 24           # longest wire that a weak spare drives within the slew limit
REPEAT_REACH_UM = 12
LEAF_HOLD_KEPT_PS = 10   # hold a leaf's registers keep at FF before it takes a spare flop's load
HEADROOM_PS = 250        # slack a reused net needs before it takes new loads
SLACK_STEP_PS = 5        # slacks closer than this count as equal
MAPPING_COST = {"INVx2": 3.0, "BUFx2": 20.0, "NAND2xp5": 2.0, "NOR2xp33": 2.0, "AOI22xp5": 2.5, "OAI22xp5": 2.5,
                "XOR2xp5": 3.0, "HB1xp67": 50.0}
SUFFIX = "_ASAP7_75t_R"
TIE_LOW = "TIELOx1" + SUFFIX
CLOCK_TREE_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
REGISTER = re.compile(r"^(SDF|DFF)\w*_ASAP7")


# ---------------------------------------------------------------------------
# Terms
# ---------------------------------------------------------------------------

class Term:
    """Expression over registers and earlier inputs: & | ~ ( ) == and
    NAME, NAME[i], NAME[msb:lsb]; == compares a vector with a number."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w.]*|\d+|==|[&|~()\[\]:]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise PatchError(f"unread term: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise PatchError(f"term: {expected} expected, {token} found")
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() == "|":
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_eq()
        while self.peek() == "&":
            self.take()
            node = ("and", node, self.parse_eq())
        return node

    def parse_eq(self):
        node = self.parse_unary()
        if self.peek() == "==":
            self.take()
            node = ("eq", node, int(self.take()))
        return node

    def parse_unary(self):
        if self.peek() == "~":
            self.take()
            return ("not", self.parse_unary())
        if self.peek() == "(":
            self.take()
            node = self.parse_or()
            self.take(")")
            return node
        name = self.take()
        if name is None or not re.match(r"[A-Za-z_]", name):
            raise PatchError(f"term: name expected, {name} found")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return ("bits", name, high, low)
        return ("bits", name, None, None)


class Binder:
    """Values and Verilog of the patch inputs over the routed netlist."""

    def __init__(self, routed, places):
        self.routed = routed
        self.places = places
        self.registers = defaultdict(dict)
        for name, instance in routed.instances.items():
            found = re.match(r"^(.*?)(?:\[(\d+)\])?\$", name)
            if found and routed.sequential(instance) and "QN" in instance.pins:
                self.registers[found.group(1)][int(found.group(2)) if found.group(2) else None] = instance
        self.bound = {}          # input name -> list of (net, inverted), msb first
        self.ports = {}          # cone port -> (net, inverted)

    def register_bits(self, name):
        single = re.match(r"^(.*)\[(\d+)\]$", name)
        if single and single.group(1) in self.registers:
            bits = self.registers[single.group(1)]
            if int(single.group(2)) not in bits:
                raise PatchError(f"no register {name} in the routed netlist")
            return [(bits[int(single.group(2))].pins["QN"], True)]
        bits = self.registers.get(name)
        if not bits:
            raise PatchError(f"no register {name} in the routed netlist")
        if None in bits:
            return [(bits[None].pins["QN"], True)]
        width = max(bits) + 1
        if sorted(bits) != list(range(width)):
            raise PatchError(f"register {name} has bits missing")
        return [(bits[index].pins["QN"], True) for index in reversed(range(width))]

    def leaf_bits(self, name):
        if name in self.bound:
            return self.bound[name]
        return self.register_bits("u_cfg_axil." + name)

    def value(self, node):
        kind = node[0]
        if kind == "bits":
            bits = self.leaf_bits(node[1])
            bits = select(bits, node[2], node[3])
            return [self.routed.value(net) ^ (ALL if inverted else 0) for net, inverted in bits]
        if kind == "not":
            return [ALL ^ bit for bit in self.value(node[1])]
        if kind == "eq":
            bits = self.value(node[1])
            result = ALL
            for index, bit in enumerate(reversed(bits)):
                result &= bit if (node[2] >> index) & 1 else ALL ^ bit
            if node[2] >> len(bits):
                result = 0
            return [result]
        left, right = self.value(node[1]), self.value(node[2])
        if len(left) != 1 or len(right) != 1:
            raise PatchError("term: & and | take single bits")
        return [left[0] & right[0]] if kind == "and" else [left[0] | right[0]]

    def verilog(self, node):
        kind = node[0]
        if kind == "bits":
            bits = select(self.leaf_bits(node[1]), node[2], node[3])
            names = [self.port(net, inverted) for net, inverted in bits]
            return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"
        if kind == "not":
            return f"~({self.verilog(node[1])})"
        if kind == "eq":
            return f"({self.verilog(node[1])} == {node[2]})"
        operator = "&" if kind == "and" else "|"
        return f"({self.verilog(node[1])} {operator} {self.verilog(node[2])})"

    def port(self, net, inverted):
        key = (net, False)
        if key not in self.ports:
            self.ports[key] = f"routed_{len(self.ports)}"
        return ("~" if inverted else "") + self.ports[key]


def select(bits, high, low):
    if high is None:
        return bits
    width = len(bits)
    return bits[width - 1 - high: width - low]


# ---------------------------------------------------------------------------
# Cone
# ---------------------------------------------------------------------------

def spare_library(paths, out):
    """A Liberty file that holds the combinational spare kinds alone."""
    names = [kind + SUFFIX for kind in SPARE_KINDS]
    found = {}
    header = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            if match.group(1) in names and match.group(1) not in found:
                end = group_end(text, match.end() - 1)
                found[match.group(1)] = text[match.start():end + 1]
                if header is None:
                    header = text[:re.search(r"\bcell\s*\(", text).start()]
    missing = [name for name in names if name not in found]
    if missing:
        raise PatchError(f"no Liberty file holds {', '.join(missing)}")
    # The mapping's cost of a kind is its scarcity in a cluster, so that the
    # cone draws on few clusters; buffers and delay cells are kept for hold.
    for name in names:
        found[name] = re.sub(r"\barea\s*:\s*[\d.]+", f"area : {MAPPING_COST[name.replace(SUFFIX, '')]}",
                             found[name], count=1)
    out.write_text(header + "\n".join(found[name] for name in names) + "\n}\n")


def read_terms(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            binding = row["binding"]
            if binding.startswith("term@"):
                target, _, text = binding[len("term@"):].partition(":")
                rows.append((row["input"], "term@" + target, text))
                continue
            kind, _, text = binding.partition(":")
            rows.append((row["input"], kind, text))
    return rows


def cone(options):
    cells = read_liberty(options.lib)
    routed = Design(options.routed, cells, "routed")
    places, _ = read_def(options.def_file)
    binder = Binder(routed, places)

    # Signature index of every routed net driven by logic, clock nets left out
    index = defaultdict(list)
    for net, (instance, pin) in routed.driver.items():
        if routed.sequential(instance) or pin in ("GCLK",) or instance.master.startswith("TIE"):
            continue
        value = routed.value(net)
        if value not in (0, ALL):
            index[value].append(net)
    centre_bits = binder.register_bits("u_cfg_axil.access_word")
    centre_places = [places[routed.driver[net][0].name] for net, _ in centre_bits]
    centre = (sum(p[0] for p in centre_places) // len(centre_places),
              sum(p[1] for p in centre_places) // len(centre_places))

    def driver_distance(net):
        instance = routed.driver[net][0]
        return distance(places.get(instance.name, centre), centre)

    # Slack at SS through each candidate's driver, from e3's timing, where
    # the candidates have been reported; a reused net takes new loads, so it
    # must keep headroom
    slacks = {}
    if options.slacks:
        with open(options.slacks) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                slacks[row["net"]] = float(row["slack_ps"])
    listed = {}

    def proven(candidate, reference):
        """Whether the solver proves the candidate, inverted as marked, equal
        to the reference for every value of the leaves; signatures only
        propose candidates."""
        lines, leaves = [], set()
        left = routed.smt(candidate[0], "a", lines, {}, leaves)
        if candidate[1]:
            left = f"(not {left})"
        right = reference(lines, leaves)
        text = "".join(f"(declare-const {leaf} Bool)\n" for leaf in sorted(leaves))
        text += "\n".join(lines) + f"\n(assert (not (= {left} {right})))\n(check-sat)\n"
        try:
            result = subprocess.run([options.solver, "-in", "-T:60"], input=text, capture_output=True,
                                    text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise PatchError(f"the solver could not run: {error}")
        answer = (result.stdout.strip().splitlines() or [""])[-1]
        if answer not in ("sat", "unsat"):
            raise PatchError(f"the solver gave no answer for {candidate[0]}: {result.stdout.strip()}")
        return answer == "unsat"

    tight_nets = set()

    def choose(candidates, near, reference):
        """Of (net, inverted) candidates, the nearest with headroom, else the
        one with most slack, that the solver proves equal to the reference."""
        for net, _ in candidates:
            if net in routed.driver:
                driver, pin = routed.driver[net]
                listed[net] = f"{driver.name}/{pin}"

        def reach(candidate):
            instance = routed.driver[candidate[0]][0]
            return distance(places.get(instance.name, near), near)
        if not options.slacks:
            ordered = sorted(candidates, key=lambda candidate: (reach(candidate), candidate[0]))
            return ordered[0] if options.list_candidates else next(
                (candidate for candidate in ordered if proven(candidate, reference)), None)
        missing = [net for net, _ in candidates if net not in slacks]
        if missing:
            raise PatchError(f"no slack for {missing[0]} in {options.slacks}")
        roomy = sorted([candidate for candidate in candidates if slacks[candidate[0]] >= HEADROOM_PS],
                       key=lambda candidate: (reach(candidate), candidate[0]))
        # Without headroom, the most slack, then the nearest, then the
        # strongest driver, which slows least under the new loads
        def strength(candidate):
            instance = routed.driver[candidate[0]][0]
            if routed.sequential(instance):
                return 0.0
            found = re.search(r"x(p?)(\d+)", instance.master.split("_")[0])
            return float(found.group(2)) / (10 if found.group(1) else 1) if found else 0.0
        tight = sorted([candidate for candidate in candidates if slacks[candidate[0]] < HEADROOM_PS],
                       key=lambda candidate: (-round(slacks[candidate[0]] / SLACK_STEP_PS), reach(candidate),
                                              -strength(candidate), candidate[0]))
        found = next((candidate for candidate in roomy + tight if proven(candidate, reference)), None)
        if found is not None and found in tight:
            tight_nets.add(found[0])
        return found

    def net_reference(net, inverted):
        def build(lines, leaves):
            term = routed.smt(net, "b", lines, {}, leaves)
            return f"(not {term})" if inverted else term
        return build

    def term_reference(tree):
        def build(lines, leaves):
            names = {}

            def walk(node):
                kind = node[0]
                if kind == "bits":
                    bits = select(binder.leaf_bits(node[1]), node[2], node[3])
                    terms = []
                    for net, inverted in bits:
                        term = routed.smt(net, "b", lines, names, leaves)
                        terms.append(f"(not {term})" if inverted else term)
                    return terms
                if kind == "not":
                    return [f"(not {term})" for term in walk(node[1])]
                if kind == "eq":
                    bits = walk(node[1])
                    if node[2] >> len(bits):
                        return ["false"]
                    literals = [bit if (node[2] >> index) & 1 else f"(not {bit})"
                                for index, bit in enumerate(reversed(bits))]
                    return [f"(and {' '.join(literals)})" if len(literals) > 1 else literals[0]]
                operator = "and" if kind == "and" else "or"
                return [f"({operator} {walk(node[1])[0]} {walk(node[2])[0]})"]
            return walk(tree)[0]
        return build

    def copies_of(net, inverted):
        value = routed.value(net)
        found = [(net, inverted)] + [(other, inverted) for other in index.get(value, []) if other != net]
        found += [(other, not inverted) for other in index.get(ALL ^ value, [])]
        return found

    wires, report, new_registers, points = [], [], {}, {}
    pairs = register_pairs(options.register_map) if options.register_map else {}
    for name, kind, text in read_terms(options.terms):
        if kind == "drives":
            if text.startswith("new:"):
                if text[4:] not in pairs:
                    raise PatchError(f"{name}: {text[4:]} is not in the register map")
                points[name] = [pairs[text[4:]], "D"]
            else:
                instance_name, pin = text.rsplit("/", 1)
                if instance_name not in routed.instances or routed.instances[instance_name].pins.get(pin) is None:
                    raise PatchError(f"{name}: no routed pin {text}")
                points[name] = [instance_name, pin]
            report.append(f"  {name:18} drives {text}")
            continue
        if kind == "register":
            bits = [choose(copies_of(net, inverted), centre, net_reference(net, inverted))
                    for net, inverted in binder.register_bits(text)]
            if None in bits:
                raise PatchError(f"{name}: a bit of {text} has no proven copy")
            binder.bound[name] = bits
            wires.append((name, binder.verilog(("bits", name, None, None))))
            report.append(f"  {name:18} register {text}: " + " ".join(
                f"{net}{'' if not inverted else '(inverted)'}" for net, inverted in bits))
        elif kind == "pin":
            instance_name, pin = text.rsplit("/", 1)
            instance = routed.instances.get(instance_name)
            net = instance.pins.get(pin) if instance else None
            if net is None:
                raise PatchError(f"{name}: no net on {text}")
            binder.bound[name] = [(net, False)]
            wires.append((name, binder.port(net, False)))
            report.append(f"  {name:18} net {net} on {text}")
        elif kind == "copy":
            instance_name, pin = text.rsplit("/", 1)
            instance = routed.instances.get(instance_name)
            source = instance.pins.get(pin) if instance else None
            if source is None:
                raise PatchError(f"{name}: no net on {text}")
            copies = copies_of(source, False)
            chosen = choose(copies, centre, net_reference(source, False))
            if chosen is None:
                raise PatchError(f"{name}: no copy of {text} is proven equal to it")
            net, inverted = chosen
            binder.bound[name] = [(net, inverted)]
            wires.append((name, binder.port(net, inverted)))
            report.append(f"  {name:18} net {net}{' inverted' if inverted else ''}, of {len(copies)} copies of {text}")
        elif kind == "new":
            if not options.register_map:
                raise PatchError("--register-map is needed for a new register")
            spare = pairs.get(text)
            if spare is None:
                raise PatchError(f"{text} is not in {options.register_map}")
            instance = routed.instances.get(spare)
            if instance is None or instance.master != SPARE_FLOP:
                raise PatchError(f"{spare} is not a spare flop of the routed netlist")
            net = f"eco4_{spare}_qn"
            binder.bound[name] = [(net, True)]
            wires.append((name, binder.port(net, True)))
            new_registers[text] = spare
            report.append(f"  {name:18} QN of spare flop {spare}")
        elif kind.startswith("term"):
            near = centre
            if kind.startswith("term@"):
                target = kind[len("term@"):]
                if target not in places:
                    raise PatchError(f"{name}: no placed instance {target}")
                near = places[target]

            def driver_distance(net, near=near):
                instance = routed.driver[net][0]
                return distance(places.get(instance.name, near), near)
            tree = Term(text).tree
            value = binder.value(tree)
            if len(value) != 1:
                raise PatchError(f"{name}: a term is one bit")
            same = index.get(value[0], [])
            opposite = index.get(ALL ^ value[0], [])
            chosen = None
            if same or opposite:
                chosen = choose([(net, False) for net in same] + [(net, True) for net in opposite], near,
                                term_reference(tree))
            if chosen is not None:
                net, inverted = chosen
                binder.bound[name] = [(net, inverted)]
                wires.append((name, binder.port(net, inverted)))
                report.append(f"  {name:18} reused net {net}{' inverted' if inverted else ''} "
                              f"({len(same)} equal, {len(opposite)} complement)")
            else:
                wires.append((name, binder.verilog(tree)))
                report.append(f"  {name:18} no routed net: built from spares")
                binder.bound[name] = None
        else:
            raise PatchError(f"{name}: unknown binding {kind}")

    if options.list_candidates:
        Path(options.list_candidates).write_text("net,driver\n" + "".join(
            f"{net},{driver}\n" for net, driver in sorted(listed.items())))
        print(f"eco4_patch cone: {len(listed)} candidate nets listed in {options.list_candidates}")
        return 0

    # Inputs of the patch that are built here stand as wires of the cone
    text = ["// Generated by scripts/eco4_patch.py; do not edit", "module eco4_cone ("]
    ports = sorted(set(binder.ports.values()), key=lambda port: int(port.split("_")[1]))
    outputs = sorted(points)
    patch_ports = set(re.findall(r"\b(?:input|output)\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", Path(options.patch).read_text()))
    unknown = [name for name in outputs + [name for name, _ in wires] if name not in patch_ports]
    if any(name in outputs for name in unknown):
        raise PatchError(f"outputs {unknown} are not ports of {options.patch}")
    text.append(",\n".join([f"  input  logic {port}" for port in ports] +
                           [f"  output logic {port}" for port in outputs]))
    text.append(");")
    for name, expression in wires:
        width = expression.count(",") + 1 if expression.startswith("{") else 1
        declaration = f"[{width - 1}:0] " if width > 1 else ""
        text.append(f"  logic {declaration}{name};")
        text.append(f"  assign {name} = {expression};")
    connections = [f"    .{name} ({name})" for name, _ in wires if name in patch_ports]
    connections += [f"    .{port} ({port})" for port in outputs]
    text.append("  eco4_patch u_patch (")
    text.append(",\n".join(connections))
    text.append("  );")
    text.append("endmodule")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cone.v").write_text("\n".join(text) + "\n")
    spare_library(options.lib, out / "spare_cells.lib")
    record = {
        "ports": {port: net for (net, _), port in binder.ports.items()},
        "names": {binder.port(net, False): name for name, bound in binder.bound.items() if bound
                  for net, _ in bound[:1] if len(bound) == 1},
        "tight": {binder.port(net, False): slacks[net] for net in sorted(tight_nets)},
        "registers": new_registers,
        "points": points,
        "centre": centre,
    }
    (out / "cone.json").write_text(json.dumps(record, indent=2, sort_keys=True) + "\n")
    (out / "terms.txt").write_text("inputs of the patch\n" + "\n".join(report) + "\n")
    print("eco4_patch cone: inputs of the patch")
    print("\n".join(report))
    return 0


def register_pairs(path, field="spare"):
    pairs = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            pairs[row["register"]] = row[field]
    return pairs


# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

def read_spares(routed, places):
    """Free spares by kind: those whose outputs drive no net."""
    free = defaultdict(list)
    for name, instance in routed.instances.items():
        if not SPARE_PATTERN.match(name) or instance.master == TIE_LOW:
            continue
        cell = routed.cells[instance.master]
        driven = [net for pin, net in pin_bits(instance) if base_pin(pin) in cell.outputs and net]
        if driven:
            continue
        free[instance.master].append(name)
    for master in free:
        free[master].sort(key=lambda name: (places[name], name))
    return free


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def clock_leaves(routed, root):
    """Leaf nets reached from the root through buffers alone, whose sinks are
    all register clock pins: no clock gate, macro or inverter on the way."""
    leaves = []
    frontier = [root]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = routed.loads.get(net, [])
        buffers = [(instance, pin) for instance, pin in sinks if CLOCK_TREE_BUFFER.match(instance.master)]
        registers = [instance for instance, pin in sinks if pin == "CLK" and REGISTER.match(instance.master)]
        for instance, _ in buffers:
            frontier.append(instance.pins.get("Y"))
        if registers and len(registers) == len(sinks):
            leaves.append(net)
    return leaves


def leaves(options):
    """The clock leaves that may take a spare flop, with their registers'
    D pins, for the hold report at FF."""
    cells = read_liberty(options.lib)
    routed = Design(options.routed, cells, "routed")
    lines = ["leaf,pin"]
    for root in sorted(set(register_pairs(options.register_map, "clock_root").values())):
        root_instance, root_pin = root.rsplit("/", 1)
        if root_instance not in routed.instances:
            raise PatchError(f"no clock root {root}")
        for leaf in clock_leaves(routed, routed.instances[root_instance].pins[root_pin]):
            for instance, pin in routed.loads[leaf]:
                if "D" in instance.pins:
                    lines.append(f"{leaf},{instance.name}/D")
    Path(options.out).mkdir(parents=True, exist_ok=True)
    (Path(options.out) / "leaves.csv").write_text("\n".join(lines) + "\n")
    print(f"eco4_patch leaves: {len(lines) - 1} register pins on the leaves")
    return 0


def assign(options):
    cells = read_liberty(options.lib)
    routed = Design(options.routed, cells, "routed")
    places, _ = read_def(options.def_file)
    out = Path(options.out)
    record = json.loads((out / "cone.json").read_text())
    mapped = Netlist(options.mapped, "eco4_cone")
    free = read_spares(routed, places)
    ports = record["ports"]
    outputs = record["points"]
    for left, right in mapped.assigns:
        raise PatchError(f"mapped netlist: assign {left} = {right} is not supported")

    kinds = defaultdict(int)
    gates = []
    for instance in mapped.instances:
        if instance.master not in [kind + SUFFIX for kind in SPARE_KINDS]:
            raise PatchError(f"mapped netlist: {instance.name} is a {instance.master}, not a spare kind")
        kinds[instance.master] += 1
        gates.append(instance)
    names = record.get("names", {})

    # Hold: a chain of spare delay cells between a reused net and the gates
    # that take it, where the hold table asks for one. A chain also keeps the
    # net's own paths from the new loads.
    chained = set()
    if options.hold:
        with open(options.hold) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                found = [port for port, name in names.items() if name == row["input"]]
                if not found:
                    raise PatchError(f"hold table: {row['input']} is not a reused input of the cone")
                for port in found:
                    chained.add(port)
                    source = port
                    for step in range(int(row["delay_cells"])):
                        output = f"hold_{row['input']}_{step}"
                        gates.append(Instance(DELAY_CELL, f"hold_{row['input']}_{step}", {"A": source, "Y": output}))
                        kinds[DELAY_CELL] += 1
                        source = output
                    for gate in gates:
                        if gate.master != DELAY_CELL:
                            for pin, net in list(gate.pins.items()):
                                if net == port and pin in cells[gate.master].inputs:
                                    gate.pins[pin] = source
    # A reused net whose slack at SS is below ISOLATE_BELOW_PS takes its new
    # loads behind one spare buffer, so that it sees one pin more, and so
    # does a spare flop's output without a delay chain, which reaches both
    # answer registers
    flop_ports = [port for port, net in ports.items() if net.startswith("eco4_spare_") and net.endswith("_qn")]
    isolated = {port: slack for port, slack in record.get("tight", {}).items() if slack < ISOLATE_BELOW_PS}
    isolated.update({port: 0 for port in flop_ports})
    for port, slack in sorted(isolated.items()):
        if port in chained:
            continue
        users = [(gate, pin) for gate in gates for pin, net in gate.pins.items()
                 if net == port and pin in cells[gate.master].inputs]
        if not users:
            continue
        output = f"isolate_{port}"
        for gate, pin in users:
            gate.pins[pin] = output
        gates.append(Instance(ISOLATION_BUFFER, output, {"A": port, "Y": output}))
        kinds[ISOLATION_BUFFER] += 1

    for master, count in kinds.items():
        if count > len(free[master]):
            raise PatchError(f"{count} {master} wanted, {len(free[master])} free")

    def mean(points):
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # The spare flops, in the register map's order, each the free one
    # nearest the access_word registers that its logic decodes
    word_places = [places[name] for name in routed.instances
                   if name.startswith("u_cfg_axil.access_word[") and name in places]
    if not word_places:
        raise PatchError("no access_word register is placed")
    word_centre = mean(word_places)
    flops = {}
    clock_roots = register_pairs(options.register_map, "clock_root")
    for register, spare in register_pairs(options.register_map).items():
        if spare not in free[SPARE_FLOP]:
            raise PatchError(f"{spare} is not a free spare flop")
        nearest = min(free[SPARE_FLOP], key=lambda name: (distance(places[name], word_centre), name))
        if nearest != spare:
            raise PatchError(f"the register map names {spare} for {register}, but the nearest free spare flop is "
                             f"{nearest}")
        free[SPARE_FLOP].remove(spare)
        flops[register] = spare
    if set(flops.values()) != set(record["registers"].values()):
        raise PatchError("the cone's new registers are not the register map's")
    flop_qns = {f"eco4_{spare}_qn": spare for spare in flops.values()}

    # Routed net of each mapped net: ports keep the routed net, outputs
    # become new nets to their points, the rest are new nets
    point_net = {label: f"eco4_{label}" for label in outputs}

    def routed_net(net):
        if net in ports:
            return ports[net]
        if net in point_net:
            return point_net[net]
        return "eco4_" + re.sub(r"[^\w]", "_", net).strip("_")

    def net_places(net):
        found = []
        entries = list(routed.loads.get(net, []))
        if net in routed.driver:
            entries.append(routed.driver[net])
        for instance, _ in entries:
            if instance.name in places and not SPARE_PATTERN.match(instance.name):
                found.append(places[instance.name])
        return found

    nets_of = {gate.name: {net for _, net in pin_bits(gate) if net} for gate in gates}
    fixed_points = {}
    for gate in gates:
        for pin, net in pin_bits(gate):
            if net in ports and ports[net] not in flop_qns:
                fixed_points.setdefault(net, net_places(ports[net]))
    # A late input is taken at its driver, since the far parts of its net
    # come later still
    for port, name in record.get("names", {}).items():
        if name in LATE_INPUTS_PS and ports.get(port) in routed.driver:
            driver = routed.driver[ports[port]][0]
            if driver.name in places:
                fixed_points[port] = [places[driver.name]]
    flop_points = {net: places[flop_qns[ports[net]]] for net in ports if ports[net] in flop_qns}
    output_points = {label: places[instance] for label, (instance, _) in outputs.items()}

    def anchors(gate, located):
        """The nearest point of each routed net of the gate, the flops and
        registers that it drives, and the gates it shares a net with."""
        here = located.get(gate.name)
        points = []
        for pin, net in pin_bits(gate):
            if net in flop_points:
                points.append(flop_points[net])
            elif net in fixed_points and fixed_points[net]:
                candidates = fixed_points[net]
                points.append(min(candidates, key=lambda point: distance(point, here)) if here else mean(candidates))
            elif net in output_points:
                points.append(output_points[net])
        for other in gates:
            if other.name != gate.name and other.name in located and nets_of[gate.name] & nets_of[other.name]:
                points.append(located[other.name])
        return points

    # Each gate at the mean of its anchors, then the nearest free spare of
    # its kind, then moves and swaps against the estimated timing
    spot = {}
    for _ in range(40):
        for gate in gates:
            points = anchors(gate, spot)
            if points:
                spot[gate.name] = mean(points)
    for gate in gates:
        if gate.name not in spot:
            raise PatchError(f"no place found for mapped gate {gate.name}")
    # Delay cells and buffers in front of a reused net take the free spares
    # nearest its wire, in chain order, the chains of nets with least slack
    # first; the improvement below leaves them where they are
    chosen = {}
    located = dict(spot)
    fronts = [gate for gate in gates if gate.master in (DELAY_CELL, ISOLATION_BUFFER)]
    tight = record.get("tight", {})

    def front_order(gate):
        source = gate.pins["A"]
        while source not in ports:
            source = next(other.pins["A"] for other in fronts if other.pins["Y"] == source)
        return (-1 if source in flop_points else tight.get(source, 1e9), source, gate.name)
    for gate in sorted(fronts, key=front_order):
        source = gate.pins["A"]
        if source in ports:
            # the free spare nearest any part of the net, for the shortest branch
            points = fixed_points.get(source) or ([flop_points[source]] if source in flop_points else
                                                  [spot[gate.name]])
            spare = min(free[gate.master], key=lambda name: (min(distance(places[name], point) for point in points),
                                                             name))
        else:
            target = located[next(other.name for other in fronts if other.pins["Y"] == source)]
            spare = min(free[gate.master], key=lambda name: (distance(places[name], target), name))
        free[gate.master].remove(spare)
        chosen[gate.name] = spare
        located[gate.name] = places[spare]
    # The cones of the registers that the patch drives within one core
    # cycle are small, since the decode is registered: from each register
    # back, every gate takes the free spare of its kind nearest the gate
    # that it drives
    drivers = {net: gate for gate in gates for pin, net in gate.pins.items() if pin in cells[gate.master].outputs}
    placed_first = []
    for label in CRITICAL_OUTPUTS:
        if label not in output_points:
            continue
        queue = [(drivers.get(label), output_points[label])]
        while queue:
            gate, target = queue.pop(0)
            if gate is None or gate.name in chosen:
                continue
            spare = min(free[gate.master], key=lambda name: (distance(places[name], target), name))
            free[gate.master].remove(spare)
            chosen[gate.name] = spare
            located[gate.name] = places[spare]
            placed_first.append(gate.name)
            for pin, net in gate.pins.items():
                if pin in cells[gate.master].inputs and net in drivers:
                    queue.append((drivers[net], places[spare]))
    for gate in sorted([gate for gate in gates if gate not in fronts and gate.name not in chosen],
                       key=lambda gate: gate.name):
        target = mean(anchors(gate, located))
        spare = min(free[gate.master], key=lambda name: (distance(places[name], target), name))
        free[gate.master].remove(spare)
        chosen[gate.name] = spare
        located[gate.name] = places[spare]
        spot[gate.name] = target
    late = {port: LATE_INPUTS_PS.get(name, 0) for port, name in record.get("names", {}).items()}
    improve_assignment(gates, chosen, free, places, cells, fixed_points, flop_points, output_points, late, tight,
                       {gate.name for gate in fronts} | set(placed_first))

    # A weak spare or a spare flop drives no wire longer than REPEAT_UM: a
    # free spare buffer beside it takes the far loads
    repeated = []
    for _ in range(2):
        sources = {}
        for gate in gates:
            for pin, net in gate.pins.items():
                if pin in cells[gate.master].outputs:
                    sources[net] = places[chosen[gate.name]]
        for net, point in flop_points.items():
            sources[net] = point
        for net, start in sorted(sources.items()):
            users = [(gate, pin) for gate in gates for pin, other in gate.pins.items()
                     if other == net and pin in cells[gate.master].inputs]
            points = [start] + [places[chosen[gate.name]] for gate, _ in users]
            if net in output_points:
                points.append(output_points[net])
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            if (max(xs) - min(xs) + max(ys) - min(ys)) <= REPEAT_UM * 1000 or not users:
                continue
            driver = next((gate for gate in gates for pin, other in gate.pins.items()
                           if other == net and pin in cells[gate.master].outputs), None)
            if driver is not None and driver.master in (ISOLATION_BUFFER, INVERTER):
                continue
            output = f"repeat_{net}"
            spare = min(free[ISOLATION_BUFFER], key=lambda name: (distance(places[name], start), name))
            if distance(places[spare], start) <= REPEAT_REACH_UM * 1000:
                free[ISOLATION_BUFFER].remove(spare)
                added = [(Instance(ISOLATION_BUFFER, output, {"A": net, "Y": output}), spare)]
            else:
                # else a pair of spare inverters, the second beside the first
                inverters = sorted(free[INVERTER], key=lambda name: (distance(places[name], start), name))[:2]
                if len(inverters) < 2 or max(distance(places[name], start) for name in inverters) > \
                        REPEAT_REACH_UM * 1000:
                    repeated.append(f"{net}: no free spare buffer or inverter pair within {REPEAT_REACH_UM} um")
                    continue
                for name in inverters:
                    free[INVERTER].remove(name)
                middle = f"repeat_{net}_inverted"
                added = [(Instance(INVERTER, middle, {"A": net, "Y": middle}), inverters[0]),
                         (Instance(INVERTER, output, {"A": middle, "Y": output}), inverters[1])]
            for gate, pin in users:
                gate.pins[pin] = output
            for cell, spare in added:
                gates.append(cell)
                kinds[cell.master] += 1
                chosen[cell.name] = spare
                spot[cell.name] = places[spare]
            repeated.append(f"{net}: {len(users)} loads behind {' and '.join(spare for _, spare in added)}")

    # Clock leaf of each flop: reached from its clock's test mux through
    # buffers alone, with registers only as sinks and none scheduled
    schedule = []
    if options.skew_schedule:
        for row in csv.DictReader(line for line in open(options.skew_schedule) if not line.startswith("#")):
            schedule.append(row["instances"])
    leaf_hold = {}
    if options.leaf_hold:
        with open(options.leaf_hold) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                leaf_hold[row["leaf"]] = min(leaf_hold.get(row["leaf"], 1e9), float(row["hold_ps"]))
    leaf_of = {}
    for register, spare in flops.items():
        root = clock_roots[register]
        root_instance, root_pin = root.rsplit("/", 1)
        if root_instance not in routed.instances:
            raise PatchError(f"no clock root {root}")
        leaves = clock_leaves(routed, routed.instances[root_instance].pins[root_pin])
        leaves = [net for net in leaves if not any(fnmatch.fnmatchcase(instance.name, pattern)
                                                   for instance, _ in routed.loads[net] for pattern in schedule)]
        if leaf_hold:
            leaves = [net for net in leaves if leaf_hold.get(net, -1e9) >= LEAF_HOLD_KEPT_PS]
        if not leaves:
            raise PatchError(f"no leaf of {root} reached through buffers alone with {LEAF_HOLD_KEPT_PS} ps of hold")

        def leaf_cost(net):
            sinks = [instance for instance, _ in routed.loads[net]]
            return (min(distance(places[sink.name], places[spare]) for sink in sinks if sink.name in places), net)
        leaf = min(leaves, key=leaf_cost)
        leaf_of[register] = (leaf, len(routed.loads[leaf]), leaf_cost(leaf)[0])

    # Edits: every pin of a mapped gate, the flops, and the changed points
    connections = []
    new_nets = set(flop_qns)
    for gate in gates:
        for pin, net in pin_bits(gate):
            if net is None:
                continue
            target = routed_net(net)
            if target.startswith("eco4_"):
                new_nets.add(target)
            connections.append((chosen[gate.name], pin, target))
    for register, spare in flops.items():
        connections.append((spare, "QN", f"eco4_{spare}_qn"))
        connections.append((spare, "CLK", leaf_of[register][0]))
    for label, (instance, pin) in outputs.items():
        connections.append((instance, pin, point_net[label]))
    for name, pin, net in connections:
        if name not in routed.instances:
            raise PatchError(f"edit names {name}, which the routed netlist lacks")

    edits = ["# Generated by scripts/eco4_patch.py; do not edit", ""]
    edits += [f"eco_create_net {{{net}}}" for net in sorted(new_nets)]
    edits.append("")
    edits += [f"eco_reconnect {{{name}}} {pin} {{{net}}}" for name, pin, net in connections]
    (out / "patch.tcl").write_text("\n".join(edits) + "\n")

    used = sorted(set(chosen.values()) | set(flops.values()))
    clusters = sorted({name.split("_")[1] for name in used})
    report = [f"mapped cells {len(gates)} and {len(flops)} flops, from {len(clusters)} clusters"]
    report += [f"  {count:3} {master}" for master, count in sorted(kinds.items())]
    report.append("spare,mapped cell,kind,distance to its logic (um)")
    for gate in sorted(gates, key=lambda gate: chosen[gate.name]):
        report.append(f"{chosen[gate.name]},{gate.name},{gate.master.replace(SUFFIX, '')},"
                      f"{distance(places[chosen[gate.name]], spot[gate.name]) / 1000:.1f}")
    for register, spare in flops.items():
        leaf, count, reach = leaf_of[register]
        report.append(f"{spare},{register},DFFHQNx1,{distance(places[spare], word_centre) / 1000:.1f}")
    for register, (leaf, count, reach) in leaf_of.items():
        report.append(f"clock leaf of {register}: {leaf} ({count} registers), {reach / 1000:.1f} um to its nearest register")
    report.append(f"nets created {len(new_nets)}, routed nets reused {len(ports) - len(flop_qns)}")
    report += [f"repeater: {line}" for line in repeated]
    (out / "patch.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


# ---------------------------------------------------------------------------
# Timing-driven improvement of the assignment
# ---------------------------------------------------------------------------

# A stage's delay is taken as a fixed part and a part in proportion to the
# wire that it drives (ps and ps per um, read from e4's first extraction:
# an xp5 or xp33 spare gave 150 to 300 ps on 20 to 30 um). A reused net
# reaches a spare over a branch from its nearest point; the answer's load
# term and the old next states of the answer's registers arrive late (from
# e3's timing at SS), and the budgets leave the margin of the goals.
STAGE_PS = 30
GATE_PS_PER_UM = 8
BRANCH_PS_PER_UM = 4
LATE_INPUTS_PS = {"answer_load_resp": 300, "answer_load_rdata": 300, "resp_next_old": 200, "rdata_next_old": 200}
OUTPUT_BUDGET_PS = {"unmapped_next": 300, "resp_next": 300, "rdata_next": 300, "unlisted_next": 1000,
                    "error_word_next": 1000}
WIRE_WEIGHT = 0.02
LONG_UM = 16             # a spare drives no farther without slew trouble (0.47 ns on 41 um)
LONG_PS_PER_UM = 40
LONG_COST_PER_UM = 400
LOAD_PS_PER_UM = 6       # a register's QN slows by about this for each um of branch it gains
LOAD_PS_PER_PIN = 5
SLACK_KEPT_PS = 110      # of a reused net's slack at SS, above the goal's 100 ps
IMPROVE_STEPS = 30000
IMPROVE_REACH = 40000


def improve_assignment(gates, chosen, free, places, cells, fixed_points, flop_points, output_points, late, tight,
                       frozen):
    """Moves and swaps of spares that lower the estimated worst lateness of
    the outputs against their budgets, and then the wire."""
    import random
    generator = random.Random(1)
    drivers, sinks = {}, defaultdict(list)
    for gate in gates:
        for pin, net in pin_bits(gate):
            if pin in cells[gate.master].outputs:
                drivers[net] = gate.name
            else:
                sinks[net].append(gate.name)
    by_name = {gate.name: gate for gate in gates}
    order, seen = [], set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for pin, net in pin_bits(by_name[name]):
            if pin not in cells[by_name[name].master].outputs and net in drivers:
                visit(drivers[net])
        order.append(name)
    for gate in gates:
        visit(gate.name)

    def cost(assignment):
        where = {name: places[spare] for name, spare in assignment.items()}
        arrival = {}
        wire = 0
        over = 0
        for name in order:
            gate = by_name[name]
            start = 0
            out_net = None
            for pin, net in pin_bits(gate):
                if pin in cells[gate.master].outputs:
                    out_net = net
                elif net in drivers:
                    start = max(start, arrival[net])
                elif net in flop_points:
                    length = distance(flop_points[net], where[name]) / 1000
                    wire += length
                    start = max(start, GATE_PS_PER_UM * length)
                elif fixed_points.get(net):
                    length = min(distance(point, where[name]) for point in fixed_points[net]) / 1000
                    wire += length
                    start = max(start, late.get(net, 0) + BRANCH_PS_PER_UM * length)
            points = [where[name]] + [where[other] for other in sinks.get(out_net, [])]
            if out_net in output_points:
                points.append(output_points[out_net])
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            length = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
            wire += length
            arrival[out_net] = start + STAGE_PS + GATE_PS_PER_UM * length + LONG_PS_PER_UM * max(0, length - LONG_UM)
            over += max(0, length - LONG_UM)
        misses = [arrival[net] - OUTPUT_BUDGET_PS.get(net, 0) for net in output_points]
        # A reused net without headroom slows its own paths by the branches
        # and pins that it gains
        for net, slack in tight.items():
            branches = [min(distance(point, where[name]) for point in fixed_points[net]) / 1000
                        for name in sinks.get(net, []) if fixed_points.get(net)]
            loss = LOAD_PS_PER_UM * sum(branches) + LOAD_PS_PER_PIN * len(branches)
            misses.append(loss - (slack - SLACK_KEPT_PS))
        lateness = sum(max(0, miss) for miss in misses)
        return lateness + WIRE_WEIGHT * wire + LONG_COST_PER_UM * over, lateness, wire

    best = cost(chosen)
    print(f"assignment: estimated lateness {best[1]:.0f} ps in all against the budgets, wire {best[2]:.0f} um, "
          f"at the start")
    for _ in range(IMPROVE_STEPS):
        gate = gates[generator.randrange(len(gates))]
        if gate.name in frozen:
            continue
        here = places[chosen[gate.name]]
        same = [other for other in gates if other.master == gate.master and other is not gate
                and other.name not in frozen
                and distance(places[chosen[other.name]], here) <= IMPROVE_REACH]
        spares = [spare for spare in free[gate.master] if distance(places[spare], here) <= IMPROVE_REACH]
        if not same and not spares:
            continue
        pick = generator.randrange(len(same) + len(spares))
        trial = dict(chosen)
        if pick < len(same):
            other = same[pick]
            trial[gate.name], trial[other.name] = chosen[other.name], chosen[gate.name]
        else:
            trial[gate.name] = spares[pick - len(same)]
        result = cost(trial)
        if result[0] < best[0]:
            if pick >= len(same):
                free[gate.master].remove(trial[gate.name])
                free[gate.master].append(chosen[gate.name])
            chosen.clear()
            chosen.update(trial)
            best = result
    print(f"assignment: estimated lateness {best[1]:.0f} ps in all against the budgets, wire {best[2]:.0f} um")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("cone", "leaves", "assign"))
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--mapped", help="the cone mapped onto the spare kinds")
    parser.add_argument("--register-map", help="CSV: register,spare")
    parser.add_argument("--terms", help="CSV: patch input,binding")
    parser.add_argument("--patch", default="eco/eco4/patch.v", help="the patch logic's module")
    parser.add_argument("--list-candidates", help="write the candidate nets and stop")
    parser.add_argument("--slacks", help="CSV: net,slack_ps at SS of each candidate net")
    parser.add_argument("--hold", help="CSV: input,delay_cells; spare delay cells in front of a reused input")
    parser.add_argument("--leaf-hold", help="CSV: leaf,pin,hold_ps at FF of the registers on each clock leaf")
    parser.add_argument("--skew-schedule", help="scheduled clock pins")
    parser.add_argument("--inserted-port", action="append", default=[])
    parser.add_argument("--solver", default="z3")
    options = parser.parse_args()
    try:
        if options.step == "cone":
            return cone(options)
        if options.step == "leaves":
            return leaves(options)
        return assign(options)
    except PatchError as error:
        print(f"eco4_patch: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
