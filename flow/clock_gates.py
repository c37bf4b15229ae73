#!/usr/bin/env python3
"""Put clock gates in front of registers that hold through a feedback path."""

import argparse
import collections
import re
import sys

# LIBERTY FUNCTIONS
# Only the combinational cells are read; every other cell ends a cone.


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            pin = None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*(ff|latch|statetable)\s*\(', line)
        if match and cell:
            cells[cell] = None
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and cells.get(cell, "") is not None:
            function = match.group(1)
            if re.search(r'\bI?QN?\b|int_', function):
                cells[cell] = None
                continue
            cells[cell] = (pin, sorted(set(re.findall(r"[A-Za-z_]\w*", function))), function)
    return {name: value for name, value in cells.items() if value}


# Python's ~ binds tightest and works on unbounded integers, so the result
# is exact once it is masked to the table's width.
def compile_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, compile(text, function, "eval")

# NETLIST


INSTANCE = re.compile(r"^\s*(\\\S+ |[\w$]+)\s+(\\\S+ |[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+ )|[^(){},\s]+|\{[^}]*\})\s*\)")


def read_netlist(path):
    text = open(path).read()
    module_end = text.rindex("endmodule")
    instances = []
    for match in INSTANCE.finditer(text, 0, module_end):
        master = match.group(1).strip()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        instances.append((master, match.group(2).strip(), pins, match.span(3)))
    return text, module_end, instances

# CONES


def cone_of(net, drivers, functions, limit_depth, limit_leaves):
    nodes = []
    leaves = []
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        current, depth = frontier.pop(0)
        if current in seen:
            continue
        seen.add(current)
        driver = drivers.get(current)
        if driver is None or driver[0] not in functions or depth >= limit_depth \
                or len(leaves) + len(frontier) >= limit_leaves:
            leaves.append(current)
            continue
        nodes.append(current)
        for pin in functions[driver[0]][1]:
            if pin in driver[1]:
                frontier.append((driver[1][pin], depth + 1))
    return nodes, leaves


def truth_tables(nodes, leaves, drivers, functions, compiled):
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    tables = {}
    for index, leaf in enumerate(leaves):
        period = 1 << index
        pattern = 0
        for start in range(period, size, 2 * period):
            pattern |= ((1 << period) - 1) << start
        tables[leaf] = pattern
    constants = {"1'b0": 0, "1'b1": mask}
    for leaf in leaves:
        if leaf in constants:
            tables[leaf] = constants[leaf]
    pending = list(nodes)
    while pending:
        progress = False
        for node in list(pending):
            master, pins = drivers[node]
            names, code = compiled[master]
            if not all(pins.get(name) in tables for name in names):
                continue
            scope = {name: tables[pins[name]] for name in names}
            tables[node] = eval(code, {}, scope) & mask
            pending.remove(node)
            progress = True
        if not progress:
            return None, mask
    return tables, mask


def support(net, drivers, functions, cone_nodes):
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in found:
            continue
        found.add(current)
        if current in cone_nodes:
            master, pins = drivers[current]
            stack.extend(pins[name] for name in functions[master][1] if name in pins)
    return found

# MAIN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "chan_clk"])
    parser.add_argument("--min-bits", type=int, default=4)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--inverter-cell", default="sg13g2_inv_1")
    parser.add_argument("--tie-cell", default="sg13g2_tielo")
    parser.add_argument("--flop-pattern", default=r"^sg13g2_(s?dfr|dff)")
    parser.add_argument("--depth", type=int, default=5)
    parser.add_argument("--leaves", type=int, default=16)
    parser.add_argument("--except", dest="excluded", nargs="*", default=[],
                        help="register name patterns that get no gate")
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    compiled = {name: compile_function(value[2]) for name, value in functions.items()}
    text, module_end, instances = read_netlist(args.netlist)
    drivers = {}
    for master, name, pins, _ in instances:
        if master in functions:
            output = functions[master][0]
            if output in pins:
                drivers[pins[output]] = (master, pins)

    # HOLD CONDITIONS
    flop = re.compile(args.flop_pattern)
    candidates = {}
    clocks = {}
    skipped = collections.Counter()
    for master, name, pins, _ in instances:
        if not flop.match(master) or "D" not in pins or "Q" not in pins:
            continue
        if pins.get("CLK") not in args.clocks:
            skipped["clock not a port"] += 1
            continue
        if any(re.fullmatch(pattern, name.lstrip("\\").rstrip()) for pattern in args.excluded):
            skipped["excepted"] += 1
            continue
        nodes, leaves = cone_of(pins["D"], drivers, functions, args.depth, args.leaves)
        if pins["Q"] not in leaves:
            skipped["no feedback in the cone"] += 1
            continue
        tables, mask = truth_tables(nodes, leaves, drivers, functions, compiled)
        if tables is None:
            skipped["cone not evaluated"] += 1
            continue
        differs = tables[pins["D"]] ^ tables[pins["Q"]]
        if differs == 0:
            skipped["constant hold"] += 1
            continue
        cone_nodes = set(nodes)
        found = []
        for net in nodes + leaves:
            if net in (pins["Q"], pins["D"]) or net.startswith("1'b"):
                continue
            table = tables[net]
            if table in (0, mask):
                continue
            if pins["Q"] in support(net, drivers, functions, cone_nodes):
                continue
            for level in (0, 1):
                hold = table if level else mask ^ table
                if hold & differs == 0:
                    found.append((net, level, bin(hold).count("1") / (mask.bit_length())))
        if not found:
            skipped["no enable found"] += 1
            continue
        candidates[name] = found
        clocks[name] = pins["CLK"]

    # GROUPS
    # Each register takes the enable that holds it most often, among those
    # shared by at least the smallest group.
    shared = collections.Counter()
    for name, found in candidates.items():
        for net, level, _ in found:
            shared[(clocks[name], net, level)] += 1
    groups = collections.defaultdict(list)
    for name, found in candidates.items():
        usable = [entry for entry in found if shared[(clocks[name], entry[0], entry[1])] >= args.min_bits]
        if not usable:
            skipped["enable shared by too few"] += 1
            continue
        net, level, _ = max(usable, key=lambda entry: (entry[2], shared[(clocks[name], entry[0], entry[1])]))
        groups[(clocks[name], net, level)].append(name)
    for key in [key for key, members in groups.items() if len(members) < args.min_bits]:
        skipped["group too small after the choice"] += len(groups.pop(key))

    # EDITS
    # New nets are declared ahead of the instances, since a name used before
    # its declaration is taken as declared twice.
    renamed = {}
    added = []
    declared = []
    tie_net = "clock_gate_test_tie"
    declared.append(tie_net)
    added.append(f"  {args.tie_cell} clock_gate_test_tie_cell (\n    .L_LO({tie_net})\n  );\n")
    report = []
    for index, ((clock, net, level), members) in enumerate(sorted(groups.items(), key=lambda item: sorted(item[1])[0])):
        gate = f"clock_gate_{index}"
        gated = f"{gate}_gclk"
        enable = net + " " if net.startswith("\\") else net
        declared.append(gated)
        if level == 1:
            source = enable
            enable = f"{gate}_enable"
            declared.append(enable)
            added.append(f"  {args.inverter_cell} {gate}_inverter (\n    .A({source}),\n    .Y({enable})\n  );\n")
        added.append(f"  {args.gate_cell} {gate} (\n    .CLK({clock}),\n    .GATE({enable}),\n"
                     f"    .SCE({tie_net}),\n    .GCLK({gated})\n  );\n")
        for member in members:
            renamed[member] = gated
        first = sorted(members)[0].lstrip("\\").rstrip()
        report.append(f"GATE {gate} {clock} {len(members)} {'inverted ' if level else ''}{net.strip()} {first}")

    header_end = text.index(");", text.index("module ")) + 2
    pieces = [text[:header_end], "\n" + "".join(f"  wire {net};\n" for net in declared)]
    position = header_end
    for master, name, pins, (start, end) in instances:
        if name not in renamed:
            continue
        body = text[start:end]
        body, count = re.subn(r"\.CLK\(\s*" + re.escape(pins["CLK"]) + r"\s*\)", f".CLK({renamed[name]})", body)
        if count != 1:
            sys.exit(f"clock_gates: cannot rewire the clock of {name}")
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:module_end])
    pieces.extend(added)
    pieces.append(text[module_end:])
    with open(args.out, "w") as stream:
        stream.write("".join(pieces))

    gated_bits = sum(len(members) for members in groups.values())
    with open(args.report, "w") as stream:
        stream.write(f"CLOCK GATES {len(groups)} gates, {gated_bits} registers, smallest group {args.min_bits}\n")
        for reason, count in sorted(skipped.items()):
            stream.write(f"NOT GATED {count} {reason}\n")
        stream.write("\n".join(report) + "\n")
    print(f"clock_gates: {len(groups)} gates for {gated_bits} registers")


if __name__ == "__main__":
    main()
