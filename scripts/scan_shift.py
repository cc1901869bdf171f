#!/usr/bin/env python3
"""Scan chain trace and shift harness

Traces every scan chain of a level's netlist from its output port back to
its input port, through buffers, inverters, lockup latches, scan flops and,
at the top, the tiles' own chains. Each chain must have the flops that the
stitch log gives it, a lockup latch at both ends, an inversion parity that
follows from its flops alone (SDFH has only QN), and must not end on a
synchronizer's first stage. Writes a four-state shift harness and its file
list for the simulator, with the kit's cell models read in place.

scan_shift.py --level tile|top --netlist V --stitch-log LOG --setup TCL
              [--tile-netlist V --tile-stitch-log LOG] --out DIR
"""

import argparse
import fnmatch
import os
import re
import sys

import kit_cells

SRAM_MODELS = ["rtl/macros/fakeram_256x64.sv", "rtl/macros/fakeregfile_128x64.sv"]
# Bits of pattern that leave each chain after it has filled
PATTERN_BITS = 256
SHIFT_PERIOD_NS = 10

failures = []


def fail(message):
    failures.append(message)
    print(f"scan chains: FAIL {message}")


def finish(message):
    if failures:
        print(f"scan chains: FAIL, {len(failures)} faults")
        sys.exit(1)
    print(f"scan chains: PASS, {message}")


# Netlist tokens: escaped names keep their characters up to white space
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = {}


def read_netlist(path):
    if not os.path.exists(path):
        print(f"scan chains: FAIL, netlist {path} is missing")
        sys.exit(1)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        words = statement()
        if not words:
            continue
        if words[0] == "module":
            module = Module(plain(words[1]))
            modules[module.name] = module
            module.ports = [plain(w) for w in words[3:] if w not in ",()"]
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
            if words[0] == "module":
                module = Module(plain(words[1]))
                modules[module.name] = module
                module.ports = [plain(w) for w in words[3:] if w not in ",()"]
                continue
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (plain(w) for w in rest if w != ","):
                if width:
                    module.width[name] = width
                if kind != "wire":
                    module.direction[name] = kind
        elif kind == "assign":
            left = expand(module, words[1:words.index("=")])
            right = expand(module, words[words.index("=") + 1:])
            for a, b in zip(left, right):
                module.assigns[a] = b
        else:
            # CELL NAME ( .PIN(EXPR), ... )
            cell, name = kind, plain(words[1])
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth, end = 0, index + 2
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = expand(module, words[index + 3:end])
                    index = end + 1
                else:
                    index += 1
            module.instances[name] = (cell, pins)
    return modules


