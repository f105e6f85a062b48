#!/usr/bin/env python3
"""Usage: power_cycle_clamp_open.py [--bypass] NETLIST OUTPUT"""

import re
import sys
from pathlib import Path

CLAMP = r"\\u_clamp/u_class0_and\s+\("
NET = r"(\\\S+\s|[^()\s]+)"


def main():
    arguments = [word for word in sys.argv[1:] if word != "--bypass"]
    bypass = "--bypass" in sys.argv[1:]
    if len(arguments) != 2:
        print(__doc__.strip())
        sys.exit(2)
    text = Path(arguments[0]).read_text()
    found = re.search(CLAMP + r"(.*?)\);", text, re.S)
    if found is None:
        print("power_cycle_clamp_open: no clamp u_clamp/u_class0_and in the netlist")
        sys.exit(1)

    # Ties the open input (B) of the clamp on class bit 0 to 1, so that the
    # bit passes the region's value while VDD_SW is off.
    if not bypass:
        pins, count = re.subn(r"\.B\(" + NET + r"\s*\)", ".B(1'b1)", found.group(1))
        if count != 1:
            print(f"power_cycle_clamp_open: {count} B pins on u_clamp/u_class0_and instead of one")
            sys.exit(1)
        Path(arguments[1]).write_text(text[:found.start(1)] + pins + text[found.end(1):])
        print(f"power_cycle_clamp_open: u_clamp/u_class0_and held open in {arguments[1]}")
        return

    # With --bypass, every reader of the clamp's output takes the region's
    # net instead, which leaves the clamp driving nothing.
    region = re.search(r"\.A\(" + NET + r"\s*\)", found.group(1))
    clamped = re.search(r"\.Y\(" + NET + r"\s*\)", found.group(1))
    if region is None or clamped is None:
        print("power_cycle_clamp_open: no A or Y pin on u_clamp/u_class0_and")
        sys.exit(1)
    old = clamped.group(1).strip()
    new = region.group(1).strip() + " "
    pattern = re.compile(r"\(" + re.escape(old) + r"\s*\)")
    before, first = pattern.subn(lambda match: "(" + new + ")", text[:found.start()])
    after, second = pattern.subn(lambda match: "(" + new + ")", text[found.end():])
    if first + second == 0:
        print(f"power_cycle_clamp_open: no reader of {old}")
        sys.exit(1)
    Path(arguments[1]).write_text(before + text[found.start():found.end()] + after)
    print(f"power_cycle_clamp_open: {first + second} readers of {old} moved to {new.strip()} in {arguments[1]}")

if __name__ == "__main__":
    main()
