#!/usr/bin/env python3
"""Power of a revision under decoder backpressure, on the count.

The count (make check-power-count) corrects the sign-off's power figure on
the sustained workload only, since the sign-off simulates that workload
alone. For another bench test this script moves the counted figure of the
workload by what changes between the workload and the test:

- the flow's estimate at the tree stage outside the SRAMs (make
  power-estimate, which books the standard cells by each flop clock pin's
  matching condition, as the count does), and
- the SRAM clock pins, counted at every rising edge of the test's RTL
  simulation with the enables that the edge samples, as the count counts
  them on the workload.

The SRAMs' other pins are held at their workload figure. They take about
0.15 mW on the workload and toggle less when the block waits, so the
figure errs upward by at most that much.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_count  # noqa: E402
from power_count import Failure  # noqa: E402


MAX_UNKNOWN_UW = 5.0


def read_estimate(path):
    """TOTAL and the macro group's total (mW) of a power-estimate report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    total = macro = test = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["TOTAL"] and len(fields) == 3 and fields[2] == "mW":
            total = float(fields[1])
        elif fields[:1] == ["macro"] and len(fields) == 6 and macro is None:
            macro = float(fields[4])
        elif fields[:1] == ["bench"]:
            test = next((field[len("+test="):] for field in fields if field.startswith("+test=")), None)
    for name, value in (("TOTAL", total), ("macro", macro), ("bench +test", test)):
        if value is None:
            raise Failure(f"{path} has no {name} line that can be read")
    return total, macro, test


def read_count_report(path):
    """The count's POWER_COUNT figures."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    figures = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["POWER_COUNT"] and len(fields) == 3:
            try:
                figures[fields[1]] = float(fields[2])
            except ValueError:
                raise Failure(f"{path}: cannot read {line!r}")
    for name in ("corrected_power_mw", "bound_mw", "sram_counted_mw", "goal_mw"):
        if name not in figures:
            raise Failure(f"{path} has no POWER_COUNT {name} line")
    if not any(line.startswith("POWER COUNT CHECK PASS") for line in lines):
        raise Failure(f"{path} does not end in a passing count")
    return figures


def sram_clock_power(counts_path, cells, instances):
    """Counted SRAM clock-pin power (mW) of an RTL simulation's SRAM_ lines."""
    counts, unknown, window = power_count.read_counts(counts_path)
    span = window[1] - window[0]
    total = bound = 0.0
    for (instance, port), states in sorted(counts.items()):
        if instance not in instances:
            raise Failure(f"{counts_path}: {instance} is not an SRAM instance of the sign-off's power table")
        pins, unit, path = cells[instances[instance]]
        clock = pins.get(f"{port}_CLK")
        if clock is None or not clock.clock:
            raise Failure(f"{path}: no clock pin {port}_CLK for the counted port {port}")
        energies = power_count.state_energies(clock, port, instance)
        total += sum(states[state] * energies[state] for state in power_count.STATES) * unit / (span * 1e-9) * 1e3
        bound += unknown[(instance, port)] * max(energies.values()) * unit / (span * 1e-9) * 1e6
    uncounted = sorted(set(instances) - {instance for instance, _ in counts})
    if uncounted:
        raise Failure(f"{counts_path} counts no state of {', '.join(uncounted)}")
    # Edges whose enables are still unknown (after reset) are not counted,
    # as in the count, and may carry at most this much.
    if bound > MAX_UNKNOWN_UW:
        raise Failure(f"{counts_path}: edges with an unknown enable could carry {bound:.2f} uW, more than {MAX_UNKNOWN_UW} uW")
    return total, span


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--count-report", required=True, help="report.txt of the revision's make check-power-count")
    parser.add_argument("--run", required=True, help="the revision's sign-off folder, for its SRAM instances")
    parser.add_argument("--liberty", action="append", required=True, help="typical Liberty of one SRAM macro")
    parser.add_argument("--test", action="append", required=True,
                        help="NAME:ESTIMATE:COUNTS, the first being the workload of the count")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        name, pins, unit = power_count.read_cell(path)
        cells[name] = (pins, unit, path)
    rows = power_count.read_instances(f"{args.run}/power/instances.tsv")
    instances = {instance: row[0] for instance, row in rows.items() if row[0] in cells}
    if not instances:
        raise Failure(f"{args.run}/power/instances.tsv holds no instance of the SRAM views given")
    count = read_count_report(args.count_report)

    tests = []
    for entry in args.test:
        parts = entry.split(":")
        if len(parts) != 3:
            raise Failure(f"--test {entry!r} is not NAME:ESTIMATE:COUNTS")
        name, estimate, counts = parts
        total, macro, bench_test = read_estimate(estimate)
        if bench_test != name:
            raise Failure(f"{estimate} ran +test={bench_test}, not {name}")
        sram, span = sram_clock_power(counts, cells, instances)
        tests.append((name, total, macro, sram, span))
    if tests[0][0] != "workload":
        raise Failure("the first --test must be the workload, on which the count was made")
    base = tests[0]
    # The simulation's counted SRAM power on the workload must be the count's.
    if abs(base[3] - count["sram_counted_mw"]) > 5e-4:
        raise Failure(f"the workload's counted SRAM clock pins take {base[3]:.4f} mW here and "
                      f"{count['sram_counted_mw']:.4f} mW in {args.count_report}")

    lines = [f"Power of {args.revision} under decoder backpressure, on the count (make power-backpressure)",
             f"count {args.count_report}: {count['corrected_power_mw']:.2f} mW counted on the workload, "
             f"bound {count['bound_mw']:.2f} mW, goal {count['goal_mw']:.2f} mW",
             "",
             "Per test (mW): the tree-stage estimate, its SRAM group, its change outside the SRAMs against the workload, "
             "the counted SRAM clock pins and their change, the simulated span (us) and the figure on the count.",
             f"{'test':14}{'estimate':>10}{'SRAM':>8}{'change':>9}{'counted':>9}{'change':>9}{'span':>10}{'count':>9}"]
    results = []
    for name, total, macro, sram, span in tests:
        outside = (total - macro) - (base[1] - base[2])
        change = sram - base[3]
        figure = count["corrected_power_mw"] + outside + change
        results.append((name, figure, span))
        lines.append(f"{name:14}{total:10.3f}{macro:8.3f}{outside:+9.3f}{sram:9.3f}{change:+9.3f}{span / 1e3:10.1f}{figure:9.2f}")
    lines.append("")
    for name, figure, span in results:
        energy = figure * span * 1e-9 * 1e3
        lines.append(f"POWER_BACKPRESSURE {name} power_mw {figure:.2f} energy_uj {energy:.2f}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"backpressure: {failure}")
