#!/usr/bin/env python3
"""Draw the placed cells of a DEF by kind: SRAMs, logic, decap and spares."""
import argparse
import re
import subprocess
import sys
import tempfile

import numpy

COLOURS = {
    "empty": (255, 255, 255),
    "logic": (200, 200, 200),
    "macro": (90, 90, 90),
    "decap": (60, 110, 220),
    "spare": (220, 30, 30),
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("cell_map: no MACRO sizes in the LEF files")
    return sizes


def read_components(def_file):
    units = None
    die = None
    cells = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, float(x), float(y), orient))
    if units is None or die is None or not cells:
        sys.exit(f"cell_map: {def_file} has no units, die area or placed components")
    return units, die, cells


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if "decap" in master:
        return "decap"
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if "fill" in master:
        return None
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, cells = read_components(args.def_file)
    scale = args.width / ((die[2] - die[0]) / units)
    height = int(round((die[3] - die[1]) / units * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["empty"]

    # Spares go last and get a mark of their own, since a cell is
    # smaller than a pixel at this scale.
    order = {"macro": 0, "logic": 1, "decap": 2, "spare": 3}
    spares = []
    for name, master, x, y, orient in sorted(cells, key=lambda cell: order.get(kind_of(cell[0], cell[1]), 9)):
        kind = kind_of(name, master)
        if kind is None:
            continue
        if master not in sizes:
            sys.exit(f"cell_map: no size for {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0 = int((x - die[0]) / units * scale)
        y0 = int((y - die[1]) / units * scale)
        x1 = max(x0 + 1, int(((x - die[0]) / units + width) * scale))
        y1 = max(y0 + 1, int(((y - die[1]) / units + tall) * scale))
        image[height - y1:height - y0, x0:x1] = COLOURS[kind]
        if kind == "spare":
            spares.append((x0, height - y0))
    for x, y in spares:
        image[max(0, y - 6):y + 6, max(0, x - 1):x + 2] = COLOURS["spare"]
        image[max(0, y - 1):y + 2, max(0, x - 6):x + 6] = COLOURS["spare"]

    header = f"P6 {args.width} {height} 255\n".encode()
    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(header + image.tobytes())
        ppm.flush()
        subprocess.run(["convert", ppm.name, "-colors", "16", "PNG8:" + args.png], check=True)
    print(f"cell_map: {len(cells)} cells, {len(spares)} spare cells drawn into {args.png}")


if __name__ == "__main__":
    main()
