#!/usr/bin/env python3
# ===========================================================================
# rename_instances.py  Instance renames of a netlist by a name map
# ===========================================================================
"""rename_instances.py MAP.csv < netlist.v > copy.v

MAP.csv has the columns register and spare: each spare instance takes the
register's name, so that an equivalence proof pairs the two by name. Each
spare must be found exactly once, and no register name may be in use.
"""

import csv
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def main():
    text = sys.stdin.read()
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        sys.exit("rename_instances: the map is empty")
    for row in rows:
        spare, register = row["spare"], row["register"]
        if re.search(rf"(?m)^\s*\S+\s+{re.escape(escaped(register))}\s*\(", text):
            sys.exit(f"rename_instances: {register} is already an instance")
        pattern = rf"(?m)^(\s*\S+\s+){re.escape(escaped(spare))}(\s*\()"
        text, count = re.subn(pattern, lambda match: match.group(1) + escaped(register) + match.group(2), text)
        if count != 1:
            sys.exit(f"rename_instances: {spare} found {count} times")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
