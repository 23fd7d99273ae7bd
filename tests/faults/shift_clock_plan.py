#!/usr/bin/env python3
# ============================================================================
# shift_clock_plan.py : one planned clock arrival moved early
# ============================================================================
"""Deliberate test bug: in the specification's table of planned clock
arrivals, the FF arrival of the crossbar launch group moves 200 ps early,
while the layout keeps its tree. Every lane's launch registers then arrive
outside the planned window, and the clock check must fail.
"""

import os
import re
import sys

TITLE = "Planned Clock Arrivals"
ROW = "Crossbar launch"
COLUMN = "FF (ps)"
SHIFT_PS = -200


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    title = next((index for index, line in enumerate(lines) if line.strip().endswith(TITLE)), None)
    if title is None:
        sys.exit(f"shift_clock_plan: no table titled {TITLE} in {path}")
    rules = [index for index in range(title, len(lines)) if re.fullmatch(r"=+( +=+)+\s*", lines[index])][:3]
    if len(rules) != 3:
        sys.exit(f"shift_clock_plan: the table under {TITLE} in {path} is not a simple table")

    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][first:last].strip() for first, last in spans]
    if COLUMN not in header:
        sys.exit(f"shift_clock_plan: no column {COLUMN} in the table under {TITLE}")
    first, last = spans[header.index(COLUMN)]

    for index in range(rules[1] + 1, rules[2]):
        line = lines[index].ljust(last)
        if line.startswith(ROW):
            planned = float(line[first:last])
            moved = f"{planned + SHIFT_PS:g}".ljust(last - first)
            lines[index] = (line[:first] + moved + line[last:]).rstrip()
            break
    else:
        sys.exit(f"shift_clock_plan: no row {ROW} in the table under {TITLE}")

    with open(path + ".fault", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(path + ".fault", path)
    print(f"shift_clock_plan: {ROW} at FF planned at {planned + SHIFT_PS:g} ps in place of {planned:g} ps")


if __name__ == "__main__":
    main()
