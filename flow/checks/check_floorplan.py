#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

SAMPLE_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SOFT_SRAM = "RM_IHPSG13_1P_512x16_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NOT_PLACED_AREA = re.compile(r"fill|decap|tap", re.IGNORECASE)

EDGE_OF_PORT = [
    ("smp_*", "west"),
    ("sym_*", "east"),
    ("llr_*", "east"),
    ("desc_*", "north"),
    ("est_*", "south"),
    ("*_clk", "south"),
    ("*_rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings.setdefault(match.group(1), match.group(2))
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"pins": {}, "class": ""}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / units for v in box.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units, int(step) / units))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[plain(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        name = plain(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "shape": shape.groups() if shape else None,
            "direction": direction.group(1) if direction else None,
            "net": plain(net.group(1)) if net else None,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = plain(statement.split()[1])
        nets[name] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    blockages = []
    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        if "SOFT" in match.group(1) or "PARTIAL" in match.group(1):
            continue
        blockages.append([int(v) / units for v in match.groups()[1:]])
    design["blockages"] = blockages
    return design


def base_height(settings, macro_area):
    """Die height H of the base revision from the utilization formula."""
    margin = float(settings["CORE_MARGIN"])
    keep = 1.0 - float(settings["STRIP_FRACTION"])
    placed = float(settings["CELL_AREA_UM2"]) + macro_area
    qa = 2.0 * keep
    qb = -2.0 * margin * (2.0 + keep)
    qc = 4.0 * margin * margin - placed / float(settings["TARGET_UTILIZATION"])
    return (-qb + math.sqrt(qb * qb - 4.0 * qa * qc)) / (2.0 * qa)


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, problems, figures=""):
        if problems:
            self.failed += 1
            self.lines.append("FAIL %s (%d)%s" % (name, len(problems), figures))
            self.lines.extend("  " + p for p in problems[:20])
        else:
            self.lines.append("PASS %s%s" % (name, figures))

    def note(self, text):
        self.lines.append("NOTE " + text)


def port_edge(name):
    for pattern, edge in EDGE_OF_PORT:
        if re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0]) or re.fullmatch(
                pattern.replace("*", ".*"), name):
            return edge
    return None


