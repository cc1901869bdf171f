#!/usr/bin/env python3
"""Tile register activity

tile_activity.py registers --design designs/pdaf_tile.json [--root DIR] --out DIR
tile_activity.py report --instances TSV --random LOG --stream LOG [--frequency HZ] [--out DIR]

The first writes DIR/registers.svh, the counters that
scripts/tile_activity_harness.sv includes, from the tile's RTL as Yosys
elaborates it. The second reads the counts that two runs of the harness
printed and prices each register group's holding edges with the internal
power of its flops in sign-off's instance table.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

PREFIX = "tile activity:"
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def fail(message):
    print(f"{PREFIX} FAIL, {message}")
    sys.exit(1)


def group_of(path):
    """Register group: generate indices of instances as [*], the register's own selects dropped"""
    segments = path.split(".")
    head = [re.sub(r"\[\d+\]", "[*]", segment) for segment in segments[:-1]]
    return ".".join(head + [re.sub(r"\[[^\]]*\]", "", segments[-1])])


# ---------------------------------------------------------------------------
# Registers of the RTL
# ---------------------------------------------------------------------------

def elaborate(root, design, out):
    """The tile flattened by Yosys, as JSON, with the clock gate cell as a black box"""
    with open(os.path.join(root, design)) as handle:
        description = json.load(handle)
    files = [os.path.join(root, name) for name in description["files"]]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        fail(f"sources missing: {' '.join(missing)}")
    stub = os.path.join(out, "clock_gate_cell.v")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
    netlist = os.path.join(out, "tile.json")
    script = (f"read_verilog {stub}; read_slang {' '.join(files)} --top {description['top']} --no-implicit-memories; "
              f"hierarchy -top {description['top']}; proc; memory -nomap; opt_clean; write_json {netlist}")
    log = os.path.join(out, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Yosys exited {result.returncode}, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][description["top"]]


def registers(module):
    """(reference, width, clock) of every register of the flattened tile"""
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            if width == 1:
                names[bit].append((0, name))
            else:
                offset = net.get("offset", 0)
                index = offset + width - 1 - position if net.get("upto") else offset + position
                names[bit].append((1, f"{name}[{index}]"))

    # Name a clock by a one-bit alias where there is one, else by its bit
    def clock_name(bit):
        if bit not in names:
            fail(f"a clock bit {bit} has no name")
        return min(names[bit], key=lambda alias: (alias[0], alias[1].count("."), len(alias[1])))[1]

    found = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$dff":
            if not name.startswith("$driver$"):
                fail(f"register cell {name} names no variable")
            found.append((name[len("$driver$"):], len(cell["connections"]["Q"]), clock_name(cell["connections"]["CLK"][0])))
        elif kind == "$mem_v2":
            parameters = cell["parameters"]
            if int(parameters["WR_PORTS"], 2) == 0:
                fail(f"memory {name} has no write port")
            path = parameters["MEMID"].lstrip("\\")
            clock = clock_name(cell["connections"]["WR_CLK"][0])
            width = int(parameters["WIDTH"], 2)
            offset = int(parameters["OFFSET"], 2)
            for index in range(int(parameters["SIZE"], 2)):
                found.append((f"{path}[{offset + index}]", width, clock))
        elif kind.startswith("$") and ("dff" in kind or "latch" in kind or kind == "$mem"):
            fail(f"cell {name} of type {kind} is not counted")
    return sorted(found)


def write_counters(found, path):
    """One pair of blocks a register: the value before its edge, then the bits that changed"""
    lines = [f"localparam int REGISTERS = {len(found)};",
             "longint edges [REGISTERS];",
             "longint holds [REGISTERS];",
             ""]
    for index, (reference, width, clock) in enumerate(found):
        lines += [
            f"// {reference}",
            f"logic [{width - 1}:0] before_{index};",
            f"longint bit_holds_{index} [{width}];",
            f"always @(posedge `ACTIVITY_TILE.{clock}) before_{index} = `ACTIVITY_TILE.{reference};",
            f"always @(negedge `ACTIVITY_TILE.{clock}) if (counting) begin",
            f"  logic [{width - 1}:0] same;",
            f"  same = ~(before_{index} ^ `ACTIVITY_TILE.{reference});",
            f"  edges[{index}]++;",
            f"  for (int b = 0; b < {width}; b++) if (same[b] !== 1'b0) bit_holds_{index}[b]++;",
            "end",
            "",
        ]
    lines += ["task automatic print_counts();", "  string holds_text;"]
    for index, (reference, width, clock) in enumerate(found):
        lines += [
            "  holds_text = \"\";",
            f"  holds[{index}] = 0;",
            f"  for (int b = 0; b < {width}; b++) begin",
            f"    holds[{index}] += bit_holds_{index}[b];",
            f"    holds_text = {{holds_text, (b == 0) ? \"\" : \",\", $sformatf(\"%0d\", bit_holds_{index}[b])}};",
            "  end",
            f"  $display(\"{PREFIX} register {reference} clock {clock} bits {width} edges %0d holds %0d bit_holds %s\","
            f" edges[{index}], holds[{index}], holds_text);",
        ]
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/tile_activity.py from the tile's RTL\n\n")
        handle.write("\n".join(lines))


