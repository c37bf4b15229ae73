#!/usr/bin/env python3
"""Judge the routed trial top of the block from its DEF, the abstract and the router's reports."""

import argparse
import re
import sys

ORIENTATIONS = ("N",)


class CheckError(Exception):
    pass


# GEOMETRY
def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def has_area(box):
    return box[0] < box[2] and box[1] < box[3]


def contains_point(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# LEF
def read_tech(path, units):
    """Layer order, routing layers with their default widths, and the metal shapes of every fixed via."""
    try:
        text = re.sub(r"#.*", "", open(path).read())
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    layers, widths, vias = [], {}, {}
    for layer in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layers.append(layer.group(1))
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", layer.group(2), re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", layer.group(2), re.M)
        if kind and kind.group(1) == "ROUTING":
            if not width:
                raise CheckError("routing layer %s has no WIDTH in %s" % (layer.group(1), path))
            widths[layer.group(1)] = round(float(width.group(1)) * units)
    for via in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        shapes, current = {}, None
        for words in (statement.split() for statement in via.group(2).split(";")):
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(current, []).append(tuple(round(float(value) * units) for value in words[1:5]))
        vias[via.group(1)] = shapes
    if not widths or not vias:
        raise CheckError("%s has no routing layers or no vias" % path)
    return layers, widths, vias


def read_abstract(path, units):
    """Pins (use and layer boxes) and obstructions of the block."""
    try:
        text = re.sub(r"#.*", "", open(path).read())
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise CheckError("%s holds no MACRO" % path)
    body = macro.group(2)

    def shapes(section):
        result, layer = [], None
        for found in re.finditer(r"\bLAYER\s+(\S+)|\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                 section):
            if found.group(1):
                layer = found.group(1)
            elif layer is None:
                raise CheckError("a RECT in %s has no layer" % path)
            else:
                result.append((layer, tuple(round(float(value) * units) for value in found.groups()[1:])))
        return result

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin.group(2))}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not pins or not obstruction:
        raise CheckError("%s has no pins or no obstructions" % path)
    return pins, shapes(obstruction.group(1))


# DEF
def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise CheckError("%s has no UNITS" % path)
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\s*$" % (name, name), text, re.S | re.M)
        if not found and name != "VIAS":
            raise CheckError("%s has no %s section" % (path, name))
        sections[name] = found.group(1) if found else ""
    return int(units.group(1)), sections


def records(section):
    """The statements of a DEF section, each as a list of words."""
    text = section.replace("\\[", "[").replace("\\]", "]")
    return [statement.split() for statement in re.split(r";\s*(?=-|\Z)", text) if statement.strip()]


