#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import sys

BIN_UM = 20.0
ORIENTS = ("N", "S", "FN", "FS")


class CannotRun(Exception):
    pass


# TECHNOLOGY LEF
def read_tech(path):
    layers = []
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"name": name, "kind": kind.group(1)}
        for line in re.findall(r"^\s*DCCURRENTDENSITY\b.*$", body, re.M):
            value = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;.*", line)
            if not value:
                raise CannotRun("%s: cannot read '%s'" % (path, line.strip()))
            layer["dc_ma"] = float(value.group(1))
        layers.append(layer)
    if not layers:
        raise CannotRun("%s has no routing or cut layers" % path)
    return layers, re.findall(r"^\s*ACCURRENTDENSITY\b", text, re.M)


def cut_between(layers):
    cuts = {}
    for index, layer in enumerate(layers):
        if layer["kind"] == "CUT" and 0 < index < len(layers) - 1:
            below, above = layers[index - 1], layers[index + 1]
            if below["kind"] == "ROUTING" and above["kind"] == "ROUTING":
                cuts[(below["name"], above["name"])] = layer["name"]
    return cuts


# CELL AND MACRO LEF
def read_macro_pins(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "shapes": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, layer = {"name": words[1], "supply": False}, None
            elif pin is not None and words[0] == "USE":
                pin["supply"] = words[1] in ("POWER", "GROUND")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and pin["supply"]:
                if len(words) != 5:
                    raise CannotRun("%s:%d: cannot read '%s'" % (path, number, line.strip()))
                macro["shapes"].append((pin["name"], layer, [float(value) for value in words[1:]]))
            elif pin is not None and words[0] == "POLYGON" and pin["supply"]:
                raise CannotRun("%s:%d: supply pin polygons are not read" % (path, number))
            elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CannotRun("macro %s has no SIZE" % name)
    return macros


def place_rect(rect, size, x, y, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


# ROUTED DEF
def via_shapes(name, text, units, kinds):
    # cut layer, cuts and metal rectangles about the origin
    words = dict((part.split()[0], part.split()[1:]) for part in text.split("+")[1:] if part.split())
    if "VIARULE" in words:
        unknown = set(words) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
        if unknown:
            raise CannotRun("via %s: cannot read %s" % (name, sorted(unknown)))
        cut_x, cut_y = (int(value) / units for value in words["CUTSIZE"])
        space_x, space_y = (int(value) / units for value in words["CUTSPACING"])
        bottom, cut, top = words["LAYERS"]
        rows, columns = (int(value) for value in words.get("ROWCOL", ["1", "1"]))
        enclosure = [int(value) / units for value in words["ENCLOSURE"]]
        origin = [int(value) / units for value in words.get("ORIGIN", ["0", "0"])]
        offset = [int(value) / units for value in words.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
        metals = {}
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
            metals[layer] = (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                             centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)
        return cut, rows * columns, metals
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not rects or text.count("+") != len(rects):
        raise CannotRun("via %s: cannot read '%s'" % (name, text.strip()[:80]))
    cuts = [layer for layer, *_ in rects if kinds.get(layer) == "CUT"]
    if not cuts or len(set(cuts)) != 1:
        raise CannotRun("via %s has no single cut layer" % name)
    metals = {}
    for layer, *values in rects:
        box = [int(value) / units for value in values]
        if layer != cuts[0]:
            old = metals.get(layer, box)
            metals[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return cuts[0], len(cuts), metals


def read_def(path, tech_layers, macros):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CannotRun("%s has no units" % path)
    units = float(units.group(1))
    kinds = {layer["name"]: layer["kind"] for layer in tech_layers}

    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        if not statement.strip():
            continue
        head = re.match(r"\s*- (\S+)(.*)$", statement, re.S)
        if not head:
            raise CannotRun("%s: cannot read via '%s'" % (path, statement.strip()[:80]))
        vias[head.group(1)] = via_shapes(head.group(1), head.group(2), units, kinds)

    # SUPPLY NETS OF THE CELL PINS
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CannotRun("%s has no special nets" % path)
    pin_nets = {}
    for net, head in re.findall(r"^\s*- (\S+)((?: \( \S+ \S+ \))*)", section.group(1), re.M):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pin_nets[(instance, pin)] = net

    # SUPPLY PINS OF CELLS AND MACROS
    wires = []
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            components.group(1) if components else "", re.M):
        if master not in macros:
            raise CannotRun("no LEF given for %s, the master of %s" % (master, name))
        if orient not in ORIENTS:
            raise CannotRun("%s is placed %s, which is not read" % (name, orient))
        for pin, layer, rect in macros[master]["shapes"]:
            net = pin_nets.get((name, pin), pin_nets.get(("*", pin)))
            if net:
                wires.append((net, layer, place_rect(rect, macros[master]["size"], int(x) / units, int(y) / units, orient)))

    # SUPPLY WIRES AND VIAS
    placed_vias = []
    net = None
    path_item = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? ((?:\( (?:-?\d+|\*) (?:-?\d+|\*) \) ?)+)([A-Za-z_]\S*)?\s*;?")
    for number, line in enumerate(section.group(1).splitlines(), 1):
        text_line = line.strip()
        if text_line.startswith("- "):
            net = text_line.split()[1]
            continue
        if not text_line or text_line.startswith("+ USE") or text_line == ";":
            continue
        match = path_item.fullmatch(text_line)
        if not match:
            raise CannotRun("%s: special net line %d: cannot read '%s'" % (path, number, text_line))
        layer, width, points, via = match.groups()
        width = int(width) / units
        coordinates = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", points):
            last = coordinates[-1] if coordinates else (None, None)
            coordinates.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        if via:
            if via not in vias or len(coordinates) != 1:
                raise CannotRun("%s: special net line %d: unknown via '%s'" % (path, number, via))
            cut, cuts, metals = vias[via]
            x, y = coordinates[0]
            placed = [(rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y) for rect in metals.values()]
            placed_vias.append((net, cut, cuts, x, y, (min(r[0] for r in placed), min(r[1] for r in placed),
                                                     max(r[2] for r in placed), max(r[3] for r in placed))))
            continue
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            if x0 != x1 and y0 != y1:
                raise CannotRun("%s: special net line %d: diagonal wire" % (path, number))
            wires.append((net, layer, (min(x0, x1) - (width / 2.0 if x0 == x1 else 0), min(y0, y1) - (width / 2.0 if y0 == y1 else 0),
                                  max(x0, x1) + (width / 2.0 if x0 == x1 else 0), max(y0, y1) + (width / 2.0 if y0 == y1 else 0))))
    return wires, placed_vias


# SPATIAL INDEX
def bins_of(rect):
    for i in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
        for j in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
            yield i, j


def inside(x, y, rect, slack=0.0015):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def overlap(one, other, slack=0.0015):
    return (one[0] <= other[2] + slack and other[0] <= one[2] + slack
            and one[1] <= other[3] + slack and other[1] <= one[3] + slack)


def across(rect, along_x):
    return rect[3] - rect[1] if along_x else rect[2] - rect[0]


def wire_width(shapes, x0, y0, x1, y1):
    # Width across the segment's main direction. A segment that leaves one
    # rectangle (a rail into a cell's pin stub) takes the narrower end.
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    both = [across(rect, along_x) for rect in shapes if inside(x0, y0, rect) and inside(x1, y1, rect)]
    if both:
        return max(both)
    ends = [[across(rect, along_x) for rect in shapes if inside(x, y, rect)] for x, y in ((x0, y0), (x1, y1))]
    if not all(ends):
        return None
    return min(max(end) for end in ends)


# CHECK
def judge(options):
    tech_layers, ac_lines = read_tech(options.tech_lef)
    limits = {layer["name"]: layer for layer in tech_layers}
    cuts_of = cut_between(tech_layers)
    macros = read_macro_pins(options.cell_lef)
    wires, vias = read_def(options.def_file, tech_layers, macros)
    wire_index = {}
    for net, layer, rect in wires:
        for cell in bins_of(rect):
            wire_index.setdefault((net, layer, cell), []).append(rect)
    via_index = {}
    for via in vias:
        for cell in bins_of(via[5]):
            via_index.setdefault((via[0], via[1], cell), []).append(via)

    rows = []
    verdict = True
    for net in options.nets:
        path = os.path.join(options.ir, "%s.current.csv" % net)
        if not os.path.isfile(path):
            raise CannotRun("%s is missing" % path)
        worst = {}
        counts = {}
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise CannotRun("%s has no header of seven columns" % path)
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    x0, y0, x1, y1, amperes = (float(value) for value in (x0, y0, x1, y1, amperes))
                except ValueError:
                    raise CannotRun("%s:%d: cannot read %s" % (path, number, row))
                if layer0 == layer1:
                    layer = layer0
                    if layer not in limits or limits[layer]["kind"] != "ROUTING":
                        raise CannotRun("%s:%d: %s is no routing layer of the technology LEF" % (path, number, layer))
                    shapes = set()
                    for x, y in ((x0, y0), (x1, y1)):
                        shapes.update(wire_index.get((net, layer, (int(x // BIN_UM), int(y // BIN_UM))), []))
                    size, unit = wire_width(shapes, x0, y0, x1, y1), "um"
                    if not size:
                        raise CannotRun("%s:%d: no %s shape of %s holds the segment (%g %g) to (%g %g)"
                                        % (path, number, layer, net, x0, y0, x1, y1))
                else:
                    layer = cuts_of.get((layer0, layer1)) or cuts_of.get((layer1, layer0))
                    if layer is None:
                        raise CannotRun("%s:%d: no cut layer joins %s and %s" % (path, number, layer0, layer1))
                    # The solver joins a via to the nearest nodes, which can lie
                    # outside its metal, so the via nearest the segment is taken.
                    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    found = [via for cell in bins_of(span) for via in via_index.get((net, layer, cell), [])
                             if overlap(span, via[5])]
                    if not found:
                        raise CannotRun("%s:%d: no %s via of %s lies at (%g %g) to (%g %g)"
                                        % (path, number, layer, net, x0, y0, x1, y1))
                    middle = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
                    size = min(found, key=lambda via: math.dist(middle, via[3:5]))[2]
                    unit = "cuts"
                if "dc_ma" not in limits[layer]:
                    raise CannotRun("the technology LEF gives %s no DCCURRENTDENSITY" % layer)
                current = abs(amperes) * 1e3
                limit = limits[layer]["dc_ma"] * size
                ratio = current / limit
                counts[layer] = counts.get(layer, 0) + 1
                if layer not in worst or ratio > worst[layer][2]:
                    worst[layer] = (current, limit, ratio, "%g %s" % (size, unit), (x0, y0, x1, y1))
        if not counts:
            raise CannotRun("%s lists no segment" % path)
        for layer in [entry["name"] for entry in tech_layers if entry["name"] in worst]:
            current, limit, ratio, size, place = worst[layer]
            verdict = verdict and ratio <= 1.0
            rows.append("%-4s %-10s %8d %10.4f %9.3f %-9s %6.3f  %s (%.3f %.3f) to (%.3f %.3f)"
                        % (net, layer, counts[layer], current, limit, size, ratio,
                           "OVER" if ratio > 1.0 else "ok", *place))
    return rows, verdict, ac_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--ir", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()
    print("CURRENT DENSITY of %s on %s" % (options.ir, options.def_file))
    try:
        rows, verdict, ac_lines = judge(options)
    except (CannotRun, OSError) as error:
        print("error: %s" % error)
        print("CURRENT DENSITY CHECK FAIL")
        sys.exit(1)
    print("net  layer      segments worst (mA) limit (mA) size    ratio      worst segment (um)")
    print("\n".join(rows))

    # CLOCK TRUNK
    # The trunk's current is switching current, which only AC limits can
    # judge. A LEF that gains them must get a trunk check before this passes.
    if ac_lines:
        print("trunk: the technology LEF states ACCURRENTDENSITY, and no trunk check judges it")
        verdict = False
    else:
        print("trunk: not checked, because the technology LEF states no ACCURRENTDENSITY for any layer")
    print("CURRENT DENSITY CHECK %s" % ("PASS" if verdict else "FAIL"))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
