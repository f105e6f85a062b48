#!/usr/bin/env python3
"""Usage: power_cycle.py [--database FILE | --netlist FILE --members FILE] [--record FILE] [--out DIR] [--seed N]"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = [ROOT / "tb" / "models" / "fakeram7_256x256.sv", ROOT / "tb" / "models" / "fakeram_256x64.sv"]
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "mvpp" / "main"
REGION = "u_consistency/"
CLAMP = "u_clamp/"
GROUP = "switched_cells"
SUPPLY = "mvpp_power_cycle.supply_off"
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$.\[\]]*)(\s*\()")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"power_cycle: FAIL {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return str(path)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    return result.returncode


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# netlist and region members from the database
# The region is the database's group of switched cells, which holds every
# instance under u_consistency and the buffers that the flow added to it.
def write_netlist(database, out):
    netlist = out / "mvpp_netlist.v"
    members = out / "members.txt"
    script = out / "write_netlist.tcl"
    script.write_text("\n".join([
        f"read_db {database}",
        f"write_verilog {netlist}",
        f"set group [[ord::get_db_block] findGroup {GROUP}]",
        "if {$group == \"NULL\"} { puts \"no group\"; exit 1 }",
        f"set file [open {members} w]",
        "foreach inst [$group getInsts] { puts $file [$inst getName] }",
        "close $file",
    ]) + "\n")
    if shutil.which("openroad") is None:
        fail("missing tool openroad")
    if run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / "openroad.log", 600) != 0 \
            or not netlist.is_file() or not members.is_file():
        fail(f"openroad could not write the netlist and the region's members (log {out / 'openroad.log'})")
    return netlist, members


# port directions of every cell and macro model
def read_models():
    header = re.compile(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;")
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")
    models = {}
    for name in CELL_MODELS:
        cell = None
        with open(need(STDCELL / name)) as text:
            for line in text:
                found = header.match(line)
                if found:
                    cell = found.group(1)
                    ports = [port.strip() for port in (found.group(3) or "").split(",") if port.strip()]
                    models[cell] = {"ports": ports, "direction": {}, "width": {}}
                    continue
                found = declaration.match(line)
                if cell and found:
                    for port in found.group(2).split(","):
                        models[cell]["direction"][port.strip()] = found.group(1)
                        models[cell]["width"][port.strip()] = ""
                if line.startswith("endmodule"):
                    cell = None
    ansi = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)")
    for path in MACRO_MODELS:
        cell = None
        with open(need(path)) as text:
            for line in text:
                found = re.match(r"^module\s+(\w+)", line)
                if found:
                    cell = found.group(1)
                    models[cell] = {"ports": [], "direction": {}, "width": {}, "macro": True}
                    continue
                found = ansi.match(line)
                if cell and found:
                    models[cell]["ports"].append(found.group(3))
                    models[cell]["direction"][found.group(3)] = found.group(1)
                    models[cell]["width"][found.group(3)] = found.group(2) or ""
                if line.startswith(");"):
                    cell = None
    return models


def model_of(cell, models):
    if cell in models:
        return models[cell]
    regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if regular in models:
        return models[regular]
    fail(f"no model for cell {cell}")


def read_netlist(netlist):
    instances = []
    outputs = set()
    text = Path(netlist).read_text()
    body = re.search(r"^module\s+mvpp\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        fail(f"no module mvpp in {netlist}")
    for found in re.finditer(r"^\s*output\s+(\[[^\]]+\]\s*)?([^;]+);", body.group(2), re.M):
        for port in found.group(2).split(","):
            outputs.add(port.strip())
    statements = re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);\s*$", body.group(2),
                             re.S | re.M)
    for found in statements:
        cell, raw = found.group(1), found.group(2)
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in PIN.finditer(found.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net for net in re.split(r",(?![^\[]*\])", value.strip("{}")) if net.strip()]
            else:
                nets = [value] if value else []
            pins[pin.group(1)] = [(plain(net), net.strip()) for net in nets]
        instances.append({"cell": cell, "name": plain(raw), "pins": pins})
    if re.search(r"^\s*assign\s", body.group(2), re.M):
        fail(f"{netlist} holds assign statements, which this script does not follow")
    return instances, outputs


# region boundary
# Every net that a region cell drives and that any other cell or port reads
# must reach a clamp cell and nothing else.
def boundary(instances, members, models, ports):
    driven = {}
    for instance in instances:
        if instance["name"] not in members:
            continue
        model = model_of(instance["cell"], models)
        for pin, nets in instance["pins"].items():
            if model["direction"].get(pin) == "output":
                for net, raw in nets:
                    driven[net] = instance["name"]
    crossings = []
    unclamped = []
    for instance in instances:
        if instance["name"] in members:
            continue
        model = model_of(instance["cell"], models)
        for pin, nets in instance["pins"].items():
            if model["direction"].get(pin) != "input":
                continue
            for net, raw in nets:
                if net in driven:
                    if instance["name"].startswith(CLAMP):
                        crossings.append((net, instance))
                    else:
                        unclamped.append(f"{net} -> {instance['name']}.{pin}")
    for net in driven:
        if net.split("[")[0] in ports:
            unclamped.append(f"{net} -> port")
    clamps = []
    for net, instance in crossings:
        model = model_of(instance["cell"], models)
        for pin, nets in instance["pins"].items():
            if model["direction"].get(pin) == "output":
                clamps += [(net, instance["name"], output, raw) for output, raw in nets]
    return clamps, unclamped


def kind_of(cell, model):
    if model.get("macro"):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if "CLK" in model["direction"]:
        return "flop"
    return "logic"


def declarations(model):
    lines = []
    for port in model["ports"]:
        width = model["width"].get(port, "")
        lines.append(f"  {model['direction'][port]} {width + ' ' if width else ''}{port};")
    return lines


# Each switched cell wraps the kit's own model. Its outputs are X while
# VDD_SW is off, and a storage cell stays X after power-up until its clock
# loads it again. Every flop's output follows its clock by 1 ps, so that a
# clock behind more buffers or a gate never takes the value launched at its
# own edge in this zero-delay simulation.
def wrapper(cell, model, switched):
    kind = kind_of(cell, model)
    ports = model["ports"]
    outputs = [port for port in ports if model["direction"][port] == "output"]
    name = f"{cell}_switched" if switched else f"{cell}_delayed"
    lines = [f"module {name} ({', '.join(ports)});"] + declarations(model)
    for port in outputs:
        width = model["width"].get(port, "")
        lines.append(f"  wire {width + ' ' if width else ''}powered_{port};")
    connections = ", ".join(f".{port}({'powered_' + port if port in outputs else port})" for port in ports)
    lines.append(f"  {cell} model ({connections});")
    off = SUPPLY
    if not switched:
        lines += [f"  assign #1 {port} = powered_{port};" for port in outputs]
    elif kind == "logic":
        lines += [f"  assign {port} = {off} ? 'x : powered_{port};" for port in outputs]
    elif kind == "flop":
        lines += [
            "  reg lost = 1'b0;",
            f"  always @(posedge {off}) lost = 1'b1;",
            f"  always @(posedge CLK) if (!{off}) lost <= 1'b0;",
        ]
        lines += [f"  assign #1 {port} = ({off} || lost) ? 'x : powered_{port};" for port in outputs]
    elif kind == "gate":
        lines += [
            "  reg lost = 1'b0;",
            f"  always @(posedge {off}) lost = 1'b1;",
            f"  always @(negedge {off} or negedge CLK) if (!{off} && CLK === 1'b0) lost = 1'b0;",
        ]
        lines += [f"  assign {port} = {off} ? 'x : lost ? (CLK === 1'b0 ? 1'b0 : 'x) : powered_{port};"
                  for port in outputs]
    else:
        lines += [
            "  reg lost = 1'b0;",
            "  integer word;",
            f"  always @({off}) begin",
            "    lost = 1'b1;",
            "    for (word = 0; word < 256; word = word + 1)",
            "      model.memory[word] = 'x;",
            "  end",
            f"  always @(posedge clk) if (!{off}) lost <= 1'b0;",
        ]
        lines += [f"  assign {port} = ({off} || lost) ? 'x : powered_{port};" for port in outputs]
    lines.append("endmodule\n")
    return name, "\n".join(lines)


def flavor_wrapper(cell, model):
    regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    ports = model["ports"]
    if not ports:
        return f"module {cell};\nendmodule\n"
    connections = ", ".join(f".{port}({port})" for port in ports)
    return "\n".join([f"module {cell} ({', '.join(ports)});"] + declarations(model)
                     + [f"  {regular} model ({connections});", "endmodule\n"])


# switched netlist
def write_switched(netlist, instances, members, models, out):
    renamed = {}
    texts = ["// written by scripts/power_cycle.py from the kit's cell models\n"]
    written = set()
    for instance in instances:
        cell = instance["cell"]
        model = model_of(cell, models)
        if cell not in models and cell not in written:
            texts.append(flavor_wrapper(cell, model))
            written.add(cell)
        switched = instance["name"] in members
        if not model["ports"] or (not switched and kind_of(cell, model) != "flop"):
            continue
        name, text = wrapper(cell, model, switched)
        renamed[instance["name"]] = name
        if name not in written:
            texts.append(text)
            written.add(name)
    wrappers = out / "power_cycle_cells.v"
    wrappers.write_text("\n".join(texts))

    switched_netlist = out / "mvpp_switched.v"
    count = 0
    with open(netlist) as source, open(switched_netlist, "w") as target:
        target.write("// written by scripts/power_cycle.py: switched and flop cells renamed to their wrappers\n")
        for line in source:
            found = INSTANCE.match(line)
            if found and plain(found.group(4)) in renamed and found.group(2) not in ("module", "input", "output", "wire"):
                line = (found.group(1) + renamed[plain(found.group(4))] + found.group(3) + found.group(4)
                        + found.group(5) + line[found.end():])
                count += 1
            target.write(line)
    if count != len(renamed):
        fail(f"{count} of {len(renamed)} instances renamed in {switched_netlist}")
    return switched_netlist, wrappers


def write_probes(clamps, out):
    lines = [f"localparam int CLAMPS = {len(clamps)};", "wire [CLAMPS-1:0] clamp_outputs;"]
    for index, (_, _, _, raw) in enumerate(clamps):
        lines.append(f"assign clamp_outputs[{index}] = dut.{raw.strip()} ;")
    (out / "power_cycle_clamps.svh").write_text("// written by scripts/power_cycle.py\n" + "\n".join(lines) + "\n")


# reference run
# The testbench's model does not build in Icarus, so Verilator runs the
# bench on the RTL and records the inputs, the model's words and the
# acknowledges that the bench expects, for the netlist run to replay.
def record_reference(out, seed):
    folder = out / "reference"
    folder.mkdir(parents=True, exist_ok=True)
    package = ROOT / "rtl" / "mvpp_pkg.sv"
    rtl = [need(package)] + [str(path) for path in sorted((ROOT / "rtl").glob("*.sv")) if path != package]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-j", "3",
               "--top-module", "mvpp_power_cycle_reference", "--Mdir", str(folder / "obj"), "-o", "reference",
               "-CFLAGS", "-O1", f"-I{ROOT / 'rtl'}"]
    command += rtl + [need(path) for path in MACRO_MODELS]
    command += [need(ROOT / "model" / "mvpp_model_pkg.sv"), need(ROOT / "tb" / "mvpp_bench_ports.sv"),
                need(ROOT / "tb" / "mvpp_bench_pkg.sv"), need(ROOT / "scripts" / "power_cycle_reference.sv")]
    for name in ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_SEQ_RVT_TT_220101.v"]:
        command += ["-v", need(STDCELL / name)]
    if run(command, folder / "build.log", 1200) != 0:
        fail(f"verilator could not build the reference run (log {folder / 'build.log'})")
    record = folder / "power_cycle.record"
    log = folder / "reference.log"
    run([str(folder / "obj" / "reference"), f"+record={record}", f"+seed={seed}"], log, 600)
    text = log.read_text()
    summary = re.search(r"^run power_cycle: .*$", text, re.M)
    if "BENCH PASS" not in text or summary is None or not record.is_file():
        fail(f"the reference run on the RTL did not pass (log {log})")
    print(f"reference: {summary.group(0)}")
    return record


def compile_bench(netlist, wrappers, out):
    binary = out / "power_cycle.vvp"
    command = ["iverilog", "-g2012", "-s", "mvpp_power_cycle", "-o", str(binary), f"-I{out}",
               need(ROOT / "scripts" / "power_cycle.sv"), str(netlist), str(wrappers)]
    command += [need(path) for path in MACRO_MODELS]
    for name in CELL_MODELS:
        command += ["-l", need(STDCELL / name)]
    if run(command, out / "iverilog.log", 1200) != 0 or not binary.is_file():
        fail(f"iverilog could not compile the bench (log {out / 'iverilog.log'})")
    return binary


def simulate(binary, record, out):
    log = out / "power_cycle.log"
    if run(["vvp", "-n", str(binary), f"+record={record}"], log, 5400) != 0:
        fail(f"vvp exited with an error (log {log})")
    result = {"phases": {}, "notes": []}
    done = False
    with open(log) as lines:
        for line in lines:
            if not line.startswith("POWER"):
                continue
            words = line.split()
            if words[1] == "cycles" and len(words) == 7:
                result["cycles"], result["off"], result["checked"] = int(words[2]), int(words[4]), int(words[6])
            elif words[1] == "phase" and len(words) == 14:
                result["phases"][int(words[2])] = [int(word) for word in [words[4], words[6], words[8]] + words[10:14]]
            elif words[1] == "counts" and len(words) == 16:
                result["counts"] = {words[index]: int(words[index + 1]) for index in range(2, 16, 2)}
            elif words[1] == "clamps" and words[2] == "known" and len(words) == 5:
                result["clamp_cycles"] = 0
            elif words[1] == "clamps" and words[2] == "unknown" and len(words) == 10:
                result["clamp_cycles"] = int(words[9])
                result["notes"].append(f"clamp outputs {words[7]} first unknown at {words[4]} ps")
            elif words[1] == "supply" and len(words) == 6:
                result["notes"].append(f"VDD_SW {'on' if words[2] == '1' else 'off'} at {words[4]} ps")
            elif words[1] in ("mismatch", "unknown", "fault"):
                result["notes"].append(line.rstrip()[6:])
            elif words[1] == "error":
                fail(f"{' '.join(words[2:])} (log {log})")
            elif words[1] == "progress" and len(words) == 4:
                continue
            elif words[1] == "done":
                done = True
            else:
                fail(f"unparsed line '{line.strip()}' (log {log})")
    if not done or "counts" not in result or sorted(result["phases"]) != [0, 1, 2] or "clamp_cycles" not in result:
        fail(f"the simulation did not report every figure (log {log})")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="placed or final database, 3_place.odb of the main flow when not given")
    parser.add_argument("--netlist", help="Verilog netlist of mvpp, in place of the database")
    parser.add_argument("--members", help="instances of the switched region, one a line, with --netlist")
    parser.add_argument("--record", help="record of an earlier reference run, in place of a new one")
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "power_cycle"))
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    for tool in ["iverilog", "vvp"] + ([] if options.record else ["verilator"]):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    if bool(options.netlist) != bool(options.members) or (options.netlist and options.database):
        fail("give either --database, or --netlist with --members")
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    if options.netlist:
        netlist, members_file = Path(need(options.netlist)), Path(need(options.members))
    else:
        netlist, members_file = write_netlist(Path(need(options.database or RESULTS / "3_place.odb")).resolve(), out)
    members = {plain(line) for line in members_file.read_text().split("\n") if line.strip()}
    models = read_models()
    instances, ports = read_netlist(netlist)
    names = {instance["name"] for instance in instances}
    missing = sorted(name for name in names if name.startswith(REGION) and name not in members)
    if missing:
        fail(f"{len(missing)} instances under {REGION} are not in the region's group (first {missing[:3]})")
    if not members <= names:
        fail(f"{len(members - names)} region members are not in the netlist (first {sorted(members - names)[:3]})")

    # boundary
    clamps, unclamped = boundary(instances, members, models, ports)
    if unclamped:
        fail(f"{len(unclamped)} region nets reach VDD without a clamp: {', '.join(unclamped[:5])}")
    if not clamps:
        fail("no region net reaches a clamp")
    print(f"region: {len(members)} instances, {len(clamps)} outputs through clamps")
    for net, cell, output, _ in clamps:
        print(f"  {net} -> {cell} -> {output}")

    record = Path(need(options.record)) if options.record else record_reference(out, options.seed)
    switched, wrappers = write_switched(netlist, instances, members, models, out)
    write_probes(clamps, out)
    binary = compile_bench(switched, wrappers, out)
    result = simulate(binary, record.resolve(), out)

    print(f"{'phase':<16} {'outputs':>8} {'rows':>6} {'mismatches':>11} {'forward classes 0 / 1 / 2 / 3':>32}")
    for phase, label in enumerate(["before the cut", "VDD_SW off", "after power-up"]):
        figures = result["phases"][phase]
        classes = " / ".join(str(value) for value in figures[3:])
        print(f"{label:<16} {figures[0]:>8} {figures[1]:>6} {figures[2]:>11} {classes:>32}")
    counts = result["counts"]
    print(f"cycles {result['cycles']}, {result['off']} with VDD_SW off, {result['checked']} egress samples, "
          f"{counts['acks']} acknowledge samples, {counts['relaxed']} outputs with the class relaxed")
    for note in result["notes"]:
        print(f"  {note}")

    failures = []
    if counts["mismatches"]:
        failures.append(f"{counts['mismatches']} mismatches against the model")
    if counts["unknown_words"] or counts["unknown_control"]:
        failures.append(f"{counts['unknown_words']} unknown output words and {counts['unknown_control']} "
                        "unknown control samples")
    if result["clamp_cycles"] or any("clamp outputs" in note for note in result["notes"]):
        failures.append(f"clamp outputs unknown in {result['clamp_cycles']} cycles")
    if counts["faults"]:
        failures.append(f"{counts['faults']} supply switches against the power manager's sequence")
    if result["off"] == 0 or result["phases"][1][0] == 0 or result["phases"][2][0] == 0:
        failures.append("the run has no stream with VDD_SW off or after it returns")
    if failures:
        fail(f"{'; '.join(failures)} (netlist {netlist})")
    print(f"power_cycle: PASS VDD_SW cut and restored mid-stream, nothing unknown past the clamps, "
          f"every output as the model gives it (netlist {netlist})")


if __name__ == "__main__":
    main()
