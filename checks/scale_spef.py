#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file, by one factor or net by net."""
import argparse
import re
import sys

NUMBER = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?$", re.IGNORECASE)


def net_totals(path):
    names = {}
    totals = {}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words and words[0] == "*D_NET":
                if len(words) != 3 or not NUMBER.match(words[2]):
                    sys.exit(f"scale_spef: cannot read {line.strip()} in {path}")
                totals[names.get(words[1], words[1])] = float(words[2])
    if not totals:
        sys.exit(f"scale_spef: {path} holds no nets")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, help="one factor for every capacitance")
    parser.add_argument("--plain", help="extraction without fill, for the growth of each net")
    parser.add_argument("--filled", help="extraction with fill, by the same rules")
    args = parser.parse_args()

    # NET BY NET
    # Each net takes its own growth from the two extractions, never below 1.
    ratio = {}
    if args.factor is None:
        if not (args.plain and args.filled):
            sys.exit("scale_spef: give --factor, or --plain and --filled")
        plain = net_totals(args.plain)
        filled = net_totals(args.filled)
        missing = [name for name in plain if name not in filled]
        if missing:
            sys.exit(f"scale_spef: {len(missing)} nets of {args.plain} are not in {args.filled}, such as {missing[0]}")
        ratio = {name: max(1.0, filled[name] / plain[name]) for name in plain if plain[name] > 0}

    names = {}
    section = None
    factor = args.factor
    nets = 0
    caps = 0
    unmatched = 0
    with open(args.source) as inp, open(args.target, "w") as out:
        for line in inp:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words and words[0] == "*D_NET":
                if len(words) != 3 or not NUMBER.match(words[2]):
                    sys.exit(f"scale_spef: cannot read {line.strip()}")
                if args.factor is None:
                    name = names.get(words[1], words[1])
                    if name not in ratio:
                        unmatched += 1
                    factor = ratio.get(name, 1.0)
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
                nets += 1
                section = None
            elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif section == "*CAP" and words:
                # Ground capacitance has three words, coupling four.
                if len(words) not in (3, 4) or not NUMBER.match(words[-1]):
                    sys.exit(f"scale_spef: cannot read {line.strip()}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                caps += 1
            out.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {args.source} holds no nets or capacitances")
    if args.factor is None and unmatched > nets // 100:
        sys.exit(f"scale_spef: {unmatched} of {nets} nets have no growth from the extractions")
    if args.factor is None:
        grown = sorted(ratio.values())
        print(f"scaled {nets} nets by their own growth: median {grown[len(grown) // 2]:.3f}, "
              f"largest {grown[-1]:.3f}, {unmatched} nets without a growth kept")
    else:
        print(f"scaled {caps} capacitances on {nets} nets by {args.factor}")


if __name__ == "__main__":
    main()
