#!/usr/bin/env python3
"""Tables of the power record from two sign-off runs, before and after."""

import argparse
import collections
import json
import re
import sys

CLASSES = ["sequential", "clock", "combinational", "macro", "leakage"]


def figures(run):
    report = json.load(open(f"{run}/report.json"))
    values = report.get("figures", report)
    missing = [name for name in ["power_mw"] + [f"{name}_power_mw" for name in CLASSES] if name not in values]
    if missing:
        sys.exit(f"power_table: {run}/report.json lacks {', '.join(missing)}")
    return values


def units(run):
    totals = collections.Counter()
    for line in open(f"{run}/power/instances.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        name = fields[0]
        if re.match(r"u_\w+\.", name):
            unit = name.split(".")[0]
        elif name.startswith(("clkbuf", "clkload", "clock_trunk", "CTS")):
            unit = "clock tree"
        elif name.startswith("clock_gate_"):
            unit = "inferred clock gates"
        else:
            unit = "no unit (synthesis names)"
        totals[unit] += float(fields[5]) * 1e3
    if not totals:
        sys.exit(f"power_table: {run}/power/instances.tsv is empty")
    return totals


def activity(run):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(f"{run}/activity/activity.tcl"):
        match = pattern.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def coverage(run):
    rates = activity(run)
    roots = {rates["core_clk"], rates["chan_clk"]}
    registers = gated = 0
    gates = []
    for pin, rate in rates.items():
        if pin.endswith(".CLK") and (pin[:-4] + ".Q" in rates or pin[:-4] + ".Q_N" in rates):
            registers += 1
            if all(abs(rate - root) > 1e-3 * root for root in roots):
                gated += 1
        if pin.endswith(".GCLK"):
            source = rates.get(pin[:-5] + ".CLK")
            if source:
                gates.append((pin[:-5], 1.0 - rate / source))
    return registers, gated, gates


def row(cells):
    return "   * - " + "\n     - ".join(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of release 1.1")
    parser.add_argument("--after", required=True, help="sign-off folder of the low-power revision")
    parser.add_argument("--gates", help="report of the clock gate step, for the group sizes")
    parser.add_argument("--largest", type=int, default=12)
    args = parser.parse_args()

    before, after = figures(args.before), figures(args.after)
    print(".. list-table::\n   :header-rows: 1\n")
    print(row(["Class (mW)", "before", "after", "change"]))
    for name in ["power_mw"] + [f"{name}_power_mw" for name in CLASSES]:
        label = "total" if name == "power_mw" else name.replace("_power_mw", "")
        print(row([label, f"{before[name]:.2f}", f"{after[name]:.2f}", f"{after[name] - before[name]:+.2f}"]))

    before_units, after_units = units(args.before), units(args.after)
    print("\n.. list-table::\n   :header-rows: 1\n")
    print(row(["Unit (mW)", "before", "after", "change"]))
    for unit in sorted(set(before_units) | set(after_units), key=lambda name: -before_units.get(name, 0.0)):
        old, new = before_units.get(unit, 0.0), after_units.get(unit, 0.0)
        print(row([unit, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"]))

    sizes = {}
    if args.gates:
        for line in open(args.gates):
            fields = line.split()
            if fields and fields[0] == "GATE":
                sizes[fields[1]] = (int(fields[3]), fields[-1].split("$")[0])
    for label, run in (("before", args.before), ("after", args.after)):
        registers, gated, gates = coverage(run)
        print(f"\n{label}: {gated} of {registers} registers behind a clock gate, {len(gates)} gates")
    registers, gated, gates = coverage(args.after)
    inferred = sorted((gate for gate in gates if gate[0] in sizes), key=lambda gate: -sizes[gate[0]][0])
    print("\n.. list-table::\n   :header-rows: 1\n")
    print(row(["Inferred gate", "registers", "first register", "cycles gated off"]))
    for name, off in inferred[:args.largest]:
        print(row([name, str(sizes[name][0]), f"``{sizes[name][1]}``", f"{off * 100:.1f}%"]))


if __name__ == "__main__":
    main()
