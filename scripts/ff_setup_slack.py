#!/usr/bin/env python3
"""Flip-flop setup slack of a sign-off run"""

import gzip
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


# Sequential kind of every cell in one Liberty file
cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
kind_pattern = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank)\s*\(', re.M)
kinds_by_file = {}


def liberty_kinds(path):
    if path not in kinds_by_file:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        if not starts:
            raise Unreadable(f"{path} holds no cell")
        kinds = {name: "combinational" for _, name in starts}
        index = 0
        for match in kind_pattern.finditer(text):
            while index + 1 < len(starts) and starts[index + 1][0] < match.start():
                index += 1
            kinds[starts[index][1]] = "latch" if match.group(1).startswith("latch") else "flip-flop"
        kinds_by_file[path] = kinds
    return kinds_by_file[path]


# Liberty files of one timing session, from the script the run wrote
def session_libraries(folder):
    script = folder / "sta.tcl"
    text = read_text(script)
    match = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not match:
        raise Unreadable(f"{script} names no Liberty files")
    return [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def read_session(folder):
    table = folder / "sta.tsv"
    text = read_text(table)
    cell_of = {}
    setups = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "cell":
            if len(fields) < 3:
                raise Unreadable(f"{table}:{number}: unparsed cell line")
            for instance in fields[3:]:
                cell_of[instance] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{table}:{number}: unparsed slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Unreadable(f"{table}:{number}: slack {fields[4]!r} is no number")
            if fields[1] == "max":
                setups.append((slack, fields[2], fields[5], fields[6]))
    if not setups:
        raise Unreadable(f"{table} lists no setup endpoint")
    return cell_of, setups


def kind_of(pin, cell_of, kinds):
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    if instance not in cell_of:
        raise Unreadable(f"instance {instance} has no cell in the endpoint list")
    cell = cell_of[instance]
    if cell not in kinds:
        raise Unreadable(f"cell {cell} of {instance} is in no Liberty file of the session")
    return kinds[cell]


def main():
    if len(sys.argv) != 2:
        print("usage: ff_setup_slack.py SIGNOFF_RUN_FOLDER")
        return 2
    run = Path(sys.argv[1])
    name = run.name
    try:
        report = json.loads(read_text(run / "report.json"))
    except json.JSONDecodeError as error:
        print(f"FAIL  {run / 'report.json'}: {error}")
        return 1
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    figures = report.get("figures", {}) if isinstance(report, dict) else {}

    rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                folder = run / "timing" / mode / corner
                print(f"ff_setup_slack: reading {folder}", flush=True)
                kinds = {}
                for library in session_libraries(folder):
                    kinds.update(liberty_kinds(library))
                cell_of, setups = read_session(folder)

                # The list must give the run's own figure
                key = f"setup_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Unreadable(f"{run / 'report.json'} has no figure {key}")
                if abs(min(setups)[0] - figures[key]) > 1e-6:
                    raise Unreadable(f"{folder / 'sta.tsv'} does not give the figure {key} = {figures[key]}")

                flops = [(slack, role, end, start) for slack, role, end, start in setups
                         if kind_of(end, cell_of, kinds) == "flip-flop"]
                if not flops:
                    raise Unreadable(f"{folder / 'sta.tsv'} has no flip-flop endpoint")
                worst = min(flops)
                both = [row for row in flops if kind_of(row[3], cell_of, kinds) == "flip-flop"]
                rows.append((mode, corner, min(setups), worst, min(both) if both else None,
                             kind_of(worst[3], cell_of, kinds)))
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    # Report each session, then the worst
    print(f"{'session':12s} {'all':>9s} {'flip-flop':>10s} {'ff to ff':>9s}  flip-flop endpoint (start)")
    for mode, corner, overall, worst, both, start_kind in rows:
        both_text = f"{1000 * both[0]:+9.1f}" if both else f"{'none':>9s}"
        print(f"{mode + ' ' + corner:12s} {1000 * overall[0]:+9.1f} {1000 * worst[0]:+10.1f} {both_text}"
              f"  {worst[2]} ({worst[3]}, {start_kind})")
    mode, corner, _, worst, _, start_kind = min(rows, key=lambda row: row[3])
    print(f"ff_setup_slack: {name} worst flip-flop setup slack {1000 * worst[0]:+.1f} ps at {mode} {corner}, "
          f"{worst[2]} from {worst[3]} ({start_kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
