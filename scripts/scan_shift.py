#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py  Scan shift simulation through every chain of a netlist
# ===========================================================================
"""scan_shift.py --netlist FILE --cells FILE --simulator CMD [options]

Traces each scan chain of the final netlist from scan_in[k] to scan_out[k]
through scan flops, buffers and inverters, then simulates shift mode in four
states: test_mode and scan_en high, scan_clk running, and a pseudo-random
stream on every scan input. After each chain's length in clocks, every bit
at its scan output must equal the bit shifted in, inverted once for each
flop and inverter on the way (SDFHx1 has only QN).

Passes only when the netlist holds the expected number of chains, every
scan flop lies on exactly one of them, the simulator exits 0 and the
testbench prints a pass line for every chain. A plain flop off the chains
passes only as a spare, named by the pattern of flow/spares.tcl, with its
clock and data on a tie-low net; the spares are listed. --break K disconnects
the scan input of the middle flop of chain K in a copy of the netlist, to
see the check fail.
"""

import argparse
import csv
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402
from spares import is_spare, spare_pattern  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7")
PLAIN_FLOP = re.compile(r"^DFFH\w+_ASAP7")
TIE_LOW = re.compile(r"^TIELOx\w+_ASAP7")


class ChainError(Exception):
    pass


def drivers_of(netlist):
    """{net: (instance, pin)} for outputs of known cells, and {net: port} for inputs."""
    driver = {}
    for instance in netlist.instances:
        for pin, net in instance.pins.items():
            if net is None:
                continue
            if (SCAN_FLOP.match(instance.master) and pin == "QN") or \
               ((BUFFER.match(instance.master) or INVERTER.match(instance.master)) and pin == "Y"):
                driver[net] = (instance, pin)
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L", "rd_out", "rdata_out", "CON", "SN"):
                driver.setdefault(net, (instance, pin))
    for bit in netlist.port_bits(netlist.inputs):
        driver[bit] = ("port", bit)
    aliases = {left: right for left, right in netlist.assigns}
    return driver, aliases


