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

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit("eco_design.py: %s is missing" % path)

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
