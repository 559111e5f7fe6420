#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py  Functional patch of a routed netlist from new synthesis
# ===========================================================================
"""eco_patch.py --synth NEW.v --routed FINAL.v --def FINAL.def --lib LIB... --tcl OUT.tcl --report OUT.txt

Finds the registers, macro inputs and output ports whose next state
changes between a routed netlist and a new synthesized netlist, and writes
a Tcl edit list for the router that carries only the new logic of those
points into the routed database, with a report of what it did.

A point has changed where its logic in the new netlist reaches a leaf that
the routed netlist lacks (a new register, or an input that was unread), or
where the two netlists give it different signatures: both are simulated on
the same random values of their inputs, register outputs and macro outputs,
which pair by name. The new logic of a changed point is copied gate by gate
from the new netlist, back from the point, and stops at each net that the
SMT solver proves equal to a net of the routed netlist for every value of
the leaves. Signatures only propose those candidates. Gates that then drive
nothing are removed.

New registers become scan flops, each stitched into the chain after the
nearest scan flop of its clock and clocked from the nearest leaf of its
tree that holds no scheduled register. A new load of a buffered net takes
a branch that lost a load to the patch, else a leaf near it, and a reused
net that gains two loads, or one far away, gets an isolation buffer beside
its driver.

The router's netlist after the patch must still be proved equal to the new
RTL; the solver decides only which nets are reused.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

SEGMENT_BITS = 1024
# Each segment of a signature draws every leaf as the AND or OR of some
# random words, from one in two down to one in 256, so that wide AND and
# OR terms (a 32-bit OR of mismatch bits, say) take both values.
BIASES = (("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 8), ("or", 8))
WIDTH = SEGMENT_BITS * len(BIASES)
ALL = (1 << WIDTH) - 1

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
ISOLATION_BUFFER = "BUFx2_ASAP7_75t_R"
ISOLATION_REACH = 10000       # database units (10 um): a new load farther than this is isolated
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
PREFIX = "eco1_"

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "GCLK"}
SCAN_PINS = {"SE", "SI"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)\w*_ASAP7")


class PatchError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise PatchError("unbalanced braces in a Liberty file")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            end = group_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[:(]", body))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_end = group_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_end = group_end(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[bus.end():bus_end])
                if direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
                elif direction:
                    cell.inputs.append(bus.group(1))
            if any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            cells.setdefault(cell.name, cell)
    return cells


class Expression:
    """Liberty boolean function: ! ' * & + | ^, juxtaposition as AND."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise PatchError(f"unread Liberty function: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise PatchError("unbalanced Liberty function")
            return node
        if token in ("0", "1"):
            return ("const", ALL if token == "1" else 0)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"unexpected token {token} in Liberty function")
        return ("pin", token)

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return ALL ^ self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# ---------------------------------------------------------------------------
# Netlist model
# ---------------------------------------------------------------------------

def constant(net):
    if net is None:
        return None
    found = re.match(r"^\d*'[bB]([01])$", net)
    return int(found.group(1)) if found else None


def pin_bits(instance):
    """Every pin bit of an instance as (pin, net), bus pins as PIN[i]."""
    for pin, net in instance.pins.items():
        if isinstance(net, tuple):
            width = len(net)
            for index, bit in enumerate(net):
                yield f"{pin}[{width - 1 - index}]", bit
        else:
            yield pin, net


