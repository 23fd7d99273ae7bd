#!/usr/bin/env python3
# ============================================================================
# hop_table.py : crossbar hop stage table as reStructuredText
# ============================================================================
import argparse
import csv
import sys

LANES = 8
KINDS = ["launch", "root", "spans", "drop", "bank", "input"]
TITLES = {"launch": "Launch", "root": "Root", "spans": "Spans", "drop": "Drop",
          "bank": "Bank", "input": "Input"}


def fail(message):
    sys.exit(f"hop_table: {message}")


def read_stages(path):
    """Worst path of each hop, and the trunk path of hops whose worst left it."""
    worst, trunk = {}, {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows:
        try:
            hop = (int(row["source"]), int(row["victim"]))
            spans = [] if row["spans_ps"] == "-" else [float(v) for v in row["spans_ps"].split(",")]
            stages = {kind: float(row[f"{kind}_ps"]) for kind in KINDS if kind != "spans"}
            stages["spans"] = sum(spans)
            entry = {
                "route": row["route"],
                "repeaters": int(row["repeaters"]),
                "register": row["register"],
                "endpoint": row["endpoint"],
                "span_list": spans,
                "stages": stages,
                "slack": float(row["slack_ps"]),
                "root_buffers": int(row["root_buffers"]),
                "tap_buffers": int(row["tap_buffers"]),
            }
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{path}: unreadable row {row} ({error})")
        if len(spans) != entry["repeaters"]:
            fail(f"{path}: hop {hop} has {len(spans)} spans for {entry['repeaters']} repeaters")
        table = trunk if entry["route"] == "trunk_only" else worst
        if hop in table:
            fail(f"{path}: hop {hop} listed twice")
        table[hop] = entry
    wanted = {(s, v) for s in range(LANES) for v in range(LANES) if s != v}
    if set(worst) != wanted:
        missing = sorted(wanted - set(worst))
        fail(f"{path}: {len(worst)} hops, {len(wanted)} wanted; missing {missing}")
    return worst, trunk


def route_name(entry):
    route = entry["route"]
    if route.startswith("tap_"):
        return f"tap {route[4:]}"
    return {"trunk": "trunk", "trunk_only": "trunk", "buffers": "chain"}.get(route, route)


def pair(first, second):
    return f"{first:.1f} / {second:.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def moved(first, second):
    return (first["register"], first["endpoint"]) != (second["register"], second["endpoint"])


def hop_rows(extracted, scaled, hops):
    rows = []
    for hop in hops:
        first, second = extracted[hop], scaled[hop]
        route = route_name(first)
        if route_name(second) != route:
            route = f"{route} / {route_name(second)}"
        rows.append([f"{hop[0]} to {hop[1]}", route, len(first["span_list"])]
                    + [pair(first["stages"][kind], second["stages"][kind]) for kind in KINDS]
                    + [pair(first["slack"], second["slack"]) + (" *" if moved(first, second) else "")])
    return rows


def shares(extracted, scaled, hops):
    delta = {kind: sum(scaled[h]["stages"][kind] - extracted[h]["stages"][kind] for h in hops) for kind in KINDS}
    total = sum(delta.values())
    return delta, total


def share(part, total):
    if not total:
        return "-"
    return f"{100.0 * part / total:.0f}%".replace("-0%", "0%")


def main():
    parser = argparse.ArgumentParser(description="crossbar hop stage table")
    parser.add_argument("--extracted", required=True, help="stage file as extracted")
    parser.add_argument("--scaled", required=True, help="stage file with the trunks' coupling scaled")
    parser.add_argument("--same", required=True, help="the scaled file's paths timed again as extracted")
    parser.add_argument("--factor", required=True, help="coupling factor of the scaled file")
    parser.add_argument("--paths", nargs="*", default=[], help="path reports of the worst hops")
    parser.add_argument("--data", required=True, help="what was timed")
    parser.add_argument("--worst", type=int, default=4, help="hops whose spans are listed one by one")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    extracted, extracted_trunk = read_stages(args.extracted)
    scaled, scaled_trunk = read_stages(args.scaled)
    same, _ = read_stages(args.same)
    for hop in scaled:
        if (same[hop]["register"], same[hop]["endpoint"]) != (scaled[hop]["register"], scaled[hop]["endpoint"]):
            fail(f"{args.same}: hop {hop} is not the scaled file's path")
    factor = args.factor
    hops = sorted(extracted)
    by_scaled = sorted(hops, key=lambda hop: scaled[hop]["slack"])

    out = ["=====================", "Crossbar hop stages", "=====================", ""]
    out += [f"Timed at SS on {args.data}. Each figure is given as extracted and with the trunks' "
            f"coupling times {factor}, in ps, for the worst setup path of the hop in each state. "
            "Launch runs from the clock edge to the source lane's output buffer, clock latency "
            "included. Root runs to the first trunk repeater, each span from one repeater's input to "
            "the next, and the last span to the last repeater's output. Drop runs on to the select "
            "bank's first logic input, tap buffers included, and bank to the victim lane's first "
            "cell. Input runs to the capture register less the capture clock's credit (latency, "
            "pessimism removed, less uncertainty and setup), so the stages add up to the period "
            "less the slack. Route trunk is the planned chain, tap N a tap that repair moved onto "
            "a buffer chain from the repeater in channel N, and chain a buffer chain from the root "
            "with no trunk repeater, whose whole climb counts as the root. A star marks a hop whose "
            "worst path is another bit or edge once the coupling is scaled.", ""]

    out += ["The table lists all 56 hops:", ""]
    out += rst_table(["Hop", "Route", "Reps"] + [TITLES[k] for k in KINDS] + ["Slack"],
                     hop_rows(extracted, scaled, hops))
    out.append("")

    out += [f"The delay that the scaled coupling adds, by stage, is read on one path: each hop's "
            f"worst path with the coupling times {factor}, against the same pins timed as extracted.", ""]
    groups = [("All 56 hops", hops),
              (f"{args.worst} worst", by_scaled[:args.worst]),
              ("Trunk routes", [h for h in hops if scaled[h]["route"] == "trunk"]),
              ("Tap and chain routes", [h for h in hops if scaled[h]["route"] != "trunk"])]
    header = ["Hops", "Count"] + [TITLES[k] for k in KINDS] + ["Total"]
    rows = []
    for name, hop_set in groups:
        if not hop_set:
            continue
        delta, total = shares(same, scaled, hop_set)
        rows.append([name, len(hop_set)] + [f"{delta[k]:.1f} ({share(delta[k], total)})" for k in KINDS]
                    + [f"{total:.1f}"])
    out += rst_table(header, rows)
    out.append("")

    out += [f"The spans of the {args.worst} worst hops with the coupling scaled, one by one, on one "
            "path as extracted and scaled:", ""]
    rows = []
    for hop in by_scaled[:args.worst]:
        first, second = same[hop], scaled[hop]
        spans = [pair(a, b) for a, b in zip(first["span_list"], second["span_list"])]
        if len(first["span_list"]) != len(second["span_list"]):
            spans = [",".join(f"{v:.1f}" for v in first["span_list"]) + " / "
                     + ",".join(f"{v:.1f}" for v in second["span_list"])]
        rows.append([f"{hop[0]} to {hop[1]}", " | ".join(spans) or "-",
                     f"{first['root_buffers']} / {second['root_buffers']}",
                     f"{first['tap_buffers']} / {second['tap_buffers']}"])
    out += rst_table(["Hop", "Spans (ps)", "Root buffers", "Tap buffers"], rows)
    out.append("")

    trunk_hops = sorted(set(extracted_trunk) | set(scaled_trunk))
    if trunk_hops:
        out += ["Hops whose worst path leaves the trunk in either state, with the worst path "
                "through the trunk's last channel:", ""]
        rows = []
        for hop in trunk_hops:
            first = extracted_trunk.get(hop, extracted[hop])
            second = scaled_trunk.get(hop, scaled[hop])
            rows.append([f"{hop[0]} to {hop[1]}", len(first["span_list"]),
                         pair(first["stages"]["root"], second["stages"]["root"]),
                         pair(first["stages"]["spans"], second["stages"]["spans"]),
                         pair(first["stages"]["drop"], second["stages"]["drop"]),
                         pair(first["slack"], second["slack"])])
        out += rst_table(["Hop", "Reps", "Root", "Spans", "Drop", "Slack"], rows)
        out.append("")

    for path in args.paths:
        try:
            with open(path) as handle:
                text = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not any(line.startswith("hop ") for line in text):
            fail(f"{path} holds no path")
        out += [f"Paths of ``{path.rsplit('/', 1)[-1]}``::", ""]
        out += ["  " + line if line else "" for line in text]
        out.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    worst = by_scaled[0]
    print(f"hop_table: {len(hops)} hops, worst x{factor} {worst[0]} to {worst[1]} "
          f"{scaled[worst]['slack']:.1f} ps, written to {args.output}")


if __name__ == "__main__":
    main()
