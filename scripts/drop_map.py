#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static supply drop over the die, one picture a rail
# ============================================================================
"""Draw each rail's static drop from the sign-off voltage files.

A voltage file has one node a cell, at the cell's supply pin, with its
instance, layer, position and voltage. The drop is the supply voltage less
the node's voltage on a power rail and the node's voltage on a ground rail,
in percent of the supply. Each pixel shows the worst node that falls in it,
and pixels between the nodes of a row take their neighbours' value. A macro
has one node in the file, which says nothing of the drop inside it, so the
macros are drawn as grey boxes from the DEF's placement and the LEFs' sizes.
The worst node of the whole file, macros included, is ringed and printed as
sign-off reports it.
"""

import argparse
import csv
import math
import os
import re
import sys
import tomllib
import warnings

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

SUPPLY_V = 0.7
RAMP_LEVELS = 64
RAMP_ANCHORS = [
    (0.00, (36, 28, 110)),
    (0.20, (30, 100, 200)),
    (0.40, (30, 175, 175)),
    (0.60, (140, 205, 60)),
    (0.80, (250, 190, 40)),
    (1.00, (200, 25, 30)),
]

# Palette entries after the ramp
PAGE, EMPTY, INK, HALO = range(RAMP_LEVELS, RAMP_LEVELS + 4)
FIXED_COLOURS = [(255, 255, 255), (214, 214, 214), (0, 0, 0), (255, 255, 255)]

COLUMNS = {"instance": "Instance", "net": "Terminal", "layer": "Layer",
           "x": "X location", "y": "Y location", "voltage": "Voltage"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_block_sizes(paths):
    """{macro: (width, height)} in um for the CLASS BLOCK macros of the LEFs."""
    sizes = {}
    for path in paths:
        macro, kind, size = None, None, None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, kind, size = words[1], None, None
                elif macro and words[0] == "CLASS" and len(words) > 1:
                    kind = kind or words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if kind == "BLOCK":
                        if size is None:
                            raise ValueError(f"{path}: macro {macro} has no SIZE")
                        sizes[macro] = size
                    macro = None
    if not sizes:
        raise ValueError(f"no CLASS BLOCK macro in {' '.join(paths)}")
    return sizes


PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                       re.DOTALL)


def read_def(path, sizes):
    """Design name, die box and macro boxes in um from a DEF's header and COMPONENTS."""
    design, dbu, die, macros = None, None, None, []
    statement, in_components = "", False
    with open(path) as handle:
        for line in handle:
            if not in_components:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: only a rectangular die is drawn: {line.strip()}")
                    die = numbers
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split(None, 3)
            if len(words) >= 3 and words[2] in sizes:
                match = PLACEMENT.match(statement.strip())
                if not match:
                    raise ValueError(f"{path}: macro {words[1]} is not placed: {statement.strip()}")
                name, cell, x, y, orient = match.groups()
                width, height = sizes[cell]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, cell, int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
            statement = ""
    if design is None or dbu is None or die is None or not in_components:
        raise ValueError(f"{path}: DESIGN, UNITS, DIEAREA or COMPONENTS missing")
    if not macros:
        raise ValueError(f"{path}: no component of the LEFs' macros {' '.join(sizes)}")
    return design, dbu, [value / dbu for value in die], macros


def read_voltages(path, die, dbu):
    """Net, instances, positions in um and voltages of a voltage file."""
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        missing = [name for name in COLUMNS.values() if name not in header]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)} in header {header}")
        column = {key: header.index(name) for key, name in COLUMNS.items()}
        instances, nets, points = [], set(), []
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row[column["x"]]), float(row[column["y"]]), float(row[column["voltage"]])))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unread row {row}")
            instances.append(row[column["instance"]])
            nets.add(row[column["net"]])
    if not points:
        raise ValueError(f"{path}: no nodes")
    if len(nets) != 1:
        raise ValueError(f"{path}: nodes of {len(nets)} nets ({' '.join(sorted(nets))}), one expected")
    points = numpy.array(points)

    # Positions are in um or in database units, whichever fits the die
    x0, y0, x1, y1 = die
    for divisor in (1.0, float(dbu)):
        x, y = points[:, 0] / divisor, points[:, 1] / divisor
        if x.min() >= x0 - 1e-3 and x.max() <= x1 + 1e-3 and y.min() >= y0 - 1e-3 and y.max() <= y1 + 1e-3:
            return nets.pop(), numpy.array(instances), x, y, points[:, 2]
    raise ValueError(f"{path}: node positions fit the die neither in um nor in database units")


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def ramp():
    levels = numpy.linspace(0.0, 1.0, RAMP_LEVELS)
    stops = numpy.array([stop for stop, _ in RAMP_ANCHORS])
    colours = numpy.array([colour for _, colour in RAMP_ANCHORS], dtype=float)
    return [tuple(int(round(numpy.interp(level, stops, colours[:, channel]))) for channel in range(3))
            for level in levels]


