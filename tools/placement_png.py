#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG, with the protected bands."""

import argparse
import importlib.util
import json
import os
import re
import struct
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_BANDS = os.path.join(HERE, "..", "constraints", "bands.py")
BEL_LOCATION = re.compile(r"^X(\d+)/Y(\d+)/")

COLUMNS, ROWS = 127, 96
SCALE = 3
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)

WHITE = (255, 255, 255)
OUTLINE = (0, 0, 0)
GUARD = (255, 225, 225)
DSP_SITE = (225, 235, 255)
EBR_SITE = (225, 250, 225)
BAND_LINE = (120, 0, 0)
OTHER = (170, 170, 170)
COPY_COLOURS = {"a": (220, 30, 30), "b": (30, 160, 30), "c": (30, 60, 220)}
DSP_USED = (240, 140, 0)
EBR_USED = (0, 110, 60)
IO_USED = (60, 60, 60)
CLOCK_USED = (200, 0, 200)
CLOCK_TYPES = ("EHXPLLL", "DCSC", "DCCA", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS")


def load_bands(path):
    spec = importlib.util.spec_from_file_location("bands", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[WHITE] * width for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1)):
            row = self.pixels[y]
            for x in range(max(0, x0), min(self.width, x1)):
                row[x] = colour

    def tile(self, column, row, colour, inset=0):
        self.fill(column * SCALE + inset, row * SCALE + inset,
                  (column + 1) * SCALE - inset, (row + 1) * SCALE - inset, colour)

    def png(self, comment):
        raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        text = b"Comment\0" + comment.encode("latin-1", "replace")
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", text)
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write")
    parser.add_argument("png")
    parser.add_argument("--bands", default=DEFAULT_BANDS)
    args = parser.parse_args()

    bands = load_bands(args.bands)
    with open(args.routed) as handle:
        netlist = json.load(handle)
    cells = {}
    for module in netlist["modules"].values():
        cells.update(module.get("cells", {}))

    canvas = Canvas(COLUMNS * SCALE, ROWS * SCALE)

    # Site rows and guard rows
    for first, last in bands.GUARDS:
        canvas.fill(0, first * SCALE, COLUMNS * SCALE, (last + 1) * SCALE, GUARD)
    for row in DSP_ROWS:
        canvas.fill(0, row * SCALE, COLUMNS * SCALE, (row + 1) * SCALE, DSP_SITE)
    for row in EBR_ROWS:
        canvas.fill(0, row * SCALE, COLUMNS * SCALE, (row + 1) * SCALE, EBR_SITE)

    # Cells, protected copies drawn last
    placed = []
    for name, cell in cells.items():
        match = BEL_LOCATION.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((name, cell["type"], int(match.group(1)), int(match.group(2))))
    placed.sort(key=lambda item: bands.copy_of(item[0]) is not None)
    counts = {"a": 0, "b": 0, "c": 0, "other": 0}
    for name, kind, column, row in placed:
        letter = bands.copy_of(name)
        if kind in ("MULT18X18D", "ALU54B"):
            canvas.tile(column, row, COPY_COLOURS[letter] if letter else DSP_USED)
        elif kind == "DP16KD":
            canvas.tile(column, row, COPY_COLOURS[letter] if letter else EBR_USED)
        elif kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            canvas.tile(column, row, COPY_COLOURS[letter] if letter else OTHER, inset=0 if letter else 1)
        elif kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
            canvas.tile(column, row, IO_USED, inset=1)
        elif kind in CLOCK_TYPES:
            canvas.fill(column * SCALE - SCALE, row * SCALE - SCALE, (column + 2) * SCALE, (row + 2) * SCALE,
                        CLOCK_USED)
        else:
            continue
        counts[letter or "other"] += 1

    # Band edges and device outline
    for stripes in bands.BANDS.values():
        for first, last in stripes:
            canvas.fill(0, first * SCALE, COLUMNS * SCALE, first * SCALE + 1, BAND_LINE)
            canvas.fill(0, (last + 1) * SCALE - 1, COLUMNS * SCALE, (last + 1) * SCALE, BAND_LINE)
    canvas.fill(0, 0, COLUMNS * SCALE, 1, OUTLINE)
    canvas.fill(0, ROWS * SCALE - 1, COLUMNS * SCALE, ROWS * SCALE, OUTLINE)
    canvas.fill(0, 0, 1, ROWS * SCALE, OUTLINE)
    canvas.fill(COLUMNS * SCALE - 1, 0, COLUMNS * SCALE, ROWS * SCALE, OUTLINE)

    with open(args.png, "wb") as handle:
        handle.write(canvas.png("Generated by tools/placement_png.py from %s" % os.path.basename(args.routed)))
    print("placement_png: %s (%dx%d), copies a %d, b %d, c %d, other cells %d"
          % (args.png, canvas.width, canvas.height, counts["a"], counts["b"], counts["c"], counts["other"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
