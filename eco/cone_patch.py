#!/usr/bin/env python3
"""Put the input cones of changed registers, as a new synthesis builds them, into an older synthesis."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\w+) +(\\\S+|\w+) +\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def read(path):
    text = open(path).read()
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        cells[name] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    if not cells:
        sys.exit("cone_patch: no cells in %s" % path)
    return text, cells


def register_name(instance):
    """The RTL register of a flop instance, without the escape and the cell suffix."""
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\").strip())


def is_output(cell, pin):
    return pin in OUTPUT_PINS or re.match(r"^[AB]_DOUT", pin) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the netlist whose other logic is kept")
    parser.add_argument("--new", required=True, help="the synthesis of the changed RTL")
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers, by RTL name")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    old_text, old_cells = read(arguments.old)
    _, new_cells = read(arguments.new)

    drivers = {}
    for name, (cell, pins) in new_cells.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = name

    def flops(cells):
        found = {}
        for name, (cell, pins) in cells.items():
            if "Q" in pins and "CLK" in pins:
                found[register_name(name)] = name
        return found

    old_flops = flops(old_cells)
    new_flops = flops(new_cells)

    # CONES IN THE NEW SYNTHESIS
    # Back from each changed register's D pin to registers, ports and ties.
    cone = set()
    leaves = set()
    targets = []
    for register in arguments.registers:
        if register not in old_flops or register not in new_flops:
            sys.exit("cone_patch: register %s is not in both netlists" % register)
        start = new_cells[new_flops[register]][1]["D"]
        targets.append((register, start))
        stack = [start]
        while stack:
            net = stack.pop()
            driver = drivers.get(net)
            if driver is None or driver in new_flops.values():
                leaves.add(net)
                continue
            if driver in cone:
                continue
            cone.add(driver)
            cell, pins = new_cells[driver]
            if cell.startswith("RM_"):
                sys.exit("cone_patch: the cone of %s reaches a macro" % register)
            for pin, input_net in pins.items():
                if not is_output(cell, pin):
                    stack.append(input_net)

    # LEAVES IN THE OLD NETLIST
    # A register's output by its name, a port or a constant by its own name.
    old_q = {register: old_cells[name][1]["Q"] for register, name in old_flops.items()}
    new_q = {new_cells[name][1]["Q"]: register for register, name in new_flops.items()}
    mapped = {}
    for net in leaves:
        if net in new_q:
            register = new_q[net]
            if register not in old_q:
                sys.exit("cone_patch: register %s feeds the cone but is not in %s" % (register, arguments.old))
            mapped[net] = old_q[register]
        elif re.match(r"^1'b[01]$", net) or re.match(r"^\w+(\[\d+\])?$", net) and net in old_text:
            mapped[net] = net
        else:
            sys.exit("cone_patch: cannot place leaf net %s in %s" % (net, arguments.old))

    # An escaped name ends at white space, so one is kept after it.
    def rename(net):
        if net in mapped:
            net = mapped[net]
            return net + " " if net.startswith("\\") else net
        bare = net.lstrip("\\").strip()
        return "\\" + arguments.prefix + bare + " "

    # PATCHED NETLIST
    lines = []
    new_nets = set()
    for name in sorted(cone):
        cell, pins = new_cells[name]
        connections = []
        for pin, net in pins.items():
            renamed = rename(net)
            if net not in mapped:
                new_nets.add(renamed)
            connections.append(".%s(%s)" % (pin, renamed))
        lines.append("  %s \\%s%s  (%s);" % (cell, arguments.prefix, name.lstrip("\\").strip(), ", ".join(connections)))

    text = old_text
    for register, start in targets:
        flop = old_flops[register]
        cell, pins = old_cells[flop]
        old_d = pins["D"]
        pattern = re.compile(r"(^  %s +%s +\(.*?\.D\()%s(\))" % (re.escape(cell), re.escape(flop), re.escape(old_d)), re.S | re.M)
        text, count = pattern.subn(lambda match: match.group(1) + rename(start) + match.group(2), text, count=1)
        if count != 1:
            sys.exit("cone_patch: cannot rewire the D pin of %s" % flop)
        if start not in mapped:
            new_nets.add(rename(start))

    declarations = "".join("  wire %s;\n" % net for net in sorted(new_nets))
    body = "\n".join(lines) + "\n"
    index = text.rindex("endmodule")
    text = text[:index] + body + text[index:]
    first_cell = INSTANCE.search(text).start()
    text = text[:first_cell] + declarations + text[first_cell:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("cone_patch: %d cells and %d nets from %s into %s, %d leaves" % (
        len(cone), len(new_nets), arguments.new, arguments.output, len(leaves)))


if __name__ == "__main__":
    main()
