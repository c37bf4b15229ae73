#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    number = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?$", re.IGNORECASE)
    section = None
    nets = 0
    caps = 0
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3 or not number.match(words[2]):
                        sys.exit(f"scale_spef: cannot read {line.strip()}")
                    words[2] = f"{float(words[2]) * factor:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                out.write(line)
                continue

            # Ground capacitance has three words, coupling four.
            if section == "*CAP" and words:
                if len(words) not in (3, 4) or not number.match(words[-1]):
                    sys.exit(f"scale_spef: cannot read {line.strip()}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                caps += 1
            out.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {source} holds no nets or capacitances")
    print(f"scaled {caps} capacitances on {nets} nets by {factor}")


if __name__ == "__main__":
    main()