def command_registers(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    found = registers(elaborate(arguments.root, arguments.design, arguments.out))
    bits = sum(width for _, width, _ in found)
    clocks = collections.Counter(clock for _, _, clock in found)
    write_counters(found, os.path.join(arguments.out, "registers.svh"))
    print(f"{PREFIX} {len(found)} registers, {bits} flops, on {len(clocks)} clocks, in {arguments.out}/registers.svh")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def read_run(path):
    """Window, bench result and register counts of one harness run"""
    if not os.path.exists(path):
        fail(f"no log {path}")
    window = None
    passed = False
    counts = {}
    pattern = re.compile(rf"^{PREFIX} register (\S+) clock (\S+) bits (\d+) edges (\d+) holds (\d+) bit_holds (\S+)$")
    window_pattern = re.compile(rf"^{PREFIX} window (\w+) cycles (\d+) beats (\d+) first (\d+) last (\d+)$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith(PREFIX):
                continue
            match = pattern.match(line)
            if match:
                reference, clock, bits, edges, holds, bit_holds = match.groups()
                counts[reference] = (clock, int(bits), int(edges), int(holds), [int(x) for x in bit_holds.split(",")])
                continue
            match = window_pattern.match(line)
            if match:
                window = (match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)))
                continue
            fail(f"unparsed line in {path}: {line}")
    if not passed:
        fail(f"the bench did not pass in {path}")
    if window is None or window[1] == 0:
        fail(f"no counting window in {path}")
    if not counts:
        fail(f"no register counts in {path}")
    return window, counts


def read_instances(path):
    """Flops and internal power (W) by register group, from sign-off's instance table"""
    flops = collections.Counter()
    internal = collections.Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            if not FLOP_CELL.match(fields[1]):
                continue
            group = group_of(fields[0].split("$")[0])
            flops[group] += 1
            internal[group] += float(fields[2])
    return flops, internal


def summarize(counts):
    groups = collections.defaultdict(lambda: {"bits": 0, "edges": 0, "holds": 0, "clocks": set(), "bit_edges": collections.Counter(), "bit_holds": collections.Counter()})
    for reference, (clock, bits, edges, holds, bit_holds) in counts.items():
        entry = groups[group_of(reference)]
        entry["bits"] += bits
        entry["edges"] += edges * bits
        entry["holds"] += holds
        entry["clocks"].add(re.sub(r"\[\d+\]", "[*]", clock))
        for bit, held in enumerate(bit_holds):
            entry["bit_edges"][bit] += edges
            entry["bit_holds"][bit] += held
    return groups