def trace_chain(design, lef, start_port, end_port):
    """Follow SCD to Q from a scan input to a scan output, through buffers."""
    components = design["components"]
    nets = design["nets"]
    net_of_pin = {}
    for net, members in nets.items():
        for member in members:
            net_of_pin[member] = net

    def loads(net):
        return [(c, p) for c, p in nets.get(net, []) if c != "PIN"
                and lef.get(components[c]["master"], {}).get("pins", {}).get(p) == "INPUT"]

    def reach(net):
        """Scan inputs and ports behind a net, through buffers, hold delay cells and inverter pairs."""
        found, ports, todo = [], [], [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            ports.extend((p, inverted) for c, p in nets.get(current, []) if c == "PIN")
            for c, p in loads(current):
                master = components[c]["master"]
                if p == "SCD":
                    found.append((c, inverted))
                elif p == "A" and ("_buf_" in master or "_dlygate" in master):
                    todo.append((net_of_pin.get((c, "X")), inverted))
                elif p == "A" and "_inv_" in master:
                    todo.append((net_of_pin.get((c, "Y")), 1 - inverted))
        return found, ports

    flops = []
    net = net_of_pin.get(("PIN", start_port))
    for _ in range(100000):
        if net is None:
            return flops, "scan path from %s is open after %d flops" % (start_port, len(flops))
        step, ports = reach(net)
        if (end_port, 0) in ports and not step:
            return flops, None
        if len(step) != 1 or step[0][1]:
            return flops, "scan path from %s meets %d scan inputs after %d flops" % (start_port, len(step), len(flops))
        flops.append(step[0][0])
        net = net_of_pin.get((step[0][0], "Q"))
    return flops, "scan path from %s does not end" % start_port


def clock_of(design, lef, flop):
    components = design["components"]
    nets = design["nets"]
    net_of_pin = {}
    for net, members in nets.items():
        for member in members:
            net_of_pin[member] = net
    net = net_of_pin.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for c, p in nets[net]:
            if c == "PIN":
                return p
        drivers = [(c, p) for c, p in nets[net]
                   if lef.get(components[c]["master"], {}).get("pins", {}).get(p) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0][0]
        pins = lef[components[inst]["master"]]["pins"]
        source = "CLK" if "CLK" in pins else "A"
        net = net_of_pin.get((inst, source))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--revision", required=True, choices=["base", "reduced"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--base-pins", help="pin order file of the base revision")
    parser.add_argument("--base-def", help="final DEF of the base revision, for the exact pin comparison")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lef = read_lef([os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram, SAMPLE_SRAM + ".lef"), os.path.join(sram, SOFT_SRAM + ".lef")])
    design = read_def(args.def_file)
    report = Report()
    legalized = not os.path.basename(args.def_file).startswith("3_3_place_gp")

    die_llx, die_lly, die_urx, die_ury = design["die"]
    die_width, die_height = die_urx - die_llx, die_ury - die_lly
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows)]
    row_height = min(r[1] for r in rows if r[1] > core[1]) - core[1]
    core[3] += row_height
    site_width = rows[0][3]
    strip_fraction = float(settings["STRIP_FRACTION"])

    macros = {n: c for n, c in design["components"].items() if lef.get(c["master"], {}).get("class") == "BLOCK"}
    macro_area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in macros.values())

    # OUTLINE
    problems = []
    height = base_height(settings, macro_area)
    base_die_height = die_width / 2.0
    if base_die_height < height - 1e-3 or base_die_height > height + 2 * float(settings["CORE_MARGIN"]) + 8 * row_height:
        problems.append("base die height %.3f um, the formula gives %.3f um" % (base_die_height, height))
    strip = strip_fraction * base_die_height
    if args.revision == "reduced":
        ceiling = base_die_height - strip
        if die_height > ceiling + 1e-3 or die_height < ceiling - row_height - 1e-3:
            problems.append("die height %.3f um, the edge must lie within one row south of %.3f um"
                            % (die_height, ceiling))
    elif abs(die_height - base_die_height) > 1e-3:
        problems.append("die height %.3f um, expected %.3f um" % (die_height, base_die_height))
    if args.revision == "base" and abs(die_width - 2.0 * die_height) > 1e-3:
        problems.append("die %.3f x %.3f um is not 2:1" % (die_width, die_height))
    for value, pitch, label in ((core[0] - die_llx, site_width, "west margin"), (core[1] - die_lly, row_height, "south margin")):
        if abs(value / pitch - round(value / pitch)) > 1e-6:
            problems.append("%s %.3f um is off the grid" % (label, value))
    report.check("outline", problems, ": die %.3f x %.3f um, core %.3f %.3f %.3f %.3f, H %.2f um, strip at least %.3f um"
                 % (die_width, die_height, core[0], core[1], core[2], core[3], height, strip))

    # UTILIZATION
    cell_area = 0.0
    for component in design["components"].values():
        master = lef.get(component["master"])
        if master and master["class"] != "BLOCK" and not NOT_PLACED_AREA.search(component["master"]):
            cell_area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["TARGET_UTILIZATION"])
    problems = []
    if utilization > target + 0.005:
        problems.append("utilization %.1f %% is over the target %.1f %%" % (100 * utilization, 100 * target))
    report.check("utilization", problems, ": %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
                 % (100 * utilization, cell_area, macro_area, core_area))

    # MACROS
    halo_side, halo_pin = (float(v) for v in settings["MACRO_PLACE_HALO"].split())
    west_strip = float(settings["WEST_STRIP_UM"])
    channel = float(settings["SRAM_CHANNEL_UM"])
    sample_width = lef[SAMPLE_SRAM]["size"][0]
    problems = []
    boxes = {}
    for index in range(4):
        for prefix, master, south in (("u_sbuf", SAMPLE_SRAM, (0, 1)), ("u_softbuf", SOFT_SRAM, (2, 3))):
            found = [n for n, c in macros.items() if n.startswith("%s%d." % (prefix, index)) and c["master"] == master]
            if len(found) != 1:
                problems.append("%s%d: %d instances of %s" % (prefix, index, len(found), master))
                continue
            name = found[0]
            component = macros[name]
            width, height_m = lef[master]["size"]
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height_m)
            boxes[name] = box
            want = "FS" if index in south else "N"
            if component["orient"] != want:
                problems.append("%s is %s, %s expected" % (name, component["orient"], want))
            if index in south and abs(box[1] - core[1]) > 1e-3:
                problems.append("%s is not flush with the south core edge" % name)
            if index not in south and not (0 <= core[3] - box[3] < row_height):
                problems.append("%s is not flush with the north core edge" % name)
            if abs((box[0] - core[0]) / site_width - round((box[0] - core[0]) / site_width)) > 1e-6:
                problems.append("%s is off the site grid" % name)
            if prefix == "u_sbuf" and not (west_strip <= box[0] and box[2] <= west_strip + 2 * sample_width + channel + 2 * site_width):
                problems.append("%s spans x %.2f to %.2f, outside its columns" % (name, box[0], box[2]))
            if prefix == "u_softbuf" and box[2] <= core[2] - lef[SOFT_SRAM]["size"][0] - channel - site_width - width:
                problems.append("%s is not at the east end" % name)
    report.check("macro placement", problems)

    # KEEP-OUTS
    problems = []
    for name, box in boxes.items():
        keep_out = (max(core[0], box[0] - halo_side), max(core[1], box[1] - halo_pin),
                    min(core[2], box[2] + halo_side), min(core[3], box[3] + halo_pin))
        covered = any(b[0] <= keep_out[0] + 1e-3 and b[1] <= keep_out[1] + 1e-3 and
                      b[2] >= keep_out[2] - 1e-3 and b[3] >= keep_out[3] - 1e-3 for b in design["blockages"])
        if not covered:
            problems.append("%s has no hard blockage over its halo" % name)
        if legalized:
            for cell_name, cell in design["components"].items():
                master = lef.get(cell["master"])
                if cell_name in macros or master is None or cell["x"] is None:
                    continue
                cell_box = (cell["x"], cell["y"], cell["x"] + master["size"][0], cell["y"] + master["size"][1])
                if cell_box[0] < keep_out[2] and keep_out[0] < cell_box[2] and cell_box[1] < keep_out[3] and keep_out[1] < cell_box[3]:
                    problems.append("%s lies in the keep-out of %s" % (cell_name, name))
    if not legalized:
        report.note("cells in keep-outs are judged on the legalized placement only")
    report.check("keep-outs", problems)

    # PINS
    problems = []
    band_from, band_to = (float(v) for v in settings["PORT_BAND_UM"].split())
    strip_floor = (1.0 - strip_fraction) * base_die_height
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            problems.append("%s is not placed" % name)
            continue
        edge = port_edge(name)
        sides = {"west": abs(pin["x"] - die_llx) < 1.0, "east": abs(pin["x"] - die_urx) < 1.0,
                 "south": abs(pin["y"] - die_lly) < 1.0, "north": abs(pin["y"] - die_ury) < 1.0}
        if edge is None or not sides[edge]:
            problems.append("%s at (%.2f %.2f) is not on the %s edge" % (name, pin["x"], pin["y"], edge))
        if edge in ("west", "east") and (pin["y"] >= strip_floor or not band_from <= pin["y"] <= band_to):
            problems.append("%s at y %.2f is outside the band or in the north strip" % (name, pin["y"]))
        if re.fullmatch(r"\w+_(clk|rst_n)", name) and pin["x"] > west_strip:
            problems.append("%s at x %.2f is not at the west end" % (name, pin["x"]))
        if pin["layer"] not in SIGNAL_LAYERS:
            problems.append("%s is on %s" % (name, pin["layer"]))
    written = {}
    for line in open(args.pins):
        if line.startswith("#") or not line.strip():
            continue
        edge, name, x, y, layer = line.split()
        written[plain(name)] = (edge, float(x), float(y))
        pin = design["pins"].get(plain(name))
        if pin is None or abs(pin["x"] - float(x)) > 1.0 or abs(pin["y"] - float(y)) > 1.0:
            problems.append("pin order file and layout disagree on %s" % name)
    if set(written) != set(design["pins"]):
        problems.append("pin order file lists %d ports, the layout has %d" % (len(written), len(design["pins"])))
    if args.base_pins:
        base = {}
        for line in open(args.base_pins):
            if not line.startswith("#") and line.strip():
                edge, name, x, y, layer = line.split()
                base[plain(name)] = (edge, float(x), float(y))
        for name, (edge, x, y) in base.items():
            if edge != "north" and written.get(name) != (edge, x, y):
                problems.append("%s moved from the base revision" % name)
        order = lambda pins: [n for n, v in sorted(pins.items(), key=lambda item: item[1][1]) if v[0] == "north"]
        if order(base) != order(written):
            problems.append("north pins are not in the base revision's order")
    # The pin order files round to a track, so the west, south and east pins
    # are also compared with the base layout itself, place, layer and shape.
    if args.base_def:
        base_design = read_def(args.base_def)
        base_top = base_design["die"][3]
        for name, pin in base_design["pins"].items():
            if pin["y"] is not None and abs(pin["y"] - base_top) < 1.0:
                continue
            now = design["pins"].get(name)
            fields = ("x", "y", "layer", "shape")
            if now is None or any(now[field] != pin[field] for field in fields):
                problems.append("%s differs from the base revision's layout" % name)
    report.check("pins", problems, ": %d ports" % len(design["pins"]))

    # SCAN CHAINS
    problems = []
    chains = []
    for line in open(args.chains):
        if not line.startswith("#") and line.strip():
            index, clock, length, first, last = line.split()
            chains.append((int(index), clock, int(length), plain(first), plain(last)))
    count = int(settings["SCAN_CHAINS"])
    if len(chains) != count:
        problems.append("%d chains, %d expected" % (len(chains), count))
    core_lengths = []
    for index, clock, length, first, last in chains:
        want = "chan_clk" if index == 0 else "core_clk"
        if clock != want:
            problems.append("chain %d runs on %s, %s expected" % (index, clock, want))
        flops, error = trace_chain(design, lef, "scan_in[%d]" % index, "scan_out[%d]" % index)
        if error:
            problems.append("chain %d: %s" % (index, error))
        if len(flops) != length:
            problems.append("chain %d: %d flops traced, %d listed" % (index, len(flops), length))
        clocks = {clock_of(design, lef, flop) for flop in flops}
        if clocks != {want}:
            problems.append("chain %d mixes or loses clocks: %s" % (index, sorted(str(c) for c in clocks)))
        if flops and re.search(r"stage1[^/.]*$", flops[-1]):
            problems.append("chain %d ends on synchronizer stage %s" % (index, flops[-1]))
        if index > 0:
            core_lengths.append(length)
    if core_lengths and max(core_lengths) - min(core_lengths) > 2:
        problems.append("core_clk chains are not balanced: %s" % core_lengths)
    report.check("scan chains", problems, ": lengths %s" % [c[2] for c in chains])

    # ROUTING LAYERS
    problems = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            problems.append("%s is %s" % (key, settings.get(key)))
    if [l for l in design["routed_layers"] if l not in SIGNAL_LAYERS]:
        problems.append("signal wires on %s" % sorted(design["routed_layers"] - set(SIGNAL_LAYERS)))
    report.check("routing layers", problems, ": %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))

    report.lines.append("FLOORPLAN CHECK %s" % ("FAIL" if report.failed else "PASS"))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