def fill_gaps(grid, across, along):
    """Empty pixels take the worst of their filled neighbours, along rows first."""
    for steps, axis in ((across, 1), (along, 0)):
        for _ in range(steps):
            empty = numpy.isnan(grid)
            if not empty.any():
                return grid
            neighbours = numpy.full(grid.shape + (2,), numpy.nan)
            if axis == 1:
                neighbours[:, 1:, 0] = grid[:, :-1]
                neighbours[:, :-1, 1] = grid[:, 1:]
            else:
                neighbours[1:, :, 0] = grid[:-1, :]
                neighbours[:-1, :, 1] = grid[1:, :]
            with warnings.catch_warnings():
                warnings.simplefilter("ignore", RuntimeWarning)
                best = numpy.nanmax(neighbours, axis=2)
            grid = numpy.where(empty & ~numpy.isnan(best), best, grid)
    return grid


def rectangle(image, left, top, right, bottom, colour, width=1):
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def ring(image, x, y, radius, colour, width):
    rows, columns = numpy.ogrid[:image.shape[0], :image.shape[1]]
    distance = numpy.sqrt((rows - y) ** 2 + (columns - x) ** 2)
    image[(distance >= radius - width / 2) & (distance <= radius + width / 2)] = colour


def label(image, x, y, text, scale, background=HALO):
    """Text on a filled box one dot wider than the text on each side."""
    width, height = picture.text_size(text, scale)
    image[max(y - scale, 0):y + height + scale, max(x - scale, 0):x + width + scale] = background
    picture.draw_text(image, x, y, text, INK, scale)
    return width


