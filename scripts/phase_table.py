#!/usr/bin/env python3
# ============================================================================
# phase_table.py : latency of every lane at every forwarded-clock phase
# ============================================================================
"""Read the log of the testbench's phases run, check its verdict, every lane
at every phase, the slips and the latency bound, print `name value` lines and
exit 1 on a miss. With -o it also writes the reStructuredText table, and with
--same-as it requires other runs to give exactly the same figures.
"""

import argparse
import os
import re
import sys
import textwrap

LANES = 8
EIGHT_PHASES = [f"{k}/8" for k in range(8)]
NEAR_PHASES = ["-10ps", "-5ps", "+5ps", "+10ps"]
PHASES = EIGHT_PHASES + NEAR_PHASES
WINDOWS = ("trim0", "aligned")

# The bench moves an edge within 1.5 ps of either core_clk edge 3 ps later,
# and the simulator rounds every edge to 1 ps
OFFSET_TOLERANCE_PS = 4.5

# The bench numbers each word by the core_clk edge before the one that its
# launch follows by the phase, so its read figure is one edge more than Read
READ_FROM_BENCH = -1

FIELDS = {
    "window": str, "lane": int, "phase": str, "offset_ps": str, "read": int, "trim": int,
    "word": int, "marked_ps": int, "det_q_ps": str, "det_q_cycles": float, "pin_ps": float,
    "pin_cycles": float, "words": int, "slips": int,
}
PERIOD_LINE = re.compile(r"^NOTE run phases, seed \d+, core_clk period ([0-9.]+) ns$")


def read_log(path):
    """Period, rows by (window, phase, lane) and the verdict problems of one log."""
    problems, rows, period_ns, verdict = [], {}, None, None
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for number, text in enumerate(lines, 1):
        match = PERIOD_LINE.match(text)
        if match:
            period_ns = float(match.group(1))
        if text.startswith("BENCH FAIL") or text.startswith("BENCH ERROR"):
            problems.append(f"{path}:{number}: {text}")
        if text in ("BENCH PASS",) or text.startswith("BENCH FAIL"):
            verdict = text
        if not text.startswith("LATENCY"):
            continue
        row = {}
        for item in text.split()[1:]:
            key, _, value = item.partition("=")
            if key not in FIELDS:
                problems.append(f"{path}:{number}: unread field {item}")
                continue
            try:
                row[key] = FIELDS[key](value)
            except ValueError:
                problems.append(f"{path}:{number}: unread value {item}")
        if set(row) != set(FIELDS):
            problems.append(f"{path}:{number}: unread line {text}")
            continue
        key = (row["window"], row["phase"], row["lane"])
        if key in rows:
            problems.append(f"{path}:{number}: lane {row['lane']} at {row['phase']} ({row['window']}) twice")
        rows[key] = row
    if verdict != "BENCH PASS":
        problems.append(f"{path}: the run did not end in BENCH PASS")
    if period_ns is None:
        problems.append(f"{path}: no phases run header with the core_clk period")
    return period_ns, rows, problems


