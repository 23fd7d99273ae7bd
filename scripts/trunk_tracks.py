# ============================================================================
# trunk_tracks.py : where the routed crossbar spans run against the band plan
# ============================================================================
# Reads a routed DEF of the top and the trunk band's plan, and measures for
# the spans (the nets that trunk repeaters drive) of the long lanes (0, 1, 6
# and 7) and the middle lanes apart: the M6 wire over the lanes, the share on
# each span's longest track, what kind of track that is in the plan (trunk or
# free, in which band, or off the band), and each layer's wire. It also sums
# the M6 over the lanes that lies on the plan's free tracks.
#
# With --spans (the list that trunk_spans.tcl writes) it also checks the
# layout against the fixed spans, and exits 1 where a span's fixed M6 route
# is missing or changed, or where M6 of any other net lies over a lane on a
# trunk's track or a free track. A trunk's track carries that trunk's spans
# and its root alone, but over the trunk's own lane, where no span of it
# runs, the roots of that lane may take it; a free track carries nothing.
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--band", required=True)
parser.add_argument("--lane-width", type=float, default=85.968)
parser.add_argument("--spans", help="the fixed spans' list from trunk_spans.tcl")
parser.add_argument("--others-reported", action="store_true",
                    help="other nets on trunk or free tracks are reported, not failed")
args = parser.parse_args()

plan = {}
with open(args.band) as file:
    header = None
    for line in file:
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        plan[round(float(row["y"]) * 1000)] = (row["role"], row["band"])
track_of_y = {key: key for key in plan}
if not plan:
    sys.exit(f"trunk_tracks: no track in {args.band}")

