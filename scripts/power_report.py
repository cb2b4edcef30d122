#!/usr/bin/env python3
"""Standard-cell power of the three loads from OpenSTA's reports, against the specification's bars."""

import argparse
import os
import re
import sys

FULL_LOAD = "workload"
# Manihiki-SGA requirements, Targets: standard-cell power as a share of full load
BARS = {"quarter": 0.40, "idle": 0.15}
# A pin that no activity file covers gets a default activity, so a figure
# with fewer pins annotated than this is not the bench's.
ANNOTATED_MIN = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]\d+)?)"


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as report:
        return [line.rstrip("\n") for line in report if line.strip()]


def read_power(path):
    """Group rows of report_power, in watts; every line must be known."""
    rows = {}
    known = [re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
             re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$"),
             re.compile(r"^-+$"),
             re.compile(r"^\s+" + r"\s+".join([NUMBER + "%"] * 3) + r"$")]
    row = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+" + NUMBER + r"%$")
    for line in read_lines(path):
        found = row.match(line)
        if found and found.group(1) in GROUPS and found.group(1) not in rows:
            rows[found.group(1)] = dict(zip(COLUMNS, (float(value) for value in found.groups()[1:5])))
        elif not any(pattern.match(line) for pattern in known):
            fail(f"unparsed line in {path}: '{line}'")
    if set(rows) != set(GROUPS):
        fail(f"{path} lacks the rows {sorted(set(GROUPS) - set(rows))}")
    return rows


def read_annotation(path):
    """Pins that the activity file set, and all pins; OpenSTA leaves out a zero count."""
    counts = {}
    for line in read_lines(path):
        found = re.match(r"^(vcd|unannotated)\s+(\d+)$", line)
        if not found or found.group(1) in counts:
            fail(f"unparsed line in {path}: '{line}'")
        counts[found.group(1)] = int(found.group(2))
    if "unannotated" not in counts:
        fail(f"{path} has no count of unannotated pins")
    annotated = counts.get("vcd", 0)
    return annotated, annotated + counts["unannotated"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="listing of load, window start and end in ns, and VCD")
    parser.add_argument("reports")
    parser.add_argument("log", help="log of the OpenROAD session")
    args = parser.parse_args()

    # Session
    log = read_lines(args.log)
    if "POWER done" not in log:
        fail(f"the OpenROAD session did not finish ({args.log})")
    parasitics = [line[len("POWER parasitics "):] for line in log if line.startswith("POWER parasitics ")]
    if len(parasitics) != 1:
        fail(f"{args.log} does not say where the parasitics came from")

    # Loads
    windows = {}
    for line in read_lines(args.activity):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] in windows:
            fail(f"unparsed line in {args.activity}: '{line}'")
        windows[fields[0]] = float(fields[2]) - float(fields[1])
    loads = [FULL_LOAD] + list(BARS)
    if sorted(windows) != sorted(loads):
        fail(f"{args.activity} lists {sorted(windows)}, not {sorted(loads)}")

    figures = {}
    for load in loads:
        rows = read_power(os.path.join(args.reports, f"{load}_power.txt"))
        annotated, pins = read_annotation(os.path.join(args.reports, f"{load}_annotation.txt"))
        cells = {column: rows["Total"][column] - rows["Macro"][column] - rows["Pad"][column] for column in COLUMNS}
        figures[load] = (cells, rows["Macro"]["total"], annotated, pins)

    # Table
    print(f"POWER TT corner, parasitics {parasitics[0]}; standard cells are the total less the macros, in mW")
    print(f"POWER {'load':<9} {'window ns':>10} {'internal':>9} {'switching':>9} {'leakage':>9} {'cells':>9} "
          f"{'macros':>9} {'annotated':>16}")
    for load in loads:
        cells, macros, annotated, pins = figures[load]
        print(f"POWER {load:<9} {windows[load]:>10.1f} " + " ".join(f"{cells[c] * 1e3:>9.3f}" for c in COLUMNS) +
              f" {macros * 1e3:>9.3f} {annotated:>7}/{pins:<7} {annotated / pins:>6.1%}")

    # Verdict
    problems = []
    for load in loads:
        annotated, pins = figures[load][2:]
        share = annotated / pins
        verdict = "PASS" if share >= ANNOTATED_MIN else "FAIL"
        print(f"{verdict} annotation {load}: {share:.1%} of pins from its activity, at least {ANNOTATED_MIN:.0%}")
        if verdict == "FAIL":
            problems.append(f"{load} activity annotates {share:.1%} of pins")
    full = figures[FULL_LOAD][0]["total"]
    if full <= 0:
        fail(f"the full load's standard-cell power is {full * 1e3:.3f} mW")
    for load, bar in BARS.items():
        ratio = figures[load][0]["total"] / full
        verdict = "PASS" if ratio <= bar else "FAIL"
        print(f"{verdict} ratio {load}: {ratio:.1%} of full load, at most {bar:.0%}")
        if verdict == "FAIL":
            problems.append(f"{load} at {ratio:.1%} of full load")
    if problems:
        fail("; ".join(problems))
    print("PASS power")


if __name__ == "__main__":
    main()
