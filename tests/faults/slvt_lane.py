#!/usr/bin/env python3
# ============================================================================
# slvt_lane.py : every lane cell swapped to SLVT
# ============================================================================
"""Deliberate test bug: every RVT and LVT cell placed in the given lane DEF
becomes its SLVT cell, as a repair without the threshold cap would leave it.
The lane's SLVT share is then far over 32%, and the check must fail.
"""

import os
import re
import sys

FLAVOUR = re.compile(r"^(\s*-\s+\S+\s+\S+_ASAP7_75t_)(R|L)(\s)")


def main():
    path = sys.argv[1]
    swapped = 0
    with open(path) as source, open(path + ".fault", "w") as target:
        for line in source:
            line, count = FLAVOUR.subn(r"\1SL\3", line)
            swapped += count
            target.write(line)
    if swapped == 0:
        os.remove(path + ".fault")
        sys.exit(f"slvt_lane: no RVT or LVT cell found in {path}")
    os.replace(path + ".fault", path)
    print(f"slvt_lane: {swapped} cells of {path} are now SLVT")


if __name__ == "__main__":
    main()
