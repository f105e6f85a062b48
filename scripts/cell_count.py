#!/usr/bin/env python3
"""Usage: cell_count.py NETLIST [LEF ...]"""

import glob
import os
import re
import sys
from collections import defaultdict

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = plain(found.group(1))
                modules[current] = []
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((plain(found.group(1)), plain(found.group(2))))
    return modules


def read_sizes(paths):
    sizes = {}
    macros = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros.add(name)
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes, macros


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    netlist = sys.argv[1]
    lefs = sys.argv[2:]
    # the platform's LEFs unless others are given
    if not lefs:
        lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/lef/*.lef")))
    modules = read_netlist(netlist)
    sizes, macros = read_sizes(lefs)
    if "mvpp" not in modules:
        sys.exit(f"no module mvpp in {netlist}")

    # leaf cells, flops, area and macros below each module
    totals = {}

    def total(module):
        if module in totals:
            return totals[module]
        cells = flops = macro_count = 0
        area = 0.0
        for master, _ in modules[module]:
            if master in modules:
                sub = total(master)
                cells += sub[0]
                flops += sub[1]
                area += sub[2]
                macro_count += sub[3]
            elif master in macros:
                macro_count += 1
            elif master in sizes:
                cells += 1
                area += sizes[master]
                if re.match(r"(DFF|SDF|DHL|DLL)", master):
                    flops += 1
            else:
                sys.exit(f"cell {master} in {module} is neither a module nor a LEF master")
        totals[module] = (cells, flops, area, macro_count)
        return totals[module]

    # Top-level cells count as one unit, and the four line buffers are summed
    # again in a row of their own.
    units = defaultdict(lambda: [0, 0, 0.0, 0])
    order = []
    for master, instance in modules["mvpp"]:
        unit = instance if master in modules else "top"
        if unit not in order:
            order.append(unit)
        if master in modules:
            counts = total(master)
        elif master in macros:
            counts = (0, 0, 0.0, 1)
        else:
            counts = (1, 1 if re.match(r"(DFF|SDF)", master) else 0, sizes.get(master, 0.0), 0)
        for index, value in enumerate(counts):
            units[unit][index] += value

    line_buffers = [unit for unit in order if re.match(r"u_(ib|ml)_", unit)]
    whole = [sum(units[unit][index] for unit in order) for index in range(4)]

    print(f"{'unit':<16} {'cells':>8} {'flops':>7} {'area um2':>10} {'macros':>6}")
    for unit in order:
        cells, flops, area, macro_count = units[unit]
        print(f"{unit:<16} {cells:>8,} {flops:>7,} {area:>10,.0f} {macro_count:>6}")
    if line_buffers:
        summed = [sum(units[unit][index] for unit in line_buffers) for index in range(4)]
        print(f"{'line buffers':<16} {summed[0]:>8,} {summed[1]:>7,} {summed[2]:>10,.0f} {summed[3]:>6}")
    print(f"{'mvpp':<16} {whole[0]:>8,} {whole[1]:>7,} {whole[2]:>10,.0f} {whole[3]:>6}")


if __name__ == "__main__":
    main()