def bits_of(module, name):
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def expand(module, words):
    """Bits of a connection, most significant first"""
    words = [w for w in words if w not in "{},"] if words and words[0] == "{" else words
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        if "'" in word:
            bits.append(f"const:{word}")
            index += 1
            continue
        name = plain(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            bits.append(f"{name}[{words[index + 2]}]")
            index += 4
        else:
            bits.extend(bits_of(module, name))
            index += 1
    return bits


def pin_bits(module, pin):
    """Bits of a block's pin, most significant first"""
    if pin in module.width:
        return bits_of(module, pin)
    return [pin]


# Chain trace
class Chain:
    def __init__(self, out_port):
        self.out_port = out_port
        self.in_port = None
        self.elements = []   # from the output back to the input
        self.flops = 0
        self.inversions = 0
        self.latches = 0
        self.segments = []   # (level, last flop, flops)


def make_drivers(module, kit, blocks):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        if cell in kit:
            outputs = kit[cell][1]
        elif cell in blocks:
            outputs = {p for p, d in blocks[cell].direction.items() if d == "output"}
        else:
            outputs = set()
        for pin, bits in pins.items():
            if pin in outputs:
                if cell in blocks:
                    names = pin_bits(blocks[cell], pin)
                    for pin_bit, bit in zip(names, bits):
                        drivers[bit] = (name, pin_bit)
                else:
                    for bit in bits:
                        drivers[bit] = (name, pin)
    return drivers


def trace(module, drivers, out_port, block_chains, blocks):
    chain = Chain(out_port)
    segment_flops, segment_last = 0, None
    net = out_port
    for _ in range(1000000):
        if net in module.assigns:
            net = module.assigns[net]
            continue
        base = net.split("[")[0]
        if module.direction.get(base) == "input":
            chain.in_port = net
            break
        if net not in drivers:
            fail(f"{out_port}: net {net} has no driver")
            return None
        inst, pin = drivers[net]
        cell, pins = module.instances[inst]
        kind = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)

        if kind.startswith("BUF"):
            net = pins["A"][0]
        elif kind.startswith("INV"):
            chain.inversions += 1
            net = pins["A"][0]
        elif kind.startswith("DLL"):
            chain.latches += 1
            chain.elements.append(("latch", inst))
            net = pins["D"][0]
        elif kind.startswith("SDFH"):
            chain.flops += 1
            segment_flops += 1
            if segment_last is None:
                segment_last = inst
            chain.elements.append(("flop", inst))
            net = pins["SI"][0]
        elif cell in block_chains:
            if segment_flops:
                chain.segments.append((module.name, segment_last, segment_flops))
            segment_flops, segment_last = 0, None
            inner = block_chains[cell].get(pin)
            if inner is None:
                fail(f"{out_port}: {inst}/{pin} ends no chain of {cell}")
                return None
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.latches += inner.latches
            chain.elements.append(("block", inst, inner))
            chain.segments.append((f"{inst}", inner.segments[0][1] if inner.segments else None, inner.flops))
            in_bits = pin_bits(blocks[cell], inner.in_port.split("[")[0])
            connected = pins[inner.in_port.split("[")[0]]
            net = connected[in_bits.index(inner.in_port)]
        else:
            fail(f"{out_port}: chain runs through {inst} ({cell}), which is no buffer, inverter, latch or scan flop")
            return None
    else:
        fail(f"{out_port}: chain does not end")
        return None
    if segment_flops:
        chain.segments.append((module.name, segment_last, segment_flops))
    return chain


def read_stitch_log(path):
    if not os.path.exists(path):
        print(f"scan chains: FAIL, stitch log {path} is missing")
        sys.exit(1)
    entries = {}
    for line in open(path):
        match = re.match(r"scan stitch: (\S+) to (\S+), (\d+) flops on (\S+)$", line.strip())
        if match:
            head, out, flops, clock = match.groups()
            entries[out] = (head.replace("\\", ""), int(flops), clock)
        elif line.startswith("scan stitch:"):
            print(f"scan chains: FAIL, unread line in {path}: {line.strip()}")
            sys.exit(1)
    if not entries:
        print(f"scan chains: FAIL, no stitch line in {path}")
        sys.exit(1)
    return entries


def read_sync_pattern(setup):
    match = re.search(r"^set sync_first_stage (\S+)", open(setup).read(), re.M)
    if not match:
        print(f"scan chains: FAIL, {setup} sets no sync_first_stage")
        sys.exit(1)
    return match.group(1)


def check_chain(chain, level, expected, sync_first):
    head, flops, clock = expected
    # Lockup latches at both ends
    first, last = chain.elements[0], chain.elements[-1]
    if first[0] != "latch":
        fail(f"{chain.out_port}: no lockup latch at the tail, it ends on {first[1]}")
    if not (last[0] == "latch" or (last[0] == "block" and last[2].elements[-1][0] == "latch")):
        fail(f"{chain.out_port}: no lockup latch at the head, it starts on {last[1]}")
    # Flops of this level as stitched
    own = chain.segments[0]
    if own[0] != level or own[2] != flops:
        fail(f"{chain.out_port}: {own[2]} flops of {own[0]} at its end, the stitch gave {flops} on {level}")
    blocks = [f"{e[1]}/{e[2].out_port}" for e in chain.elements if e[0] == "block"]
    if "/" in head:
        # Behind a block's chain: the block next to this level's flops
        if not blocks or blocks[0] != head:
            fail(f"{chain.out_port}: the stitch started it behind {head}, the netlist behind {blocks[:1]}")
    elif chain.in_port != head:
        fail(f"{chain.out_port}: starts at {chain.in_port}, the stitch gave {head}")
    # Inversion parity: each SDFH inverts, latches and buffers do not
    parity = (chain.flops + chain.inversions) % 2
    if chain.inversions % 2:
        fail(f"{chain.out_port}: {chain.inversions} inverters besides the flops change its parity")
    # No end on a synchronizer's first stage
    for segment, last_flop, _ in chain.segments:
        if last_flop and fnmatch.fnmatchcase(last_flop, sync_first):
            fail(f"{chain.out_port}: the part in {segment} ends on {last_flop}, a synchronizer's first stage")
    return parity


