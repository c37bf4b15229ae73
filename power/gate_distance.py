#!/usr/bin/env python3
"""Distance of each clock gate from the registers that it clocks, in a DEF."""

import argparse
import re
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gate-pattern", default="sg13g2_slgcp")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters, places = {}, {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        masters[match.group(1)] = match.group(2)
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    driven = {}
    for block in nets.split("\n    - ")[1:]:
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        outputs = [(inst, pin) for inst, pin in pins if pin in ("GCLK", "X", "Y")]
        for inst, pin in outputs:
            driven[inst] = [(other, other_pin) for other, other_pin in pins if (other, other_pin) != (inst, pin)]

    spans = []
    for gate, master in masters.items():
        if not master.startswith(args.gate_pattern):
            continue
        registers, pending, seen = [], [gate], set()
        while pending:
            inst = pending.pop()
            for load, pin in driven.get(inst, []):
                if load in seen:
                    continue
                seen.add(load)
                if pin == "CLK" and "df" in masters.get(load, ""):
                    registers.append(load)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)", masters.get(load, "")):
                    pending.append(load)
        if not registers:
            continue
        x = statistics.mean(places[name][0] for name in registers)
        y = statistics.mean(places[name][1] for name in registers)
        gx, gy = places[gate]
        spans.append((abs(gx - x) + abs(gy - y), gate, len(registers)))
    if not spans:
        sys.exit("gate_distance: no clock gate with registers found")
    spans.sort()
    distances = [span[0] for span in spans]
    print(f"GATES {len(spans)} median {statistics.median(distances):.1f} um, "
          f"90th percentile {distances[int(0.9 * (len(distances) - 1))]:.1f} um, largest {distances[-1]:.1f} um "
          f"({spans[-1][1]}, {spans[-1][2]} registers), from the gate to the centre of its registers")


if __name__ == "__main__":
    main()
