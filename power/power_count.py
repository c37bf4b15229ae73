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
    def __init__(self, axes, values):
        self.axes = axes  # (variable, index) of each dimension
        self.values = values

    # Linear between the index points and beyond them, as the timer reads it
    def at(self, slew, load=0.0):
        if not self.axes:
            return self.values[0]
        points = {"input_transition_time": slew, "total_output_net_capacitance": load}
        lowers, fractions = [], []
        for variable, index in self.axes:
            lower = min(max(bisect.bisect_right(index, points[variable]) - 1, 0), len(index) - 2)
            lowers.append(lower)
            fractions.append((points[variable] - index[lower]) / (index[lower + 1] - index[lower]))
        if len(self.axes) == 1:
            lower = lowers[0]
            return self.values[lower] + (self.values[lower + 1] - self.values[lower]) * fractions[0]
        columns = len(self.axes[1][1])
        total = 0.0
        for first, second in itertools.product((0, 1), repeat=2):
            weight = (fractions[0] if first else 1.0 - fractions[0]) * (fractions[1] if second else 1.0 - fractions[1])
            total += weight * self.values[(lowers[0] + first) * columns + lowers[1] + second]
        return total


def power_table(group, templates, path, where, output):
    values = numbers(group.complex.get("values"))
    if group.args == "scalar":
        if len(values) != 1:
            raise Failure(f"{path}: {where} has a scalar table without exactly one value")
        return Table([], values)
    template = templates.get(group.args)
    if template is None:
        raise Failure(f"{path}: {where} uses the template {group.args}, which the library does not define")
    allowed = {"input_transition_time", "total_output_net_capacitance"} if output else {"input_transition_time"}
    variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3") if key in template.attributes]
    if not variables or len(set(variables)) != len(variables) or not set(variables) <= allowed:
        kind = "the input slew and the output load" if output else "the input slew alone"
        raise Failure(f"{path}: {where} uses {group.args}, which is not a table of {kind}")
    axes = []
    for number, variable in enumerate(variables, 1):
        index = numbers(group.complex.get(f"index_{number}")) or numbers(template.complex.get(f"index_{number}"))
        if len(index) < 2 or any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise Failure(f"{path}: {where} has no rising index_{number} of two points or more")
        axes.append((variable, index))
    if len(values) != math.prod(len(index) for _, index in axes):
        raise Failure(f"{path}: {where} has {len(values)} values on an index of "
                      f"{' by '.join(str(len(index)) for _, index in axes)}")
    return Table(axes, values)


class Power:
    def __init__(self, when, rise, fall, related=None, ground=None):
        self.when = when
        self.rise = rise
        self.fall = fall
        self.related = related
        self.ground = ground  # related_pg_pin


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.clock = False
        self.function = None
        self.powers = []
        self.positive = {}  # related pin: the first timing arc is not negative unate


def read_pins(cell, path, read_table):
    pins = {}

    def add(group, direction):
        for name in [part.strip() for part in group.args.split(",")]:
            for bit in expand(name):
                pin = pins.setdefault(bit, Pin(bit))
                pin.direction = group.attributes.get("direction", pin.direction or direction)
                pin.clock = pin.clock or group.attributes.get("clock", "false").lower() == "true"
                where = f"{cell.args}/{bit}"
                if "function" in group.attributes:
                    pin.function = parse_when(group.attributes["function"], f"function of {where}")
                for timing in group.children("timing"):
                    pin.positive.setdefault(timing.attributes.get("related_pin"),
                                            timing.attributes.get("timing_sense") != "negative_unate")
                for power in group.children("internal_power"):
                    rises, falls = power.children("rise_power"), power.children("fall_power")
                    if len(rises) != 1 or len(falls) != 1 or power.children("power"):
                        raise Failure(f"{path}: internal_power of {where} is not one rise_power and one fall_power table")
                    related = power.attributes.get("related_pin")
                    if related is not None and len(related.split()) != 1:
                        raise Failure(f"{path}: internal_power of {where} names several related pins ({related})")
                    when = parse_when(power.attributes["when"], f"internal_power of {where}") if "when" in power.attributes else None
                    output = pin.direction != "input"
                    pin.powers.append(Power(when, read_table(rises[0], f"internal_power of {where}", output),
                                            read_table(falls[0], f"internal_power of {where}", output),
                                            related, power.attributes.get("related_pg_pin")))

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
    pins = read_pins(cells[0], path, lambda group, where, output: table_value(group, path, where))
    return cells[0].args, pins, energy_unit(library, path)