def check_coverage(module, chains):
    """Every scan flop of the module on exactly one chain"""
    on_chains = [e[1] for c in chains.values() for e in c.elements if e[0] == "flop"]
    scan_flops = {n for n, (cell, _) in module.instances.items() if cell.startswith("SDFH")}
    twice = len(on_chains) - len(set(on_chains))
    missing = scan_flops - set(on_chains)
    if twice or missing:
        fail(f"{module.name}: {len(missing)} scan flops on no chain, {twice} on two, "
             f"as {sorted(missing)[:3]}")
    else:
        print(f"scan chains: {module.name}, all {len(scan_flops)} scan flops on one chain each")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-stitch-log")
    parser.add_argument("--tile-setup")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Kit models, and each flavoured cell as its RVT model
    stdcell = kit_cells.stdcell_folder()
    kit = kit_cells.read_kit(stdcell)
    used = set()

    def know(module):
        for cell, _ in module.instances.values():
            used.add(cell)
            if cell not in kit and kit_cells.kit_name(cell) in kit:
                kit[cell] = kit[kit_cells.kit_name(cell)]

    # Tile chains
    chains_of = {}
    blocks = {}
    tile_path = args.netlist if args.level == "tile" else args.tile_netlist
    tile_log = args.stitch_log if args.level == "tile" else args.tile_stitch_log
    tile_setup = args.setup if args.level == "tile" else args.tile_setup
    if not tile_path or not tile_log or not tile_setup:
        print("scan chains: FAIL, the top needs the tile's netlist, stitch log and setup")
        sys.exit(1)
    print(f"scan chains: reading {tile_path}")
    tile = read_netlist(tile_path).get("pdaf_tile")
    if tile is None:
        print(f"scan chains: FAIL, {tile_path} has no module pdaf_tile")
        sys.exit(1)
    know(tile)
    tile_expected = read_stitch_log(tile_log)
    tile_sync = read_sync_pattern(tile_setup)
    drivers = make_drivers(tile, kit, {})
    tile_chains = {}
    print(f"scan chains: {len(tile.instances)} instances in pdaf_tile; stitch log {tile_log}")
    for out_port in sorted(tile_expected):
        chain = trace(tile, drivers, out_port, {}, {})
        if chain is None:
            continue
        parity = check_chain(chain, "pdaf_tile", tile_expected[out_port], tile_sync)
        chain.clock = tile_expected[out_port][2]
        chain.parity = parity
        tile_chains[out_port] = chain
        print(f"scan chains: pdaf_tile {chain.in_port} to {out_port} on {chain.clock}: "
              f"{chain.flops} flops, {chain.latches} latches, {'inverting' if parity else 'non-inverting'}, "
              f"ends on {chain.segments[0][1]}")
    check_coverage(tile, tile_chains)
    for port in tile.direction:
        if port.startswith("scan_") and tile.direction[port] == "output":
            for bit in bits_of(tile, port):
                if bit not in tile_expected:
                    fail(f"pdaf_tile output {bit} has no line in the stitch log")

    top = None
    if args.level == "top":
        print(f"scan chains: reading {args.netlist}")
        top = read_netlist(args.netlist).get("pdaf_top")
        if top is None:
            print(f"scan chains: FAIL, {args.netlist} has no module pdaf_top")
            sys.exit(1)
        know(top)
        blocks = {"pdaf_tile": tile}
        expected = read_stitch_log(args.stitch_log)
        sync = read_sync_pattern(args.setup)
        drivers = make_drivers(top, kit, blocks)
        tiles = sorted(n for n, (c, _) in top.instances.items() if c == "pdaf_tile")
        print(f"scan chains: {len(top.instances)} instances in pdaf_top, tiles {' '.join(tiles)}; stitch log {args.stitch_log}")
        if len(tiles) != 8:
            fail(f"pdaf_top holds {len(tiles)} tiles, not 8")
        chains = {}
        for out_port in sorted(expected, key=lambda p: (len(p), p)):
            chain = trace(top, drivers, out_port, {"pdaf_tile": tile_chains}, blocks)
            if chain is None:
                continue
            parity = check_chain(chain, "pdaf_top", expected[out_port], sync)
            chain.clock = expected[out_port][2]
            chain.parity = parity
            chains[out_port] = chain
            through = ", ".join(f"{e[1]}/{e[2].out_port}" for e in chain.elements if e[0] == "block")
            print(f"scan chains: pdaf_top {chain.in_port} to {out_port} on {chain.clock}: "
                  f"{chain.flops} flops, {chain.latches} latches, {'inverting' if parity else 'non-inverting'}, "
                  f"through {through}")
        check_coverage(top, chains)
        # Every tile chain lies on exactly one top chain
        on_chains = [f"{e[1]}/{e[2].out_port}" for c in chains.values() for e in c.elements if e[0] == "block"]
        for inst in tiles:
            for out_port in tile_chains:
                if on_chains.count(f"{inst}/{out_port}") != 1:
                    fail(f"{inst}/{out_port} lies on {on_chains.count(f'{inst}/{out_port}')} top chains")
        module, dut = top, "pdaf_top"
    else:
        chains = tile_chains
        module, dut = tile, "pdaf_tile"
    for port in module.direction:
        if port.startswith("scan_") and module.direction[port] == "output":
            for bit in bits_of(module, port):
                if bit not in chains:
                    fail(f"{dut} output {bit} has no traced chain")

    # Harness and file list
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    kit_cells.write_cells(os.path.join(args.out, "cells.v"), kit_cells.read_kit(stdcell),
                          {c for c in used if c.endswith(("_L", "_SL", "_R"))})
    write_harness(os.path.join(args.out, "scan_shift_tb.sv"), module, dut, chains)
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.writelines(path + "\n" for path in kit_cells.model_files(stdcell))
        files.write(os.path.join(args.out, "cells.v") + "\n")
        if args.level == "top":
            files.writelines(os.path.abspath(p) + "\n" for p in SRAM_MODELS)
            files.write(os.path.abspath(args.tile_netlist) + "\n")
        files.write(os.path.abspath(args.netlist) + "\n")
        files.write(os.path.join(args.out, "scan_shift_tb.sv") + "\n")
    finish(f"{len(chains)} chains of {dut} as stitched; harness {args.out}/scan_shift_tb.sv")


