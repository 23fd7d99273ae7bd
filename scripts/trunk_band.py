# ============================================================================
# trunk_band.py : M6 track plan of the crossbar trunk band over the lane row
# ============================================================================
# Writes flow/xtc_top/trunk_band.tsv, which the top's grid (pdn.tcl), the
# trunk script (crossbar_trunks.tcl) and the lane's abstract
# (lane_abstract.py) all read, so that the three agree track by track.
#
# From the lowest track up:
#   long band    lanes 0, 7, 1 and 6, 388 trunks in groups of
#                shield, trunk, free, trunk (and a last shield), so that
#                every trunk has a supply wire on one side and a free track
#                on the other; the shields alternate VSS and VDD.
#   free track   between the last shield and the first middle trunk.
#   middle band  lanes 2, 5, 3 and 4, 388 trunks in groups of trunk, trunk,
#                free. After some free tracks a supply wire and a second free
#                track follow, so that no middle trunk has a supply wire
#                beside it, and the lane's supply pins still meet a wire of
#                each net every few microns.
#   spare        what is left below the row's upper margin.
#
# Three 0.288 um straps cross the middle band (pdn.tcl), where the lanes'
# M5 pins get the kit's wide M5 to M6 vias. Without them the grid builder
# adds straps of its own wherever tracks are left, which moved with every
# change of the plan. No band wire may lie within 0.232 um of a strap's
# centre (half the strap, half a wire and the 0.072 um spacing of wide M6):
# the strap's track is role strap, the three on each side keepout, and the
# plan goes on past them. Each strap counts as a middle supply wire.
#
# Columns: track (index on the top's M6 grid), y (um, the die's), lane_y
# (um above the lane's origin), role (shield, trunk, free, strap, keepout, spare), net
# (VDD or VSS for a shield or a strap), slot (a trunk's index in its band, from 0) and band
# (long or middle).
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--track-offset", type=float, default=0.016, help="first M6 track, um")
parser.add_argument("--track-pitch", type=float, default=0.064, help="M6 track pitch, um")
parser.add_argument("--lane-bottom", type=float, default=36.990, help="lane row's south edge, um")
parser.add_argument("--lane-height", type=float, default=92.880, help="lane height, um")
parser.add_argument("--margin", type=float, default=0.5, help="kept free at the row's edges, um")
parser.add_argument("--long-trunks", type=int, default=388)
parser.add_argument("--middle-trunks", type=int, default=388)
parser.add_argument("--middle-supplies", type=int, default=27,
                    help="supply wires of the middle band's own, the straps not counted")
parser.add_argument("--strap", action="append", default=["VSS=87.696", "VDD=89.104", "VSS=94.800"],
                    help="NET=Y, a 0.288 um strap of the grid builder's over the row, um")
parser.add_argument("--strap-clearance", type=float, default=0.232,
                    help="least distance from a strap's centre to a band track, um")
parser.add_argument("--spare", type=int, default=3, help="tracks left spare at least")
args = parser.parse_args()

pitch = args.track_pitch
first = int(-(-(args.lane_bottom + args.margin - args.track_offset) // pitch))
last = int((args.lane_bottom + args.lane_height - args.margin - args.track_offset) // pitch)
available = last - first + 1

rows = []
nets = ["VSS", "VDD"]
shields = 0


straps = []
for item in args.strap:
    net, _, value = item.partition("=")
    if net not in ("VDD", "VSS"):
        raise SystemExit(f"trunk_band: strap of unknown net {net}")
    straps.append((float(value), net))


def strap_at(index):
    y = args.track_offset + (first + index) * pitch
    for centre, net in straps:
        if abs(y - centre) < args.strap_clearance - 1e-6:
            return net
    return None


def strap_centre(index):
    y = args.track_offset + (first + index) * pitch
    return any(abs(y - centre) < 1e-6 for centre, _ in straps)


def add(role, net="-", slot="-", band="-"):
    while strap_at(len(rows)) is not None:
        kind = "strap" if strap_centre(len(rows)) else "keepout"
        rows.append([kind, strap_at(len(rows)), "-", "middle"])
    rows.append([role, net, slot, band])


def shield(band):
    global shields
    add("shield", nets[shields % 2], "-", band)
    shields += 1


if args.long_trunks % 2 or args.middle_trunks % 2:
    raise SystemExit("trunk_band: the trunks of each band come in pairs")

slot = 0
for group in range(args.long_trunks // 2):
    shield("long")
    add("trunk", "-", slot, "long")
    add("free", "-", "-", "long")
    add("trunk", "-", slot + 1, "long")
    slot += 2
shield("long")
add("free", "-", "-", "long")

for centre, net in straps:
    if centre < args.track_offset + (first + len(rows)) * pitch:
        raise SystemExit(f"trunk_band: the strap at {centre} um lies below the middle band")
    if abs((centre - args.track_offset) / pitch - round((centre - args.track_offset) / pitch)) > 1e-6:
        raise SystemExit(f"trunk_band: the strap at {centre} um is not on an M6 track")

groups = args.middle_trunks // 2
slot = 0
placed = 0
for group in range(groups):
    add("trunk", "-", slot, "middle")
    add("trunk", "-", slot + 1, "middle")
    add("free", "-", "-", "middle")
    slot += 2
    due = (group + 1) * args.middle_supplies // groups
    if due > placed and group + 1 < groups:
        shield("middle")
        add("free", "-", "-", "middle")
        placed += 1

if len(rows) + args.spare > available:
    raise SystemExit(f"trunk_band: the plan takes {len(rows)} tracks and {args.spare} spare, the row has {available}")
for index in range(len(rows), available):
    if strap_at(index) is not None:
        raise SystemExit(f"trunk_band: a strap lies above the planned tracks")
while len(rows) < available:
    add("spare")

with open(args.output, "w") as file:
    file.write("# Generated by scripts/trunk_band.py: the M6 track plan of the crossbar trunk band.\n")
    file.write(f"# {available} tracks from {args.track_offset + first * pitch:.3f} um, pitch {pitch} um; "
               f"lane row from {args.lane_bottom} um. Do not edit.\n")
    file.write("track\ty\tlane_y\trole\tnet\tslot\tband\n")
    for index, (role, net, slot, band) in enumerate(rows):
        track = first + index
        y = args.track_offset + track * pitch
        file.write(f"{track}\t{y:.3f}\t{y - args.lane_bottom:.3f}\t{role}\t{net}\t{slot}\t{band}\n")

counts = {}
for role, net, _, band in rows:
    key = f"{band} {role}" + (f" {net}" if net != "-" else "")
    counts[key] = counts.get(key, 0) + 1
print(f"trunk_band: {available} tracks, {len(rows) - counts.get('- spare', 0)} planned")
for key in sorted(counts):
    print(f"trunk_band: {key}: {counts[key]}")
