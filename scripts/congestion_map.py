#!/usr/bin/env python3
"""Congestion map of a global route, from its guide file, as a PNG.

Each guide box adds one track of demand to every gcell that it covers on its
layer. A gcell's usage is its demand over the tracks that its layers carry in
the layer's direction, horizontal and vertical apart. Macro outlines come
from the DEF. Exit 1 on a file that cannot be read or holds no guide.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

# ASAP7 routing layers: direction and pitch in um
LAYERS = {
    "M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}


def read_guides(path):
    boxes = []
    with open(path) as guide_file:
        for line in guide_file:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not boxes:
        sys.exit(f"congestion map: no guide boxes in {path}")
    return boxes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"congestion map: no UNITS or DIEAREA in {path}")
    dbu = int(units.group(1))
    macros = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        master = match.group(2)
        if master in sizes:
            width, height = sizes[master]
            if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            x, y = int(match.group(3)), int(match.group(4))
            macros.append((x, y, x + round(width * dbu), y + round(height * dbu)))
    return dbu, [int(value) for value in die.groups()], macros


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(usage):
    # Blue below half, through green and yellow, red at full, white above
    stops = numpy.array([[0.0, 0, 0, 96], [0.5, 0, 160, 0], [0.8, 230, 200, 0], [1.0, 220, 0, 0], [1.2, 255, 255, 255]])
    rgb = numpy.zeros(usage.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = numpy.interp(usage, stops[:, 0], stops[:, channel + 1])
    return rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER:WIDTH:HEIGHT in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for item in args.macro:
        master, width, height = item.split(":")
        sizes[master] = (float(width), float(height))
    dbu, die, macros = read_def(args.def_file, sizes)
    boxes = read_guides(args.guides)

    # The gcell is the smallest guide side
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    capacity = {"H": 0.0, "V": 0.0}
    for name, (direction, pitch) in LAYERS.items():
        capacity[direction] += gcell / dbu / pitch
    for x1, y1, x2, y2, layer in boxes:
        direction = LAYERS[layer][0]
        c1, c2 = (x1 - die[0]) // gcell, max((x1 - die[0]) // gcell + 1, (x2 - die[0]) // gcell)
        r1, r2 = (y1 - die[1]) // gcell, max((y1 - die[1]) // gcell + 1, (y2 - die[1]) // gcell)
        demand[direction][r1:r2, c1:c2] += 1

    # Two panels, horizontal above vertical, north up
    panels = []
    for direction in ("H", "V"):
        usage = demand[direction] / capacity[direction]
        scale = max(1, round(gcell / dbu * args.scale))
        image = colour(numpy.kron(usage, numpy.ones((scale, scale))))
        for x1, y1, x2, y2 in macros:
            px1, px2 = [int((value - die[0]) / gcell * scale) for value in (x1, x2)]
            py1, py2 = [int((value - die[1]) / gcell * scale) for value in (y1, y2)]
            px2, py2 = min(px2, image.shape[1] - 1), min(py2, image.shape[0] - 1)
            image[py1:py2 + 1, [px1, px2]] = 200
            image[[py1, py2], px1:px2 + 1] = 200
        panels.append(image[::-1])
        worst = usage.max()
        print(f"congestion map: {direction} usage mean {usage.mean() * 100:.1f}%, worst gcell {worst * 100:.0f}%, "
              f"{(usage > 0.8).mean() * 100:.1f}% of gcells over 80%")
    gap = numpy.full((8, panels[0].shape[1], 3), 255.0)
    write_png(args.out, numpy.concatenate([panels[0], gap, panels[1]]))
    print(f"congestion map: {args.out}, gcell {gcell / dbu:.2f} um, {columns} x {rows}")


if __name__ == "__main__":
    main()
