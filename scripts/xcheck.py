#!/usr/bin/env python3
# ===========================================================================
# xcheck.py  Four-state reset check of the control outputs
# ===========================================================================
"""xcheck.py --netlist FILE --cells FILE --simulator CMD [--rtl FILES] [options]

Every register starts unknown. The three resets are held low together for
the specification's minimum length (40 ns) with every clock running and the
inputs idle, then released, and the block runs idle for --cycles core
cycles. From the end of the minimum reset length on, every control output
must be 0 or 1 at every edge of its own clock. The check runs on the RTL
(when --rtl is given) and on the netlist, with the macros' models.

Passes only when the simulator exits 0 and the testbench prints its pass
line for every run. --unknown PORT forces one output to x in the
testbench's view, to see the check fail.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402
from scan_shift import cell_models, ChainError  # noqa: E402

RESET_NS = 40.0
CONTROL = {
    "core": ["rq_valid", "rq_sop", "rq_eop", "rq_dw_en"],
    "cfg": ["s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
            "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"],
    "trc": ["ev_valid"],
}
HALF_PERIOD_NS = {"core": 0.5, "cfg": 1.0, "trc": 0.625}
IDLE_HIGH = {"rq_ready", "ev_ready", "s_axil_bready", "s_axil_rready"}


def testbench(netlist, cycles, unknown):
    inputs, outputs = netlist.inputs, netlist.outputs
    width = lambda table, name: "" if table[name] is None else f"[{table[name][0]}:{table[name][1]}]"
    for names in CONTROL.values():
        for name in names:
            if name not in outputs:
                raise ValueError(f"control output {name} is not a port of the netlist")
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    for name in inputs:
        lines.append(f"  reg {width(inputs, name)} {name};")
    for name in outputs:
        lines.append(f"  wire {width(outputs, name)} {name};")
    connections = ", ".join(f".{name}({name})" for name in list(inputs) + list(outputs))
    lines.append(f"  requester dut ({connections});")
    lines.append("  integer unknowns = 0;")
    lines.append("  reg checking = 1'b0;")
    for domain, names in CONTROL.items():
        lines.append(f"  always @(negedge {domain}_clk) if (checking) begin")
        for name in names:
            view = f"(1'bx ^ {name})" if name == unknown else name
            lines.append(f"    if ($isunknown({view})) begin")
            lines.append(f"      if (unknowns < 20) $display(\"UNKNOWN {name} = %b at %0t ps\", {view}, $time);")
            lines.append("      unknowns = unknowns + 1;")
            lines.append("    end")
        lines.append("  end")
    lines.append("  initial begin")
    for name in inputs:
        value = "'1" if name in IDLE_HIGH else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    fork")
    for domain, half in HALF_PERIOD_NS.items():
        lines.append(f"      forever #{half} {domain}_clk = ~{domain}_clk;")
    lines.append("      begin")
    lines.append(f"        #{RESET_NS};")
    lines.append("        checking = 1'b1;")
    lines.append("        #0.3;")
    lines.append("        core_rst_n = 1'b1;")
    lines.append("        cfg_rst_n = 1'b1;")
    lines.append("        trc_rst_n = 1'b1;")
    lines.append(f"        #{cycles * 2 * HALF_PERIOD_NS['core']};")
    lines.append("        if (unknowns == 0) $display(\"XCHECK RUN PASS\");")
    lines.append("        else begin")
    lines.append("          $display(\"XCHECK RUN FAIL: %0d unknown samples\", unknowns);")
    lines.append("          $error(\"control output unknown after reset\");")
    lines.append("        end")
    lines.append("        $finish;")
    lines.append("      end")
    lines.append("    join")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(simulator, bench, files, log, timeout):
    try:
        run = subprocess.run([simulator, "xcheck_tb", str(bench), *files], capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, f"the simulation did not run to its end: {error}"
    Path(log).write_text(run.stdout + run.stderr)
    shown = [line for line in run.stdout.splitlines() if line.startswith(("UNKNOWN", "XCHECK"))]
    passed = run.returncode == 0 and "XCHECK RUN PASS" in run.stdout
    return passed, "\n".join(shown) or f"simulator exit {run.returncode} and no result line; see {log}"


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the control outputs")
    parser.add_argument("--netlist", required=True, help="gate netlist; its ports also shape the testbench")
    parser.add_argument("--rtl", default="", help="RTL files, blank-separated, for a run on the RTL too")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", default="")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--unknown", help="force this output to x in the testbench's view")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    models = options.models.split()
    try:
        netlist = Netlist(options.netlist, "requester")
        bench = work / "xcheck_tb.sv"
        bench.write_text(testbench(netlist, options.cycles, options.unknown))
        extra = cell_models(netlist, options.cells, models, work)
    except (OSError, ValueError, ChainError) as error:
        print(f"xcheck: {error}")
        print("XCHECK FAIL")
        return 1

    runs = []
    if options.rtl.split():
        runs.append(("rtl", [*options.rtl.split(), options.cells, str(extra), *models]))
    runs.append(("netlist", [options.netlist, options.cells, str(extra), *models]))

    failed = 0
    for name, files in runs:
        passed, text = simulate(options.simulator, bench, files, work / f"{name}.log", options.timeout)
        print(f"xcheck {name}: {'PASS' if passed else 'FAIL'}")
        if not passed:
            print(text)
            failed += 1
    print("XCHECK FAIL" if failed else "XCHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
