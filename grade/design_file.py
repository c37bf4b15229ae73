#!/usr/bin/env python3
"""Write the speed grade's design file from the repository's."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--output", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="the grade's period of a clock, also its target")
    parser.add_argument("--sdc", required=True, help="the grade's constraints")
    parser.add_argument("--define", action="append", default=[], metavar="NAME[=VALUE]",
                        help="a define of the grade's RTL, also given to the bench")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # PERIODS, CONSTRAINTS AND DEFINES
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for entry in arguments.period:
        port, _, period = entry.partition("=")
        if port not in clocks or not period:
            sys.exit("design_file.py: --period %s names no clock of the design" % entry)
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    design["flow"]["sdc"] = [arguments.sdc]
    if arguments.define:
        design["defines"] = list(arguments.define)
        design["bench"]["defines"] = list(arguments.define)

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