units = None
lanes = []
nets = {}
section = None
name = None
text = []
with open(args.def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            if name is not None:
                nets[name] = " ".join(text)
                name = None
            section = None
        elif section == "components":
            match = re.match(r"\s*- u_lane(\d) xtc_lane .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                lanes.append((int(match.group(1)), int(match.group(2))))
        elif section == "nets":
            start = re.match(r"\s*- (\S+)", line)
            if start:
                if name is not None:
                    nets[name] = " ".join(text)
                name = start.group(1)
                text = [line]
            else:
                text.append(line)
if units is None or len(lanes) != 8:
    sys.exit(f"trunk_tracks: no units or not eight lanes in {args.def_file}")
lanes = [x for _, x in sorted(lanes)]
spans_x = [(x, x + round(args.lane_width * units)) for x in lanes]


def over_lanes(low, high):
    return sum(max(0, min(high, right) - max(low, left)) for left, right in spans_x)


def segments(body):
    result = []
    for part in re.split(r"\+ (?:ROUTED|FIXED)|\bNEW\b", body)[1:]:
        words = part.split()
        if not words:
            continue
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                result.append((words[0], last, (x, y)))
            last = (x, y)
    return result


groups = {"long": {0, 1, 6, 7}, "middle": {2, 3, 4, 5}}
figures = {group: {"spans": 0, "m6": 0.0, "main": 0.0, "kinds": collections.Counter(),
                   "layers": collections.Counter()} for group in groups}
free_use = collections.Counter()
for net, body in nets.items():
    driver = re.search(r"\( xbar_trunk_(\d+)_\S+ Y \)", body)
    by_track = collections.Counter()
    for layer, start, end in segments(body):
        length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
        if driver:
            group = next(g for g, members in groups.items() if int(driver.group(1)) in members)
            figures[group]["layers"][layer] += length
        if layer == "M6" and start[1] == end[1]:
            over = over_lanes(min(start[0], end[0]), max(start[0], end[0])) / units
            if driver:
                by_track[start[1]] += over
            if plan.get(start[1], ("", ""))[0] == "free":
                free_use["spans" if driver else "other nets"] += over
    if not driver or not by_track:
        continue
    record = figures[group]
    track, length = by_track.most_common(1)[0]
    record["spans"] += 1
    record["m6"] += sum(by_track.values())
    record["main"] += length
    role, band = plan.get(track, ("off the band", ""))
    record["kinds"][f"{role} {band}".strip()] += 1


# ----------------------------------------------------------------------------
# Check against the fixed spans
# ----------------------------------------------------------------------------
def trunk_of(net, body):
    match = re.match(r"xbar_trunk_(\d+)_(.+)_\d+_out$", net)
    if match:
        return f"{match.group(1)}_{match.group(2)}"
    # A root, or its part behind a root buffer, drives a chain's first repeater
    first = re.search(r"\( xbar_trunk_(\d+)_(\S+)_\d+ A \)", body)
    if first:
        return f"{first.group(1)}_{first.group(2)}"
    root = re.search(r"\( u_lane(\d+) xb_(\S+) \)", body)
    if root:
        return f"{root.group(1)}_{re.sub(r'[^a-z0-9]+', '_', root.group(2))}"
    return None


faults = 0
if args.spans:
    planned = {}
    owner = {}
    with open(args.spans) as file:
        header = None
        for line in file:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            y = round(float(row["y"]) * units)
            planned[row["net"]] = (y, round(float(row["x_low"]) * units), round(float(row["x_high"]) * units))
            owner[y] = trunk_of(row["net"], "")
    if not planned:
        sys.exit(f"trunk_tracks: no span in {args.spans}")
    missing = []
    for net, (y, x_low, x_high) in planned.items():
        body = nets.get(net, "")
        fixed = re.search(r"\+ FIXED M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", body)
        if not fixed or (int(fixed.group(2)), int(fixed.group(1)), int(fixed.group(3))) != (y, x_low, x_high):
            missing.append(net)
    intruders = collections.Counter()
    roots_aside = collections.Counter()
    intruding = 0.0
    for net, body in nets.items():
        trunk = trunk_of(net, body)
        for layer, start, end in segments(body):
            if layer != "M6" or start[1] != end[1]:
                continue
            role = plan.get(round(start[1] * 1000 / units), ("", ""))[0]
            if role not in ("trunk", "free"):
                continue
            low, high = min(start[0], end[0]), max(start[0], end[0])
            for lane, (left, right) in enumerate(spans_x):
                over = max(0, min(high, right) - max(low, left)) / units
                if over <= 0:
                    continue
                track_owner = owner.get(start[1])
                if role == "trunk" and track_owner == trunk:
                    continue
                # A root may cross its own lane on any track of its lane's
                # trunks, none of which has a span there
                if (role == "trunk" and trunk is not None and not net.startswith("xbar_trunk_")
                        and trunk.split("_")[0] == str(lane) and track_owner
                        and track_owner.split("_")[0] == str(lane)):
                    roots_aside[net] += over
                    continue
                intruders[net] += over
                intruding += over
    print(f"trunk_tracks: {len(planned) - len(missing)} of {len(planned)} spans keep their fixed M6 route")
    print(f"trunk_tracks: {len(intruders)} nets with {intruding:.1f} um of M6 over the lanes on another "
          f"trunk's track or a free track")
    print(f"trunk_tracks: {len(roots_aside)} roots with {sum(roots_aside.values()):.1f} um over their own lane "
          f"on another of its trunks' tracks")
    for net in missing[:10]:
        print(f"trunk_tracks: fixed route missing or changed: {net}")
    for net, length in intruders.most_common(10):
        print(f"trunk_tracks: {net} {length:.2f} um on another trunk's track or a free track")
    faults = len(missing) + (0 if args.others_reported else len(intruders))

if not any(record["spans"] for record in figures.values()):
    sys.exit(f"trunk_tracks: no span in {args.def_file}")
for group, record in figures.items():
    share = 100.0 * record["main"] / record["m6"] if record["m6"] else 0.0
    kinds = ", ".join(f"{kind} {count}" for kind, count in record["kinds"].most_common())
    layers = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(record["layers"].items()))
    print(f"trunk_tracks: {group} lanes, {record['spans']} spans with M6 over the lanes, "
          f"{record['m6']:.0f} um, {share:.0f}% on each span's longest track")
    print(f"trunk_tracks: {group} lanes, longest track by kind: {kinds}")
    print(f"trunk_tracks: {group} lanes, wire by layer (um): {layers}")
total_free = sum(1 for role, _ in plan.values() if role == "free") * 8 * args.lane_width
print(f"trunk_tracks: M6 over the lanes on free tracks: spans {free_use['spans']:.0f} um, "
      f"other nets {free_use['other nets']:.0f} um, of {total_free:.0f} um of free track")
if faults:
    sys.exit(f"trunk_tracks: {faults} faults against the fixed spans")
