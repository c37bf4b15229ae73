#!/usr/bin/env python3

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# CORNERS
# name, model section, supply (V), temperature (C), cell library
CORNERS = [
    ("typ", "mos_tt", 1.20, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("slow", "mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("fast", "mos_ff", 1.32, -40, "sg13g2_stdcell_fast_1p32V_m40C.lib"),
]

FREQUENCY_HZ = 1e6
RUN_TIMEOUT_S = 300

# The simulated leakage must match the cell library's within this share.
# A wrong model section, supply or temperature moves it far more, so it
# confirms that each corner is the one the timing views were made at.
LEAKAGE_TOLERANCE = 0.05

POWER_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}
RESULT = re.compile(r"^(leakage|capacitance)_(\d+) = (\S+)$")


class Failure(Exception):
    pass


def kit_files(pdk_root):
    kit = Path(pdk_root) / "ihp-sg13g2"
    ngspice = kit / "libs.tech" / "ngspice"
    cells = kit / "libs.ref" / "sg13g2_stdcell"
    files = {
        "spiceinit": ngspice / ".spiceinit",
        "models": ngspice / "models" / "cornerMOSlv.lib",
        "psp": ngspice / "osdi" / "psp103.osdi",
        "netlist": cells / "spice" / "sg13g2_stdcell.spice",
        "lef": cells / "lef" / "sg13g2_stdcell.lef",
    }
    for corner in CORNERS:
        files[corner[0]] = cells / "lib" / corner[4]
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        raise Failure("the kit's models or views are missing: " + ", ".join(missing))
    return files


def decap_cells(netlist):
    cells = re.findall(r"^\.subckt\s+(sg13g2_decap_\w+)\s+VDD\s+VSS\s*$",
                       netlist.read_text(), re.IGNORECASE | re.MULTILINE)
    if not cells:
        raise Failure("%s holds no decap cell" % netlist)
    return sorted(set(cells), key=lambda name: (len(name), name))


def check_netlist(netlist, cells):
    text = netlist.read_text()
    for cell in cells:
        if not re.search(r"^\.subckt\s+%s\s+VDD\s+VSS\s*$" % re.escape(cell), text,
                         re.IGNORECASE | re.MULTILINE):
            raise Failure("%s has no subcircuit %s with pins VDD VSS" % (netlist, cell))


def cell_areas(lef, cells):
    areas = {}
    text = lef.read_text()
    for cell in cells:
        macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(cell), re.escape(cell)),
                          text, re.MULTILINE | re.DOTALL)
        size = macro and re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.MULTILINE)
        if not size:
            raise Failure("%s gives no size for %s" % (lef, cell))
        areas[cell] = float(size.group(1)) * float(size.group(2))
    return areas


def library_leakage(liberty, cells):
    text = liberty.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)\s*(pW|nW|uW|mW)"?', text)
    if not unit:
        raise Failure("%s gives no leakage power unit" % liberty)
    scale = int(unit.group(1)) * POWER_UNITS[unit.group(2)]
    leakage = {}
    for cell in cells:
        block = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)" % re.escape(cell),
                          text, re.DOTALL)
        value = block and re.search(r"\bcell_leakage_power\s*:\s*(\S+?)\s*;", block.group(1))
        if not value:
            raise Failure("%s gives no leakage for %s" % (liberty, cell))
        leakage[cell] = float(value.group(1)) * scale
    return leakage


def write_deck(path, files, cells, corner):
    name, section, supply, temperature = corner[:4]
    lines = ["decap supply capacitance, %s corner" % name,
             ".lib %s %s" % (files["models"], section),
             ".include %s" % files["netlist"],
             ".temp %g" % temperature]
    for index, cell in enumerate(cells):
        lines.append("Vsupply%d vdd%d 0 DC %g AC 1" % (index, index, supply))
        lines.append("Xdecap%d vdd%d 0 %s" % (index, index, cell))

    # Supply current into the cell, so the sign of the source current flips.
    lines += [".control", "op"]
    lines += ["let leakage_%d = -i(Vsupply%d)" % (index, index) for index in range(len(cells))]
    lines += ["print leakage_%d" % index for index in range(len(cells))]
    lines.append("ac lin 1 %g %g" % (FREQUENCY_HZ, FREQUENCY_HZ))
    lines += ["let capacitance_%d = -imag(i(Vsupply%d)) / (2 * pi * %g)" % (index, index, FREQUENCY_HZ)
              for index in range(len(cells))]
    lines += ["print capacitance_%d" % index for index in range(len(cells))]
    lines += [".endc", ".end", ""]
    path.write_text("\n".join(lines))