def write_harness(path, module, dut, chains):
    order = sorted(chains, key=lambda p: (len(p), p))
    lengths = [chains[p].flops for p in order]
    cycles = max(lengths) + PATTERN_BITS
    lines = ["// Scan shift of every chain from unknown state", "`timescale 1ns/1ps",
             "module scan_shift_tb;", f"  localparam int CHAINS = {len(order)};",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
             f"  localparam bit PARITY [CHAINS] = '{{{', '.join(str(chains[p].parity) for p in order)}}};",
             "  localparam string NAME [CHAINS] = '{" + ", ".join(f'"{p}"' for p in order) + "};",
             "", "  // Ports"]
    for port in module.ports:
        width = module.width.get(port)
        decl = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'logic' if port.startswith('clk_') else 'wire'} {decl}{port};")
    lines += ["", "  // Shift mode, clocks of 10 ns, other inputs idle"]
    for port in module.ports:
        if module.direction.get(port) != "input" or port.startswith("scan_core_in") or port == "scan_ring_in":
            continue
        if port in ("clk_core", "clk_ring"):
            lines.append(f"  initial {port} = 1'b1;")
            lines.append(f"  always #{SHIFT_PERIOD_NS // 2} {port} = ~{port};")
        elif port in ("scan_en", "test_mode", "rst_core_n", "rst_ring_n"):
            lines.append(f"  assign {port} = '1;")
        else:
            lines.append(f"  assign {port} = '0;")
    lines += ["", f"  {dut} dut (" + ", ".join(f".{p}({p})" for p in module.ports) + ");", "",
              "  // Chain ends"]
    lines.append("  logic scan_in [CHAINS];")
    lines.append("  logic scan_out [CHAINS];")
    for index, port in enumerate(order):
        lines.append(f"  assign {chains[port].in_port} = scan_in[{index}];")
        lines.append(f"  assign scan_out[{index}] = {port};")
    lines += [
        "",
        "  // Drive a pattern at each falling edge, sample just before the next",
        "  // rising edge: the bit driven before rising edge n leaves a chain",
        "  // of L flops before edge n + L, its tail latch opening on the",
        "  // falling edge",
        "  logic [CYCLES-1:0] sent [CHAINS];",
        "  int unsigned lfsr;",
        "  int bad [CHAINS];",
        "  int first_known [CHAINS];",
        "  int faults;",
        "  initial begin",
        "    lfsr = 32'hACE1_2025;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      bad[c] = 0;",
        "      first_known[c] = -1;",
        "      for (int n = 0; n < CYCLES; n++) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        sent[c][n] = lfsr[0];",
        "      end",
        "    end",
        f"    $display(\"scan shift: %0d chains, %0d cycles of {SHIFT_PERIOD_NS} ns\", CHAINS, CYCLES);",
        f"    #{SHIFT_PERIOD_NS // 2};",
        "    for (int n = 0; n < CYCLES; n++) begin",
        "      for (int c = 0; c < CHAINS; c++) scan_in[c] = sent[c][n];",
        f"      #{SHIFT_PERIOD_NS // 2 - 1};",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (n < LENGTH[c]) begin",
        "          if (!$isunknown(scan_out[c]) && first_known[c] < 0) first_known[c] = n;",
        "        end else if (scan_out[c] !== (sent[c][n - LENGTH[c]] ^ PARITY[c])) begin",
        "          if (bad[c] < 3)",
        "            $display(\"scan shift: %s bit %0d came out %b, sent %b\", NAME[c], n - LENGTH[c],",
        "                     scan_out[c], sent[c][n - LENGTH[c]]);",
        "          bad[c]++;",
        "        end",
        "      end",
        f"      #{SHIFT_PERIOD_NS // 2 + 1};",
        "      if (n % 500 == 0) $display(\"scan shift: cycle %0d\", n);",
        "    end",
        "",
        "    // Results",
        "    faults = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (first_known[c] >= 0) begin",
        "        $display(\"scan shift: %s FAIL, known after %0d cycles, before its %0d flops filled\",",
        "                 NAME[c], first_known[c], LENGTH[c]);",
        "        faults++;",
        "      end else if (bad[c] > 0) begin",
        "        $display(\"scan shift: %s FAIL, %0d of %0d bits wrong\", NAME[c], bad[c], CYCLES - LENGTH[c]);",
        "        faults++;",
        "      end else begin",
        "        $display(\"scan shift: %s ok, %0d flops, %s, %0d bits intact\", NAME[c], LENGTH[c],",
        "                 PARITY[c] ? \"inverting\" : \"non-inverting\", CYCLES - LENGTH[c]);",
        "      end",
        "    end",
        "    if (faults > 0) begin",
        f"      $display(\"scan shift: FAIL, %0d of %0d chains of {dut}\", faults, CHAINS);",
        "      $error(\"scan shift failed\");",
        "    end else begin",
        f"      $display(\"scan shift: PASS, %0d chains of {dut}\", CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