def base_pin(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, path, cells, label):
        self.label = label
        self.netlist = Netlist(path, "requester")
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.netlist.instances:
            if PHYSICAL.match(instance.master):
                continue
            if instance.master not in cells:
                raise PatchError(f"{label}: no Liberty cell {instance.master} for {instance.name}")
            self.instances[instance.name] = instance
            cell = cells[instance.master]
            for pin, net in pin_bits(instance):
                if net is None or constant(net) is not None:
                    continue
                if base_pin(pin) in cell.outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for left, right in self.netlist.assigns:
            raise PatchError(f"{label}: assign {left} = {right} is not supported")
        self.inputs = set(self.netlist.port_bits(self.netlist.inputs))
        self.outputs = self.netlist.port_bits(self.netlist.outputs)
        self.values = {}
        self.expressions = {}

    def sequential(self, instance):
        return self.cells[instance.master].sequential

    def leaf_key(self, net):
        """The name under which a leaf net is paired across netlists, or None for logic."""
        if constant(net) is not None:
            return None
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", self.label, net)
        instance, pin = self.driver[net]
        if self.sequential(instance):
            return ("state", instance.name, pin)
        return None

    def smt(self, net, prefix, lines, names, leaves):
        """Define the net's function over its leaves as SMT-LIB lines; returns its term."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            fixed = constant(current)
            key = self.leaf_key(current)
            if fixed is not None:
                names[current] = "true" if fixed else "false"
                stack.pop()
                continue
            if key is not None:
                variable = "leaf_" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
                leaves.add(variable)
                names[current] = variable
                stack.pop()
                continue
            instance, pin = self.driver[current]
            missing = [instance.pins[input_pin] for input_pin in self.cells[instance.master].inputs
                       if instance.pins[input_pin] not in names]
            if missing:
                stack.extend(missing)
                continue
            pins = {input_pin: names[instance.pins[input_pin]] for input_pin in self.cells[instance.master].inputs}
            term = f"{prefix}{len(names)}"
            lines.append(f"(define-fun {term} () Bool {smt_expression(self.expression(instance.master, pin).tree, pins)})")
            names[current] = term
            stack.pop()
        return names[net]

    def pin_net(self, instance, pin):
        if "[" in pin:
            name, index = pin[:-1].split("[")
            bus = instance.pins.get(name)
            if not isinstance(bus, tuple):
                return None
            return bus[len(bus) - 1 - int(index)]
        return instance.pins.get(pin)

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.expressions:
            self.expressions[key] = Expression(self.cells[master].outputs[pin])
        return self.expressions[key]

    def value(self, net):
        """Signature of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                self.values[current] = ALL if fixed else 0
                stack.pop()
                continue
            if current in self.inputs:
                self.values[current] = leaf_value(("port", current))
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaf_value(("undriven", self.label, current))
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.sequential(instance):
                self.values[current] = leaf_value(("state", instance.name, pin))
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin in self.cells[instance.master].inputs:
                input_net = instance.pins.get(input_pin)
                if input_net is None:
                    raise PatchError(f"{self.label}: {instance.name}/{input_pin} is not connected")
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.driver) + 100:
                    raise PatchError(f"{self.label}: combinational loop near {current}")
                continue
            self.values[current] = self.expression(instance.master, pin).evaluate(inputs)
            stack.pop()
        return self.values[net]


def smt_expression(node, pins):
    kind = node[0]
    if kind == "pin":
        return pins[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(node[1], pins)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_expression(node[1], pins)} {smt_expression(node[2], pins)})"