def command_report(arguments):
    random_window, random_counts = read_run(arguments.random)
    stream_window, stream_counts = read_run(arguments.stream)
    if set(random_counts) != set(stream_counts):
        fail("the two runs count different registers")
    flops, internal = read_instances(arguments.instances)
    random_groups = summarize(random_counts)
    stream_groups = summarize(stream_counts)
    random_cycles = random_window[1]
    stream_cycles = stream_window[1]
    frequency = arguments.frequency

    rows = []
    unmatched = []
    for group in sorted(random_groups):
        a = random_groups[group]
        b = stream_groups[group]
        if group not in flops:
            unmatched.append(group)
        edges_a = a["edges"] / random_cycles
        edges_b = b["edges"] / stream_cycles
        holds_b = b["holds"] / stream_cycles
        # Energy of one clocked edge from the random run, at the table's flop count
        power = internal.get(group, 0.0)
        edge_energy = power / (edges_a / a["bits"] * flops[group] * frequency) if edges_a > 0 and flops.get(group) else 0.0
        saving = holds_b / b["bits"] * flops.get(group, 0) * frequency * edge_energy
        rows.append({
            "group": group,
            "clock": ",".join(sorted(a["clocks"])),
            "bits": a["bits"],
            "flops": flops.get(group, 0),
            "internal_mw": power * 1e3,
            "edges_a": edges_a,
            "hold_a": a["holds"] / a["edges"] if a["edges"] else 0.0,
            "edges_b": edges_b,
            "hold_b": b["holds"] / b["edges"] if b["edges"] else 0.0,
            "saving_mw": saving * 1e3,
            "bit_hold_b": [b["bit_holds"][bit] / b["bit_edges"][bit] if b["bit_edges"][bit] else 0.0 for bit in sorted(b["bit_edges"])],
        })
    # Energy of an edge that holds, from groups clocked every cycle that
    # hold almost always, where no data toggle adds to the clock pin's share
    quiet = sorted(row["internal_mw"] / (row["edges_a"] / row["bits"] * row["flops"] * frequency)
                   for row in rows if row["flops"] == row["bits"] and row["edges_a"] / row["bits"] > 0.9 and row["hold_a"] > 0.99)
    if not quiet:
        fail("no group holds almost always, so the energy of a holding edge is unknown")
    hold_energy = quiet[len(quiet) // 2] * 1e-3
    for row in rows:
        row["saving_hold_mw"] = row["hold_b"] * row["edges_b"] / row["bits"] * row["flops"] * frequency * hold_energy * 1e3
    missing = sorted(set(flops) - set(random_groups))
    table_flops = sum(flops.values())
    counted = sum(flops.get(row["group"], 0) for row in rows)

    rows.sort(key=lambda row: -row["saving_mw"])
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "groups.tsv"), "w") as handle:
        handle.write("group\tclock\trtl_bits\tflops\tinternal_mw\tedges_per_cycle_random\thold_share_random\t"
                     "edges_per_cycle_stream\thold_share_stream\tsaving_mw\tsaving_at_hold_energy_mw\tbit_hold_share_stream\n")
        for row in rows:
            handle.write(f"{row['group']}\t{row['clock']}\t{row['bits']}\t{row['flops']}\t{row['internal_mw']:.4f}\t"
                         f"{row['edges_a']:.2f}\t{row['hold_a']:.3f}\t{row['edges_b']:.2f}\t{row['hold_b']:.3f}\t"
                         f"{row['saving_mw']:.4f}\t{row['saving_hold_mw']:.4f}\t{','.join(f'{x:.2f}' for x in row['bit_hold_b'])}\n")

    print(f"{PREFIX} random run, window {random_window[0]}: {random_cycles} cycles, {random_window[2]} beats")
    print(f"{PREFIX} stream run, window {stream_window[0]}: {stream_cycles} cycles, {stream_window[2]} beats, "
          f"cycles {stream_window[3]} to {stream_window[4]}")
    print(f"{PREFIX} {len(rows)} groups, {sum(row['bits'] for row in rows)} RTL flops; "
          f"sign-off's table has {table_flops} flops, {counted} of them in counted groups")
    for group in unmatched:
        print(f"{PREFIX} note, group {group} has no flop in the table")
    for group in missing:
        print(f"{PREFIX} note, table group {group} ({flops[group]} flops) is not in the RTL count")
    total_edges_a = sum(row["edges_a"] for row in rows)
    total_edges_b = sum(row["edges_b"] for row in rows)
    print(f"{PREFIX} flop edges per cycle: random {total_edges_a:.0f}, stream {total_edges_b:.0f}")
    print(f"{PREFIX} energy of an edge: holding {hold_energy * 1e15:.2f} fJ, median of {len(quiet)} groups that always hold")
    print(f"{PREFIX} {'group':<48} {'flops':>5} {'int mW':>7} {'edg/c A':>8} {'hold A':>6} {'edg/c B':>8} {'hold B':>6} {'save mW':>8} {'at hold':>8}")
    for row in rows:
        print(f"{PREFIX} {row['group']:<48} {row['flops']:>5} {row['internal_mw']:>7.4f} {row['edges_a']:>8.2f} "
              f"{row['hold_a']:>6.3f} {row['edges_b']:>8.2f} {row['hold_b']:>6.3f} {row['saving_mw']:>8.4f} {row['saving_hold_mw']:>8.4f}")
    if missing or unmatched:
        print(f"{PREFIX} groups differ between the RTL and the table, see the notes")
    print(f"{PREFIX} written {os.path.join(out, 'groups.tsv')}")


def main():
    parser = argparse.ArgumentParser(description="Tile register activity")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("registers")
    generate.add_argument("--design", required=True)
    generate.add_argument("--root", default=".")
    generate.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--instances", required=True)
    report.add_argument("--random", required=True)
    report.add_argument("--stream", required=True)
    report.add_argument("--frequency", type=float, default=1.2e9)
    report.add_argument("--out", default=".")
    arguments = parser.parse_args()
    if arguments.command == "registers":
        command_registers(arguments)
    else:
        command_report(arguments)


if __name__ == "__main__":
    main()
