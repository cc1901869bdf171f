#!/usr/bin/env python3
"""Power by share and by unit from a sign-off run

power_breakdown.py RUN_FOLDER [--label TEXT]

Reads report.json and power/instances.tsv of one sign-off run and prints the
run's power figures, then the instances' power by unit: macros one by one,
clock tree cells, and the other cells by the first one or two levels of
their names. Fails when a file or a figure is missing.
"""

import argparse
import collections
import json
import os
import re
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def unit_of(name, cell):
    if cell.startswith(("fakeram", "fakeregfile", "pdaf_tile")):
        return "macro " + name
    if re.match(r"(clkbuf|clkload|cts|sram_clock_root|register_clock_delay)", name):
        return "clock tree"
    parts = re.split(r"\.", name.replace("\\", ""))
    if len(parts) == 1:
        return "(top, no hierarchy)"
    if parts[0] in ("u_datapath", "u_back_end") and len(parts) > 2:
        key = parts[0] + "." + re.sub(r"\[\d+\]", "[*]", parts[1])
        return key
    return re.sub(r"\[\d+\]", "[*]", parts[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    report_path = os.path.join(args.run, "report.json")
    table_path = os.path.join(args.run, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    label = args.label or os.path.basename(os.path.normpath(args.run))
    print(f"power breakdown: {label}")
    for figure in FIGURES:
        if figure not in figures:
            fail(f"{report_path} has no {figure}")
        print(f"power breakdown: {figure:24s} {figures[figure]:8.3f}")

    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table_path} has an unknown header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{table_path} line {number} cannot be read")
            name, cell = fields[0], fields[1]
            total = float(fields[5])
            if total == 0.0:
                continue
            unit = units[unit_of(name, cell)]
            kind = 0 if cell.startswith(SEQUENTIAL) else 1
            unit[kind] += total
            unit[2] += total
            unit[3] += 1
    grand = sum(unit[2] for unit in units.values())
    print(f"power breakdown: instances {grand * 1e3:.3f} mW (macros at their Liberty power only)")
    print("power breakdown: unit                                        sequential  other    total  cells")
    for name, unit in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"power breakdown: {name:44s} {unit[0] * 1e3:8.3f} {unit[1] * 1e3:8.3f} {unit[2] * 1e3:8.3f} {unit[3]:6d}")


if __name__ == "__main__":
    main()
