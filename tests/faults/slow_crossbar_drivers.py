#!/usr/bin/env python3
# ============================================================================
# slow_crossbar_drivers.py : weak drivers on the lane's crossbar outputs
# ============================================================================
"""Deliberate test bug: every buffer that drives a crossbar output of the lane
(xb_dec_out, xb_valid_out) in the given netlist becomes BUFx2_ASAP7_75t_R, as
a lane netlist from an older repair would have it. The crossbar hops then
miss setup in flat timing, which must fail.
"""

import os
import re
import sys

CELL = re.compile(r"^(\s*)(\S+_ASAP7_75t_\w+)(\s+\S+\s+\(\.A\()")
OUTPUT = re.compile(r"^\s*\.Y\((xb_dec_out\[\d+\]|xb_valid_out)\)\);")
WEAK = "BUFx2_ASAP7_75t_R"


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    swapped = 0
    for index in range(1, len(lines)):
        if OUTPUT.match(lines[index]):
            cell = CELL.match(lines[index - 1])
            if not cell:
                sys.exit(f"slow_crossbar_drivers: no buffer before line {index + 1} of {path}")
            lines[index - 1] = cell.group(1) + WEAK + lines[index - 1][cell.end(2):]
            swapped += 1
    if swapped != 97:
        sys.exit(f"slow_crossbar_drivers: {swapped} crossbar drivers found in {path}, 97 expected")

    # A new file, so that a copy that shares its data with the original
    # leaves the original as it was
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)
    print(f"slow_crossbar_drivers: {swapped} drivers in {path} are now {WEAK}")


if __name__ == "__main__":
    main()