def leaf_value(key):
    """Random value of a leaf, the same in both netlists for the same key."""
    value = 0
    for segment, (operator, count) in enumerate(BIASES):
        bits = None
        for draw in range(count):
            seed = hashlib.sha256(repr((key, segment, draw)).encode()).digest()
            stream = b""
            counter = 0
            while len(stream) * 8 < SEGMENT_BITS:
                stream += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
                counter += 1
            word = int.from_bytes(stream[:SEGMENT_BITS // 8], "little")
            if bits is None:
                bits = word
            elif operator == "and":
                bits &= word
            else:
                bits |= word
        value |= bits << (segment * SEGMENT_BITS)
    return value


# ---------------------------------------------------------------------------
# Placement data
# ---------------------------------------------------------------------------

def read_def(path):
    places = {}
    pins = {}
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise PatchError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components.group(1), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            places[name] = (int(place.group(1)), int(place.group(2)))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise PatchError(f"{path}: no PINS section")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        if place:
            pins[match.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    return places, pins


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

class Patch:
    def __init__(self, new, routed, places, port_places, skew_registers, inserted_ports, solver):
        self.inserted_ports = inserted_ports
        self.solver = solver
        self.proofs = 0
        self.refuted = 0
        self.new_leaf = {}
        self.new = new
        self.routed = routed
        self.places = places
        self.port_places = port_places
        self.skew_registers = skew_registers
        self.commands = []
        self.created = {}            # new-netlist net -> routed net name
        self.new_instances = {}      # name -> (master, {pin: net})
        self.reconnect = []          # (instance, pin, net)
        self.new_registers = []
        self.reused = set()
        self.counter = 0
        self.signatures = defaultdict(list)
        # Leaves that only the new netlist has: new registers, and inputs that
        # the routed netlist leaves unread
        self.fresh_keys = set()
        for instance in new.instances.values():
            if new.sequential(instance) and instance.name not in routed.instances:
                for pin, _ in pin_bits(instance):
                    if base_pin(pin) in new.cells[instance.master].outputs:
                        self.fresh_keys.add(("state", instance.name, pin))
        for port in new.inputs:
            if new.loads.get(port) and not routed.loads.get(port):
                self.fresh_keys.add(("port", port))
        clock_nets = self.clock_nets()
        for net in list(routed.driver) + sorted(routed.inputs):
            if net in clock_nets:
                continue
            value = routed.value(net)
            if value in (0, ALL):
                continue
            self.signatures[value].append(net)

    def clock_nets(self):
        nets = set()
        for instance in self.routed.instances.values():
            for pin, net in pin_bits(instance):
                if pin in CLOCK_PINS and net is not None:
                    nets.add(net)
        return nets

    def fresh_net(self):
        self.counter += 1
        return f"{PREFIX}net_{self.counter}"

    def ranked(self, candidates):
        """Nets driven by logic or a register first, then those with the fewest loads."""
        def rank(net):
            driver = self.routed.driver.get(net)
            buffered = driver is not None and re.match(r"^(BUF|HB)", driver[0].master) is not None
            port = net in self.routed.inputs
            return (port, buffered, len(self.routed.loads.get(net, [])), net)
        return sorted(candidates, key=rank)

    def proven_equal(self, new_net, routed_net):
        """True only if the solver proves both nets equal for every leaf value."""
        lines, leaves = [], set()
        left = self.new.smt(new_net, "a", lines, {}, leaves)
        right = self.routed.smt(routed_net, "b", lines, {}, leaves)
        text = "".join(f"(declare-const {leaf} Bool)\n" for leaf in sorted(leaves))
        text += "\n".join(lines) + f"\n(assert (not (= {left} {right})))\n(check-sat)\n"
        self.proofs += 1
        try:
            result = subprocess.run([self.solver, "-in", "-T:60"], input=text, capture_output=True,
                                    text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise PatchError(f"the solver could not run: {error}")
        answer = result.stdout.strip().splitlines()[-1:] or [""]
        if answer[0] == "unsat":
            return True
        if answer[0] == "sat":
            self.refuted += 1
            return False
        raise PatchError(f"the solver gave no answer for {new_net}: {result.stdout.strip()} {result.stderr.strip()}")

    def has_new_leaf(self, net):
        """Whether the new netlist's net depends on a leaf that the routed netlist lacks."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.new_leaf:
                stack.pop()
                continue
            key = self.new.leaf_key(current)
            if constant(current) is not None:
                self.new_leaf[current] = False
                stack.pop()
                continue
            if key is not None:
                self.new_leaf[current] = key in self.fresh_keys
                stack.pop()
                continue
            instance, _ = self.new.driver[current]
            inputs = [instance.pins[pin] for pin in self.new.cells[instance.master].inputs]
            missing = [input_net for input_net in inputs if input_net not in self.new_leaf]
            if missing:
                stack.extend(missing)
                continue
            self.new_leaf[current] = any(self.new_leaf[input_net] for input_net in inputs)
            stack.pop()
        return self.new_leaf[net]

    def realize(self, net):
        """A routed net that carries the new netlist's net, creating logic as needed."""
        if net in self.created:
            return self.created[net]
        fixed = constant(net)
        if fixed is not None:
            name = self.fresh_net()
            tie = f"{PREFIX}tie_{self.counter}"
            self.new_instances[tie] = (TIE_HIGH if fixed else TIE_LOW, {"H" if fixed else "L": name})
            self.created[net] = name
            return name
        value = self.new.value(net)
        if value not in (0, ALL) and value in self.signatures and not self.has_new_leaf(net):
            candidates = self.ranked(self.signatures[value])
            driver = self.new.driver.get(net)
            same = [candidate for candidate in candidates if driver is not None
                    and self.routed.driver.get(candidate, (None,))[0] is not None
                    and self.routed.driver[candidate][0].name == driver[0].name]
            for candidate in (same + [c for c in candidates if c not in same])[:12]:
                if self.proven_equal(net, candidate):
                    self.reused.add(candidate)
                    self.created[net] = candidate
                    return candidate
        if net in self.new.inputs:
            if net in self.routed.inputs and not self.routed.loads.get(net):
                # an input that release 1.0 left unread: its port net takes the loads
                self.created[net] = net
                return net
            raise PatchError(f"input {net} has no routed net of its value")
        if net not in self.new.driver:
            raise PatchError(f"new netlist net {net} has no driver")
        instance, pin = self.new.driver[net]
        if self.new.sequential(instance):
            raise PatchError(f"{instance.name}/{pin} has no routed net of its value")
        name = self.fresh_net()
        self.created[net] = name
        gate = PREFIX + re.sub(r"[^\w]", "_", instance.name).strip("_")
        if gate in self.new_instances:
            # another output of a cell already carried (a full or half adder)
            self.new_instances[gate][1][pin] = name
            return name
        connections = {pin: name}
        self.new_instances[gate] = (instance.master, connections)
        for input_pin in self.new.cells[instance.master].inputs:
            connections[input_pin] = self.realize(instance.pins[input_pin])
        return name

    def changed_points(self):
        points = []
        for name, instance in sorted(self.new.instances.items()):
            if not self.new.sequential(instance):
                continue
            old = self.routed.instances.get(name)
            cell = self.new.cells[instance.master]
            for pin, net in pin_bits(instance):
                if base_pin(pin) not in cell.inputs or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                if old is None:
                    points.append((name, pin, net, "new"))
                    continue
                old_net = self.routed.pin_net(old, pin)
                if old_net is None or self.has_new_leaf(net):
                    points.append((name, pin, net, "changed"))
                elif self.new.value(net) != self.routed.value(old_net):
                    points.append((name, pin, net, "differs"))
        for port in self.new.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.inserted_ports):
                continue
            if self.new.value(port) != self.routed.value(port):
                raise PatchError(f"output {port} changes function; the patch carries no output port")
        return points

    def build(self):
        points = self.changed_points()
        new_names = sorted({point[0] for point in points if point[3] == "new"})
        for name in new_names:
            instance = self.new.instances[name]
            if not instance.master.startswith("DFFHQN"):
                raise PatchError(f"new register {name} is a {instance.master}; only plain flops are carried")
            output = self.fresh_net()
            self.created[instance.pins["QN"]] = output
            self.new_registers.append((name, output))
        for name, pin, net, kind in points:
            routed_net = self.realize(net)
            if kind == "new":
                continue
            self.reconnect.append((name, pin, routed_net))
        self.points = points
        return points

    # -----------------------------------------------------------------------
    # Sweep
    # -----------------------------------------------------------------------

    def sweep(self):
        """Gates of the routed netlist that drive nothing once the patch is in."""
        loads = {net: set((instance.name, pin) for instance, pin in entries)
                 for net, entries in self.routed.loads.items()}
        for name, pin, net in self.reconnect:
            old = self.routed.pin_net(self.routed.instances[name], pin)
            if old is not None and old in loads:
                loads[old].discard((name, pin))
        for name, (master, connections) in self.new_instances.items():
            cell = self.routed.cells[master]
            for pin, net in connections.items():
                if pin in cell.inputs:
                    loads.setdefault(net, set()).add((name, pin))
        outputs = set(self.routed.outputs)
        removed = set()
        changed = True
        while changed:
            changed = False
            for name, instance in self.routed.instances.items():
                if name in removed or self.routed.sequential(instance):
                    continue
                cell = self.routed.cells[instance.master]
                driven = [net for pin, net in pin_bits(instance) if base_pin(pin) in cell.outputs and net]
                if any(net in outputs or loads.get(net) for net in driven):
                    continue
                removed.add(name)
                changed = True
                for pin, net in pin_bits(instance):
                    if base_pin(pin) in cell.inputs and net in loads:
                        loads[net].discard((name, pin))
        return sorted(removed)

    # -----------------------------------------------------------------------
    # Places, clocks and chains
    # -----------------------------------------------------------------------

    def net_points(self, net, placed, items):
        points = []
        if net in self.port_places:
            points.append(self.port_places[net])
        entries = list(self.routed.loads.get(net, []))
        if net in self.routed.driver:
            entries.append(self.routed.driver[net])
        for instance, _ in entries:
            if instance.name in self.places:
                points.append(self.places[instance.name])
        for name, (master, connections) in items.items():
            if net in connections.values() and name in placed:
                points.append(placed[name])
        return points

    def place(self):
        placed = {}
        register_nets = {name: {"QN": output} for name, output in self.new_registers}
        for name, output in self.new_registers:
            instance = self.new.instances[name]
            register_nets[name]["D"] = self.created.get(instance.pins["D"])
        items = dict(self.new_instances)
        for name, nets in register_nets.items():
            items.setdefault(name, (SCAN_FLOP, nets))
        for _ in range(50):
            before = dict(placed)
            for name, (master, connections) in items.items():
                points = []
                for net in connections.values():
                    if net is not None:
                        points += self.net_points(net, placed, items)
                if name in register_nets:
                    for point_name, pin, net, kind in self.points:
                        routed_net = self.created.get(net)
                        if routed_net == register_nets[name]["QN"] and point_name in self.places:
                            points.append(self.places[point_name])
                    new_instance = self.new.instances[name]
                    port = new_instance.pins["D"]
                    if port in self.port_places:
                        points = [self.port_places[port]] * 4 + points
                if points:
                    placed[name] = (sum(p[0] for p in points) // len(points),
                                    sum(p[1] for p in points) // len(points))
            if placed == before:
                break
        for name in list(self.new_instances) + list(register_nets):
            if name not in placed:
                raise PatchError(f"no place found for {name}")
        return placed

    def clock_root(self, register):
        instance = self.new.instances[register]
        net = instance.pins["CLK"]
        if net not in self.new.driver:
            raise PatchError(f"{register}: clock {net} has no driver")
        driver, pin = self.new.driver[net]
        if driver.name not in self.routed.instances:
            raise PatchError(f"{register}: clock driver {driver.name} is not in the routed netlist")
        return self.routed.pin_net(self.routed.instances[driver.name], pin)

    def clock_leaves(self, root):
        """Nets of the tree under a root that drive register clock pins."""
        leaves = set()
        frontier = [root]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.routed.loads.get(net, []):
                if CLOCK_BUFFER.match(instance.master) and not self.routed.sequential(instance):
                    for out_pin, out_net in pin_bits(instance):
                        if base_pin(out_pin) in self.routed.cells[instance.master].outputs:
                            frontier.append(out_net)
                elif pin == "CLK" and instance.master.startswith(("SDF", "DFF")):
                    leaves.add(net)
        return leaves

    def leaf_choice(self, root, place):
        best = None
        for net in sorted(self.clock_leaves(root)):
            sinks = [instance for instance, pin in self.routed.loads.get(net, [])
                     if pin == "CLK" and instance.master.startswith(("SDF", "DFF"))]
            if any(sink.name in self.skew_registers for sink in sinks):
                continue
            driver = self.routed.driver.get(net)
            if not driver or driver[0].name not in self.places:
                continue
            spot = self.places[driver[0].name]
            distance = abs(spot[0] - place[0]) + abs(spot[1] - place[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            raise PatchError(f"no clock leaf under {root}")
        return best[1]

    def chains(self):
        """Scan flops in chain order: {flop: next flop whose SI its QN feeds}."""
        following = {}
        for instance in self.routed.instances.values():
            if not instance.master.startswith("SDF"):
                continue
            net = instance.pins.get("QN")
            for load, pin in self.routed.loads.get(net, []):
                if pin == "SI" and load.master.startswith("SDF"):
                    following[instance.name] = load.name
        return following

    def registers(self, placed):
        following = self.chains()
        taken = set()
        roots = {}
        for name, output in self.new_registers:
            place = placed[name]
            root = self.clock_root(name)
            roots[name] = root
            leaves = self.clock_leaves(root)
            domain = [flop for flop in following
                      if flop in self.routed.instances
                      and self.routed.instances[flop].pins.get("CLK") in leaves
                      and following[flop] in self.places and flop in self.places and flop not in taken]
            if not domain:
                raise PatchError(f"{name}: no scan flop of clock {root} to stitch after")
            before = min(domain, key=lambda flop: (abs(self.places[flop][0] - place[0]) +
                                                   abs(self.places[flop][1] - place[1]), flop))
            taken.add(before)
            after = following[before]
            scan_enable = self.routed.instances[before].pins["SE"]
            scan_in = self.routed.instances[before].pins["QN"]
            leaf = self.leaf_choice(root, place)
            data = self.created[self.new.instances[name].pins["D"]]
            self.new_instances[name] = (SCAN_FLOP, {"D": data, "CLK": leaf, "SE": scan_enable,
                                                    "SI": scan_in, "QN": output})
            self.reconnect.append((after, "SI", output))
            following[before] = name
            following[name] = after
            self.stitches = getattr(self, "stitches", []) + [(name, before, after, leaf)]

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------

    def lost_loads(self, removed):
        """Loads that each routed net loses to the sweep and the reconnected points."""
        lost = defaultdict(int)
        for name in removed:
            instance = self.routed.instances[name]
            for pin, net in pin_bits(instance):
                if base_pin(pin) in self.routed.cells[instance.master].inputs and net is not None:
                    lost[net] += 1
        for name, pin, net in self.reconnect:
            if name in self.routed.instances:
                old = self.routed.pin_net(self.routed.instances[name], pin)
                if old is not None:
                    lost[old] += 1
        return lost

    def touched_nets(self, removed):
        """New nets, and routed nets that gain or lose a terminal."""
        touched = set(self.lost_loads(removed))
        for name in removed:
            for pin, net in pin_bits(self.routed.instances[name]):
                if net is not None and constant(net) is None:
                    touched.add(net)
        for master, connections in self.new_instances.values():
            touched.update(net for net in connections.values() if net is not None)
        touched.update(net for _, _, net in self.reconnect)
        return touched

    def buffer_class(self, net):
        """Nets that carry the same value as a net through non-inverting buffers."""
        root = net
        seen = {root}
        while root in self.routed.driver:
            instance, _ = self.routed.driver[root]
            if not re.match(r"^(BUF|HB)", instance.master):
                break
            root = instance.pins.get("A")
            if root in seen or root is None:
                break
            seen.add(root)
        members = []
        frontier = [root]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            members.append(current)
            for instance, pin in self.routed.loads.get(current, []):
                if re.match(r"^(BUF|HB)", instance.master) and pin == "A":
                    frontier.append(instance.pins.get("Y"))
        return members

    def retarget(self, placed, removed):
        """Each new load of a buffered net takes a copy of that net that lost a
        load to the patch, else a leaf of its buffer tree near it."""
        free = self.lost_loads(removed)
        moved = 0
        classes = {}
        for name, (master, connections) in self.new_instances.items():
            cell = self.routed.cells[master]
            for pin, net in list(connections.items()):
                if pin not in cell.inputs or net not in self.reused:
                    continue
                if net not in classes:
                    classes[net] = self.buffer_class(net)
                members = [member for member in classes[net] if member in self.routed.driver
                           and self.routed.driver[member][0].name in self.places]
                if len(members) < 2:
                    continue
                spot = placed[name]

                def cost(member):
                    driver = self.routed.driver[member][0]
                    where = self.places[driver.name]
                    distance = abs(where[0] - spot[0]) + abs(where[1] - spot[1])
                    hold = 20000 if driver.name.startswith("hold") else 0
                    # a trunk net delays every sink below it, a leaf only its own
                    trunk = 100000 if any(re.match(r"^(BUF|HB)", load.master)
                                          for load, _ in self.routed.loads.get(member, [])) else 0
                    loads = 2000 * len(self.routed.loads.get(member, []))
                    return (free[member] <= 0, distance + hold + trunk + loads, member)
                best = min(members, key=cost)
                free[best] -= 1
                if best != net:
                    connections[pin] = best
                    self.reused.add(best)
                    moved += 1
        self.retargeted = moved
        return moved

    def isolate(self, removed, placed):
        """A buffer beside the driver of each reused net that gains two or more
        loads, or one load more than 10 um away.

        The new loads then hang on the buffer, so that a start path through
        the net sees one buffer input more and not the wire to the new cells.
        """
        removed = set(removed)
        gained = defaultdict(list)
        for name, (master, connections) in self.new_instances.items():
            cell = self.routed.cells[master]
            for pin, net in connections.items():
                if pin in cell.inputs and net in self.reused:
                    gained[net].append((name, pin))
        lost = self.lost_loads(removed)
        self.isolated = []
        for net in sorted(gained):
            added = len(gained[net]) - lost[net]
            driver = self.routed.driver.get(net)
            if driver is not None and driver[0].name in self.places:
                spot = self.places[driver[0].name]
            elif net in self.port_places:
                spot = self.port_places[net]
            else:
                continue
            reach = max(abs(placed[name][0] - spot[0]) + abs(placed[name][1] - spot[1]) for name, _ in gained[net])
            if added < 2 and (added < 1 or reach <= ISOLATION_REACH):
                continue
            output = self.fresh_net()
            buffer = f"{PREFIX}isolate_{self.counter}"
            self.new_instances[buffer] = (ISOLATION_BUFFER, {"A": net, "Y": output})
            for name, pin in gained[net]:
                self.new_instances[name][1][pin] = output
            placed[buffer] = spot
            self.isolated.append((net, len(gained[net]), lost[net]))
        return placed

    def tcl(self, removed, placed):
        lines = ["# Generated by scripts/eco_patch.py; do not edit", ""]
        lines.append("set block [ord::get_db_block]")
        lines.append("set db [ord::get_db]")
        lines.append("")
        nets = set()
        for master, connections in self.new_instances.values():
            nets.update(net for net in connections.values() if net and net.startswith(PREFIX))
        nets.update(net for _, _, net in self.reconnect if net.startswith(PREFIX))
        lines.append("# Nets")
        for net in sorted(nets):
            lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
        lines.append("")
        lines.append("# Instances")
        for name in sorted(self.new_instances):
            master, connections = self.new_instances[name]
            x, y = placed[name]
            # the database keeps a register's bus brackets escaped, as the
            # netlist reader stored the start registers
            stored = name.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"eco_add_instance {tcl_word(stored)} {master} {x} {y}")
            for pin, net in sorted(connections.items()):
                if net is not None:
                    lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
        lines.append("")
        lines.append("# Changed points")
        for name, pin, net in self.reconnect:
            lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
        lines.append("")
        lines.append("# Dead gates")
        for name in removed:
            lines.append(f"eco_remove_instance {tcl_word(name)}")
        return "\n".join(lines) + "\n"


def tcl_word(text):
    return "{" + text + "}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True, help="new synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--skew-schedule", help="scheduled registers, whose clock leaves take no new sink")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that layout rewired (scan), not compared; * allowed")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB on its input")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        cells = read_liberty(options.lib)
        new = Design(options.synth, cells, "new")
        routed = Design(options.routed, cells, "routed")
        places, port_places = read_def(options.def_file)
        skew_registers = set()
        if options.skew_schedule:
            for line in open(options.skew_schedule):
                if line.strip() and not line.startswith("#"):
                    skew_registers.add(line.split(",")[0].strip())
        patch = Patch(new, routed, places, port_places, skew_registers, options.inserted_port, options.solver)
        points = patch.build()
        if not points:
            raise PatchError("no changed point: the new netlist equals the routed one")
        placed = patch.place()
        patch.registers(placed)
        placed = patch.place()
        removed = patch.sweep()
        patch.retarget(placed, removed)
        placed = patch.isolate(removed, placed)
        touched = patch.touched_nets(removed)
    except PatchError as error:
        print(f"eco_patch: FAIL, {error}")
        return 1

    Path(options.tcl).write_text(patch.tcl(removed, placed))
    gates = defaultdict(int)
    for master, _ in patch.new_instances.values():
        gates[master] += 1
    report = [f"changed points {len(points)}"]
    report += [f"  {kind:8} {name}/{pin}" for name, pin, _, kind in points]
    report.append(f"new registers {len(patch.new_registers)}")
    for name, before, after, leaf in getattr(patch, "stitches", []):
        report.append(f"  {name}: chain {before} -> it -> {after}, clock {leaf}")
    report.append(f"cells added {len(patch.new_instances)}")
    report += [f"  {count:5} {master}" for master, count in sorted(gates.items())]
    report.append(f"routed nets reused {len(patch.reused)}, each proved equal by the solver "
                  f"({patch.proofs} proofs tried, {patch.refuted} refuted)")
    report.append(f"nets touched {len(touched)} (new nets, and routed nets that gain or lose a terminal)")
    report.append(f"new loads moved to a nearer copy of a buffered net {patch.retargeted}")
    report.append(f"isolation buffers {len(patch.isolated)}, on reused nets that gain two or more loads "
                  f"or one far load")
    report += [f"  {net}: {gain} loads added, {loss} removed" for net, gain, loss in patch.isolated]
    report.append(f"cells removed {len(removed)}")
    report += [f"  {name} {routed.instances[name].master}" for name in removed]
    Path(options.report).write_text("\n".join(report) + "\n")
    print(f"eco_patch: {len(points)} changed points, {len(patch.new_registers)} new registers, "
          f"{len(patch.new_instances)} cells added, {len(removed)} removed, {len(patch.reused)} nets reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
