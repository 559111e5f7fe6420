#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py  Turns output ports of a netlist's top into wires
# ===========================================================================
"""drop_ports.py TOP PORT... < netlist.v > copy.v

eqcheck compares outputs by name, so the scan outputs that the layout adds
are taken off both designs. The nets stay, as plain wires, with their drivers.
A port that is not found is an error.
"""

import re
import sys


def main():
    top, ports = sys.argv[1], sys.argv[2:]
    text = sys.stdin.read()

    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        listed = [name for name in names if re.fullmatch(rf"(output\s+(wire\s+)?(\[[^\]]*\]\s*)?)?\\?{re.escape(port)}", name)]
        if not listed:
            sys.exit(f"drop_ports: {port} is not a port of {top}")
        names = [name for name in names if name not in listed]
        body, count = re.subn(rf"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+\\?{re.escape(port)}\s*;",
                              lambda match: f"wire{match.group(2) or ''} {port};", body)
        if not count and not any(name.startswith("output") for name in listed):
            sys.exit(f"drop_ports: no output declaration of {port}")

    start = header.start(2)
    text = text[:start] + ", ".join(names) + text[header.end(2):header.end()] + body + text[end:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