def trace_back(net, driver, aliases):
    """Walk from a net back through buffers and inverters: (source, inversions)."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"loop through {net}")
        seen.add(net)
        if net not in driver and net in aliases:
            net = aliases[net]
            continue
        if net not in driver:
            raise ChainError(f"net {net} has no driver")
        source, pin = driver[net]
        if source == "port":
            return ("port", pin), inversions
        if SCAN_FLOP.match(source.master):
            return ("flop", source.name), inversions
        if BUFFER.match(source.master):
            net = source.pins.get("A")
        elif INVERTER.match(source.master):
            net = source.pins.get("A")
            inversions += 1
        else:
            raise ChainError(f"net {net} comes from {source.master} {source.name}, not from a chain")
        if net is None:
            raise ChainError(f"{source.name} has no input")


def spare_flops(netlist, pattern, used=()):
    """Plain flops off the chains: each must be a spare with its clock and
    data tied low, or a spare that a metal-only fix put in use, which is an
    exception of the scan plan."""
    tie_nets = {instance.pins.get("L") for instance in netlist.instances if TIE_LOW.match(instance.master)}
    spares, problems = [], []
    missing = set(used) - {instance.name for instance in netlist.instances if PLAIN_FLOP.match(instance.master)}
    if missing:
        problems.append(f"spare flops in use that the netlist lacks: {', '.join(sorted(missing))}")
    for instance in netlist.instances:
        if not PLAIN_FLOP.match(instance.master):
            continue
        if not is_spare(instance.name, pattern):
            problems.append(f"{instance.name} ({instance.master}) is a plain flop on no chain and no spare")
            continue
        loose = [pin for pin in ("CLK", "D") if instance.pins.get(pin) not in tie_nets]
        if instance.name in used:
            if not loose:
                problems.append(f"spare flop {instance.name} is listed in use but still tied low")
            continue
        if loose:
            problems.append(f"spare flop {instance.name} has {' and '.join(loose)} on no tie-low net")
            continue
        spares.append(instance.name)
    return sorted(spares), problems


def trace_chains(netlist, count):
    driver, aliases = drivers_of(netlist)
    flops = {instance.name: instance for instance in netlist.instances if SCAN_FLOP.match(instance.master)}
    if not flops:
        raise ChainError("the netlist holds no scan flop")

    successor, heads, problems = {}, {}, []
    for name, flop in flops.items():
        net = flop.pins.get("SI")
        if net is None:
            problems.append(f"{name} has no scan input")
            continue
        try:
            (kind, source), inversions = trace_back(net, driver, aliases)
        except ChainError as error:
            problems.append(f"{name}: {error}")
            continue
        if kind == "port":
            found = re.fullmatch(r"scan_in\[(\d+)\]", source)
            if not found:
                problems.append(f"{name} takes its scan input from port {source}")
                continue
            index = int(found.group(1))
            if index in heads:
                problems.append(f"scan_in[{index}] feeds {heads[index][0]} and {name}")
            heads[index] = (name, inversions)
        else:
            if source in successor:
                problems.append(f"{source} feeds the scan inputs of {successor[source][0]} and {name}")
            successor[source] = (name, inversions)

    tails = {}
    for index in range(count):
        port = f"scan_out[{index}]"
        try:
            (kind, source), inversions = trace_back(port, driver, aliases)
        except ChainError as error:
            problems.append(f"{port}: {error}")
            continue
        if kind != "flop":
            problems.append(f"{port} is driven from port {source}, not from a flop")
            continue
        tails[index] = (source, inversions)

    chains = []
    placed = set()
    for index in range(count):
        if index not in heads:
            problems.append(f"scan_in[{index}] drives no scan flop")
            continue
        name, inversions = heads[index]
        members = []
        while True:
            if name in placed:
                problems.append(f"chain {index} runs into {name} twice")
                break
            placed.add(name)
            members.append(name)
            inversions += 1
            if name not in successor:
                break
            name, step = successor[name]
            inversions += step
        if index in tails:
            tail, step = tails[index]
            if tail != members[-1]:
                problems.append(f"chain {index} ends at {members[-1]}, but scan_out[{index}] comes from {tail}")
            inversions += step
        chains.append({"index": index, "flops": members, "parity": inversions % 2})

    loose = sorted(set(flops) - placed)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain from a scan input, such as {loose[0]}")
    extra = sorted(int(re.search(r"\d+", name).group()) for name in netlist.port_bits(netlist.inputs)
                   if name.startswith("scan_in[") and int(re.search(r"\d+", name).group()) >= count)
    if extra:
        problems.append(f"the netlist has more scan inputs than {count}")
    if problems:
        raise ChainError("\n".join(problems))
    return chains


def break_chain(netlist_path, chains, index, out_path):
    """A copy of the netlist with the middle flop of one chain cut from its scan input."""
    chain = next(chain for chain in chains if chain["index"] == index)
    victim = chain["flops"][len(chain["flops"]) // 2]
    text = Path(netlist_path).read_text()
    escaped = re.escape(victim)
    pattern = re.compile(rf"(\\?{escaped}\s*\((?:[^;]*?))\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        raise ChainError(f"could not cut the scan input of {victim}")
    Path(out_path).write_text(text)
    return victim


def cell_models(netlist, cells_file, models, work):
    """Empty modules for pinless physical cells and latch models for clock gates the cell file lacks."""
    known = set(re.findall(r"^\s*module\s+(\w+)", Path(cells_file).read_text(), re.M))
    for model in models:
        known |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    lines = []
    missing = []
    for master in sorted({instance.master for instance in netlist.instances}):
        if master in known:
            continue
        if PHYSICAL.match(master):
            lines.append(f"module {master}();\nendmodule")
        elif CLOCK_GATE.match(master):
            lines.append(
                f"module {master}(GCLK, CLK, ENA, SE);\n"
                "  output GCLK;\n  input CLK, ENA, SE;\n  reg open;\n"
                "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                "  assign GCLK = CLK & open;\nendmodule")
        else:
            missing.append(master)
    if missing:
        raise ChainError(f"no simulation model for {', '.join(missing)}")
    path = Path(work) / "extra_cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def testbench(netlist, chains, cycles, seed):
    inputs = netlist.inputs
    outputs = netlist.outputs
    width = lambda table, name: "" if table[name] is None else f"[{table[name][0]}:{table[name][1]}]"
    held_high = {"test_mode", "scan_en", "core_rst_n", "cfg_rst_n", "trc_rst_n"}
    rng = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name in inputs:
        lines.append(f"  reg {width(inputs, name)} {name};")
    for name in outputs:
        lines.append(f"  wire {width(outputs, name)} {name};")
    connections = ", ".join(f".{name}({name})" for name in list(inputs) + list(outputs))
    lines.append(f"  requester dut ({connections});")
    lines.append(f"  reg stream [0:{len(chains) - 1}][0:{cycles - 1}];")
    lines.append("  integer errors [0:15];")
    lines.append("  integer unknown [0:15];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    for name in inputs:
        value = "'1" if name in held_high else "'0"
        lines.append(f"    {name} = {value};")
    for chain in chains:
        bits = "".join(rng.choice("01") for _ in range(cycles))
        for position in range(0, cycles, 64):
            part = bits[position:position + 64]
            for offset, bit in enumerate(part):
                lines.append(f"    stream[{chains.index(chain)}][{position + offset}] = 1'b{bit};")
    lines.append("    for (chain = 0; chain < 16; chain = chain + 1) begin errors[chain] = 0; unknown[chain] = 0; end")
    lines.append("    #20;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for slot, chain in enumerate(chains):
        lines.append(f"      scan_in[{chain['index']}] = stream[{slot}][cycle];")
    lines.append("      #5 scan_clk = 1'b1;")
    lines.append("      #5 scan_clk = 1'b0;")
    for slot, chain in enumerate(chains):
        length, parity, index = len(chain["flops"]), chain["parity"], chain["index"]
        lines.append(f"      if (cycle >= {length - 1}) begin")
        lines.append(f"        if (scan_out[{index}] !== 1'b0 && scan_out[{index}] !== 1'b1) unknown[{slot}] = unknown[{slot}] + 1;")
        lines.append(f"        else if (scan_out[{index}] !== (stream[{slot}][cycle - {length - 1}] ^ 1'b{parity})) errors[{slot}] = errors[{slot}] + 1;")
        lines.append("      end")
    lines.append("    end")
    for slot, chain in enumerate(chains):
        length = len(chain["flops"])
        checked = cycles - length + 1
        lines.append(f"    if (errors[{slot}] == 0 && unknown[{slot}] == 0)")
        lines.append(f"      $display(\"CHAIN {chain['index']} length {length} bits {checked} PASS\");")
        lines.append("    else begin")
        lines.append(f"      $display(\"CHAIN {chain['index']} length {length} bits {checked} wrong %0d unknown %0d FAIL\", errors[{slot}], unknown[{slot}]);")
        lines.append("      $error(\"scan chain mismatch\");")
        lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="zero-delay models of the kit's cells")
    parser.add_argument("--models", default="", help="models of the macros, blank-separated")
    parser.add_argument("--simulator", required=True, help="command that runs TOP FILE...")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--extra-cycles", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="cut", type=int, help="cut chain K in a copy, to see the check fail")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--used-spares", help="CSV with a spare column: spare flops in use, on no chain")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(options.netlist, "requester")
        chains = trace_chains(netlist, options.chains)
        used = []
        if options.used_spares:
            with open(options.used_spares) as handle:
                used = [row["spare"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
        spares, problems = spare_flops(netlist, spare_pattern(), used)
        if problems:
            raise ChainError("\n".join(problems))
        simulated = options.netlist
        if options.cut is not None:
            simulated = str(work / "broken.v")
            victim = break_chain(options.netlist, chains, options.cut, simulated)
            print(f"scan: cut the scan input of {victim} in chain {options.cut}")
        models = options.models.split()
        extra = cell_models(netlist, options.cells, models, work)
    except (OSError, ValueError, ChainError) as error:
        print(f"scan: {error}")
        print("SCAN FAIL")
        return 1

    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    if spares:
        print(f"scan: {len(spares)} spare flops on no chain, tied low: {', '.join(spares)}")
    if used:
        print(f"scan: {len(used)} spare flops in use on no chain, an exception of the scan plan: {', '.join(used)}")
    cycles = 2 * max(lengths) + options.extra_cycles
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(netlist, chains, cycles, options.seed))

    command = [options.simulator, "scan_shift_tb", str(bench), simulated, options.cells, str(extra), *models]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan: the simulation did not run to its end: {error}")
        print("SCAN FAIL")
        return 1
    (work / "simulation.log").write_text(run.stdout + run.stderr)

    results = re.findall(r"^CHAIN (\d+) .* (PASS|FAIL)$", run.stdout, re.M)
    for line in re.findall(r"^CHAIN .*$", run.stdout, re.M):
        print(line)
    passed = {int(index) for index, verdict in results if verdict == "PASS"}
    if run.returncode != 0 or len(results) != len(chains) or len(passed) != options.chains:
        print(f"scan: simulator exit {run.returncode}, {len(passed)} of {options.chains} chains pass; see {work}/simulation.log")
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
