#!/usr/bin/env python3
# ============================================================================
# tie_lane_scan_enable.py : one lane's scan enable tied low
# ============================================================================
"""Deliberate test bug: in the given top netlist, the scan_en pin of lane
instance u_laneN is tied to 0, as a lost connection would leave it. That
lane's flops then capture in place of shifting, its eight chains return
wrong data, and the top's scan shift simulation must fail.
"""

import os
import re
import sys


def main():
    path, lane = sys.argv[1], int(sys.argv[2])
    with open(path) as handle:
        lines = handle.readlines()

    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"^\s*xtc_lane\s+u_lane{lane}\s*\(", line)), None)
    if start is None:
        sys.exit(f"tie_lane_scan_enable: no instance u_lane{lane} in {path}")
    for index in range(start, len(lines)):
        pin = re.match(r"^(\s*\.scan_en\()[^)]*(\).*)$", lines[index], re.DOTALL)
        if pin:
            lines[index] = pin.group(1) + "1'b0" + pin.group(2)
            break
        if lines[index].rstrip().endswith(");"):
            sys.exit(f"tie_lane_scan_enable: u_lane{lane} in {path} has no scan_en pin")

    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)
    print(f"tie_lane_scan_enable: scan_en of u_lane{lane} tied to 0 in {path}")


if __name__ == "__main__":
    main()