def simulate(ngspice, deck, log, pdk_root, cells):
    environment = dict(os.environ, PDK_ROOT=str(pdk_root), PDK="ihp-sg13g2")
    try:
        run = subprocess.run([ngspice, "-b", deck.name], cwd=deck.parent, env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure("ngspice did not finish %s in %d s" % (deck, RUN_TIMEOUT_S))
    log.write_text(run.stdout)
    errors = [line for line in run.stdout.splitlines() if re.match(r"\s*error\b", line, re.IGNORECASE)]
    if run.returncode != 0 or errors:
        raise Failure("ngspice failed on %s (exit %d): %s" % (deck, run.returncode, "; ".join(errors[:3])))

    results = {}
    for line in run.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[(match.group(1), int(match.group(2)))] = float(match.group(3))
    figures = {}
    for index, cell in enumerate(cells):
        try:
            figures[cell] = (results[("leakage", index)], results[("capacitance", index)])
        except KeyError:
            raise Failure("ngspice printed no result for %s, see %s" % (cell, log))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--cells", nargs="+", help="default: every decap cell in the kit's netlist")
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        ngspice = shutil.which(arguments.ngspice)
        if not ngspice:
            raise Failure("ngspice not found as '%s'" % arguments.ngspice)
        files = kit_files(arguments.pdk_root)
        cells = arguments.cells or decap_cells(files["netlist"])
        check_netlist(files["netlist"], cells)
        areas = cell_areas(files["lef"], cells)

        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        shutil.copy(files["spiceinit"], work / ".spiceinit")

        lines.append("AC analysis at %g MHz, VDD to VSS at the supply's operating point" % (FREQUENCY_HZ / 1e6))
        lines.append("%-16s %-6s %7s %7s %9s %9s %10s %11s %11s" % (
            "cell", "corner", "supply", "temp", "area um2", "C fF", "C fF/um2", "leakage nA", "Liberty nA"))
        failures = []
        insert_lines = []
        for corner in CORNERS:
            name, supply = corner[0], corner[2]
            deck = work / ("decap_%s.sp" % name)
            write_deck(deck, files, cells, corner)
            figures = simulate(ngspice, deck, work / ("decap_%s.log" % name), arguments.pdk_root, cells)
            library = library_leakage(files[name], cells)
            pairs = []
            for cell in cells:
                leakage, capacitance = figures[cell]
                expected = library[cell] / supply
                lines.append("%-16s %-6s %5.2f V %5d C %9.4f %9.2f %10.3f %11.3f %11.3f" % (
                    cell, name, supply, corner[3], areas[cell], capacitance * 1e15,
                    capacitance * 1e15 / areas[cell], leakage * 1e9, expected * 1e9))
                if not (math.isfinite(capacitance) and capacitance > 0):
                    failures.append("%s %s: no capacitance between VDD and VSS" % (cell, name))
                if not (math.isfinite(leakage) and abs(leakage - expected) <= LEAKAGE_TOLERANCE * expected):
                    failures.append("%s %s: leakage %.4g A against %.4g A in %s" % (
                        cell, name, leakage, expected, corner[4]))
                pairs.append("%s %.5f" % (cell, capacitance * 1e12))
            insert_lines.append("%s corner, insert_decap -cells (pF): {%s}" % (name, " ".join(pairs)))
        lines += insert_lines
        lines += ["FAIL " + failure for failure in failures]
        if failures:
            raise Failure("%d figures out of bounds" % len(failures))
        lines.append("DECAP CAPACITANCE PASS")
        status = 0
    except Failure as failure:
        lines.append("DECAP CAPACITANCE FAIL: %s" % failure)
        status = 1

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