def nominal_ps(phase, period_ns):
    if phase.endswith("/8"):
        return int(phase[:-2]) * period_ns * 1000.0 / 8.0
    return float(phase[:-2])


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the phases run that the table is made from")
    parser.add_argument("--same-as", nargs="*", default=[], help="logs of other runs that must agree")
    parser.add_argument("--same-source", default="the other runs", help="those runs, as the table's text names them")
    parser.add_argument("--bound-cycles", type=float, default=11.0)
    parser.add_argument("--source", default="the phases run", help="the run, as the table's text names it")
    parser.add_argument("-o", "--output", help="reStructuredText table to write")
    args = parser.parse_args()

    misses = []
    try:
        period_ns, rows, problems = read_log(args.log)
    except OSError as error:
        print(f"FAIL {error}")
        print("phase_table FAIL")
        return 1
    misses += problems

    # ------------------------------------------------------------------------
    # Every lane at every phase, in both windows
    # ------------------------------------------------------------------------
    for window in WINDOWS:
        for phase in PHASES:
            for lane in range(LANES):
                row = rows.get((window, phase, lane))
                if row is None:
                    misses.append(f"lane {lane} at {phase} ({window}): no latency line")
                    continue
                if row["slips"] != 0:
                    misses.append(f"lane {lane} at {phase} ({window}): {row['slips']} slips")
                if period_ns and row["pin_ps"] > args.bound_cycles * period_ns * 1000.0:
                    misses.append(f"lane {lane} at {phase} ({window}): {row['pin_cycles']:.2f} cycles "
                                  f"(at most {args.bound_cycles:g})")
                low, _, high = row["det_q_ps"].partition(":")
                if period_ns and int(high) - int(low) > period_ns * 500.0:
                    misses.append(f"lane {lane} at {phase} ({window}): latency moved from {low} to {high} ps")
                first, _, last = row["offset_ps"].partition(":")
                if period_ns:
                    nominal = nominal_ps(phase, period_ns)
                    for offset in (int(first), int(last)):
                        if abs(offset - nominal) > OFFSET_TOLERANCE_PS:
                            misses.append(f"lane {lane} at {phase} ({window}): measured offset {offset} ps, "
                                          f"nominal {nominal:.1f} ps")
    extra = [key for key in rows if key[0] not in WINDOWS or key[1] not in PHASES or key[2] not in range(LANES)]
    for window, phase, lane in extra:
        misses.append(f"lane {lane} at {phase} ({window}): not a phase of the table")

    # ------------------------------------------------------------------------
    # Other runs must give the same figures
    # ------------------------------------------------------------------------
    compared = ("offset_ps", "read", "trim", "marked_ps", "det_q_ps", "pin_ps", "slips")
    for other in args.same_as:
        try:
            _, other_rows, other_problems = read_log(other)
        except OSError as error:
            misses.append(str(error))
            continue
        misses += other_problems
        differing = 0
        for key, row in rows.items():
            match = other_rows.get(key)
            if match is None or any(match[field] != row[field] for field in compared):
                differing += 1
        differing += len(set(other_rows) - set(rows))
        print(f"differing_lines {differing} {other}")
        if differing:
            misses.append(f"{other}: {differing} latency lines differ from {args.log}")

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------
    complete = [row for row in rows.values() if row["window"] in WINDOWS and row["phase"] in PHASES]
    worst = max(complete, key=lambda row: row["pin_cycles"]) if complete else None
    print(f"latency_lines {len(complete)}")
    if worst:
        print(f"latency_max_cycles {worst['pin_cycles']:.2f}")
        print(f"latency_max_lane {worst['lane']}")
        print(f"latency_max_phase {worst['phase']}")
        print(f"slips_total {sum(row['slips'] for row in complete)}")

    if misses:
        for miss in misses[:40]:
            print(f"FAIL {miss}")
        if len(misses) > 40:
            print(f"FAIL {len(misses) - 40} more")
        print("phase_table FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    if args.output:
        write_table(args, period_ns, rows, worst)
        print(f"phase_table written {args.output}")
    print("phase_table PASS")
    return 0


def paragraph(text):
    return textwrap.wrap(text, width=104) + [""]


def table(header, body):
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if index else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def write_table(args, period_ns, rows, worst):
    period_ps = period_ns * 1000.0
    added_ps = 600.0 + period_ps - 360.0
    lane_titles = [f"Lane {lane}" for lane in range(LANES)]

    def offsets(phase):
        values = []
        for window in WINDOWS:
            for lane in range(LANES):
                first, _, last = rows[(window, phase, lane)]["offset_ps"].partition(":")
                values += [int(first), int(last)]
        return span(values)

    untrimmed = []
    for phase in PHASES:
        cells = [f"{nominal_ps(phase, period_ns):.1f}", offsets(phase),
                 span([rows[("trim0", phase, lane)]["read"] + READ_FROM_BENCH for lane in range(LANES)])]
        cells += [f"{rows[('trim0', phase, lane)]['pin_cycles']:.2f}" for lane in range(LANES)]
        untrimmed.append(cells)

    aligned = []
    for phase in PHASES:
        trims = [rows[("aligned", phase, lane)]["trim"] for lane in range(LANES)]
        cells = [f"{nominal_ps(phase, period_ns):.1f}", span(trims)]
        for lane in range(LANES):
            row = rows[("aligned", phase, lane)]
            mark = " (1)" if len(set(trims)) > 1 and row["trim"] else ""
            cells.append(f"{row['pin_cycles']:.2f}{mark}")
        aligned.append(cells)

    moved = []
    for phase in PHASES:
        measured = [int(value) for window in WINDOWS for lane in range(LANES)
                    for value in rows[(window, phase, lane)]["offset_ps"].split(":")]
        if abs(sum(measured) / len(measured) - nominal_ps(phase, period_ns)) > 1.5:
            moved.append(f"{nominal_ps(phase, period_ns):.1f} ps")
    moved_text = ""
    if moved:
        moved_text = (" The bench moves a ``laneN_clk`` edge that falls within 1.5 ps of either ``core_clk`` edge"
                      " 3 ps later, since events at one instant have no defined order without delays, so the"
                      f" phases of {' and '.join(moved)} run 3 ps late.")
    same = ""
    if args.same_as:
        same = f" {args.same_source[0].upper()}{args.same_source[1:]} gave exactly the same figures."

    text = [
        f".. Generated by scripts/phase_table.py from {os.path.basename(args.log)}, {args.source}. Do not edit.",
        "",
    ]
    text += paragraph(
        "The phases run of the testbench moves every lane's forwarded clock through the eight phases k T / 8"
        " and through the phases 10 and 5 ps either side of a ``core_clk`` edge, with the lanes in reset while"
        " their clocks move. Each step sets eight phases at once, so lanes on either side of an edge meet in"
        " the crossbar. In each step a marked word of every lane is followed from its launching ``laneN_clk``"
        " edge to its ``det_q`` edge, and every other word measured in the step must take the same number of"
        f" cycles. A latency adds {added_ps:,.1f} ps to that edge, which is 600 ps of ``core_clk`` insertion and"
        f" the output path of one period less the 360 ps output delay. The figures come from {args.source}.{same}")
    text += paragraph(
        "The table below gives the latency in ``core_clk`` cycles with trim 0. Phase is the nominal delay of"
        " the ``laneN_clk`` edge after a ``core_clk`` edge at the pins, and Offset is the delay measured in the"
        " run at the simulator's 1 ps resolution. Word n is launched at the ``laneN_clk`` edge that follows"
        " ``core_clk`` edge n by the phase, and Read is the edge at which it reaches ``eb_q``, as n plus that"
        f" number.{moved_text}")
    text += table(["Phase (ps)", "Offset (ps)", "Read"] + lane_titles, untrimmed)
    text += [""]
    text += paragraph(
        "The table below gives the latency after the lanes that reach ``eb_q`` one cycle before the latest"
        " lane of their step are set to trim 1, as in operation. Trim is the setting of the lanes at that"
        " phase.")
    text += table(["Phase (ps)", "Trim"] + lane_titles, aligned)
    text += [""]
    lanes = [lane for lane in range(LANES)
             if rows[(worst["window"], worst["phase"], lane)]["pin_cycles"] == worst["pin_cycles"]]
    who = "every lane" if len(lanes) == LANES else ("lanes " if len(lanes) > 1 else "lane ") + ", ".join(map(str, lanes))
    text += paragraph(
        f"No lane slipped at any phase. The largest latency is {worst['pin_cycles']:.2f} cycles, {who}"
        f" at {nominal_ps(worst['phase'], period_ns):.1f} ps with trim {worst['trim']}, against"
        f" the bound of {args.bound_cycles:g} cycles.")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
