#!/usr/bin/env python3
# ===========================================================================
# eco4_proof.py  Next states of ECO 4's registers, proved by SMT
# ===========================================================================
"""eco4_proof.py --synth NEW.v --final FINAL.v --lib LIB... --register-map MAP.csv --terms TERMS.csv

Proves, for each register that an output of the patch drives (the drives
rows of TERMS.csv), that its next state in the final
netlist equals its next state in the new synthesized netlist, for every
value of the registers and inputs that it reads. Registers pair by name,
and each spare flop of the register map takes the name of the register it
carries, so a spare on the wrong register fails. Scan is held off
(scan_en low). Each point must be proved; a solver that does not answer
fails the check. The whole netlist is proved apart by equivalence; this
proof is the one that reads the name map.
"""

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Design, PatchError, read_liberty  # noqa: E402


def rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def next_state(design, register, prefix, lines, names, leaves):
    instance = design.instances.get(register)
    if instance is None:
        raise PatchError(f"{design.label}: no register {register}")
    pin = "D"
    net = instance.pins.get(pin)
    if net is None:
        raise PatchError(f"{design.label}: {register} has no D")
    return design.smt(net, prefix, lines, names, leaves)


class Renamed(Design):
    """A design whose spare flops answer to their registers' names."""

    def __init__(self, path, cells, label, names):
        super().__init__(path, cells, label)
        for spare, register in names.items():
            if spare not in self.instances:
                raise PatchError(f"{label}: no spare flop {spare}")
            if register in self.instances:
                raise PatchError(f"{label}: {register} is already an instance")
            instance = self.instances.pop(spare)
            instance.name = register
            self.instances[register] = instance


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register-map", required=True)
    parser.add_argument("--terms", required=True, help="the patch's bindings, whose drives rows name the registers")
    parser.add_argument("--solver", default="z3")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.lib)
        names = {row["spare"]: row["register"] for row in rows(options.register_map)}
        new = Design(options.synth, cells, "new")
        final = Renamed(options.final, cells, "final", names)
        points = []
        for row in rows(options.terms):
            kind, _, text = row["binding"].partition(":")
            if kind == "drives":
                register = text[len("new:"):] if text.startswith("new:") else text.rsplit("/", 1)[0]
                points.append(register)
        if not points:
            raise PatchError(f"{options.terms} names no register that the patch drives")
        failed = 0
        for register in points:
            lines, leaves = [], set()
            scan_off = "leaf_" + hashlib.sha1(repr(("port", "scan_en")).encode()).hexdigest()[:16]
            left = next_state(new, register, "a", lines, {}, leaves)
            right = next_state(final, register, "b", lines, {}, leaves)
            text = "".join(f"(declare-const {leaf} Bool)\n" for leaf in sorted(leaves))
            text += "\n".join(lines)
            if scan_off in leaves:
                text += f"\n(assert (not {scan_off}))"
            text += f"\n(assert (not (= {left} {right})))\n(check-sat)\n"
            result = subprocess.run([options.solver, "-in", "-T:120"], input=text, capture_output=True,
                                    text=True, timeout=300)
            answer = (result.stdout.strip().splitlines() or [""])[-1]
            if answer == "unsat":
                print(f"proof: {register}: next state equal ({len(leaves)} leaves)")
            elif answer == "sat":
                print(f"proof: {register}: next state differs")
                failed += 1
            else:
                print(f"proof: {register}: no answer from the solver: {result.stdout.strip()} {result.stderr.strip()}")
                failed += 1
    except (PatchError, OSError, subprocess.TimeoutExpired) as error:
        print(f"proof: {error}")
        print("ECO 4 PROOF FAIL")
        return 1
    if failed:
        print(f"ECO 4 PROOF FAIL: {failed} of {len(points)} registers")
        return 1
    print(f"ECO 4 PROOF PASS: {len(points)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