def draw_rail(rail, design, die, macros, scale_max, limit, width_px):
    net, instances, x, y, voltage, ground = rail
    drop = (voltage if ground else SUPPLY_V - voltage) / SUPPLY_V * 100.0
    worst = int(numpy.argmax(drop))

    margin, text = 24, 2
    die_x0, die_y0, die_x1, die_y1 = die
    map_width = width_px - 2 * margin
    per_um = map_width / (die_x1 - die_x0)
    map_height = int(round((die_y1 - die_y0) * per_um))
    map_top = 44
    map_bottom = map_top + map_height
    height = map_bottom + 132
    image = numpy.full((height, width_px), PAGE, dtype=numpy.uint8)

    def column_of(value):
        return numpy.clip(((numpy.asarray(value) - die_x0) * per_um).astype(int), 0, map_width - 1)

    def row_of(value):
        return numpy.clip(((die_y1 - numpy.asarray(value)) * per_um).astype(int), 0, map_height - 1)

    def box_of(left, bottom, right, top):
        return int(column_of(left)), int(row_of(top)), int(column_of(right)), int(row_of(bottom))

    # Worst node a pixel, cells only
    cells = ~numpy.isin(instances, [name for name, *_ in macros])
    grid = numpy.full((map_height, map_width), numpy.nan)
    numpy.fmax.at(grid, (row_of(y[cells]), column_of(x[cells])), drop[cells])
    grid = fill_gaps(grid, across=8, along=2)
    for *_, left, bottom, right, top in macros:
        column0, row0, column1, row1 = box_of(left, bottom, right, top)
        grid[row0:row1 + 1, column0:column1 + 1] = numpy.nan

    levels = numpy.clip(numpy.floor(numpy.nan_to_num(grid) / scale_max * RAMP_LEVELS), 0, RAMP_LEVELS - 1)
    area = numpy.where(numpy.isnan(grid), EMPTY, levels).astype(numpy.uint8)
    image[map_top:map_bottom, margin:margin + map_width] = area

    # Die, macros and their names
    rectangle(image, margin - 1, map_top - 1, margin + map_width, map_bottom, INK)
    for name, _, left, bottom, right, top in macros:
        column0, row0, column1, row1 = box_of(left, bottom, right, top)
        box = [column0 + margin, row0 + map_top, column1 + margin, row1 + map_top]
        rectangle(image, *box, INK)
        name_width, _ = picture.text_size(name, text)
        if name_width < box[2] - box[0] - 8:
            picture.draw_text(image, (box[0] + box[2] - name_width) // 2, box[1] + 8, name, INK, text)

    # Distance along the die every 100 um
    for position in range(0, int(die_x1 - die_x0) + 1, 100):
        column = margin + int(round(position * per_um))
        image[map_bottom + 1:map_bottom + 5, column] = INK
        tick = str(position)
        picture.draw_text(image, column - picture.text_size(tick)[0] // 2, map_bottom + 7, tick, INK)
    picture.draw_text(image, margin + map_width - picture.text_size("um")[0], map_bottom + 17, "um", INK)

    # Worst node
    worst_x = margin + int(column_of(x[worst]))
    worst_y = map_top + int(row_of(y[worst]))
    ring(image, worst_x, worst_y, 9, INK, 3)
    ring(image, worst_x, worst_y, 6, HALO, 2)
    tag = f"{drop[worst]:.2f} %"
    tag_width, tag_height = picture.text_size(tag, text)
    tag_x = worst_x + 16 if worst_x + 16 + tag_width < margin + map_width else worst_x - 16 - tag_width
    tag_y = worst_y - tag_height // 2
    label(image, tag_x, tag_y, tag, text)

    # Title
    kind = "ground" if ground else "power"
    title = f"{design}  {net} ({kind} rail)  static drop in % of {SUPPLY_V:g} V, the worst node in each pixel"
    picture.draw_text(image, margin, 14, title, INK, text)

    # Colour bar with its limit
    bar_top = map_bottom + 52
    bar_left, bar_width, bar_height = margin, 640, 16
    for column in range(bar_width):
        image[bar_top:bar_top + bar_height, bar_left + column] = min(column * RAMP_LEVELS // bar_width,
                                                                     RAMP_LEVELS - 1)
    rectangle(image, bar_left - 1, bar_top - 1, bar_left + bar_width, bar_top + bar_height, INK)
    step = 1 if scale_max <= 10 else 2 if scale_max <= 20 else 5
    for value in range(0, int(scale_max) + 1, step):
        column = bar_left + int(round(value / scale_max * bar_width))
        image[bar_top + bar_height:bar_top + bar_height + 5, column] = INK
        tick = str(value)
        picture.draw_text(image, column - picture.text_size(tick, text)[0] // 2, bar_top + bar_height + 8,
                          tick, INK, text)
    picture.draw_text(image, bar_left + bar_width + 20, bar_top + bar_height + 8, "%", INK, text)
    if limit is not None:
        column = bar_left + int(round(limit / scale_max * bar_width))
        image[bar_top - 22:bar_top + bar_height, column - 1:column + 1] = INK
        picture.draw_text(image, column + 6, bar_top - 22, f"limit {limit:g} %", INK, text)

    # Worst node and legend
    notes_left = bar_left + bar_width + 60
    lines = [f"worst {drop[worst]:.2f} % ({abs(drop[worst]) * SUPPLY_V * 10:.1f} mV) at {instances[worst]}",
             f"({x[worst]:.3f}, {y[worst]:.3f}) um, ringed",
             "grey: lanes, SRAMs and gaps without cells"]
    for number, line in enumerate(lines):
        picture.draw_text(image, notes_left, bar_top - 22 + number * 22, line, INK, text)
    return image, drop[worst], instances[worst], x[worst], y[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("voltages", nargs="+", help="sign-off voltage files, one a rail (NET.voltage.csv)")
    parser.add_argument("def_file", metavar="def", help="the layout's DEF, for the die and the macros")
    parser.add_argument("out", help="folder for drop_NET.png")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros, once a file")
    parser.add_argument("--limits", help="sign-off limits file, whose [limits] ir_drop_pct is drawn on the bar")
    parser.add_argument("--scale-max", type=float, help="drop at the top of the colour bar, in %%")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    try:
        sizes = read_block_sizes(args.lef)
        design, dbu, die, macros = read_def(args.def_file, sizes)
        limit = None
        if args.limits:
            with open(args.limits, "rb") as handle:
                limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
            if not isinstance(limit, (int, float)):
                raise ValueError(f"{args.limits}: no [limits] ir_drop_pct")
        rails = []
        for path in args.voltages:
            net, instances, x, y, voltage = read_voltages(path, die, dbu)
            ground = float(numpy.median(voltage)) < SUPPLY_V / 2
            rails.append((net, instances, x, y, voltage, ground))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 1

    # One scale for every rail, so the pictures compare
    worst = max(float(numpy.max(v if g else SUPPLY_V - v)) for _, _, _, _, v, g in rails) / SUPPLY_V * 100.0
    # The scale reaches past the limit, so that the limit's label stays on the bar
    scale_max = args.scale_max or max(1.0, math.ceil(worst), math.floor(limit) + 1 if limit else 0)
    os.makedirs(args.out, exist_ok=True)
    palette = ramp() + FIXED_COLOURS
    for rail in rails:
        image, value, instance, x, y = draw_rail(rail, design, die, macros, scale_max, limit, args.width)
        path = os.path.join(args.out, f"drop_{rail[0]}.png")
        picture.write_palette_png(path, image, palette)
        print(f"drop_map: {rail[0]} worst {value:.4f} % ({value * SUPPLY_V * 10:.2f} mV) at {instance} "
              f"({x:.3f}, {y:.3f}), {len(rail[1])} nodes, {path} {os.path.getsize(path) // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
