#!/usr/bin/env python3
"""Usage: scan_cut.py NETLIST CHAINS OUT [--chain N]"""

import argparse
import re
import sys


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist written by scan_shift.py")
    parser.add_argument("chains", help="chain report of the same netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    options = parser.parse_args()

    with open(options.chains) as report:
        flops = [plain(words[2]) for words in map(str.split, report) if words[0] == str(options.chain)]
    if not flops:
        sys.exit(f"scan_cut: chain {options.chain} not in {options.chains}")
    target = flops[len(flops) // 2]

    with open(options.netlist) as netlist:
        lines = netlist.readlines()

    # The flop's scan input is left open, as a cut wire would leave it.
    instance = re.compile(r"^\s*SDFH\w+\s+(\\\S+|[\w$]+)\s*\(")
    scan_input = re.compile(r"\.SI\((\\\S+ |[^()]*)\)")
    cut = None
    for number, line in enumerate(lines):
        found = instance.match(line)
        if found and plain(found.group(1)) == target:
            for offset in range(number, min(number + 8, len(lines))):
                if scan_input.search(lines[offset]):
                    lines[offset] = scan_input.sub(".SI()", lines[offset])
                    cut = offset
                    break
            break
    if cut is None:
        sys.exit(f"scan_cut: scan input of {target} not found in {options.netlist}")

    with open(options.out, "w") as out:
        out.write(f"// written by tests/cases/scan_cut.py: scan input of {target} left open\n")
        out.writelines(lines)
    print(f"scan_cut: chain {options.chain} cut at position {len(flops) // 2} of {len(flops)} ({target}) in {options.out}")


if __name__ == "__main__":
    main()
