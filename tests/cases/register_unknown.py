#!/usr/bin/env python3
"""Usage: register_unknown.py NETLIST OUT [--register NAME]

Writes a copy of a netlist from reset_xcheck.py in which one register loads
an unknown value at every edge, as a bad input for the four-state reset check.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written by reset_xcheck.py")
    parser.add_argument("out")
    parser.add_argument("--register", default="u_pm_if.u_iso_ack_sync.meta")
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        lines = netlist.readlines()

    update = re.compile(r"^(\s*\\" + re.escape(options.register) + r"\s+<=\s*)([^;]+);")
    found = [number for number, line in enumerate(lines) if update.match(line)]
    if len(found) != 1:
        sys.exit(f"register_unknown: {len(found)} updates of register {options.register}")
    number = found[0]
    lines[number] = update.sub(r"\g<1>1'bx;", lines[number])

    with open(options.out, "w") as out:
        out.write(f"// written by tests/cases/register_unknown.py: {options.register} loads an unknown value\n")
        out.writelines(lines)
    print(f"register_unknown: {options.register} loads x at every edge in {options.out} (line {number + 2})")


if __name__ == "__main__":
    main()
