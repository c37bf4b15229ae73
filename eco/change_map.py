#!/usr/bin/env python3
"""Draw the region of a metal-only change: cells, the new nets and the tapped ones."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from cell_map import read_sizes  # noqa: E402

CELL = (215, 215, 215)
CELL_EDGE = (170, 170, 170)
SPARE = (230, 40, 40)
NEW_NET = (20, 70, 220)
TAPPED_NET = (240, 140, 0)


def read_def(path):
    units = None
    cells = []
    wires = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = None
    net = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "cells"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "cells":
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, float(x), float(y), orient))
            elif section == "nets":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    wires[net] = []
                # Wire segments: a layer and two or more points, * for a repeated
                # coordinate.
                segment = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", line)
                if net and segment:
                    points = []
                    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2)):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                    wires[net].append((segment.group(1), points))
    if units is None or not cells:
        sys.exit(f"change_map: {path} has no units or placed components")
    return units, cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--new", required=True, help="regular expression of the new nets")
    parser.add_argument("--tapped", nargs="*", default=[], help="names of the tapped nets")
    parser.add_argument("--spares", nargs="*", default=[], help="names of the spare cells used")
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, cells, wires = read_def(args.def_file)
    new = re.compile(args.new)
    drawn = {name: NEW_NET for name in wires if new.fullmatch(name)}
    if not drawn:
        sys.exit("change_map: no net matches %s" % args.new)
    for name in args.tapped:
        if name not in wires:
            sys.exit("change_map: no net %s" % name)
        drawn[name] = TAPPED_NET

    # REGION
    points = [point for name in drawn if new.fullmatch(name) for _, wire in wires[name] for point in wire]
    if not points:
        sys.exit("change_map: the new nets have no wires")
    margin = args.margin * units
    x0 = min(x for x, _ in points) - margin
    x1 = max(x for x, _ in points) + margin
    y0 = min(y for _, y in points) - margin
    y1 = max(y for _, y in points) + margin
    scale = args.width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def pixel_box(left, bottom, right, top):
        column0 = max(0, int((left - x0) * scale))
        column1 = min(args.width, int((right - x0) * scale) + 1)
        row0 = max(0, int((y1 - top) * scale))
        row1 = min(height, int((y1 - bottom) * scale) + 1)
        return row0, row1, column0, column1

    # CELLS
    spares = set(args.spares)
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        right = x + width * units
        top = y + tall * units
        if right < x0 or x > x1 or top < y0 or y > y1:
            continue
        row0, row1, column0, column1 = pixel_box(x, y, right, top)
        if name in spares:
            continue
        image[row0:row1, column0:column1] = CELL
        if name not in spares and row1 - row0 > 2 and column1 - column0 > 2:
            image[row0, column0:column1] = CELL_EDGE
            image[row1 - 1, column0:column1] = CELL_EDGE
            image[row0:row1, column0] = CELL_EDGE
            image[row0:row1, column1 - 1] = CELL_EDGE

    # SPARES USED
    # Drawn over the wires' ends and widened, so that they show at this scale.
    spare_boxes = []
    for name, master, x, y, orient in cells:
        if name in spares and master in sizes:
            width, tall = sizes[master]
            spare_boxes.append(pixel_box(x, y, x + width * units, y + tall * units))

    # WIRES
    half = max(1.0, 1.5 / scale)
    for name, colour in sorted(drawn.items(), key=lambda item: item[1] == NEW_NET):
        for _, wire in wires[name]:
            for (xa, ya), (xb, yb) in zip(wire, wire[1:] or wire):
                row0, row1, column0, column1 = pixel_box(min(xa, xb) - half, min(ya, yb) - half,
                                                         max(xa, xb) + half, max(ya, yb) + half)
                image[row0:row1, column0:column1] = colour

    for row0, row1, column0, column1 in spare_boxes:
        image[max(0, row0 - 4):row1 + 4, max(0, column0 - 4):column1 + 4] = SPARE

    header = b"P6 %d %d 255\n" % (args.width, height)
    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(header + image.tobytes())
        ppm.flush()
        subprocess.run(["convert", ppm.name, "-colors", "32", "PNG8:" + args.png], check=True)
    print("change_map: %d nets over %.0f x %.0f um" % (len(drawn), (x1 - x0) / units, (y1 - y0) / units))


if __name__ == "__main__":
    main()
