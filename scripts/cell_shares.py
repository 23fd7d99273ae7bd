#!/usr/bin/env python3
# ============================================================================
# cell_shares.py : threshold, hold buffer, utilization and channel figures
# ============================================================================
"""Figures of both levels' DEFs that sign-off leaves to the project.

Standard cells are the placed kit cells other than taps, fillers and decaps.
Macros and the lane blocks count apart. The threshold flavour is read from the
cell name. Hold buffers are the cells that timing repair inserts for hold,
which it names hold<N>, and their share is of the standard-cell area. Utilization
is cells, taps and macros over the core, the extent of the rows. The lane's
58% is judged on its placement, before the clock tree and hold repair, within
2 points, the band of the floorplan check. The final lane's figure is reported
beside it. Channels are the gaps between neighbouring lanes and from the outer
lanes to the die's west, east and north edges.
"""

import argparse
import re
import sys

SLVT_MAX_PCT = 32.0
HOLD_MAX_PCT = 8.0
UTILIZATION_PCT = 58.0
UTILIZATION_BAND = 2.0
CHANNEL_MAX_UM = 12.0

HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
FLAVOUR = re.compile(r"_75t_(R|L|SL)$")


# ============================================================================
# Readers
# ============================================================================
def read_sizes(paths):
    """Width and height in um of every macro and site of the LEF files."""
    sizes, sites = {}, {}
    for path in paths:
        owner = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE") and owner is None:
                    owner = (words[0], words[1])
                elif owner and words and words[0] == "SIZE":
                    table = sizes if owner[0] == "MACRO" else sites
                    table[owner[1]] = (float(words[1]), float(words[3]))
                elif owner and words[:2] == ["END", owner[1]]:
                    owner = None
    return sizes, sites