def read_def_vias(section, layers):
    """Metal shapes of the vias that the DEF defines, from their rule parameters."""
    vias = {}
    for words in records(section):
        if words[:1] != ["-"]:
            raise CheckError("unparsed via definition: %s" % " ".join(words[:6]))
        name, fields = words[1], {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                fields[key] = values
            else:
                raise CheckError("unparsed via definition %s" % name)
        if "LAYERS" not in fields or "CUTSIZE" not in fields:
            raise CheckError("via %s has no rule parameters" % name)
        bottom, _, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields.get("CUTSPACING", ["0", "0"]))
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields.get("ENCLOSURE", ["0"] * 4))
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        vias[name] = {
            bottom: [(-array_x // 2 - bottom_x, -array_y // 2 - bottom_y, array_x // 2 + bottom_x, array_y // 2 + bottom_y)],
            top: [(-array_x // 2 - top_x, -array_y // 2 - top_y, array_x // 2 + top_x, array_y // 2 + top_y)],
        }
        if bottom not in layers or top not in layers:
            raise CheckError("via %s joins unknown layers" % name)
    return vias


def read_components(section):
    components = {}
    for words in records(section):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not match:
            raise CheckError("unparsed component: %s" % " ".join(words[:8]))
        name, master, x, y, orientation = match.groups()
        if orientation not in ORIENTATIONS:
            raise CheckError("component %s is in orientation %s, which the check does not follow" % (name, orientation))
        components[name] = (master, int(x), int(y))
    return components


def read_pins(section):
    pins = {}
    for words in records(section):
        text = " ".join(words)
        name = re.match(r"- (\S+) \+ NET (\S+)", text)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not name:
            raise CheckError("unparsed pin: %s" % text[:80])
        if not place:
            pins[name.group(1)] = {"net": name.group(2), "shapes": []}
            continue
        if place.group(3) not in ORIENTATIONS:
            raise CheckError("pin %s is in orientation %s" % (name.group(1), place.group(3)))
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
                  for layer, x0, y0, x1, y1 in re.findall(
                      r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        pins[name.group(1)] = {"net": name.group(2), "shapes": shapes}
    return pins


def read_wiring(section, layers, widths, vias, via_layers, special):
    """Nets with their connections, metal shapes and vias (name, x, y)."""
    nets = {}
    for words in records(section):
        if words[:1] != ["-"] or len(words) < 2:
            raise CheckError("unparsed net: %s" % " ".join(words[:6]))
        name = words[1]
        net = {"connections": [], "shapes": [], "wires": [], "links": [], "vias": [], "routed": False}
        nets[name] = net
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            net["connections"].append(tuple(words[index + 1:close]))
            index = close + 1
        layer, width, last = None, None, None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                layer, last = None, None
            elif word == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "SHAPE", "MASK", "NONDEFAULTRULE"):
                index += 3
            elif word == "NEW":
                index += 1
                layer, last = None, None
            elif layer is None:
                if word not in layers:
                    raise CheckError("net %s: unknown layer %s" % (name, word))
                layer = word
                index += 1
                width = widths.get(layer)
                if special:
                    width = int(words[index])
                    index += 1
                if width is None:
                    raise CheckError("layer %s has no width" % layer)
                net["routed"] = True
            elif word == "(":
                # Regular wires run half their width past each point unless
                # the point gives its own extension. Special wires end there.
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                half = width // 2
                extension = int(values[2]) if len(values) == 3 else (0 if special else half)
                if last is not None:
                    (x0, y0, start_extension), (x1, y1, end_extension) = sorted([last, (x, y, extension)])
                    if x0 == x1:
                        net["wires"].append((layer, (x0 - half, y0 - start_extension, x1 + half, y1 + end_extension)))
                    elif y0 == y1:
                        net["wires"].append((layer, (x0 - start_extension, y0 - half, x1 + end_extension, y1 + half)))
                    else:
                        raise CheckError("net %s has a diagonal wire" % name)
                    net["shapes"].append(net["wires"][-1])
                last = (x, y, extension)
                index = close + 1
            elif word == "RECT":
                x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
                net["wires"].append((layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
                net["shapes"].append(net["wires"][-1])
                index += 7
            elif word == "VIRTUAL":
                close = words.index(")", index)
                last = (int(words[index + 2]), int(words[index + 3]), 0)
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word in vias:
                if last is None:
                    raise CheckError("net %s has a via with no place" % name)
                net["vias"].append((word, last[0], last[1]))
                first = len(net["shapes"])
                for via_layer, boxes in vias[word].items():
                    for box in boxes:
                        net["shapes"].append((via_layer, (last[0] + box[0], last[1] + box[1],
                                                          last[0] + box[2], last[1] + box[3])))
                net["links"].extend((first, item) for item in range(first + 1, len(net["shapes"])))
                # The wire goes on from the via on its other metal.
                metals = via_layers[word]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                    if not special:
                        width = widths[layer]
                index += 1
            else:
                raise CheckError("net %s: unparsed word %s" % (name, word))
    return nets


# CONNECTIVITY
def components_of(shapes, links):
    """Groups of touching shapes on one layer, joined also through the cuts of each via."""
    parent = list(range(len(shapes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if shapes[first][0] == shapes[second][0] and overlaps(shapes[first][1], shapes[second][1]):
                parent[find(first)] = find(second)
    for first, second in links:
        parent[find(first)] = find(second)
    return [find(item) for item in range(len(shapes))]


def check_net(net, port_shapes, pin_shapes):
    """Faults of one signal net: unrouted, open between port and pin."""
    if not net["routed"]:
        return ["unrouted"]
    shapes = list(net["shapes"])
    terminals = {}
    for label, terminal_shapes in (("port", port_shapes), ("pin", pin_shapes)):
        if not terminal_shapes:
            return ["no %s shape" % label]
        terminals[label] = range(len(shapes), len(shapes) + len(terminal_shapes))
        shapes.extend(terminal_shapes)
    groups = components_of(shapes, net["links"])
    port_groups = {groups[item] for item in terminals["port"]}
    pin_groups = {groups[item] for item in terminals["pin"]}
    faults = []
    if not port_groups & pin_groups:
        faults.append("open between the port and the block pin")
    dangling = {groups[item] for item in range(len(net["shapes"]))} - port_groups - pin_groups
    if dangling:
        faults.append("%d piece(s) of wire joined to neither end" % len(dangling))
    return faults


def intrusions(net, pin_shapes, obstructions):
    """Pieces of the net's metal over the block's obstructions outside its own pin."""
    found = []
    for layer, box in net["shapes"]:
        for obstruction_layer, obstruction in obstructions:
            if layer != obstruction_layer or not overlaps(box, obstruction):
                continue
            part = intersection(box, obstruction)
            if not has_area(part):
                continue
            if not any(layer == pin_layer and inside(part, pin) for pin_layer, pin in pin_shapes):
                found.append((layer, part))
    return found


# SUPPLY
def supply_crossings(supply, straps, via_layers):
    """Crossings of a supply's top straps over the block's straps and the vias there."""
    top_straps = [box for layer, box in supply["wires"] if layer == "TopMetal2"]
    joins = [(x, y) for via, x, y in supply["vias"] if via_layers.get(via) == ("TopMetal1", "TopMetal2")]
    rows = []
    for strap in straps:
        crossings = [top for top in top_straps if has_area(intersection(top, strap))]
        joined = [top for top in crossings
                  if any(contains_point(intersection(top, strap), x, y) for x, y in joins)]
        rows.append((strap, len(crossings), len(joined)))
    return rows, len(top_straps), len(joins)


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top")
    parser.add_argument("--route", required=True, help="summary written by the trial top flow")
    parser.add_argument("--drc", required=True, help="violations left by the detailed router")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--instance", default="u_tsync")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, failures = [], []

    def say(text):
        lines.append(text)

    def fail(text):
        failures.append(text)
        lines.append("FAIL " + text)

    try:
        # FLOW SUMMARY
        try:
            summary = open(arguments.route).read()
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (arguments.route, error.strerror))
        figures = {}
        for key, label, pattern in (("die", "die", r"^die ([\d.]+) ([\d.]+) margin ([\d.]+)$"),
                                    ("ports", "ports", r"^ports (\d+) (.*)$"),
                                    ("wiring", "wiring faults", r"^wiring faults (\d+)$"),
                                    ("antennas", "antenna violations", r"^antenna violations (\d+)$"),
                                    ("finished", "finished in", r"^finished in ([\d.]+) s$")):
            found = re.search(pattern, summary, re.M)
            if not found:
                raise CheckError("%s has no '%s' line" % (arguments.route, label))
            figures[key] = found.groups()
        off_outline = re.findall(r"^pin off the outline (\S+) (\w+) ([\d.]+)$", summary, re.M)

        try:
            drc_text = open(arguments.drc).read()
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (arguments.drc, error.strerror))
        violations = re.findall(r"^violation type: (.*)$", drc_text, re.M)
        if drc_text.strip() and not violations:
            raise CheckError("%s has text but no violation entries" % arguments.drc)

        # INPUTS
        units, sections = def_sections(arguments.def_file)
        layers, widths, tech_vias = read_tech(arguments.tech_lef, units)
        vias = dict(tech_vias)
        vias.update(read_def_vias(sections["VIAS"], layers))
        via_layers = {}
        for name, shapes in vias.items():
            metals = sorted((layer for layer in shapes if layer in widths), key=layers.index)
            via_layers[name] = tuple(metals)
        block_pins, obstructions = read_abstract(arguments.lef, units)
        components = read_components(sections["COMPONENTS"])
        if arguments.instance not in components:
            raise CheckError("the top has no instance %s" % arguments.instance)
        _, origin_x, origin_y = components[arguments.instance]

        def placed(box):
            return (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)

        obstructions = [(layer, placed(box)) for layer, box in obstructions]
        ports = read_pins(sections["PINS"])
        nets = read_wiring(sections["NETS"], layers, widths, vias, via_layers, special=False)
        supplies = read_wiring(sections["SPECIALNETS"], layers, widths, vias, via_layers, special=True)

        # SIGNAL PINS
        signal_pins = sorted(name for name, pin in block_pins.items() if pin["use"] not in ("POWER", "GROUND"))
        say("TRIAL TOP tsync, %s revision" % arguments.revision)
        say("abstract %s" % arguments.lef)
        say("die %s x %s um, block placed at (%.2f, %.2f) um, margin %s um" % (
            figures["die"][0], figures["die"][1], origin_x / units, origin_y / units, figures["die"][2]))
        say("ports %s (%s)" % (figures["ports"][0], figures["ports"][1]))

        by_pin = {}
        for name, net in nets.items():
            for connection in net["connections"]:
                if len(connection) == 2 and connection[0] == arguments.instance:
                    by_pin[connection[1]] = name
        reached, opens, unrouted, crossing = 0, 0, 0, 0
        for pin in signal_pins:
            if pin not in by_pin:
                fail("%s: no net joins the block pin" % pin)
                opens += 1
                continue
            net_name = by_pin[pin]
            net = nets[net_name]
            port_names = [connection[1] for connection in net["connections"]
                          if len(connection) == 2 and connection[0] == "PIN"]
            if len(port_names) != 1 or port_names[0] not in ports:
                if len(port_names) == 1:
                    fail("%s: the top has no port %s" % (pin, port_names[0]))
                else:
                    fail("%s: the net joins %d top ports where one was expected" % (pin, len(port_names)))
                opens += 1
                continue
            port_shapes = ports[port_names[0]]["shapes"]
            pin_shapes = [(layer, placed(box)) for layer, box in block_pins[pin]["shapes"]]
            faults = check_net(net, port_shapes, pin_shapes)
            for layer, part in intrusions(net, pin_shapes, obstructions):
                faults.append("metal over the obstruction on %s at (%.2f, %.2f) to (%.2f, %.2f) um"
                              % ((layer,) + tuple(value / units for value in part)))
                crossing += 1
            if "unrouted" in faults:
                unrouted += 1
            elif any(fault.startswith("open") for fault in faults):
                opens += 1
            elif not faults:
                reached += 1
            for fault in faults:
                fail("%s: %s" % (pin, fault))
        extra = sorted(set(nets) - set(by_pin.values()))
        for name in extra:
            fail("%s: signal net of the top that joins no block pin" % name)
        say("signal pins %d, nets %d, pins reached %d, open %d, unrouted %d, pieces over the obstruction %d"
            % (len(signal_pins), len(nets), reached, opens, unrouted, crossing))
        for name, edge, distance in off_outline:
            fail("%s: the abstract's pin lies %s um inside the %s edge" % (name, distance, edge))
        if int(figures["ports"][0]) != len(signal_pins):
            fail("%s ports for %d signal pins" % (figures["ports"][0], len(signal_pins)))

        # ROUTER
        say("router violations %d, wiring faults %s" % (len(violations), figures["wiring"][0]))
        if violations:
            kinds = {}
            for kind in violations:
                kinds[kind] = kinds.get(kind, 0) + 1
            fail("%d violations after detailed routing: %s" % (
                len(violations), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
        if int(figures["wiring"][0]):
            fail("%s wiring faults" % figures["wiring"][0])
        say("antenna violations %s, not judged here" % figures["antennas"][0])

        # SUPPLY STRAPS
        for supply in ("VDD", "VSS"):
            straps = [placed(box) for layer, box in block_pins.get(supply, {"shapes": []})["shapes"]
                      if layer == "TopMetal1"]
            if not straps:
                fail("%s: the abstract has no TopMetal1 straps" % supply)
                continue
            if supply not in supplies:
                fail("%s: the top has no such supply net" % supply)
                continue
            rows, top_count, via_count = supply_crossings(supplies[supply], straps, via_layers)
            crossings = sum(row[1] for row in rows)
            joined = sum(row[2] for row in rows)
            unjoined = [row for row in rows if row[2] == 0]
            say("%s: %d TopMetal1 straps, %d TopMetal2 straps, %d crossings, %d joined by a via, "
                "%d TopMetal2 to TopMetal1 vias, %d straps without a via"
                % (supply, len(straps), top_count, crossings, joined, via_count, len(unjoined)))
            for strap, _, _ in unjoined:
                fail("%s: the TopMetal1 strap at x = %.2f um has no via" % (supply, strap[0] / units))
            if joined < crossings:
                fail("%s: %d crossings have no via" % (supply, crossings - joined))
            other = "VSS" if supply == "VDD" else "VDD"
            other_straps = [placed(box) for layer, box in block_pins.get(other, {"shapes": []})["shapes"]
                            if layer == "TopMetal1"]
            wrong = [(x, y) for via, x, y in supplies[supply]["vias"]
                     if any(contains_point(strap, x, y) for strap in other_straps)
                     and via_layers.get(via) == ("TopMetal1", "TopMetal2")]
            if wrong:
                fail("%s: %d vias land on %s straps" % (supply, len(wrong), other))
        say("flow run time %s s" % figures["finished"][0])
    except CheckError as error:
        fail("the check could not run: %s" % error)
    except (ValueError, IndexError, KeyError) as error:
        fail("the check could not run: unparsed input (%s)" % error)

    lines.append("TRIAL TOP %s" % ("FAIL" if failures else "PASS"))
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
