#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the masks that differ."""

import argparse
import re
import sys
import time

import klayout.db as kdb


def layer_names(properties):
    """Layer numbers by mask name (Metal1) and purpose names by (layer, datatype)."""
    masks = {}
    purposes = {}
    text = open(properties).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = (int(value) for value in source.split("/"))
        mask = name.split(".")[0]
        masks.setdefault(mask, layer)
        purposes[(layer, datatype)] = name
    return masks, purposes


def shapes_of(layout, top, index, store):
    return kdb.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for names")
    parser.add_argument("--allowed", nargs="+", required=True, help="masks that may differ, such as Metal1 Via1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masks, purposes = layer_names(arguments.layers)
    unknown = [mask for mask in arguments.allowed if mask not in masks]
    if unknown:
        sys.exit("compare_gds.py: no layer named %s in %s" % (", ".join(unknown), arguments.layers))
    allowed = {masks[mask] for mask in arguments.allowed}
    mask_of = {number: mask for mask, number in masks.items()}

    started = time.time()
    layouts = []
    for path in (arguments.release, arguments.eco):
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell(arguments.top) is None:
            sys.exit("compare_gds.py: %s has no cell %s" % (path, arguments.top))
        layouts.append(layout)
    release, eco = layouts

    # Both layouts in one deep store, so that equal cells are compared once.
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    lines = []
    changed = set()
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(shapes_of(layout, layout.cell(arguments.top), index, store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * release.dbu * release.dbu
        name = purposes.get((layer, datatype), "%d/%d" % (layer, datatype))
        state = "same"
        if not difference.is_empty():
            changed.add(layer)
            state = "DIFFERS" if layer in allowed else "DIFFERS, NOT ALLOWED"
        lines.append("%-22s %4d/%-3d %-22s %14.3f um2 of XOR" % (name, layer, datatype, state, area))

    mask_list = sorted(mask_of.get(layer, str(layer)) for layer in changed)
    forbidden = sorted(mask_of.get(layer, str(layer)) for layer in changed - allowed)
    with open(arguments.report, "w") as report:
        report.write("GDS LAYER COMPARISON %s against %s (%.0f s)\n" % (arguments.eco, arguments.release, time.time() - started))
        for line in lines:
            report.write(line + "\n")
        report.write("MASKS CHANGED %s\n" % (" ".join(mask_list) if mask_list else "none"))
        if forbidden:
            report.write("GDS LAYER COMPARISON FAIL: %s changed, only %s may\n" % (" ".join(forbidden), " ".join(arguments.allowed)))
        elif not mask_list:
            report.write("GDS LAYER COMPARISON FAIL: the two files are equal on every layer\n")
        else:
            report.write("GDS LAYER COMPARISON PASS\n")
    print(open(arguments.report).read(), end="")
    return 0 if not forbidden and mask_list else 1


if __name__ == "__main__":
    sys.exit(main())
