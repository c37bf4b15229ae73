#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as kdb

# KIT LAYERS
OUTLINE = (189, 4)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
TRANS = (26, 0)

# FILL RULES
# Every distance is at least the kit's rule for the filler (AFil, MFil,
# TM1Fil), and pieces stand a little further apart than their rule_space.
# Passes give the pieces' width and height in um, from the largest down,
# with strips along the routing direction for the gaps between wires.
FILL_LAYERS = {
    "Activ": {
        "layer": 1,
        "passes": [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)],
        "fill_space": 0.5,
        "rule_space": 0.42,
        "keepout": [((1, 0), 0.42), ((1, 2), 0.42), ((14, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1),
                    ((31, 0), 1.0), ((32, 0), 1.0), ((46, 21), 1.5), (TRANS, 1.0)],
        "cells": 1.0,
        "edge": 1.5,
    },
    # 2 um strips fit between the Metal1 rails of a row of filler cells.
    "Metal1": {
        "layer": 8,
        "passes": [(4.5, 4.5), (4.5, 2.0), (2.0, 2.0), (1.2, 1.2)],
        "fill_space": 0.45,
        "rule_space": 0.42,
        "keepout": [((8, 0), 0.45), ((8, 2), 0.45), (TRANS, 1.0)],
        "macros": 1.0,
        "edge": 1.0,
    },
    "Metal2": {
        "layer": 10,
        "passes": [(4.5, 4.5), (1.2, 4.5), (4.5, 1.2), (1.2, 1.2)],
        "fill_space": 0.5,
        "rule_space": 0.42,
        "keepout": [((10, 0), 0.5), ((10, 2), 0.5), (TRANS, 1.0)],
        "macros": 1.0,
        "edge": 1.0,
    },
    "Metal3": {
        "layer": 30,
        "passes": [(4.5, 4.5), (4.5, 1.2), (1.2, 4.5), (1.2, 1.2)],
        "fill_space": 0.5,
        "rule_space": 0.42,
        "keepout": [((30, 0), 0.5), ((30, 2), 0.5), (TRANS, 1.0)],
        "macros": 1.0,
        "edge": 1.0,
    },
    "Metal4": {
        "layer": 50,
        "passes": [(4.5, 4.5), (1.2, 4.5), (4.5, 1.2), (1.2, 1.2)],
        "fill_space": 0.5,
        "rule_space": 0.42,
        "keepout": [((50, 0), 0.5), ((50, 2), 0.5), (TRANS, 1.0)],
        "macros": 1.0,
        "edge": 1.0,
    },
    # The SRAMs end at Metal4, so Metal5 and TopMetal1 fill run over them.
    # Metal5 is sparser, or it would come close to its global maximum there.
    "Metal5": {
        "layer": 67,
        "passes": [(3.0, 3.0), (3.0, 1.2), (1.2, 3.0), (1.2, 1.2)],
        "fill_space": 1.2,
        "rule_space": 0.42,
        "keepout": [((67, 0), 0.5), ((67, 2), 0.5), (TRANS, 1.0)],
        "edge": 1.0,
    },
    # Three 7.8 um columns fit between two supply straps.
    "TopMetal1": {
        "layer": 126,
        "passes": [(7.8, 7.8), (5.0, 5.0)],
        "fill_space": 3.1,
        "rule_space": 3.0,
        "keepout": [((126, 0), 3.0), ((126, 2), 3.0), (TRANS, 4.9)],
        "edge": 3.0,
    },
    "TopMetal2": {
        "layer": 134,
        "may_be_empty": True,
        "passes": [(7.8, 7.8), (5.0, 5.0)],
        "fill_space": 3.1,
        "rule_space": 3.0,
        "keepout": [((134, 0), 3.0), ((134, 2), 3.0), (TRANS, 4.9)],
        "edge": 3.0,
    },
}

# The chip's supply straps cross the block on TopMetal2, so that layer is
# filled only between their channels (--chip-straps), which the abstract
# leaves open and obstructs everywhere else.
DEFAULT_LAYERS = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# DENSITY LIMITS
# global (min, max) and 800 um window (min, max) of the kit's density deck;
# drawn, filler and Activ mask count, slits do not
DENSITY = {
    "Activ": ((0.35, 0.55), (0.25, 0.65), [(1, 0), (1, 22), (1, 20)]),
    "GatPoly": ((0.15, None), None, [(5, 0), (5, 22)]),
    "Metal1": ((0.35, 0.60), (0.25, 0.75), [(8, 0), (8, 22)]),
    "Metal2": ((0.35, 0.60), (0.25, 0.75), [(10, 0), (10, 22)]),
    "Metal3": ((0.35, 0.60), (0.25, 0.75), [(30, 0), (30, 22)]),
    "Metal4": ((0.35, 0.60), (0.25, 0.75), [(50, 0), (50, 22)]),
    "Metal5": ((0.35, 0.60), (0.25, 0.75), [(67, 0), (67, 22)]),
    "TopMetal1": ((0.25, 0.70), None, [(126, 0), (126, 22)]),
    "TopMetal2": ((0.25, 0.70), None, [(134, 0), (134, 22)]),
}
WINDOW_UM = 800.0
WINDOW_STEP_UM = 400.0