def read_def(path):
    """Die box, core box and placed components (name, master, x, y) in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = row.groups()
        rows.append((int(x), int(y), int(across), int(up), int(step_x), int(step_y), site))
    if not rows:
        raise SystemExit(f"cell_shares: no rows in {path}")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"cell_shares: no COMPONENTS in {path}")
    components = []
    for item in section.group(2).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            raise SystemExit(f"cell_shares: {name} is not placed in {path}")
        components.append((name.replace("\\", ""), master, int(place.group(2)) / units,
                           int(place.group(3)) / units, place.group(4)))
    if len(components) != int(section.group(1)):
        raise SystemExit(f"cell_shares: read {len(components)} of {section.group(1)} components in {path}")
    return {"units": units, "die": die, "rows": rows, "components": components}


def core_box(design, sites):
    """Extent of the rows in um, each row one site high."""
    units = design["units"]
    boxes = []
    for x, y, across, up, step_x, step_y, site in design["rows"]:
        if site not in sites:
            raise SystemExit(f"cell_shares: no LEF size for site {site}")
        site_width, site_height = sites[site]
        boxes.append((x / units, y / units,
                      x / units + (across - 1) * step_x / units + site_width,
                      y / units + (up - 1) * step_y / units + site_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ============================================================================
# Figures
# ============================================================================
def utilization_pct(design, sizes, sites):
    """Core area in um2, and cells, taps and macros over it in percent."""
    x0, y0, x1, y1 = core_box(design, sites)
    core_area = (x1 - x0) * (y1 - y0)
    area = 0.0
    for name, master, _, _, _ in design["components"]:
        if master not in sizes:
            raise SystemExit(f"cell_shares: no LEF size for {master} ({name})")
        if FILL.match(master):
            continue
        width, height = sizes[master]
        area += width * height
    return core_area, 100.0 * area / core_area


def level_figures(level, design, sizes, figures, misses):
    cells = slvt = 0
    cell_area = hold_area = 0.0
    hold_count = 0
    for name, master, _, _, _ in design["components"]:
        if master not in sizes:
            raise SystemExit(f"cell_shares: no LEF size for {master} ({name})")
        width, height = sizes[master]
        area = width * height
        flavour = FLAVOUR.search(master)
        if not flavour or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        cell_area += area
        if flavour.group(1) == "SL":
            slvt += 1
        if HOLD_BUFFER.match(name):
            hold_count += 1
            hold_area += area
    if cells == 0:
        raise SystemExit(f"cell_shares: {level} has no standard cells")

    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / cell_area
    figures[f"{level}_cells"] = cells
    figures[f"{level}_slvt_cells"] = slvt
    figures[f"{level}_slvt_pct"] = round(slvt_pct, 2)
    figures[f"{level}_cell_area_um2"] = round(cell_area, 1)
    figures[f"{level}_hold_buffers"] = hold_count
    figures[f"{level}_hold_buffer_area_um2"] = round(hold_area, 1)
    figures[f"{level}_hold_buffer_pct"] = round(hold_pct, 2)
    if slvt_pct > SLVT_MAX_PCT:
        misses.append(f"{level}_slvt_pct {slvt_pct:.2f} (at most {SLVT_MAX_PCT:g})")
    if hold_pct >= HOLD_MAX_PCT:
        misses.append(f"{level}_hold_buffer_pct {hold_pct:.2f} (under {HOLD_MAX_PCT:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-place-def", required=True, help="lane before the clock tree")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="kit cell, SRAM and lane LEF files")
    parser.add_argument("--lane-cell", default="xtc_lane")
    args = parser.parse_args()

    sizes, sites = read_sizes(args.lef)
    lane = read_def(args.lane_def)
    lane_place = read_def(args.lane_place_def)
    top = read_def(args.top_def)
    figures, misses = {}, []

    # ------------------------------------------------------------------------
    # Threshold voltage and hold buffers, each level on its own cells
    # ------------------------------------------------------------------------
    level_figures("lane", lane, sizes, figures, misses)
    level_figures("top", top, sizes, figures, misses)

    # ------------------------------------------------------------------------
    # Lane utilization, judged at placement
    # ------------------------------------------------------------------------
    core_area, utilization = utilization_pct(lane_place, sizes, sites)
    figures["lane_core_area_um2"] = round(core_area, 1)
    figures["lane_utilization_pct"] = round(utilization, 2)
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_BAND:
        misses.append(f"lane_utilization_pct {utilization:.2f} (target {UTILIZATION_PCT:g} +- {UTILIZATION_BAND:g})")
    _, final_utilization = utilization_pct(lane, sizes, sites)
    figures["lane_final_utilization_pct"] = round(final_utilization, 2)

    # ------------------------------------------------------------------------
    # Top channels
    # ------------------------------------------------------------------------
    if args.lane_cell not in sizes:
        raise SystemExit(f"cell_shares: no LEF size for {args.lane_cell}")
    width, height = sizes[args.lane_cell]
    lanes = sorted((x, y, x + width, y + height) if orient in ("N", "S", "FN", "FS")
                   else (x, y, x + height, y + width)
                   for _, master, x, y, orient in top["components"] if master == args.lane_cell)
    if not lanes:
        raise SystemExit(f"cell_shares: no {args.lane_cell} instance in {args.top_def}")
    die_x0, die_y0, die_x1, die_y1 = top["die"]
    channels = {"channel_west_um": lanes[0][0] - die_x0,
                "channel_east_um": die_x1 - lanes[-1][2],
                "channel_north_um": die_y1 - max(box[3] for box in lanes)}
    for index in range(len(lanes) - 1):
        channels[f"channel_lane{index}_lane{index + 1}_um"] = lanes[index + 1][0] - lanes[index][2]
    figures["top_lanes"] = len(lanes)
    for name, value in channels.items():
        figures[name] = round(value, 3)
        if value > CHANNEL_MAX_UM:
            misses.append(f"{name} {value:.3f} (at most {CHANNEL_MAX_UM:g})")
    figures["channel_widest_um"] = round(max(channels.values()), 3)

    for name, value in figures.items():
        print(f"{name} {value}")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"cell_shares {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
