#!/usr/bin/env python3
# ============================================================================
# cut_spef.py : parasitics file cut short inside a net
# ============================================================================
"""Deliberate test bug: the given SPEF keeps its first half only, ending
inside a net's resistor list, as a write that stopped part way leaves it. A
run that reads it cannot finish, and the check must fail.
"""

import os
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    end = len(lines) // 2
    while end < len(lines) and not lines[end].startswith("*RES"):
        end += 1
    end += 2
    if end >= len(lines):
        sys.exit(f"cut_spef: no resistor list in the second half of {path}")

    with open(path + ".fault", "w") as handle:
        handle.writelines(lines[:end])
    os.replace(path + ".fault", path)
    print(f"cut_spef: {path} cut after line {end} of {len(lines)}")


if __name__ == "__main__":
    main()