class FillError(Exception):
    pass


def um(value, dbu):
    return int(round(value / dbu))


def layer_index(layout, spec, required):
    index = layout.find_layer(spec[0], spec[1])
    if index is None and required:
        raise FillError("layer %d/%d is not in the GDS" % spec)
    return index


# SHAPES OF THE DESIGN
def shapes_of(layout, top, spec, skip_cells, near=None):
    index = layer_index(layout, spec, required=False)
    if index is None:
        return kdb.Region()
    shapes = top.begin_shapes_rec(index)
    if skip_cells:
        shapes.unselect_cells(skip_cells)
    if near is not None:
        shapes.region = near
        shapes.overlapping = True
    return kdb.Region(shapes)


def cell_outlines(layout, top):
    shapes = top.begin_shapes_rec(layer_index(layout, OUTLINE, required=True))
    shapes.min_depth = 1
    outlines = kdb.Region(shapes)
    if outlines.is_empty():
        raise FillError("no cell outlines (%d/%d) below %s" % (OUTLINE + (top.name,)))
    return outlines


def macro_cells(layout, top, prefix):
    found = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(prefix):
            found.setdefault(cell.cell_index(), []).append(instance.bbox())
    return found


# PIECES
def separate(region):
    # Every piece is taken on its own, so that neighbours never merge.
    region.merged_semantics = False
    return region


def clear_of(pieces, others, distance):
    grown = separate(separate(pieces.dup()).sized(distance))
    kept = separate(grown.not_interacting(others))
    return separate(kept.sized(-distance))


