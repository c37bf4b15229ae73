#!/usr/bin/env python3

import argparse
import bisect
import itertools
import json
import math
import os
import re
import sys
import tomllib

STATES = [(men, wen, ren) for men in (0, 1) for wen in (0, 1) for ren in (0, 1)]
CENTRAL_SLEWS = (0.08, 0.15)  # ns, clock pins and every other pin
FITTED_SLEWS = (0.04, 0.085)


class Failure(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


NAME = re.compile(r"[A-Za-z_][\w.]*")
SPACE = re.compile(r"[\s;]*")
BLANK = re.compile(r"[ \t]*")
VALUE = re.compile(r'[ \t]*("(?:[^"\\]|\\.)*"|[^;\n}]*)')


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def body(position, group):
        while True:
            position = SPACE.match(text, position).end()
            if position >= len(text):
                if group.kind is None:
                    return position
                raise Failure(f"{path}: group {group.kind}({group.args}) is not closed")
            if text[position] == "}":
                if group.kind is None:
                    raise Failure(f"{where(position)}: stray closing brace")
                return position + 1
            match = NAME.match(text, position)
            if not match:
                raise Failure(f"{where(position)}: cannot read {text[position:position + 30]!r}")
            name, position = match.group(0), BLANK.match(text, match.end()).end()
            if text.startswith(":", position):
                value = VALUE.match(text, position + 1)
                group.attributes[name] = value.group(1).strip().strip('"')
                position = value.end()
            elif text.startswith("(", position):
                end = text.find(")", position)
                if end < 0:
                    raise Failure(f"{where(position)}: {name}( is not closed")
                args = text[position + 1:end].strip()
                position = SPACE.match(text, end + 1).end()
                if text.startswith("{", position):
                    child = Group(name, args.strip('"'))
                    group.groups.append(child)
                    position = body(position + 1, child)
                else:
                    group.complex[name] = args
            else:
                raise Failure(f"{where(position)}: {name} is neither an attribute nor a group")

    root = Group(None, "")
    body(0, root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def energy_unit(library, path):
    capacitance = re.fullmatch(r"\s*([\d.]+)\s*,\s*(ff|pf)\s*", library.complex.get("capacitive_load_unit", ""), re.I)
    voltage = re.fullmatch(r"\s*([\d.]+)\s*(mV|V)\s*", library.attributes.get("voltage_unit", ""))
    if not capacitance or not voltage:
        raise Failure(f"{path} lacks a capacitive_load_unit or voltage_unit that can be read")
    farad = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volt = float(voltage.group(1)) * {"mV": 1e-3, "V": 1.0}[voltage.group(2)]
    return farad * volt * volt


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    first, last = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{match.group(1)}[{bit}]" for bit in range(first, last + 1)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text or "")]


def table_value(group, path, where):
    if group.args != "scalar":
        raise Failure(f"{path}: {where} has the indexed table {group.args}, and the sign-off's slew at that pin is not known here")
    values = numbers(group.complex.get("values"))
    if len(values) != 1:
        raise Failure(f"{path}: {where} has a scalar table without exactly one value")
    return values[0]


class Table:
    def __init__(self, index, values):
        self.index = index
        self.values = values

    def at(self, slew):
        if not self.index:
            return self.values[0]
        lower = min(max(bisect.bisect_right(self.index, slew) - 1, 0), len(self.index) - 2)
        first, last = self.index[lower], self.index[lower + 1]
        return self.values[lower] + (self.values[lower + 1] - self.values[lower]) * (slew - first) / (last - first)


def slew_table(group, templates, path, where):
    values = numbers(group.complex.get("values"))
    if group.args == "scalar":
        if len(values) != 1:
            raise Failure(f"{path}: {where} has a scalar table without exactly one value")
        return Table([], values)
    template = templates.get(group.args)
    if template is None:
        raise Failure(f"{path}: {where} uses the template {group.args}, which the library does not define")
    if template.attributes.get("variable_1") != "input_transition_time" or "variable_2" in template.attributes \
            or "index_2" in group.complex:
        raise Failure(f"{path}: {where} uses {group.args}, which is not a table of the input slew alone")
    index = numbers(group.complex.get("index_1")) or numbers(template.complex.get("index_1"))
    if len(index) < 2 or len(values) != len(index) or any(later <= earlier for earlier, later in zip(index, index[1:])):
        raise Failure(f"{path}: {where} has {len(values)} values on the {len(index)} slews of its index")
    return Table(index, values)


class Power:
    def __init__(self, when, rise, fall):
        self.when = when
        self.rise = rise
        self.fall = fall


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.clock = False
        self.powers = []


# Output pins are read only where read_table can take their tables.
def read_pins(cell, path, read_table, inputs_only=False):
    pins = {}

    def add(group, direction):
        for name in [part.strip() for part in group.args.split(",")]:
            for bit in expand(name):
                pin = pins.setdefault(bit, Pin(bit))
                pin.direction = group.attributes.get("direction", pin.direction or direction)
                pin.clock = pin.clock or group.attributes.get("clock", "false").lower() == "true"
                if inputs_only and pin.direction != "input":
                    continue
                for power in group.children("internal_power"):
                    where = f"internal_power of {cell.args}/{bit}"
                    rises, falls = power.children("rise_power"), power.children("fall_power")
                    if len(rises) != 1 or len(falls) != 1 or power.children("power"):
                        raise Failure(f"{path}: {where} is not one rise_power and one fall_power table")
                    when = parse_when(power.attributes["when"], where) if "when" in power.attributes else None
                    pin.powers.append(Power(when, read_table(rises[0], where), read_table(falls[0], where)))

    for group in cell.children("pin"):
        add(group, None)
    for bus in cell.children("bus"):
        if bus.children("internal_power"):
            raise Failure(f"{path}: bus {bus.args} carries internal_power outside its pins")
        for group in bus.children("pin"):
            add(group, bus.attributes.get("direction"))
    return pins


def read_cell(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, not one")
    pins = read_pins(cells[0], path, lambda group, where: table_value(group, path, where))
    return cells[0].args, pins, energy_unit(library, path)


def read_library(path, names):
    library = parse_liberty(path)
    templates = {group.args: group for group in library.children("power_lut_template")}
    cells, gates = {}, set()
    for cell in library.children("cell"):
        if cell.args in names:
            cells[cell.args] = read_pins(cell, path, lambda group, where: slew_table(group, templates, path, where), inputs_only=True)
            if "clock_gating_integrated_cell" in cell.attributes:
                gates.add(cell.args)
    return cells, gates, energy_unit(library, path)


# CONDITIONS
WHEN_TOKEN = re.compile(r"\s*(?:(\w+(?:\[\d+\])?)|([!'&*|+^()]))")


def parse_when(text, where):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: cannot read the condition {text!r}")
        tokens.append(match.group(1) or match.group(2))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"{where}: unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.fullmatch(r"[A-Za-z_]\w*(?:\[\d+\])?", token):
            node = ("pin", token)
        else:
            raise Failure(f"{where}: cannot read the condition {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise Failure(f"{where}: cannot read the condition {text!r}")
    return tree


def when_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(when_pins(child) for child in node[1:]))


def when_true(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - when_true(node[1], values)
    left, right = when_true(node[1], values), when_true(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# The sign-off's rule: every pin of the condition is independent of the others.
def when_duty(node, duties):
    kind = node[0]
    if kind == "pin":
        return duties[node[1]]
    if kind == "constant":
        return float(node[1])
    if kind == "not":
        return 1.0 - when_duty(node[1], duties)
    left, right = when_duty(node[1], duties), when_duty(node[2], duties)
    return {"and": left * right, "or": left + right - left * right, "xor": left + right - 2 * left * right}[kind]


# INPUTS
def read_counts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    counts, unknown, window = {}, {}, None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 7 and fields[0] == "SRAM_STATE" and all(bit in ("0", "1") for bit in fields[3:6]) and fields[6].isdigit():
            port = counts.setdefault((fields[1], fields[2]), {})
            state = tuple(int(bit) for bit in fields[3:6])
            if state in port:
                raise Failure(f"{path}:{number}: {fields[1]} port {fields[2]} state {' '.join(fields[3:6])} is counted twice")
            port[state] = int(fields[6])
        elif len(fields) == 4 and fields[0] == "SRAM_UNKNOWN" and fields[3].isdigit():
            if (fields[1], fields[2]) in unknown:
                raise Failure(f"{path}:{number}: {fields[1]} port {fields[2]} has a second SRAM_UNKNOWN line")
            unknown[(fields[1], fields[2])] = int(fields[3])
        elif len(fields) == 3 and fields[0] == "SRAM_WINDOW" and window is None:
            try:
                window = (float(fields[1]), float(fields[2]))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the window {line!r}")
        else:
            raise Failure(f"{path}:{number}: cannot read {line!r}")
    if not counts:
        raise Failure(f"{path} holds no SRAM_STATE line")
    if window is None:
        raise Failure(f"{path} has no SRAM_WINDOW line")
    if window[1] - window[0] <= 0:
        raise Failure(f"{path}: the window {window[0]} to {window[1]} ns is empty")
    for key, port in sorted(counts.items()):
        missing = [state for state in STATES if state not in port]
        if missing:
            raise Failure(f"{path}: {key[0]} port {key[1]} lacks the state(s) {', '.join(' '.join(map(str, state)) for state in missing)}")
        if key not in unknown:
            raise Failure(f"{path}: {key[0]} port {key[1]} has no SRAM_UNKNOWN line")
    extra = sorted(set(unknown) - set(counts))
    if extra:
        raise Failure(f"{path}: {extra[0][0]} port {extra[0][1]} has an SRAM_UNKNOWN line and no state")
    return counts, unknown, window


def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path} does not start with the expected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: {len(fields)} fields, not 6")
        try:
            rows[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read the figures of {fields[0]}")
    return rows


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            name = match.group(1).replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the activity of {name}")
    return activity


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "workload_ns", "period_core_clk_ns") if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figure(s) {', '.join(missing)}")
    return figures


# POWER
def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise Failure(f"the sign-off's activity has no entry for {key}")
    return activity[key]


def product_power(pin, instance, activity, unit):
    density = pin_activity(activity, instance, pin.name)[0]
    total = 0.0
    for power in pin.powers:
        duty = 1.0
        if power.when:
            duty = when_duty(power.when, {name: pin_activity(activity, instance, name)[1] for name in when_pins(power.when)})
        total += (power.rise + power.fall) / 2 * unit * density * duty
    return total * 1e3


def state_energies(pin, port, instance):
    sampled = {f"{port}_MEN", f"{port}_WEN", f"{port}_REN"}
    energies = {}
    if any(power.when for power in pin.powers) and not all(power.when for power in pin.powers):
        raise Failure(f"{instance}/{pin.name} mixes conditional groups with a default one, which tools weight differently")
    for power in pin.powers:
        if power.fall != 0.0:
            raise Failure(f"{instance}/{pin.name} has fall_power {power.fall}, and only rising edges are counted")
        if power.when and not when_pins(power.when) <= sampled:
            raise Failure(f"{instance}/{pin.name}: a condition names {', '.join(sorted(when_pins(power.when) - sampled))}, which the count does not sample")
    for state in STATES:
        values = dict(zip((f"{port}_MEN", f"{port}_WEN", f"{port}_REN"), state))
        energies[state] = sum(power.rise for power in pin.powers if not power.when or when_true(power.when, values))
    return energies


# DEFAULT GROUPS OF STANDARD CELLS
# The sign-off adds an input pin's unconditional internal_power group at full
# weight on top of its conditional groups, where Liberty applies it only in
# the states that no condition covers. The no-condition probability takes the
# sign-off's duties as independent, as its own condition weights do.
def uncovered_states(pin):
    conditions = [power.when for power in pin.powers if power.when]
    names = sorted(set().union(*(when_pins(condition) for condition in conditions)))
    states = [bits for bits in itertools.product((0, 1), repeat=len(names))
              if not any(when_true(condition, dict(zip(names, bits))) for condition in conditions)]
    return names, states


def none_probability(states, duties):
    return sum(math.prod(duty if bit else 1.0 - duty for bit, duty in zip(bits, duties)) for bits in states)


class MixedPin:
    def __init__(self, cell, pin, clock):
        self.cell = cell
        self.pin = pin
        self.clock = clock
        self.defaults = [power for power in pin.powers if not power.when]
        self.names, self.uncovered = uncovered_states(pin)
        self.weight = 0.0
        self.toggling = 0
        self.constant = 0

    def add(self, instance, activity):
        density = pin_activity(activity, instance, self.pin.name)[0]
        duties = [pin_activity(activity, instance, name)[1] for name in self.names]
        if density == 0.0:
            self.constant += 1
            return
        self.weight += density * (1.0 - none_probability(self.uncovered, duties))
        self.toggling += 1

    def slews(self):
        return {value for power in self.defaults for table in (power.rise, power.fall) for value in table.index}

    # W at one slew, or at the clock and other slew of a pair
    def excess(self, slew, unit):
        if isinstance(slew, tuple):
            slew = slew[0] if self.clock else slew[1]
        return self.weight * sum((power.rise.at(slew) + power.fall.at(slew)) / 2 for power in self.defaults) * unit


def default_excess(path, rows, macros, activity):
    names = {cell for cell, _ in rows.values()} - set(macros)
    library, gates, unit = read_library(path, names)

    # CELLS OUTSIDE THE LIBRARY
    quiet = {}
    for instance, (cell, figures) in sorted(rows.items()):
        if cell in macros or cell in library:
            continue
        if figures[0] != 0.0:
            raise Failure(f"{cell} ({instance}) is not in {path}, and the sign-off gives it {figures[0] * 1e6:.3f} uW of internal power")
        quiet[cell] = quiet.get(cell, 0) + 1

    # MIXED INPUT PINS
    # The enable of a clock gate takes the clock slew too. Its default group
    # adds under 5 uW at either slew.
    mixed = {}
    for instance, (cell, _) in rows.items():
        for pin in library.get(cell, {}).values():
            if pin.direction != "input" or all(power.when for power in pin.powers) or not any(power.when for power in pin.powers):
                continue
            key = (cell, pin.name)
            if key not in mixed:
                mixed[key] = MixedPin(cell, pin, pin.clock or cell in gates)
            mixed[key].add(instance, activity)
    counted = [entry for entry in mixed.values() if entry.toggling]
    points = sorted(set().union(*(entry.slews() for entry in counted))) or [CENTRAL_SLEWS[1]]
    return {"pins": sorted(mixed.values(), key=lambda entry: -entry.excess(CENTRAL_SLEWS, unit)), "unit": unit,
            "quiet": quiet, "points": points,
            "central": sum(entry.excess(CENTRAL_SLEWS, unit) for entry in counted) * 1e3,
            "fitted": sum(entry.excess(FITTED_SLEWS, unit) for entry in counted) * 1e3,
            "range": {slew: sum(entry.excess(slew, unit) for entry in counted) * 1e3 for slew in points}}


# READINGS OF THE DEFAULT GROUPS
# Each reading weights the groups of one input pin as (a) the sign-off's
# rule, default group at full weight, (b) default group where no condition
# holds, (c) conditional groups only. The sign-off's slews are not known, so
# a reading is a band over the table slews with rise and fall slews free.
# The tables are piecewise linear, so the ends of the band lie on the index.
RATIO_SLEW = 0.04  # ns


def pin_bands(pin, density, duties, uncovered, unit):
    names, states = uncovered
    none = none_probability(states, [duties[name] for name in names])
    weights = [(power, (when_duty(power.when, duties),) * 3 if power.when else (1.0, none, 0.0)) for power in pin.powers]
    points = sorted({slew for power in pin.powers for table in (power.rise, power.fall) for slew in table.index}) or [RATIO_SLEW]
    scale = density * unit / 2
    bands = []
    for reading in range(3):
        rises = [sum(weight[reading] * power.rise.at(slew) for power, weight in weights) for slew in points]
        falls = [sum(weight[reading] * power.fall.at(slew) for power, weight in weights) for slew in points]
        bands.append(((min(rises) + min(falls)) * scale, (max(rises) + max(falls)) * scale))
    return bands, sum(weight[0] * (power.rise.at(RATIO_SLEW) + power.fall.at(RATIO_SLEW)) for power, weight in weights) * scale


def groups(args):
    rows = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    library, _, unit = read_library(args.stdcell_liberty, {cell for cell, _ in rows.values()})

    # INSTANCES WITH CONSTANT OUTPUTS
    outside, types, misses = {}, {}, []
    for instance, (cell, figures) in sorted(rows.items()):
        if cell not in library:
            outside[cell] = outside.get(cell, 0) + 1
            continue
        pins = [pin for pin in library[cell].values() if pin.direction in ("input", "output")]
        densities = {pin.name: pin_activity(activity, instance, pin.name)[0] for pin in pins}
        toggling = [pin for pin in pins if pin.direction == "input" and pin.powers and densities[pin.name]]
        if not toggling or any(densities[pin.name] for pin in pins if pin.direction == "output"):
            continue
        bands, fixed = [[0.0, 0.0] for _ in range(3)], 0.0
        for pin in toggling:
            duties = {name: pin_activity(activity, instance, name)[1]
                      for power in pin.powers if power.when for name in when_pins(power.when)}
            pin_band, pin_fixed = pin_bands(pin, densities[pin.name], duties, uncovered_states(pin), unit)
            for band, (low, high) in zip(bands, pin_band):
                band[0] += low
                band[1] += high
            fixed += pin_fixed
        figure = figures[0]
        fits = [low - 1e-9 * abs(low) <= figure <= high + 1e-9 * abs(high) for low, high in bands]
        entry = types.setdefault(cell, {"instances": 0, "mixed": 0, "fits": [0, 0, 0], "ratios": []})
        entry["instances"] += 1
        entry["mixed"] += any(any(power.when for power in pin.powers) and not all(power.when for power in pin.powers)
                              for pin in toggling)
        entry["fits"] = [count + fit for count, fit in zip(entry["fits"], fits)]
        # The rise and fall energies of the antenna diode cancel, so it has no ratio.
        if fixed:
            entry["ratios"].append(figure / fixed)
        if not fits[0]:
            misses.append(f"{instance} ({cell}) at {figure * 1e6:.4f} uW against {bands[0][0] * 1e6:.4f} to {bands[0][1] * 1e6:.4f} uW")
    if not types:
        raise Failure(f"{args.run} has no standard-cell instance with constant outputs and a toggling input pin with internal power")

    # REPORT
    lines = [[cell, str(entry["instances"]), str(entry["mixed"])] + [str(count) for count in entry["fits"]]
             + ([f"{min(entry['ratios']):.4f}", f"{max(entry['ratios']):.4f}"] if entry["ratios"] else ["", ""])
             for cell, entry in sorted(types.items())]
    count = sum(entry["instances"] for entry in types.values())
    fits = [sum(entry["fits"][reading] for entry in types.values()) for reading in range(3)]
    ratios = [ratio for entry in types.values() for ratio in entry["ratios"]] or [math.nan]
    text = [f"Default groups of {args.revision} against the sign-off's internal power per instance, sign-off run {args.run}",
            f"Liberty {args.stdcell_liberty}", "",
            "Standard-cell instances whose output pins have density 0 and in which at least one input pin with internal "
            "power toggles, and those of them in which such a pin mixes conditional groups with a default one. An instance "
            "fits a reading when its internal power lies in the reading's band over the table slews: (a) default group at "
            "full weight on top of the conditional groups, (b) default group weighted by the probability that no condition "
            "holds, (c) conditional groups only. The ratio is the sign-off's figure over (a) with every slew at "
            f"{RATIO_SLEW} ns."]
    text += [table(["cell", "instances", "mixed", "a", "b", "c", "ratio min", "ratio max"], lines), ""]
    if outside:
        text += ["Cells outside the Liberty: " + ", ".join(f"{cell} ({number})" for cell, number in sorted(outside.items())), ""]
    text.append(f"DEFAULT GROUPS: reading a fits {fits[0]} of {count} instances, b {fits[1]} and c {fits[2]}, "
                f"sign-off over a at {RATIO_SLEW} ns from {min(ratios):.4f} to {max(ratios):.4f}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if misses:
        raise Failure(f"{len(misses)} figure(s) lie outside reading a, the first {misses[0]}")


def table(header, lines):
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + lines)


# BENCH OF A SIGN-OFF CONFIGURATION
def bench(args):
    try:
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {args.config}: {error}")
    names = dict(config.get("vars", {}), variant=args.variant)
    if "design" not in config:
        raise Failure(f"{args.config} names no design file")
    try:
        path = re.sub(r"\$(\w+)", lambda match: names[match.group(1)], config["design"])
    except KeyError as error:
        raise Failure(f"{args.config}: the design file's path uses ${error.args[0]}, which is not set")
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the design file {path}: {error}")
    try:
        print(bench_field(design, args.field, path))
    except KeyError as error:
        raise Failure(f"{path} lacks the entry {error.args[0]}")


def bench_field(design, field, path):
    if field == "design":
        return path
    if field == "sources":
        sources = design["files"] + design["bench"]["files"]
        missing = [source for source in sources if not os.path.isfile(source)]
        if missing:
            raise Failure(f"{path} names {missing[0]}, which does not exist")
        return " ".join(sources)
    if field == "cases":
        return design["bench"]["data"][0]
    if field == "core_period_ns":
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(periods) != 1:
            raise Failure(f"{path} gives no period of core_clk")
        return periods[0]
    return " ".join(design["macros"])


# POWER OF ONE SIGN-OFF RUN
def report(args):
    cells = {}
    for path in args.liberty:
        name, pins, unit = read_cell(path)
        cells[name] = (pins, unit, path)
    counts, unknown, window = read_counts(args.counts)
    instances = sorted({instance for instance, _ in counts})
    rows = read_instances(f"{args.run}/power/instances.tsv")
    srams = {instance: row for instance, row in rows.items() if row[0] in cells}
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    figures = read_report(f"{args.run}/report.json")

    # SAME WORKLOAD
    span = window[1] - window[0]
    if abs(figures["period_core_clk_ns"] - args.period_ns) > 5e-4:
        raise Failure(f"the simulation ran core_clk at {args.period_ns} ns and the sign-off at {figures['period_core_clk_ns']} ns")
    if abs(span - figures["workload_ns"]) > 1e-4 * figures["workload_ns"]:
        raise Failure(f"the simulation's window is {span:.3f} ns and the sign-off's workload {figures['workload_ns']:.3f} ns")
    missing = sorted(set(instances) - set(srams))
    if missing:
        raise Failure(f"{args.run}/power/instances.tsv has no SRAM instance {', '.join(missing)}")
    uncounted = sorted(set(srams) - set(instances))
    if uncounted:
        raise Failure(f"the simulation counted no state of the SRAM instance(s) {', '.join(uncounted)}")

    # SRAM CLOCK PINS
    port_lines, instance_lines = [], []
    totals = {"counted": 0.0, "product": 0.0, "own": 0.0, "other": 0.0, "internal": 0.0, "unknown": 0.0}
    for instance in instances:
        cell = srams[instance][0]
        pins, unit, path = cells[cell]
        ports = sorted(port for name, port in counts if name == instance)
        clock_pins = set()
        counted = product = own = 0.0
        for port in ports:
            clock = pins.get(f"{port}_CLK")
            if clock is None or not clock.clock:
                raise Failure(f"{path}: {cell} has no clock pin {port}_CLK for the counted port {port}")
            clock_pins.add(clock.name)
            states = counts[(instance, port)]
            energies = state_energies(clock, port, instance)
            edges = sum(states.values())
            if edges == 0:
                raise Failure(f"{instance} port {port}: no rising edge of {clock.name} was counted")
            expected = pin_activity(activity, instance, clock.name)[0] / 2 * span * 1e-9
            if abs(edges + unknown[(instance, port)] - expected) > 1e-3 * expected:
                raise Failure(f"{instance}/{clock.name} rose {edges + unknown[(instance, port)]} times in the simulation "
                              f"and about {expected:.0f} times in the sign-off's")
            port_counted = sum(states[state] * energies[state] for state in STATES) * unit / (span * 1e-9) * 1e3
            duties = {f"{port}_{name}": sum(count for state, count in states.items() if state[bit]) / edges
                      for bit, name in enumerate(("MEN", "WEN", "REN"))}
            port_own = sum(power.rise * (when_duty(power.when, duties) if power.when else 1.0) for power in clock.powers) \
                * unit * edges / (span * 1e-9) * 1e3
            port_product = product_power(clock, instance, activity, unit)
            bound = unknown[(instance, port)] * max(energies.values()) * unit / (span * 1e-9) * 1e6
            totals["unknown"] += bound
            signoff_duties = [pin_activity(activity, instance, name)[1] for name in duties]
            port_lines.append([instance, port, str(edges), f"{edges / span * 1e3:.2f}",
                               f"{pin_activity(activity, instance, clock.name)[0] / 2e6:.2f}",
                               " ".join(f"{value:.4f}" for value in duties.values()),
                               " ".join(f"{value:.4f}" for value in signoff_duties),
                               " ".join(str(states[state]) for state in STATES), str(unknown[(instance, port)]),
                               f"{port_counted:.4f}", f"{port_own:.4f}", f"{port_product:.4f}"])
            counted += port_counted
            product += port_product
            own += port_own
        for pin in pins.values():
            if pin.clock and pin.name not in clock_pins and pin_activity(activity, instance, pin.name)[0] != 0.0:
                raise Failure(f"{instance}/{pin.name} is a clock pin that toggles in the sign-off's workload but is not counted")
        other = 0.0
        for pin in pins.values():
            if pin.name in clock_pins or not pin.powers:
                continue
            if pin.direction != "input":
                if any(power.rise or power.fall for power in pin.powers):
                    raise Failure(f"{path}: the {pin.direction} pin {pin.name} has internal power, which this check does not model")
                continue
            if any(power.when for power in pin.powers) and not all(power.when for power in pin.powers):
                raise Failure(f"{path}: {cell}/{pin.name} mixes conditional groups with a default one, which this check does not correct")
            other += product_power(pin, instance, activity, unit)
        internal = srams[instance][1][0] * 1e3
        residual = internal - product - other
        if abs(residual) * 1e3 > args.max_residual_uw:
            raise Failure(f"{instance}: the product rule gives {product + other:.4f} mW of internal power and the sign-off "
                          f"{internal:.4f} mW, so its figure is not reproduced")
        instance_lines.append([instance, cell, f"{counted:.4f}", f"{product:.4f}", f"{counted - product:+.4f}",
                               f"{other:.4f}", f"{internal:.4f}", f"{residual * 1e3:+.3f}"])
        totals["counted"] += counted
        totals["product"] += product
        totals["own"] += own
        totals["other"] += other
        totals["internal"] += internal
    if totals["unknown"] > args.max_unknown_uw:
        raise Failure(f"edges with an unknown enable could carry {totals['unknown']:.2f} uW, more than {args.max_unknown_uw} uW")

    excess = default_excess(args.stdcell_liberty, rows, cells, activity)
    difference = totals["counted"] - totals["product"]
    low = min(excess["range"].values())
    high = max(excess["range"].values())
    corrected = figures["power_mw"] + difference - excess["central"]
    pessimistic = figures["power_mw"] + difference - low

    # REPORT
    text = [f"Power of {args.revision} with the SRAM clock pins counted and the default groups applied, sign-off run {args.run}", "",
            "SRAM clock pins", f"window {window[0]:.3f} to {window[1]:.3f} ns, core_clk at {args.period_ns} ns, "
            "every internal power table read is scalar", "",
            "Per port: rising edges, their rate against the sign-off's (MHz), duty of MEN WEN REN at the edges and in the "
            "sign-off, edges per state 000 to 111, unknown edges, and clock-pin power (mW) counted, by the product rule on "
            "the counted duties and by the product rule on the sign-off's duties."]
    text += [table(["instance", "port", "edges", "MHz", "sign-off MHz", "duties", "sign-off duties", "edges by state",
                    "unknown", "counted", "product own", "product sign-off"], port_lines), ""]
    text += ["Per instance (mW, residual uW): clock pins counted and by the sign-off's rule, the other pins by its rule, "
             "and its internal power, less both."]
    instance_lines.append(["total", "", f"{totals['counted']:.4f}", f"{totals['product']:.4f}", f"{difference:+.4f}",
                           f"{totals['other']:.4f}", f"{totals['internal']:.4f}",
                           f"{(totals['internal'] - totals['product'] - totals['other']) * 1e3:+.3f}"])
    text += [table(["instance", "cell", "clock counted", "clock sign-off", "difference", "other pins", "internal",
                    "residual"], instance_lines), ""]

    unit = excess["unit"]
    text += ["Default groups of standard-cell input pins", f"Liberty {args.stdcell_liberty}",
             f"Excess (mW) of the sign-off's full-weight default group over its weight where no condition holds, per cell pin, "
             f"at {CENTRAL_SLEWS[0]} ns on clock pins and clock gates and {CENTRAL_SLEWS[1]} ns elsewhere (central) and at "
             f"{FITTED_SLEWS[0]} and {FITTED_SLEWS[1]} ns (fitted). Pins with density 0 add nothing, and output pins "
             "are not corrected."]
    pin_lines = [[entry.cell, entry.pin.name, "clock" if entry.clock else "", str(entry.toggling), str(entry.constant),
                  f"{entry.excess(CENTRAL_SLEWS, unit) * 1e3:.4f}", f"{entry.excess(FITTED_SLEWS, unit) * 1e3:.4f}"]
                 for entry in excess["pins"]]
    pin_lines.append(["total", "", "", str(sum(entry.toggling for entry in excess["pins"])),
                      str(sum(entry.constant for entry in excess["pins"])), f"{excess['central']:.4f}", f"{excess['fitted']:.4f}"])
    text += [table(["cell", "pin", "slew", "toggling", "density 0", "central", "fitted"], pin_lines), ""]
    text += ["Excess (mW) with every pin at one table slew (ns)"]
    text += [table(["slew"] + [f"{slew:g}" for slew in excess["points"]],
                   [["excess"] + [f"{excess['range'][slew]:.4f}" for slew in excess["points"]]]), ""]
    if excess["quiet"]:
        text += ["Cells outside the Liberty with no internal power in the sign-off: "
                 + ", ".join(f"{cell} ({count})" for cell, count in sorted(excess["quiet"].items())), ""]

    text += [f"POWER_COUNT signoff_power_mw {figures['power_mw']:.4f}",
             f"POWER_COUNT sram_counted_mw {totals['counted']:.4f}",
             f"POWER_COUNT sram_product_mw {totals['product']:.4f}",
             f"POWER_COUNT sram_difference_mw {difference:+.4f}",
             f"POWER_COUNT sram_product_own_mw {totals['own']:.4f}",
             f"POWER_COUNT sram_internal_signoff_mw {totals['internal']:.4f}",
             f"POWER_COUNT sram_unknown_bound_uw {totals['unknown']:.3f}",
             f"POWER_COUNT default_excess_mw {excess['central']:.4f}",
             f"POWER_COUNT default_excess_fitted_mw {excess['fitted']:.4f}",
             f"POWER_COUNT default_excess_range_mw {low:.4f} {high:.4f}",
             f"POWER_COUNT corrected_power_mw {corrected:.4f}",
             f"POWER_COUNT corrected_power_smallest_excess_mw {pessimistic:.4f}"]

    # GOAL
    terms = (f"{corrected:.2f} mW ({figures['power_mw']:.2f} signed off, SRAM {difference:+.2f}, default groups "
             f"{-excess['central']:+.2f}), {pessimistic:.2f} mW with the smallest excess")
    goal = power_goal(args.goal_file) if args.goal_file else None
    if goal is None:
        text.append(f"POWER COUNT CHECK N/A: {terms}, {args.revision} has no power goal")
    elif corrected <= goal:
        text.append(f"POWER COUNT CHECK PASS: {terms}, goal {goal} mW")
    else:
        text.append(f"POWER COUNT CHECK FAIL: {terms}, goal {goal} mW ({corrected - goal:+.2f} mW)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if goal is not None and corrected > goal:
        sys.exit(1)


def power_goal(path):
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(goals) > 1 or any("max" not in goal for goal in goals):
        raise Failure(f"{path}: expected at most one power_mw goal with a max")
    return float(goals[0]["max"]) if goals else None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    settings = commands.add_parser("bench", help="print one setting of the bench that a sign-off configuration names")
    settings.add_argument("--config", required=True)
    settings.add_argument("--variant", required=True)
    settings.add_argument("--field", required=True, choices=["design", "sources", "cases", "core_period_ns", "macros"])
    power = commands.add_parser("report", help="sign-off power with the SRAM clock pins counted and the default groups applied")
    power.add_argument("--revision", required=True)
    power.add_argument("--counts", required=True, help="SRAM_ lines of the simulation")
    power.add_argument("--liberty", action="append", required=True, help="typical Liberty of one SRAM macro")
    power.add_argument("--stdcell-liberty", required=True, help="typical Liberty of the standard cells")
    power.add_argument("--run", required=True, help="sign-off run folder")
    power.add_argument("--period-ns", type=float, required=True, help="core_clk period of the simulation")
    power.add_argument("--max-unknown-uw", type=float, default=5.0)
    power.add_argument("--max-residual-uw", type=float, default=1.0)
    power.add_argument("--report", required=True)
    power.add_argument("--goal-file", help="the revision's own configuration, whose power_mw goal is judged")
    readings = commands.add_parser("groups", help="which reading of the default groups fits the sign-off's internal power")
    readings.add_argument("--revision", required=True)
    readings.add_argument("--run", required=True, help="sign-off run folder")
    readings.add_argument("--stdcell-liberty", required=True, help="typical Liberty of the standard cells")
    readings.add_argument("--report", required=True)
    args = parser.parse_args()
    {"bench": bench, "report": report, "groups": groups}[args.command](args)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power_count: {failure}")
