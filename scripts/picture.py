#!/usr/bin/env python3
# ============================================================================
# picture.py : palette PNG writing, colour reduction and labels
# ============================================================================
"""Small raster tools for the run record's pictures, on NumPy alone.

As a command it joins the viewer's PPM pictures side by side, with a label
over each and a title over all, reduces them to a palette of at most
--colours colours and writes one palette PNG. As a module it gives the same
writer, a PPM reader and a 5 x 7 bitmap font to the scripts that draw their
own pictures.
"""

import argparse
import struct
import sys
import zlib

import numpy

# ----------------------------------------------------------------------------
# Bitmap font
# ----------------------------------------------------------------------------
# Rows top to bottom, five columns each. Capitals stand in rows 0 to 6, and
# descenders and the underscore take rows 7 and 8.
GLYPH_ROWS = 9
GLYPH_WIDTH = 5
GLYPHS = {
    " ": "",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    ";": "..... .##.. .##.. ..... .##.. .##.. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "[": ".###. .#... .#... .#... .#... .#... .###.",
    "]": ".###. ...#. ...#. ...#. ...#. ...#. .###.",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    "\\": "#.... #.... .#... ..#.. ...#. ....# ....#",
    "<": "...#. ..#.. .#... #.... .#... ..#.. ...#.",
    ">": ".#... ..#.. ...#. ....# ...#. ..#.. .#...",
    "'": "..#.. ..#.. .#... ..... ..... ..... .....",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#.. .....",
    "#": ".#.#. .#.#. ##### .#.#. ##### .#.#. .#.#.",
}


def _glyph_masks():
    masks = {}
    for char, text in GLYPHS.items():
        rows = text.split()
        mask = numpy.zeros((GLYPH_ROWS, GLYPH_WIDTH), dtype=bool)
        for row, pattern in enumerate(rows):
            if len(pattern) != GLYPH_WIDTH:
                raise ValueError(f"glyph {char!r}: row {row} is {pattern!r}")
            mask[row] = [mark == "#" for mark in pattern]
        masks[char] = mask
    return masks


MASKS = _glyph_masks()


def text_size(text, scale=1):
    """Width and height in pixels of one line of text."""
    return len(text) * (GLYPH_WIDTH + 1) * scale - scale, GLYPH_ROWS * scale


def draw_text(image, x, y, text, colour, scale=1):
    """Write text into an index or RGB image, top left corner at (x, y).

    Glyphs that fall partly outside the image are clipped. A character
    without a glyph is an error, so a label never loses characters silently.
    """
    height, width = image.shape[:2]
    for position, char in enumerate(text):
        if char not in MASKS:
            raise ValueError(f"no glyph for {char!r} in {text!r}")
        mask = numpy.kron(MASKS[char], numpy.ones((scale, scale), dtype=bool))
        left = x + position * (GLYPH_WIDTH + 1) * scale
        rows, columns = numpy.nonzero(mask)
        rows = rows + y
        columns = columns + left
        keep = (rows >= 0) & (rows < height) & (columns >= 0) & (columns < width)
        image[rows[keep], columns[keep]] = colour


# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------
def read_ppm(path):
    """RGB array of a binary PPM (P6) file with 8-bit samples."""
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while position < len(data) and data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        start = position
        while position < len(data) and not data[position:position + 1].isspace():
            position += 1
        if start == position:
            raise ValueError(f"{path}: header ends early")
        fields.append(data[start:position])
    position += 1
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path}: not an 8-bit binary PPM (header {b' '.join(fields)!r})")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=position)
    return pixels.reshape(height, width, 3)


