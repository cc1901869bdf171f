#!/usr/bin/env python3
"""Kit cells for simulation

The kit's Verilog models come in RVT alone. For each LVT or SLVT cell that
the netlists use, writes a shell of that name around the RVT model, so that
the models are read in place from the kit and never copied.

kit_cells.py OUT.v NETLIST...
"""

import os
import re
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
# Tap, fill and decap cells, as empty modules
KIT_EMPTY = "empty.v"


def stdcell_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("kit cells: FAIL, FLOW_HOME is not set")
        sys.exit(1)
    return os.path.join(flow_home, "platforms/asap7/verilog/stdcell")


def read_kit(stdcell):
    """Ports and outputs of each kit model"""
    cells = {}
    for name in KIT_MODELS + [KIT_EMPTY]:
        path = os.path.join(stdcell, name)
        if not os.path.exists(path):
            print(f"kit cells: FAIL, kit model {path} is missing")
            sys.exit(1)
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = [p.strip() for p in (match.group(2) or "").split(",") if p.strip()]
            outputs = set()
            for decl in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs.update(p.strip() for p in decl.group(1).split(","))
            cells[match.group(1)] = (ports, outputs)
    return cells


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def write_cells(path, kit, cells):
    """A shell around the RVT model for each flavoured cell in CELLS"""
    flavoured = sorted(c for c in cells if c not in kit and kit_name(c) in kit)
    missing = sorted(c for c in cells if c not in kit and kit_name(c) not in kit)
    if missing:
        print(f"kit cells: FAIL, no kit model for {' '.join(missing[:10])}")
        sys.exit(1)
    with open(path, "w") as out:
        out.write("// Cells of the netlists' flavours, each around the kit's RVT model\n")
        for cell in flavoured:
            ports, outputs = kit[kit_name(cell)]
            out.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {'output' if port in outputs else 'input'} {port};\n")
            if ports:
                out.write(f"  {kit_name(cell)} kit ({', '.join(f'.{p}({p})' for p in ports)});\n")
            out.write("endmodule\n")
    return flavoured


def model_files(stdcell):
    return [os.path.join(stdcell, name) for name in KIT_MODELS + [KIT_EMPTY]]


def main():
    if len(sys.argv) < 3:
        print("kit cells: FAIL, usage: kit_cells.py OUT.v NETLIST...")
        sys.exit(1)
    out, netlists = sys.argv[1], sys.argv[2:]
    kit = read_kit(stdcell_folder())
    cells = set()
    for netlist in netlists:
        if not os.path.exists(netlist):
            print(f"kit cells: FAIL, netlist {netlist} is missing")
            sys.exit(1)
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", open(netlist).read(), re.M))
    flavoured = write_cells(out, kit, cells)
    print(f"kit cells: PASS, {len(flavoured)} flavoured cells of {len(cells)} in {out}")


if __name__ == "__main__":
    main()
