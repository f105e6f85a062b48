#!/usr/bin/env python3
"""Usage: reset_xcheck.py [--netlist FILE] [--out DIR] [--scenario NAME ...]"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CONTROL = ["out_valid", "out_error", "pm_iso_ack", "pm_sw_rst_ack"]

# Two orders of release. In the first, vclk leaves reset while the pm_clk
# registers are still unknown, so the requests cross as X for about 50 ns.
SCENARIOS = {
    "vclk_first": ["+vclk_low=3", "+pm_low=3", "+iso=0", "+domain_run=1", "+rows=3"],
    "pm_first": ["+vclk_low=240", "+pm_low=3", "+iso=1", "+domain_run=0", "+rows=3"],
}

LIBERTY = [
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]
CELL_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = [ROOT / "tb" / "models" / "fakeram7_256x256.sv", ROOT / "tb" / "models" / "fakeram_256x64.sv"]


def fail(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return str(path)


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    return result.returncode


def rtl_files():
    package = ROOT / "rtl" / "mvpp_pkg.sv"
    others = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
    return [need(package)] + [str(path) for path in others]


# RTL to a plain Verilog netlist
# Only proc, pmuxtree, bwmuxmap and memory run, so every reset and enable stays
# a ?: multiplexer, which propagates X from its select. The optimizations that
# fold resets into flip-flops would come out as if-statements, which treat an
# unknown reset as false and hide the X.
def write_netlist(out):
    netlist = out / "mvpp_rtl.v"
    liberty = " ".join(need(PLATFORM / "lib" / "NLDM" / name) for name in LIBERTY)
    macros = " ".join(need(path) for path in MACRO_MODELS)
    parameters = ""
    if os.environ.get("MEDIAN_CANDIDATES"):
        parameters = f"-G MEDIAN_CANDIDATES={os.environ['MEDIAN_CANDIDATES']}"
    script = "; ".join([
        f"read_liberty -lib {liberty}",
        f"read_verilog -lib -sv {macros}",
        f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top mvpp {parameters} {' '.join(rtl_files())}",
        "hierarchy -top mvpp",
        "setattr -unset init",
        "proc",
        "pmuxtree",
        "bwmuxmap",
        "memory",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    if run(["yosys", "-q", "-p", script], out / "yosys.log", 600) != 0 or not netlist.is_file():
        fail(f"yosys could not write the netlist (log {out / 'yosys.log'})")
    return netlist


def compile_bench(netlist, out):
    binary = out / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-s", "mvpp_reset_xcheck", "-o", str(binary),
               need(ROOT / "scripts" / "reset_xcheck.sv"), need(netlist)]
    command += [need(path) for path in MACRO_MODELS]
    for name in CELL_MODELS:
        command += ["-l", need(PLATFORM / "verilog" / "stdcell" / name)]
    if run(command, out / "iverilog.log", 600) != 0 or not binary.is_file():
        fail(f"iverilog could not compile the bench (log {out / 'iverilog.log'})")
    return binary


def simulate(binary, name, out):
    log = out / f"{name}.log"
    if run(["vvp", "-n", str(binary)] + SCENARIOS[name], log, 900) != 0:
        fail(f"{name}: vvp exited with an error (log {log})")
    counts = {}
    figures = {}
    done = False
    with open(log) as lines:
        for line in lines:
            if not line.startswith("XCHECK"):
                continue
            words = line.split()
            if words[1] == "count" and len(words) == 4 and words[2] in CONTROL:
                counts[words[2]] = int(words[3])
            elif words[1] == "cycles" and len(words) == 5:
                figures = {"cycles": int(words[2]), "outputs": int(words[4])}
            elif words[1] == "unknown":
                print(f"reset_xcheck: {name}: {' '.join(words[2:])}")
            elif words[1] == "done":
                done = True
            else:
                fail(f"{name}: unparsed line '{line.strip()}' (log {log})")
    if not done or sorted(counts) != sorted(CONTROL) or not figures.get("cycles"):
        fail(f"{name}: the simulation did not report every count (log {log})")
    return counts, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="plain Verilog netlist of mvpp, written from the RTL when not given")
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "reset_xcheck"))
    parser.add_argument("--scenario", action="append", choices=sorted(SCENARIOS))
    options = parser.parse_args()

    for tool in ["yosys", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = Path(options.netlist) if options.netlist else write_netlist(out)
    binary = compile_bench(netlist, out)

    unknown = 0
    print(f"{'scenario':<12} {'cycles':>8} {'outputs':>8} " + " ".join(f"{port:>14}" for port in CONTROL))
    for name in options.scenario or list(SCENARIOS):
        counts, figures = simulate(binary, name, out)
        unknown += sum(counts.values())
        print(f"{name:<12} {figures['cycles']:>8} {figures['outputs']:>8} "
              + " ".join(f"{counts[port]:>14}" for port in CONTROL))

    if unknown:
        fail(f"{unknown} unknown samples of control outputs after reset (netlist {netlist})")
    print(f"reset_xcheck: PASS no control output unknown after reset (netlist {netlist})")


if __name__ == "__main__":
    main()