def write_palette_png(path, index, palette):
    """Write an 8-bit palette PNG from an index array and its RGB palette."""
    palette = numpy.asarray(palette, dtype=numpy.uint8)
    if index.ndim != 2 or not 0 < len(palette) <= 256 or int(index.max()) >= len(palette):
        raise ValueError(f"{path}: index image and palette of {len(palette)} colours disagree")
    height, width = index.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = index

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette.tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Colour reduction
# ----------------------------------------------------------------------------
def reduce_colours(rgb, count):
    """Index array and palette of at most count colours for an RGB image.

    An image that has count colours or fewer keeps them exactly. Otherwise
    the colours, cut to 5 bits a channel, are split by median cut weighted
    by their pixel counts, and each pixel takes the nearest palette colour.
    """
    flat = rgb.reshape(-1, 3)
    exact, inverse = numpy.unique(flat, axis=0, return_inverse=True)
    if len(exact) <= count:
        return inverse.reshape(rgb.shape[:2]).astype(numpy.uint8), exact

    coarse = (flat >> 3).astype(numpy.int64)
    keys = (coarse[:, 0] << 10) | (coarse[:, 1] << 5) | coarse[:, 2]
    present, key_of_pixel, weights = numpy.unique(keys, return_inverse=True, return_counts=True)
    colours = numpy.stack([(present >> 10) & 31, (present >> 5) & 31, present & 31], axis=1) * 8 + 4

    boxes = [numpy.arange(len(present))]
    while len(boxes) < count:
        spans = [colours[box].max(axis=0) - colours[box].min(axis=0) for box in boxes]
        scores = [span.max() * numpy.sqrt(weights[box].sum()) if len(box) > 1 else -1
                  for box, span in zip(boxes, spans)]
        chosen = int(numpy.argmax(scores))
        if scores[chosen] <= 0:
            break
        box = boxes.pop(chosen)
        channel = int(numpy.argmax(spans[chosen]))
        order = box[numpy.argsort(colours[box, channel], kind="stable")]
        cumulative = numpy.cumsum(weights[order])
        cut = int(numpy.searchsorted(cumulative, cumulative[-1] / 2))
        cut = min(max(cut, 1), len(order) - 1)
        boxes.extend([order[:cut], order[cut:]])

    palette = numpy.array([numpy.average(colours[box], axis=0, weights=weights[box]) for box in boxes])
    distance = ((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    nearest = numpy.argmin(distance, axis=1).astype(numpy.uint8)
    palette = numpy.clip(numpy.rint(palette), 0, 255).astype(numpy.uint8)
    return nearest[key_of_pixel].reshape(rgb.shape[:2]), palette


# ----------------------------------------------------------------------------
# Joining the viewer's pictures
# ----------------------------------------------------------------------------
def wrap(text, width, scale):
    """Lines of text no wider than width pixels, broken between words."""
    lines = []
    for word in text.split():
        if text_size(word, scale)[0] > width:
            raise ValueError(f"word {word!r} of label {text!r} is wider than {width} px")
        if lines and text_size(lines[-1] + " " + word, scale)[0] <= width:
            lines[-1] += " " + word
        else:
            lines.append(word)
    return lines


def join(pictures, labels, title, gap, scale):
    """Pictures side by side on white, tops aligned, a label over each and a title over all."""
    width = sum(picture.shape[1] for picture in pictures) + gap * (len(pictures) - 1)
    line_height = text_size("A", scale)[1] + 2 * scale
    heading = wrap(title, width, scale) if title else []
    wrapped = [wrap(label, picture.shape[1], scale) for picture, label in zip(pictures, labels)]
    top = len(heading) * line_height + (2 * scale if heading else 0)
    band = top + max(len(lines) for lines in wrapped) * line_height
    band += 2 * scale if band > top else 0
    height = band + max(picture.shape[0] for picture in pictures)
    canvas = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for number, line in enumerate(heading):
        draw_text(canvas, 0, scale + number * line_height, line, (0, 0, 0), scale)
    left = 0
    for picture, lines in zip(pictures, wrapped):
        canvas[band:band + picture.shape[0], left:left + picture.shape[1]] = picture
        for number, line in enumerate(lines):
            draw_text(canvas, left, top + scale + number * line_height, line, (0, 0, 0), scale)
        left += picture.shape[1] + gap
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("pictures", nargs="+", help="PPM pictures, west to east")
    parser.add_argument("--out", required=True, help="palette PNG to write")
    parser.add_argument("--colours", type=int, default=64, help="palette size, at most 256")
    parser.add_argument("--label", action="append", default=[], help="label over each picture, in order")
    parser.add_argument("--title", default="", help="title over all pictures")
    parser.add_argument("--gap", type=int, default=12, help="white pixels between pictures")
    parser.add_argument("--text-scale", type=int, default=2, help="pixels per font dot")
    args = parser.parse_args()

    if not 2 <= args.colours <= 256:
        parser.error("--colours must be 2 to 256")
    if args.label and len(args.label) != len(args.pictures):
        parser.error(f"{len(args.label)} labels for {len(args.pictures)} pictures")
    try:
        pictures = [read_ppm(path) for path in args.pictures]
        canvas = join(pictures, args.label or [""] * len(pictures), args.title, args.gap, args.text_scale)
        index, palette = reduce_colours(canvas, args.colours)
        write_palette_png(args.out, index, palette)
    except (OSError, ValueError) as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1
    print(f"picture: {args.out} {canvas.shape[1]} x {canvas.shape[0]} px, {len(palette)} colours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