# Boxes grown by half the rule touch or overlap when closer than the rule.
def apart(pieces, rule):
    grown = separate(pieces.dup()).sized(rule // 2 + rule % 2)
    crowded = grown.merged().interacting(pieces, 2)
    return separate(pieces.not_interacting(crowded))


# FILL ONE LAYER
def fill_layer(layout, top, name, rules, die, macros, outlines, log):
    dbu = layout.dbu
    layer = rules["layer"]
    layer_index(layout, (layer, 0), required=not rules.get("may_be_empty", False))
    skip = list(macros) if "macros" in rules else []

    free = kdb.Region(die.enlarged(-um(rules["edge"], dbu), -um(rules["edge"], dbu)))
    if "macros" in rules:
        for boxes in macros.values():
            for box in boxes:
                free -= kdb.Region(box).sized(um(rules["macros"], dbu))
    if "cells" in rules:
        free -= outlines.sized(um(rules["cells"], dbu))
    for low, high in rules.get("channels", []):
        free -= kdb.Region(kdb.Box(die.left, um(low, dbu), die.right, um(high, dbu)))
    for datatype in (NOFILL_DATATYPE, SLIT_DATATYPE):
        free -= shapes_of(layout, top, (layer, datatype), skip)
    # Only shapes near the free area are read, which skips the inside of
    # the rows for Activ.
    for spec, distance in rules["keepout"]:
        near = free.sized(um(distance, dbu))
        free -= shapes_of(layout, top, spec, skip, near).sized(um(distance, dbu))

    # Pieces are placed in a scratch layout, from the largest down, each
    # pass fitting its grid to every free polygon on its own. Pieces of
    # neighbouring polygons can then come closer than the kit's spacing,
    # and those are dropped.
    scratch = kdb.Layout()
    scratch.dbu = dbu
    target = scratch.layer(layer, FILL_DATATYPE)
    space = um(rules["fill_space"], dbu)
    rule_space = um(rules["rule_space"], dbu)
    placed = separate(kdb.Region())
    for width, height in rules["passes"]:
        piece = scratch.create_cell("piece_%g_%g" % (width, height))
        pieces = scratch.create_cell("pieces_%g_%g" % (width, height))
        box = kdb.Box(0, 0, um(width, dbu), um(height, dbu))
        piece.shapes(target).insert(box)
        leftover = kdb.Region()
        unfilled = kdb.Region()
        pieces.fill_region(free, piece.cell_index(), box,
                           kdb.Vector(box.width() + space, 0), kdb.Vector(0, box.height() + space),
                           None, leftover, kdb.Vector(space, space), unfilled)
        free = leftover + unfilled
        added = separate(kdb.Region(pieces.begin_shapes_rec(target)))
        if not placed.is_empty():
            added = clear_of(added, placed, rule_space)
        placed += apart(added, rule_space)

    # Sorted, so that the same input always writes the same file.
    corners = sorted((box.left, box.bottom, box.right, box.top)
                     for box in (polygon.bbox() for polygon in placed.each()))
    if not corners:
        raise FillError("no %s fill fits in %s" % (name, top.name))
    shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
    for corner in corners:
        shapes.insert(kdb.Box(*corner))
    return len(corners)


# DENSITY
def window_origins(length):
    origins = []
    start = 0.0
    while start + WINDOW_UM <= length + 1e-6:
        origins.append(start)
        start += WINDOW_STEP_UM
    if not origins:
        return [0.0]
    if origins[-1] + WINDOW_UM < length - 1e-6:
        origins.append(length - WINDOW_UM)
    return origins


def densities(layout, top, die, names):
    dbu = layout.dbu
    result = {}
    for name in names:
        material = kdb.Region()
        for spec in DENSITY[name][2]:
            material += shapes_of(layout, top, spec, [])
        material.merge()
        total = material.area() / die.area()
        windows = []
        for x in window_origins(die.width() * dbu):
            for y in window_origins(die.height() * dbu):
                box = kdb.Box(um(x, dbu), um(y, dbu), um(x + WINDOW_UM, dbu), um(y + WINDOW_UM, dbu)) & die
                windows.append(material.area(box) / box.area())
        result[name] = (total, min(windows), max(windows))
    return result


def density_table(before, after):
    lines = ["layer        global before  after   window min before  after   window max before  after   limits"]
    for name, (total, low, high) in after.items():
        (total_min, total_max), window, _ = DENSITY[name]
        limits = "global %s" % "..".join("%d%%" % (100 * v) if v is not None else "" for v in (total_min, total_max))
        if window:
            limits += ", window %d%%..%d%%" % (100 * window[0], 100 * window[1])
        old = before.get(name, (float("nan"),) * 3)
        lines.append("%-12s %12.1f%% %6.1f%% %17.1f%% %6.1f%% %17.1f%% %6.1f%%   %s"
                     % (name, 100 * old[0], 100 * total, 100 * old[1], 100 * low, 100 * old[2], 100 * high, limits))
    return "\n".join(lines)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Adds metal and front-end fill to the top cell of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=DEFAULT_LAYERS)
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--report", help="density table before and after fill")
    parser.add_argument("--chip-straps", nargs=4, type=float, metavar=("OFFSET", "PITCH", "WIDTH", "CLEARANCE"),
                        help="chip TopMetal2 straps: first VDD centre above the south edge, pitch per net, "
                             "width and the fill's clearance, in um")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    start = time.time()
    for name in args.layers:
        if name not in FILL_LAYERS:
            raise FillError("no fill rules for layer %s" % name)

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise FillError("cannot read %s: %s" % (args.gds, error))
    top = layout.cell(args.top)
    if top is None:
        raise FillError("no cell %s in %s" % (args.top, args.gds))
    if not top.is_top():
        raise FillError("%s is not a top cell of %s" % (args.top, args.gds))
    die = top.bbox()
    for name in args.layers:
        index = layout.find_layer(FILL_LAYERS[name]["layer"], FILL_DATATYPE)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            raise FillError("%s already holds %s fill" % (args.gds, name))

    # STRAP CHANNELS
    # One channel for each chip strap, VDD and VSS alternating every half
    # pitch from the offset, as the abstract's TopMetal2 obstruction has them.
    if "TopMetal2" in args.layers:
        if args.chip_straps is None:
            raise FillError("TopMetal2 fill needs --chip-straps")
        offset, pitch, width, clearance = args.chip_straps
        half = width / 2.0 + clearance
        channels = []
        y = offset
        while y <= die.top * layout.dbu + 1e-6:
            channels.append((y - half, y + half))
            y += pitch / 2.0
        FILL_LAYERS["TopMetal2"]["channels"] = channels

    macros = macro_cells(layout, top, args.macro_prefix)
    if not macros:
        raise FillError("no macro named %s* in %s" % (args.macro_prefix, args.top))
    outlines = cell_outlines(layout, top)
    log("%s: die %.2f x %.2f um, %d macros, %d cell outlines"
        % (args.top, die.width() * layout.dbu, die.height() * layout.dbu,
           sum(len(boxes) for boxes in macros.values()), outlines.count()))

    before = densities(layout, top, die, DENSITY) if args.report else {}

    for name in args.layers:
        layer_start = time.time()
        count = fill_layer(layout, top, name, FILL_LAYERS[name], die, macros, outlines, log)
        log("%-9s %d fill shapes in %.0f s" % (name, count, time.time() - layer_start))

    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    log("wrote %s" % args.out)

    if args.report:
        after = densities(layout, top, die, DENSITY)
        table = density_table(before, after)
        with open(args.report, "w") as report:
            report.write(table + "\n")
        log(table)
    log("fill done in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    try:
        main()
    except FillError as error:
        print("metal_fill: %s" % error, file=sys.stderr)
        sys.exit(1)
