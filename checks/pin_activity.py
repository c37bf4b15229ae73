#!/usr/bin/env python3
"""Give every cell pin of a flat netlist the simulated activity of its net."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SAIF_TOKEN = re.compile(r'"[^"]*"|[()]|(?:\\.|[^\s()\\])+')
PLAIN = re.compile(r"[A-Za-z0-9_]")


class Failure(Exception):
    pass


# NETLIST
def statements(text):
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    yield statement


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    vectors = {}
    declared = set()
    instances = []
    modules = 0
    ended = False
    for statement in statements(text):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path} holds more than one module, a flat netlist is expected")
            continue
        if keyword == "endmodule":
            ended = True
            continue
        if keyword == "assign":
            continue
        if keyword in ("input", "output", "inout", "wire"):
            declare(statement[1:], vectors, declared)
            continue
        instances.append(instance(statement, vectors, path))
    if modules != 1 or not ended or not instances:
        raise Failure(f"{path} holds no whole module with instances")
    return declared, instances


def declare(tokens, vectors, declared):
    width = None
    if tokens and tokens[0] == "[":
        high, low = int(tokens[1]), int(tokens[3])
        width = (high, low)
        tokens = tokens[5:]
    for token in tokens:
        if token == ",":
            continue
        name = plain_name(token)
        if width:
            vectors[name] = width
            step = 1 if width[1] >= width[0] else -1
            for index in range(width[0], width[1] + step, step):
                declared.add(f"{name}[{index}]")
        else:
            declared.add(name)


def instance(tokens, vectors, path):
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise Failure(f"{path}: cannot read the statement starting {' '.join(tokens[:4])}")
    name = plain_name(tokens[1])
    pins = []
    position = 3
    end = len(tokens) - 1
    while position < end:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Failure(f"{path}: cannot read the connections of {name}")
        pin = tokens[position + 1]
        depth = 1
        close = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[close], 0)
            close += 1
        bits = expression(tokens[position + 3:close - 1], vectors, path, name)
        if len(bits) == 1:
            pins.append((pin, bits[0]))
        else:
            for offset, net in enumerate(bits):
                pins.append((f"{pin}[{len(bits) - 1 - offset}]", net))
        position = close
    return name, pins


def expression(tokens, vectors, path, name):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            bits.append(None)
            position += 1
        elif tokens[position + 1:position + 2] == ["["]:
            bits.append(f"{plain_name(token)}[{tokens[position + 2]}]")
            position += 4
        elif plain_name(token) in vectors:
            high, low = vectors[plain_name(token)]
            step = -1 if high >= low else 1
            bits.extend(f"{plain_name(token)}[{index}]" for index in range(high, low + step, step))
            position += 1
        elif PLAIN.match(token) or token.startswith("\\"):
            bits.append(plain_name(token))
            position += 1
        else:
            raise Failure(f"{path}: cannot read a connection of {name} at '{token}'")
    return bits


# ACTIVITY
def tree(text):
    stack = [[]]
    for token in SAIF_TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failure("unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise Failure("unbalanced parentheses")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return "".join(character if PLAIN.match(character) else "\\" + character for character in name)


def read_activity(path, scope):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    items = tree(text)
    if len(items) != 1 or not items[0] or items[0][0] != "SAIFILE":
        raise Failure(f"{path} is no SAIF file")
    header = {}
    level = items[0]
    for part in scope.split("/"):
        header.update({entry[0]: entry[1:] for entry in level if isinstance(entry, list) and entry
                       and entry[0] in ("TIMESCALE", "DURATION")})
        found = [entry for entry in level if isinstance(entry, list) and entry[:2] == ["INSTANCE", part]]
        if not found:
            raise Failure(f"{path} has no instance {part} of the scope {scope}")
        level = found[0]
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise Failure(f"{path} gives no DURATION or TIMESCALE")
    nets = {}
    for entry in level:
        if isinstance(entry, list) and entry and entry[0] == "NET":
            for net in entry[1:]:
                nets[unescape(net[0])] = net[1:]
    if not nets:
        raise Failure(f"{path} has no nets in the scope {scope}")
    timescale = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(header["TIMESCALE"]))
    if not timescale or not header["DURATION"] or not header["DURATION"][0].isdigit():
        raise Failure(f"{path}: cannot read its TIMESCALE or DURATION")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    duration_ns = int(header["DURATION"][0]) * int(timescale.group(1)) * unit_ns
    return header, nets, duration_ns


def entry_text(name, values):
    fields = " ".join(f"({value[0]} {value[1]})" for value in values if isinstance(value, list))
    return f"({escape(name)} {fields})"


# PIN ACTIVITY
# The simulator writes one entry per net of the design and none inside the
# cell models, but the timer matches SAIF entries to pins only. Each pin
# therefore gets the entry of its net, and the design's own nets (its ports)
# are kept.
def write_pins(path, header, scope, nets, instances):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "pin_activity.py")', "(DIVIDER / )",
             f"(TIMESCALE {' '.join(header['TIMESCALE'])})", f"(DURATION {header['DURATION'][0]})"]
    parts = scope.split("/")
    lines += [f"(INSTANCE {escape(part)}" for part in parts]
    lines.append("(NET")
    lines += [entry_text(name, values) for name, values in nets.items()]
    lines.append(")")
    for name, pins in instances:
        known = [(pin, net) for pin, net in pins if net in nets]
        if not known:
            continue
        lines.append(f"(INSTANCE {escape(name)}")
        lines.append("(NET")
        lines += [entry_text(pin, nets[net]) for pin, net in known]
        lines.append(")")
        lines.append(")")
    lines += [")"] * len(parts)
    lines.append(")")
    with gzip.open(path, "wt") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tsync_tb/dut")
    parser.add_argument("--output", required=True, help="pin SAIF, written compressed")
    args = parser.parse_args()

    try:
        declared, instances = read_netlist(args.netlist)
        header, nets, duration_ns = read_activity(args.saif, args.scope)
    except (Failure, OSError, UnicodeDecodeError, EOFError, IndexError, ValueError) as error:
        print(f"ACTIVITY FAIL: {error}")
        return 1

    # A net that the netlist lacks means the activity was simulated on
    # another netlist, even where most names still match.
    foreign = sorted(name for name in nets if name not in declared)
    pins = [(name, pin, net) for name, connections in instances for pin, net in connections if net is not None]
    missing = [(name, pin, net) for name, pin, net in pins if net not in nets]

    print(f"activity nets {len(nets)}, netlist nets {len(declared)}, instances {len(instances)}")
    print(f"activity pins {len(pins) - len(missing)} of {len(pins)}")
    print(f"activity duration {duration_ns:.3f} ns")
    if missing:
        name, pin, net = missing[0]
        print(f"activity pins without a net entry {len(missing)}, first {name}/{pin} on {net}")
    if foreign:
        print(f"ACTIVITY FAIL: {len(foreign)} nets of the activity are not in {args.netlist}, first {foreign[0]}")
        return 1
    write_pins(args.output, header, args.scope, nets, instances)
    print(f"ACTIVITY PASS {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
