#!/usr/bin/env python3
"""Usage: reset_drop.py NETLIST OUT [--register NAME] [--reset NET]"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written by reset_xcheck.py")
    parser.add_argument("out")
    parser.add_argument("--register", default="u_ingress.error")
    parser.add_argument("--reset", default="u_rst_sync.q")
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        lines = netlist.readlines()

    update = re.compile(r"^\s*\\" + re.escape(options.register) + r"\s+<=\s*([^;]+);")
    nets = [found.group(1).strip() for found in map(update.match, lines) if found]
    if len(nets) != 1:
        sys.exit(f"reset_drop: {len(nets)} updates of register {options.register}")

    # Follows the else branches of the register's multiplexers back to the
    # one that the reset selects, and keeps only its else branch.
    net = nets[0]
    for _ in range(16):
        assignment = re.compile(r"^(\s*assign\s+" + re.escape(net) + r"\s*=\s*)(\S+(?: )?)\s*\?\s*(\S+)\s*:\s*(\S+(?: )?)\s*;")
        matches = [(number, assignment.match(line)) for number, line in enumerate(lines)]
        matches = [(number, found) for number, found in matches if found]
        if len(matches) != 1:
            sys.exit(f"reset_drop: no single multiplexer drives {net}")
        number, found = matches[0]
        if found.group(2).strip() == "\\" + options.reset:
            lines[number] = f"{found.group(1)}{found.group(4).strip()} ;\n"
            break
        net = found.group(4).strip()
    else:
        sys.exit(f"reset_drop: no reset term found for {options.register}")

    with open(options.out, "w") as out:
        out.write(f"// written by tests/cases/reset_drop.py: reset term of {options.register} removed\n")
        out.writelines(lines)
    print(f"reset_drop: {options.register} keeps its value through reset in {options.out} (line {number + 2})")


if __name__ == "__main__":
    main()
