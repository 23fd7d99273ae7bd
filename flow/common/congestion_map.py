#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route demand per gcell, as a picture
# ============================================================================
"""Draw the global router's use of each gcell from its route guides.

Each guide rectangle claims the gcells it covers on its layer for one net.
A gcell's use on a layer is the count of nets over the tracks that cross
it, and the picture shows the highest use over the layers: black below a
quarter, then blue, green, yellow and red at full use and above. The
busiest gcells are listed.
"""

import argparse
import collections
import re
import struct
import sys
import zlib

COLOURS = [(0.25, (0, 0, 0)), (0.5, (40, 60, 200)), (0.75, (40, 170, 60)),
           (1.0, (230, 200, 40)), (float("inf"), (220, 40, 40))]


def read_guides(path):
    """[(net, layer, (x0, y0, x1, y1)), ...] in database units."""
    guides = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and re.fullmatch(r"-?\d+", words[0]):
                guides.append((net, words[4], tuple(int(word) for word in words[:4])))
    return guides


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="guide file of the global route")
    parser.add_argument("--pitch", nargs="+", required=True,
                        help="LAYER=PITCH for each routing layer, the track pitch in um, such as M2=0.039")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--scale", type=int, default=8, help="pixels per gcell")
    args = parser.parse_args()

    layers = {}
    for item in args.pitch:
        layer, pitch = item.split("=")
        layers[layer] = float(pitch) * args.dbu

    guides = [(net, layer, box) for net, layer, box in read_guides(args.guides) if layer in layers]
    if not guides:
        print("congestion_map: no guides on the routing layers", file=sys.stderr)
        return 1
    gcell = min(min(x1 - x0, y1 - y0) for _, _, (x0, y0, x1, y1) in guides)
    x_min = min(box[0] for _, _, box in guides)
    y_min = min(box[1] for _, _, box in guides)
    columns = (max(box[2] for _, _, box in guides) - x_min) // gcell
    rows = (max(box[3] for _, _, box in guides) - y_min) // gcell

    # A net counts once in each gcell of a layer, however many of its
    # guides cover it
    claimed = collections.defaultdict(set)
    for net, layer, (x0, y0, x1, y1) in guides:
        for row in range((y0 - y_min) // gcell, (y1 - y_min) // gcell):
            for column in range((x0 - x_min) // gcell, (x1 - x_min) // gcell):
                claimed[layer, row, column].add(net)

    use = [[0.0] * columns for _ in range(rows)]
    for (layer, row, column), nets in claimed.items():
        capacity = gcell / layers[layer]
        if 0 <= row < rows and 0 <= column < columns:
            use[row][column] = max(use[row][column], len(nets) / capacity)

    picture = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            colour = next(rgb for bound, rgb in COLOURS if use[row][column] < bound)
            line.extend([colour] * args.scale)
        picture.extend([line] * args.scale)
    write_png(args.png, columns * args.scale, rows * args.scale, picture)

    ranked = sorted(((use[row][column], row, column) for row in range(rows) for column in range(columns)),
                    reverse=True)
    busy = sum(1 for value, _, _ in ranked if value >= 1.0)
    print(f"congestion_map: {columns} x {rows} gcells of {gcell} dbu, {busy} at full use or above")
    for value, row, column in ranked[:5]:
        print(f"congestion_map: {100 * value:5.1f}% at gcell ({column}, {row})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
