#!/usr/bin/env python3
"""Write the design description of the patched copy, with its paths from the project's root."""

import argparse
import json
import os
import sys


def rebase(path, copy):
    moved = os.path.join(copy, path)
    return moved if os.path.exists(moved) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="a speed grade's period of a clock, also its target")
    parser.add_argument("--sdc", help="a speed grade's constraints in place of the release's")
    parser.add_argument("--define", action="append", default=[], metavar="NAME[=VALUE]",
                        help="a define of the grade's RTL, also given to the bench")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as handle:
        design = json.load(handle)

    # RTL, bench, model and case files come from the copy; the plan, the
    # flow settings and the constraints are the release's.
    design["files"] = [rebase(path, arguments.copy) for path in design["files"]]
    design["model"] = rebase(design["model"], arguments.copy)
    bench = design["bench"]
    bench["files"] = [rebase(path, arguments.copy) for path in bench["files"]]
    bench["data"] = [rebase(path, arguments.copy) for path in bench["data"]]
    cases = rebase("tests/cases", arguments.copy)
    bench["plusargs"] = [entry + " +cases=" + cases for entry in bench["plusargs"]]

    # A speed grade changes periods, constraints and defines, nothing else.
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for entry in arguments.period:
        port, _, period = entry.partition("=")
        if port not in clocks or not period:
            sys.exit("eco_design.py: --period %s names no clock of the design" % entry)
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    if arguments.sdc:
        design["flow"]["sdc"] = [arguments.sdc]
    if arguments.define:
        design["defines"] = list(arguments.define)
        bench["defines"] = list(arguments.define)

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]] + design["flow"]["sdc"]:
        if not os.path.exists(path):
            sys.exit("eco_design.py: %s is missing" % path)

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