class Flop:
    def __init__(self, state, clock, next_state, clear, preset):
        self.state = state
        self.clock = clock
        self.next_state = next_state
        self.clear = clear
        self.preset = preset


class Cell:
    def __init__(self, name, pins, flop):
        self.name = name
        self.pins = pins
        self.flop = flop


def read_flop(cell, path):
    flops = cell.children("ff")
    if len(flops) != 1 or "clocked_on" not in flops[0].attributes or "next_state" not in flops[0].attributes:
        return None
    flop = flops[0]
    where = f"ff of {cell.args}"
    terms = [parse_when(flop.attributes[key], where) if key in flop.attributes else None
             for key in ("clocked_on", "next_state", "clear", "preset")]
    if terms[0][0] != "pin":
        return None
    return Flop(flop.args.split(",")[0].strip(), terms[0][1], *terms[1:])


def read_library(path, names):
    library = parse_liberty(path)
    templates = {group.args: group for group in library.children("power_lut_template")}
    cells = {}
    for cell in library.children("cell"):
        if cell.args in names:
            pins = read_pins(cell, path, lambda group, where, output: power_table(group, templates, path, where, output))
            cells[cell.args] = Cell(cell.args, pins, read_flop(cell, path))
    return cells, energy_unit(library, path)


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


# The Liberty files that the sign-off's power session read
def signoff_libraries(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    found = re.findall(r"^set ::so::libs \[list ((?:\"[^\"]*\" ?)+)\]$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{path} does not set ::so::libs once")
    return [os.path.realpath(name) for name in re.findall(r'"([^"]*)"', found[0])]


def read_slews(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    slews, loads, end = {}, {}, None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if end is not None:
                raise ValueError
            if fields[0] == "END" and len(fields) == 3:
                end = (int(fields[1]), int(fields[2]))
                continue
            if not (fields[0] == "SLEW" and len(fields) == 5 or fields[0] == "LOAD" and len(fields) == 4):
                raise ValueError
            values = [float(value) for value in fields[3:]]
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read {line!r}")
        found = slews if fields[0] == "SLEW" else loads
        if (fields[1], fields[2]) in found:
            raise Failure(f"{path}:{number}: {fields[1]}/{fields[2]} is read twice")
        found[(fields[1], fields[2])] = tuple(values) if fields[0] == "SLEW" else values[0]
    if end is None:
        raise Failure(f"{path} has no END line, so the timing session did not finish")
    if end != (len(slews), len(loads)):
        raise Failure(f"{path} holds {len(slews)} slews and {len(loads)} loads, and its END line counts {end[0]} and {end[1]}")
    return slews, loads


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


# STANDARD CELLS
# Where a pin carries conditional internal_power groups and a default one,
# Liberty applies the default only in the states that no condition covers.
# The sign-off adds an input pin's default group at full weight on top of the
# conditional ones. At an output pin it shares each toggle among all groups
# of the pin in proportion to the related pin's density times a duty: the
# related pin's Boolean difference where the function holds it, whatever the
# condition says, else the condition's duty, else 0.5, since its power
# session defines no clock. Both readings take the sign-off's duties as
# independent, as its own condition weights do.
def uncovered_states(pin):
    conditions = [power.when for power in pin.powers if power.when]
    names = sorted(set().union(*(when_pins(condition) for condition in conditions)))
    states = [bits for bits in itertools.product((0, 1), repeat=len(names))
              if not any(when_true(condition, dict(zip(names, bits))) for condition in conditions)]
    return names, states


def none_probability(states, duties):
    return sum(math.prod(duty if bit else 1.0 - duty for bit, duty in zip(bits, duties)) for bits in states)


def mixed(powers):
    return any(power.when for power in powers) and not all(power.when for power in powers)


# Probability that holds(values) is true, with the pins independent
def probability(names, duties, holds):
    total = 0.0
    for bits in itertools.product((0, 1), repeat=len(names)):
        weight = math.prod(duties[name] if bit else 1.0 - duties[name] for name, bit in zip(names, bits))
        if weight and holds(dict(zip(names, bits))):
            total += weight
    return total


# Whether holds(values) can be true with the pins that stand still in the workload at their level
def reachable(names, constants, holds):
    return any(holds(dict(zip(names, bits))) for bits in itertools.product((0, 1), repeat=len(names))
               if all(constants.get(name, bit) == bit for name, bit in zip(names, bits)))


def sensitizes(function, related):
    if function is None or related not in when_pins(function):
        return lambda values: True
    return lambda values: when_true(function, dict(values, **{related: 1})) != when_true(function, dict(values, **{related: 0}))


# Energy of a toggle in one state, by Liberty: the groups whose condition
# holds, or the default group where none does
def state_energy(pin, energies, values):
    held = [energy for power, energy in zip(pin.powers, energies) if power.when and when_true(power.when, values)]
    return sum(held) if held else sum(energy for power, energy in zip(pin.powers, energies) if power.when is None)


class Unconnected(Exception):
    pass


# A pin on no net has no activity in the sign-off, which then takes one of
# its own. Such a pin is known only to be unconnected.
class PinValues(dict):
    def __init__(self, instance, values, unconnected):
        super().__init__(values)
        self.instance = instance
        self.unconnected = unconnected

    def __missing__(self, name):
        if name in self.unconnected:
            raise Unconnected(name)
        raise Failure(f"the sign-off's activity has no entry for {self.instance}.{name}")


class Reading:
    def __init__(self):
        self.model = 0.0  # W of the sign-off's rule
        self.inputs = 0.0  # W of input default groups over Liberty's weight
        self.outputs = 0.0
        self.clock_pins = 0.0  # W that the Q toggles add to the flop clock pins
        self.conditions = 0.0  # W by which every toggle in the costliest reachable state would exceed the count
        self.pins = []  # pin, kind, W over Liberty's weight, slew or load, W of the costliest state, W of the Q toggles


class InstanceCount:
    def __init__(self, name, cell, activity, slews, loads, unit):
        self.name = name
        self.cell = cell
        self.unit = unit
        self.slews = slews
        self.loads = loads
        present = [pin for pin in cell.pins if f"{name}.{pin}" in activity]
        unconnected = {pin for pin in cell.pins if pin not in present and (name, pin) not in slews and (name, pin) not in loads}
        self.densities = PinValues(name, {pin: activity[f"{name}.{pin}"][0] for pin in present}, unconnected)
        self.duties = PinValues(name, {pin: activity[f"{name}.{pin}"][1] for pin in present}, unconnected)
        self.constants = {pin: round(self.duties[pin]) for pin in present if self.densities[pin] == 0.0}

    def slew(self, pin):
        if (self.name, pin) not in self.slews:
            raise Failure(f"the slew report has no slew for {self.name}/{pin}")
        return self.slews[(self.name, pin)]

    def load(self, pin):
        if (self.name, pin) not in self.loads:
            raise Failure(f"the slew report has no load for {self.name}/{pin}")
        return self.loads[(self.name, pin)]

    def count(self):
        reading = Reading()
        for pin in self.cell.pins.values():
            if not pin.powers:
                continue
            if pin.direction == "input":
                self.input_pin(pin, reading)
            elif pin.direction == "output":
                self.output_pin(pin, reading)
            else:
                raise Failure(f"{self.cell.name}/{pin.name} is an {pin.direction} pin with internal power, which this count does not model")
        return reading

    # INPUT PINS
    def input_pin(self, pin, reading):
        if pin.name in self.densities.unconnected:
            return
        density = self.densities[pin.name]
        if density == 0.0:
            return
        rise, fall = self.slew(pin.name)
        energies = [(power.rise.at(rise) + power.fall.at(fall)) / 2 * self.unit for power in pin.powers]
        duties = []
        for power in pin.powers:
            if power.when is None:
                duties.append(1.0)
                continue
            for name in when_pins(power.when):
                other = self.cell.pins.get(name)
                if other and other.direction == "output" and other.function and pin.name in when_pins(other.function):
                    raise Failure(f"{self.cell.name}/{pin.name}: a condition names {name}, whose function holds the pin, "
                                  "which this count does not model")
            duties.append(when_duty(power.when, self.duties))
        reading.model += density * sum(duty * energy for duty, energy in zip(duties, energies))
        if not mixed(pin.powers):
            return
        names, states = uncovered_states(pin)
        none = none_probability(states, [self.duties[name] for name in names])
        default = sum(energy for power, energy in zip(pin.powers, energies) if power.when is None)
        excess = density * (1.0 - none) * default
        reading.inputs += excess
        reading.pins.append([pin, "input", excess, (rise + fall) / 2, 0.0, 0.0])

        # LEAST FAVOURABLE STATES
        flop = self.cell.flop
        if flop and flop.clock == pin.name and self.clock_reading(pin, names, energies, density, reading):
            return
        mean, highest = 0.0, 0.0
        for bits in itertools.product((0, 1), repeat=len(names)):
            values = dict(zip(names, bits))
            energy = state_energy(pin, energies, values)
            mean += math.prod(self.duties[name] if values[name] else 1.0 - self.duties[name] for name in names) * energy
            if all(self.constants.get(name, bit) == bit for name, bit in values.items()):
                highest = max(highest, energy)
        reading.conditions += density * max(0.0, highest - mean)
        reading.pins[-1][4] = density * max(0.0, highest - mean)

    # A flop's Q toggles at exactly the clock edges whose state no condition
    # of the clock pin may cover, so their share is read from the Q density.
    def clock_reading(self, pin, names, energies, density, reading):
        flop = self.cell.flop
        outputs = [(other.name, inverted) for other in self.cell.pins.values() for inverted in (False, True)
                   if other.direction == "output" and other.name in names
                   and other.function == (("not", ("pin", flop.state)) if inverted else ("pin", flop.state))]
        needed = when_pins(flop.next_state) | (when_pins(flop.clear) if flop.clear else set()) \
            | (when_pins(flop.preset) if flop.preset else set())
        if not outputs or not needed <= set(names):
            return False
        output, inverted = outputs[0]

        def toggles(values):
            state = values[output] ^ inverted
            if flop.clear and when_true(flop.clear, values) or flop.preset and when_true(flop.preset, values):
                return False
            return when_true(flop.next_state, values) != state

        measured = min(1.0, self.densities[output] / (density / 2))
        states = [dict(zip(names, bits)) for bits in itertools.product((0, 1), repeat=len(names))]
        weights = [math.prod(self.duties[name] if values[name] else 1.0 - self.duties[name] for name in names) for values in states]
        change, worst = 0.0, 0.0
        for part, share in ((True, measured), (False, 1.0 - measured)):
            members = [(weight, state_energy(pin, energies, values)) for weight, values in zip(weights, states)
                       if toggles(values) == part]
            reachable_energies = [state_energy(pin, energies, values) for values in states if toggles(values) == part
                                  and all(self.constants.get(name, bit) == bit for name, bit in values.items())]
            highest = max(reachable_energies, default=max(value for _, value in members))
            mass = sum(weight for weight, _ in members)
            if mass > 0.0:
                change += sum(weight * value for weight, value in members) * (share / mass - 1.0)
                worst += share * max(0.0, highest - sum(weight * value for weight, value in members) / mass)
            elif share > 0.0:
                change += share * highest
        reading.clock_pins += density * change
        reading.conditions += density * worst
        reading.pins[-1][4] = density * worst
        reading.pins[-1][5] = density * change
        return True

    # OUTPUT PINS
    def output_pin(self, pin, reading):
        if pin.name in self.densities.unconnected:
            return
        density = self.densities[pin.name]
        if density == 0.0:
            return
        load = self.load(pin.name)
        energies, signoff, liberty = [], [], []
        by_related = {}
        for power in pin.powers:
            by_related.setdefault(power.related, []).append(power)
        for power in pin.powers:
            related = power.related
            if related is None:
                raise Failure(f"{self.cell.name}/{pin.name} has an internal_power group without a related pin")
            rise, fall = self.slew(related) if self.densities[related] else (0.0, 0.0)
            positive = pin.positive.get(related, True)
            energies.append((power.rise.at(rise if positive else fall, load) + power.fall.at(fall if positive else rise, load))
                            / 2 * self.unit)
            signoff.append(self.densities[related] * self.signoff_duty(pin, power))
            if mixed(by_related[related]):
                liberty.append(self.densities[related] * self.liberty_duty(pin, power, by_related[related], self.duties))
            else:
                liberty.append(signoff[-1])
        reading.model += density * self.shared(pin, energies, signoff)
        if not any(mixed(powers) for powers in by_related.values()):
            return
        excess = density * (self.shared(pin, energies, signoff) - self.shared(pin, energies, liberty))
        reading.outputs += excess
        reading.pins.append([pin, "output", excess, load, 0.0, 0.0])

        # LEAST FAVOURABLE STATES
        grounds = {}
        for power, weight in zip(pin.powers, liberty):
            grounds[power.ground] = grounds.get(power.ground, 0.0) + weight
        for related, powers in by_related.items():
            if not mixed(powers):
                continue
            members = [(weight, energy) for power, weight, energy in zip(pin.powers, liberty, energies) if power in powers]
            total = sum(weight for weight, _ in members)
            if total == 0.0:
                continue
            possible = [energy for power, energy in zip(pin.powers, energies)
                        if power in powers and self.liberty_duty(pin, power, powers, self.constants, possible=True)]
            mean = sum(weight * energy for weight, energy in members) / total
            ground = grounds[powers[0].ground]
            worst = density * total / ground * max(0.0, max(possible, default=mean) - mean)
            reading.conditions += worst
            reading.pins[-1][4] += worst

    # Internal power if every toggle of every connected pin took the largest
    # energy of its groups
    def highest(self):
        total = 0.0
        for pin in self.cell.pins.values():
            if not pin.powers or pin.name in self.densities.unconnected or self.densities[pin.name] == 0.0:
                continue
            if pin.direction == "input":
                rise, fall = self.slew(pin.name)
                energies = [(power.rise.at(rise) + power.fall.at(fall)) / 2 for power in pin.powers]
            else:
                load = self.load(pin.name)
                energies = []
                for power in pin.powers:
                    slews = (self.slew(power.related) if power.related not in self.densities.unconnected else (0.0, 0.0))
                    energies += [power.rise.at(slew, load) for slew in slews] + [power.fall.at(slew, load) for slew in slews]
            total += self.densities[pin.name] * max(energies) * self.unit
        return total

    def shared(self, pin, energies, weights):
        grounds = {}
        for power, energy, weight in zip(pin.powers, energies, weights):
            total = grounds.setdefault(power.ground, [0.0, 0.0])
            total[0] += weight * energy
            total[1] += weight
        return sum(product / weight for product, weight in grounds.values() if weight)

    def signoff_duty(self, pin, power):
        if pin.function and power.related in when_pins(pin.function):
            names = sorted(when_pins(pin.function) - {power.related})
            return probability(names, self.duties, sensitizes(pin.function, power.related))
        if power.when:
            return when_duty(power.when, self.duties)
        return 0.5

    # Weight of one group of a related pin whose groups are mixed: the states
    # in which the related pin moves the output and the group's condition, or
    # for the default group no condition, holds. With possible, whether such
    # a state can occur with the constant pins at their level.
    def liberty_duty(self, pin, power, powers, duties, possible=False):
        conditions = [other.when for other in powers if other.when]
        names = set().union(*(when_pins(condition) for condition in conditions))
        if pin.function and power.related in when_pins(pin.function):
            names |= when_pins(pin.function) - {power.related}
        names = sorted(names)
        moves = sensitizes(pin.function, power.related)
        if power.when:
            holds = lambda values: moves(values) and when_true(power.when, values)
        else:
            holds = lambda values: moves(values) and not any(when_true(condition, values) for condition in conditions)
        if possible:
            return reachable(names, duties, holds)
        return probability(names, duties, holds)


def standard_cells(path, rows, macros, activity, slews, loads):
    names = {cell for cell, _ in rows.values()} - set(macros)
    library, unit = read_library(path, names)

    # CELLS OUTSIDE THE LIBRARY
    quiet = {}
    for instance, (cell, figures) in sorted(rows.items()):
        if cell in macros or cell in library:
            continue
        if figures[0] != 0.0:
            raise Failure(f"{cell} ({instance}) is not in {path}, and the sign-off gives it {figures[0] * 1e6:.3f} uW of internal power")
        quiet[cell] = quiet.get(cell, 0) + 1

    # INSTANCES WITH MIXED GROUPS
    def mixed_pin(pin):
        return any(mixed([power for power in pin.powers if power.related == related]) for related in {power.related for power in pin.powers})

    kinds = {name for name, cell in library.items() if any(mixed_pin(pin) for pin in cell.pins.values())}
    outputs = sorted(name for name, cell in library.items()
                     if any(pin.direction == "output" and mixed_pin(pin) for pin in cell.pins.values()))
    pins, types, uncounted = {}, {}, {}
    totals = {"inputs": 0.0, "outputs": 0.0, "clock_pins": 0.0, "conditions": 0.0, "slews": 0.0}
    for instance, (cell, figures) in sorted(rows.items()):
        if cell not in kinds:
            continue
        counter = InstanceCount(instance, library[cell], activity, slews, loads, unit)
        try:
            reading = counter.count()
        except Unconnected as pin:
            entry = uncounted.setdefault((cell, pin.args[0]), [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += figures[0]
            entry[2] += max(0.0, counter.highest() - figures[0])
            continue
        for pin, kind, *figures_of_pin in reading.pins:
            entry = pins.setdefault((cell, pin.name, kind), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(figures_of_pin, 1):
                entry[index] += value
        entry = types.setdefault(cell, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += figures[0]
        entry[2] += reading.model
        if reading.model > 0.0:
            ratio = abs(figures[0] - reading.model) / reading.model
            totals["slews"] += ratio * (abs(reading.inputs) + abs(reading.outputs))
            entry[3] = max(entry[3], ratio)
        for key in ("inputs", "outputs", "clock_pins", "conditions"):
            totals[key] += getattr(reading, key)
    totals["uncounted"] = sum(entry[2] for entry in uncounted.values())
    return {"unit": unit, "quiet": quiet, "pins": pins, "types": types, "mixed_outputs": outputs, "uncounted_cells": uncounted,
            **{key: value * 1e3 for key, value in totals.items()}}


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
        path = os.path.normpath(os.path.join(args.root, re.sub(r"\$(\w+)", lambda match: names[match.group(1)], config["design"])))
    except KeyError as error:
        raise Failure(f"{args.config}: the design file's path uses ${error.args[0]}, which is not set")
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the design file {path}: {error}")
    try:
        print(bench_field(design, args.field, path, args.root))
    except KeyError as error:
        raise Failure(f"{path} lacks the entry {error.args[0]}")


def bench_field(design, field, path, root):
    if field == "design":
        return path
    if field == "sources":
        sources = [os.path.normpath(os.path.join(root, source)) for source in design["files"] + design["bench"]["files"]]
        missing = [source for source in sources if not os.path.isfile(source)]
        if missing:
            raise Failure(f"{path} names {missing[0]}, which does not exist")
        return " ".join(sources)
    if field == "cases":
        return os.path.normpath(os.path.join(root, design["bench"]["data"][0]))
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
    totals = {"counted": 0.0, "product": 0.0, "own": 0.0, "other": 0.0, "internal": 0.0, "unknown": 0.0, "edges": 0.0,
              "residual": 0.0}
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
            totals["edges"] += abs(edges + unknown[(instance, port)] - expected) / expected * port_counted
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
        totals["residual"] += abs(residual)
        totals["product"] += product
        totals["own"] += own
        totals["other"] += other
        totals["internal"] += internal
    if totals["unknown"] > args.max_unknown_uw:
        raise Failure(f"edges with an unknown enable could carry {totals['unknown']:.2f} uW, more than {args.max_unknown_uw} uW")

    if os.path.realpath(args.stdcell_liberty) not in signoff_libraries(f"{args.run}/power/power.tcl"):
        raise Failure(f"the sign-off's power session did not read {args.stdcell_liberty}, see {args.run}/power/power.tcl")
    slews, loads = read_slews(args.slews)
    standard = standard_cells(args.stdcell_liberty, rows, cells, activity, slews, loads)
    difference = totals["counted"] - totals["product"]
    corrected = figures["power_mw"] + difference - standard["inputs"] - standard["outputs"]

    # BOUND
    bound = [("sram_unknown", totals["unknown"] / 1e3, "SRAM clock edges with an unknown enable, each at the largest "
              "energy of a state"),
             ("sram_edges", totals["edges"], "SRAM clock edges counted on the RTL against the sign-off's rate on the netlist"),
             ("sram_residual", totals["residual"], "SRAM internal power of the sign-off that its product rule does not "
              "reproduce"),
             ("flop_clocks", max(0.0, standard["clock_pins"]), "flop clock pins with the share of toggling edges taken from "
              "the Q density in place of independent duties"),
             ("conditions", standard["conditions"], "every toggle of a pin with both kinds of group in the costliest state "
              "that the constant pins allow, on flop clock pins within the toggling and the other edges"),
             ("slews", standard["slews"], "each instance's corrections scaled by how far the read slews and loads miss its "
              "internal power in the sign-off"),
             ("uncounted", standard["uncounted"], "instances left at the sign-off's figure, up to every toggle at the "
              "largest energy of its pin")]
    margin_terms = sum(size for _, size, _ in bound)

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

    text += ["Standard-cell pins with both kinds of power group", f"Liberty {args.stdcell_liberty}, slews and loads {args.slews}",
             "Excess (mW) of the sign-off's weighting over Liberty's, per cell pin, at each pin's own slew (input pins, mean "
             "of rise and fall in ns) or own load (output pins, pF), what every toggle in the costliest state that the "
             "constant pins allow would add (mW), and what the flop clock pins change with the share of toggling edges "
             "read from the Q density (mW). Pins with density 0 add nothing."]
    pin_lines = [[name, pin, kind, str(count), f"{excess * 1e3:.4f}", f"{value / count:.4f}", f"{costliest * 1e3:.4f}",
                  f"{toggles * 1e3:+.4f}" if kind == "input" and toggles else ""]
                 for (name, pin, kind), (count, excess, value, costliest, toggles)
                 in sorted(standard["pins"].items(), key=lambda item: -abs(item[1][1]))]
    pin_lines.append(["total", "", "", str(sum(entry[0] for entry in standard["pins"].values())),
                      f"{standard['inputs'] + standard['outputs']:.4f}", "", f"{standard['conditions']:.4f}",
                      f"{standard['clock_pins']:+.4f}"])
    text += [table(["cell", "pin", "kind", "toggling", "excess", "mean slew or load", "costliest state", "Q toggles"],
                   pin_lines), ""]
    text += [f"Cell types of this layout whose output pins carry both kinds of group: {len(standard['mixed_outputs'])} "
             f"({', '.join(standard['mixed_outputs'])})", ""]
    text += ["Internal power (mW) of the instances with such pins, in the sign-off and by its rule at the read slews and "
             "loads, and the largest miss of one instance"]
    type_lines = [[cell_name, str(count), f"{signoff * 1e3:.4f}", f"{model * 1e3:.4f}", f"{worst * 100:.3f}%"]
                  for cell_name, (count, signoff, model, worst) in sorted(standard["types"].items())]
    type_lines.append(["total", str(sum(entry[0] for entry in standard["types"].values())),
                       f"{sum(entry[1] for entry in standard['types'].values()) * 1e3:.4f}",
                       f"{sum(entry[2] for entry in standard['types'].values()) * 1e3:.4f}", ""])
    text += [table(["cell", "instances", "sign-off", "rule", "largest miss"], type_lines), ""]
    if standard["uncounted_cells"]:
        text += ["Instances left at the sign-off's figure, because a condition names a pin on no net, whose activity the "
                 "sign-off takes from elsewhere (mW)"]
        text += [table(["cell", "pin", "instances", "sign-off", "highest over it"],
                       [[name, pin, str(count), f"{signoff * 1e3:.4f}", f"{over * 1e3:.4f}"]
                        for (name, pin), (count, signoff, over) in sorted(standard["uncounted_cells"].items())]), ""]
    if standard["quiet"]:
        text += ["Cells outside the Liberty with no internal power in the sign-off: "
                 + ", ".join(f"{name} ({count})" for name, count in sorted(standard["quiet"].items())), ""]

    text += ["Bound (mW): what the count could still miss upwards"]
    text += [table(["term", "mW", "source"], [[name, f"{size:.4f}", source] for name, size, source in bound]
                   + [["total", f"{margin_terms:.4f}", ""]]), ""]
    if standard["clock_pins"] < 0.0:
        text += [f"The flop clock pins read from the Q density would take a further {-standard['clock_pins']:.4f} mW off.", ""]

    text += [f"POWER_COUNT signoff_power_mw {figures['power_mw']:.4f}",
             f"POWER_COUNT sram_counted_mw {totals['counted']:.4f}",
             f"POWER_COUNT sram_product_mw {totals['product']:.4f}",
             f"POWER_COUNT sram_difference_mw {difference:+.4f}",
             f"POWER_COUNT sram_product_own_mw {totals['own']:.4f}",
             f"POWER_COUNT sram_internal_signoff_mw {totals['internal']:.4f}",
             f"POWER_COUNT sram_unknown_bound_uw {totals['unknown']:.3f}",
             f"POWER_COUNT default_excess_mw {standard['inputs']:.4f}",
             f"POWER_COUNT output_excess_mw {standard['outputs']:.4f}",
             f"POWER_COUNT flop_clock_reading_mw {standard['clock_pins']:+.4f}",
             f"POWER_COUNT corrected_power_mw {corrected:.4f}"]
    text += [f"POWER_COUNT bound_{name}_mw {size:.4f}" for name, size, _ in bound]
    text += [f"POWER_COUNT bound_mw {margin_terms:.4f}"]

    # GOAL
    terms = (f"counted {corrected:.2f} mW ({figures['power_mw']:.2f} signed off, SRAM {difference:+.2f}, input default groups "
             f"{-standard['inputs']:+.2f}, output groups {-standard['outputs']:+.2f}), bound {margin_terms:.2f} mW")
    goal = power_goal(args.goal_file) if args.goal_file else None
    if goal is None:
        text.append(f"POWER COUNT CHECK N/A: {terms}, {args.revision} has no power goal")
    else:
        margin = goal - corrected - margin_terms
        text.append(f"POWER_COUNT goal_mw {goal:.4f}")
        text.append(f"POWER_COUNT margin_mw {margin:+.4f}")
        verdict = "PASS" if margin >= 0.0 else "FAIL"
        text.append(f"POWER COUNT CHECK {verdict}: {terms}, goal {goal} mW, margin {margin:+.2f} mW")
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if goal is not None and corrected + margin_terms > goal:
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
    settings.add_argument("--root", default=".", help="checkout in which the configuration's relative paths hold")
    power = commands.add_parser("report", help="sign-off power with the SRAM clock pins counted and the default groups applied")
    power.add_argument("--revision", required=True)
    power.add_argument("--counts", required=True, help="SRAM_ lines of the simulation")
    power.add_argument("--liberty", action="append", required=True, help="typical Liberty of one SRAM macro")
    power.add_argument("--stdcell-liberty", required=True, help="typical Liberty of the standard cells, as the sign-off reads it")
    power.add_argument("--slews", required=True, help="pin slews and loads of the timing session")
    power.add_argument("--run", required=True, help="sign-off run folder")
    power.add_argument("--period-ns", type=float, required=True, help="core_clk period of the simulation")
    power.add_argument("--max-unknown-uw", type=float, default=5.0)
    power.add_argument("--max-residual-uw", type=float, default=1.0)
    power.add_argument("--report", required=True)
    power.add_argument("--goal-file", help="the revision's own configuration, whose power_mw goal is judged")
    args = parser.parse_args()
    {"bench": bench, "report": report}[args.command](args)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power_count: {failure}")
