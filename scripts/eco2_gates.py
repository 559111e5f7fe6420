#!/usr/bin/env python3
# ===========================================================================
# eco2_gates.py  SRAM clock gates of the resynthesized netlist
# ===========================================================================
"""Writes one row for each SRAM clock gate of the resynthesized netlist:
the gate, its cell, the macro pin that it clocks, the macro pin that carries
its enable, and the clock mux whose tree feeds it. The layout stage places
each gate by this table and wires it from the routed database's own nets."""

import argparse
import csv
import sys

from netlist import Netlist

GATE_CELL = "ICGx8DC_ASAP7_75t_R"
MACRO_CELLS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
ENABLE_PINS = ("ren_in", "wen_in", "ce_in")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--top", default="requester")
    parser.add_argument("--expect", type=int, default=20)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist = Netlist(options.synth, options.top)
    loads = {}
    drivers = {}
    for inst in netlist.instances:
        for pin, net in inst.pins.items():
            loads.setdefault(net, []).append((inst, pin))
    for inst in netlist.instances:
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in inst.pins:
                drivers[inst.pins[pin]] = inst

    rows = []
    errors = []
    for gate in netlist.instances:
        if gate.master != GATE_CELL:
            continue
        clocked = [(inst, pin) for inst, pin in loads.get(gate.pins.get("GCLK"), [])
                   if inst is not gate and inst.master in MACRO_CELLS]
        if len(clocked) != 1 or not clocked[0][1].endswith("clk"):
            errors.append(f"{gate.name}: clocks {clocked}, not one macro clock pin")
            continue
        macro, clock_pin = clocked[0]
        enables = [pin for pin in ENABLE_PINS if macro.pins.get(pin) == gate.pins.get("ENA")]
        if clock_pin == "rclk":
            enables = [pin for pin in enables if pin == "ren_in"]
        elif clock_pin == "wclk":
            enables = [pin for pin in enables if pin == "wen_in"]
        if len(enables) != 1:
            errors.append(f"{gate.name}: its enable is on no enable pin of {macro.name}")
            continue
        mux = drivers.get(gate.pins.get("CLK"))
        if mux is None or "clock_mux" not in mux.name:
            errors.append(f"{gate.name}: clock {gate.pins.get('CLK')} is not a clock mux output")
            continue
        rows.append([gate.name, gate.master, macro.name, clock_pin, enables[0], mux.name])

    if len(rows) != options.expect:
        errors.append(f"{len(rows)} SRAM clock gates found, {options.expect} expected")
    if errors:
        for error in errors:
            print(f"eco2_gates: {error}", file=sys.stderr)
        return 1

    with open(options.out, "w", newline="") as handle:
        handle.write(f"# SRAM clock gates of {options.synth}, written by scripts/eco2_gates.py\n")
        writer = csv.writer(handle)
        writer.writerow(["gate", "cell", "macro", "clock_pin", "enable_pin", "clock_mux"])
        writer.writerows(sorted(rows))
    print(f"eco2_gates: {len(rows)} gates in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
