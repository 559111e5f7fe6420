# ===========================================================================
# netlist.py  Reader of flat structural Verilog netlists
# ===========================================================================
"""A small reader for the flat gate netlists of synthesis and layout.

Only what the project's own checks need is read: the top module's ports,
and each instance with its master and its pin-to-net connections. Nets are
named as written, with escapes removed, and bus bits as name[index].
"""

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([(){},;.:\[\]])")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].split()[0]
    return re.sub(r"\s+", "", name)


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins

    def __repr__(self):
        return f"{self.master} {self.name}"


class Netlist:
    def __init__(self, path, top):
        text = open(path, errors="replace").read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        found = None
        for match in re.finditer(r"\bmodule\s+(\\\S+\s|\w+)(.*?)\bendmodule\b", text, re.S):
            if clean(match.group(1)) == top:
                found = match.group(2)
        if found is None:
            raise ValueError(f"no module {top} in {path}")
        self.top = top
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.assigns = []
        self._read(found)

    def _read(self, body):
        statements = self._statements(body)
        for statement in statements:
            head = statement.split(None, 1)
            if not head:
                continue
            word = head[0]
            if word in ("input", "output", "inout"):
                self._ports(word, statement)
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif word == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                self.assigns.append((clean(left), clean(right)))
            elif statement.startswith("("):
                continue
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        """Split on semicolons outside escaped names."""
        parts, current, index = [], [], 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ";":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return parts

    def _ports(self, direction, statement):
        rest = statement[len(direction):].strip()
        rest = re.sub(r"^(wire|reg)\b", "", rest).strip()
        width = None
        if found := re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest):
            width = (int(found.group(1)), int(found.group(2)))
            rest = rest[found.end():]
        for name in rest.split(","):
            name = clean(name)
            if not name:
                continue
            table = self.inputs if direction == "input" else self.outputs
            table[name] = width

    def _instance(self, statement):
        match = re.match(r"(\\\S+\s|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:120]}")
        master, name, body = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            net = pin.group(2).strip()
            if net.startswith("{"):
                # a bus pin of a macro: kept as a tuple of nets, most significant first
                pins[pin.group(1)] = tuple(clean(part) for part in net.strip("{} ").split(","))
            else:
                pins[pin.group(1)] = clean(net) if net else None
        self.instances.append(Instance(master, name, pins))

    def port_bits(self, table):
        bits = []
        for name, width in table.items():
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = 1 if high >= low else -1
                bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
        return bits
