import argparse
import math
import re
import sys

import odb

BIN_UM = 20.0


class CannotRun(Exception):
    pass


def distance(one, other):
    dx = max(0, other[0] - one[2], one[0] - other[2])
    dy = max(0, other[1] - one[3], one[1] - other[3])
    return math.hypot(dx, dy)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bins_of(box, dbu):
    step = BIN_UM * dbu
    for i in range(int(box[0] // step), int(box[2] // step) + 1):
        for j in range(int(box[1] // step), int(box[3] // step) + 1):
            yield i, j


# SHAPES
def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]


def wire_shapes(net):
    # (layer, box, is_wire, tapered) of a routed net, without its patches
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        tapered = path.rule is None
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                shapes.extend((layer, box, False, tapered) for layer, box in via_boxes(via, x, y))
            else:
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.append((shape.getTechLayer().getName(), box, True, tapered))
    return shapes


def patches(def_file):
    # Patches (RECT) of routed nets, which the path iterator leaves out.
    found = {}
    net = None
    in_nets = False
    item = re.compile(r"(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    for line in open(def_file):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            elif "RECT" in text:
                match = item.match(text)
                if not match:
                    raise CannotRun("cannot read the patch '%s' of %s" % (text, net))
                layer, taper, x, y, *corners = match.groups()
                x, y, x0, y0, x1, y1 = (int(value) for value in (x, y, *corners))
                found.setdefault(net, []).append((layer, (x + x0, y + y0, x + x1, y + y1), False, bool(taper)))
    return found


def placed(instance, box):
    transform = instance.getTransform()
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    return (min(c.x() for c in corners), min(c.y() for c in corners),
            max(c.x() for c in corners), max(c.y() for c in corners))


def pin_shapes(instance):
    # (net or None, layer, box) of an instance's pins and obstructions
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in instance.getITerms()}
    shapes = []
    for term in instance.getMaster().getMTerms():
        net = nets.get(term.getName())
        for pin in term.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is not None:
                    shapes.append((net.getName() if net else None, box.getTechLayer().getName(), placed(instance, box)))
    for box in instance.getMaster().getObstructions():
        if box.getTechLayer() is not None:
            shapes.append((None, box.getTechLayer().getName(), placed(instance, box)))
    return shapes


# CHECK
def judge(options, report):
    db = odb.dbDatabase.create()
    for lef in options.lef:
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), options.def_file) is None:
        raise CannotRun("%s cannot be read" % options.def_file)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    rule = block.findNonDefaultRule(options.rule)
    if rule is None:
        raise CannotRun("%s has no non-default rule %s" % (options.def_file, options.rule))
    failed = 0

    # RULE
    # The rule must stay at twice the layer's minimum width and spacing.
    widths, spacings = {}, {}
    for layer in tech.getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            continue
        name = layer.getName()
        widths[name], spacings[name] = layer_rule.getWidth(), layer_rule.getSpacing()
        if widths[name] != 2 * layer.getWidth() or spacings[name] != 2 * layer.getSpacing():
            report.append("FAIL rule %s: width %g, spacing %g um, where twice the layer's are %g and %g um"
                          % (name, widths[name] / dbu, spacings[name] / dbu, 2 * layer.getWidth() / dbu,
                             2 * layer.getSpacing() / dbu))
            failed += 1

    if not failed:
        report.append("rule %s: twice the minimum width and spacing on %s" % (options.rule, ", ".join(widths)))

    trunk = [net for net in block.getNets()
             if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == options.rule]
    if not trunk:
        raise CannotRun("no net of %s carries the rule %s" % (options.def_file, options.rule))
    names = {net.getName() for net in trunk}
    report.append("trunk nets on %s: %s" % (options.rule, ", ".join(sorted(names))))
    extra = patches(options.def_file)

    # TRUNK SHAPES
    ruled, tapered = [], []
    for net in trunk:
        for layer, box, is_wire, taper in wire_shapes(net) + extra.get(net.getName(), []):
            if layer not in widths:
                raise CannotRun("the rule %s says nothing of %s, where %s has a shape" % (options.rule, layer, net.getName()))
            (tapered if taper else ruled).append((net.getName(), layer, box, is_wire))
    if not ruled:
        raise CannotRun("the trunk nets have no wire on the rule")

    # PINS OF THE TRUNK NETS
    own_pins = {name: [] for name in names}
    for net in trunk:
        for iterm in net.getITerms():
            instance = iterm.getInst()
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    own_pins[net.getName()].append(placed(instance, box))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    own_pins[net.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # WIDTH
    # Tapered pieces are at the default width by design, and only where the
    # router reaches a pin; anything else must hold the rule's width.
    worst_width = {}
    for net, layer, box, is_wire in ruled:
        if is_wire:
            width = min(box[2] - box[0], box[3] - box[1])
            if layer not in worst_width or width < worst_width[layer][0]:
                worst_width[layer] = (width, net, box)
    reach = 0.0
    for net, layer, box, _ in tapered:
        corners = [(x, y, x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
        gap = max(min((distance(corner, pin) for pin in own_pins[net]), default=math.inf) for corner in corners)
        reach = max(reach, gap)
        if gap > options.taper_reach * dbu:
            report.append("FAIL width %s: a tapered %s shape of %s at (%g %g) reaches %.2f um from its pins"
                          % (layer, layer, net, box[0] / dbu, box[1] / dbu, gap / dbu))
            failed += 1

    # OTHER SHAPES NEAR THE TRUNK
    reach_box = {}
    for net, layer, box, _ in ruled:
        for cell in bins_of(grow(box, spacings[layer]), dbu):
            reach_box.setdefault((layer, cell), []).append((net, box))

    def near(layer, box):
        return any((layer, cell) in reach_box for cell in bins_of(box, dbu))

    others = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box, _, _ in wire_shapes(net) + extra.get(net.getName(), []):
            if near(layer, box):
                others.append((net.getName(), net.getName(), layer, box))
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    boxes = via_boxes(via, x, y)
                else:
                    boxes = [(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))]
                others.extend((net.getName(), "supply " + net.getName(), layer, box) for layer, box in boxes if near(layer, box))
    for bterm in block.getBTerms():
        owner = bterm.getNet().getName() if bterm.getNet() else None
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if near(box.getTechLayer().getName(), shape):
                    others.append((owner, "pin " + bterm.getName(), box.getTechLayer().getName(), shape))
    for instance in block.getInsts():
        bound = instance.getBBox()
        if not any(near(layer, (bound.xMin(), bound.yMin(), bound.xMax(), bound.yMax())) for layer in spacings):
            continue
        for owner, layer, box in pin_shapes(instance):
            if near(layer, box):
                others.append((owner, "%s of %s" % (owner or "obstruction", instance.getName()), layer, box))

    kinds = {}
    for owner, label, _, _ in others:
        kind = ("ports" if label.startswith("pin ") else "supply wires" if label.startswith("supply ")
                else "cell pins and obstructions" if " of " in label else "signal wires")
        kinds[kind] = kinds.get(kind, 0) + 1
    report.append("shapes compared with the trunk: %s"
                  % ", ".join("%s %d" % (kind, kinds.get(kind, 0))
                              for kind in ("signal wires", "supply wires", "ports", "cell pins and obstructions")))

    # SPACING
    worst_space = {}
    for owner, label, layer, box in others:
        for cell in set(bins_of(box, dbu)):
            for net, trunk_box in reach_box.get((layer, cell), []):
                if owner == net:
                    continue
                gap = distance(box, trunk_box)
                if layer not in worst_space or gap < worst_space[layer][0]:
                    worst_space[layer] = (gap, net, label, trunk_box)

    # REPORT
    report.append("layer       width rule  narrowest  spacing rule  closest   trunk net and nearest shape")
    for layer in [layer.getName() for layer in tech.getLayers()]:
        if layer not in worst_width and layer not in worst_space:
            continue
        width, _, _ = worst_width.get(layer, (None, None, None))
        gap, net, owner, box = worst_space.get(layer, (None, "", "nothing", (0, 0, 0, 0)))
        bad = (width is not None and width < widths[layer]) or (gap is not None and gap < spacings[layer])
        failed += bad
        report.append("%-10s %8.3f um %8s um %10.3f um %8s um  %s %s to %s at (%.2f %.2f)"
                      % (layer, widths[layer] / dbu, "%.3f" % (width / dbu) if width is not None else "-",
                         spacings[layer] / dbu, "%.3f" % (gap / dbu) if gap is not None else "-",
                         "FAIL" if bad else "ok", net, owner.replace("\\", ""), box[0] / dbu, box[1] / dbu))
    report.append("tapered shapes: %d, reaching at most %.2f um from a pin of their net (limit %.2f um)"
                  % (len(tapered), reach / dbu, options.taper_reach))
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--taper-reach", type=float, required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    report = ["TRUNK RULE of %s" % options.def_file]
    try:
        verdict = judge(options, report)
    except (CannotRun, OSError) as error:
        report.append("error: %s" % error)
        verdict = False
    report.append("TRUNK RULE CHECK %s" % ("PASS" if verdict else "FAIL"))
    with open(options.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    sys.exit(0 if verdict else 1)


main()
