"""Konstanz-PDAF top GDS: the final DEF merged with its cells and macros.

Run as: python stream.py TECH.lyt DEF TOP OUT.gds EMPTY LEF... -- GDS...
EMPTY is a regular expression for the macros that have no layout.
"""

import re
import sys

import klayout.db as db

args = sys.argv[1:]
tech_file, def_file, top_name, out_file, empty_pattern = args[:5]
split = args.index("--")
lef_files = args[5:split]
gds_files = args[split + 1:]

# Read the DEF with the platform's layer map and the given LEF paths, which
# the technology file would else take relative to the DEF's folder
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: read {def_file}, {top.child_instances()} instances")

# Empty the cells and macros, keeping the vias that the DEF reader made,
# and fill them from the kit's and the tile's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)
    print(f"stream: read {gds}")

# Keep only the tree under the top cell
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
allowed = [name for name in empty if re.fullmatch(empty_pattern, name)]
missing = sorted(set(empty) - set(allowed))
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout: {missing[:10]}")
print(f"stream: {len(allowed)} cells without layout, as allowed: {sorted(set(allowed))}")
merged.write(out_file)
print(f"stream: wrote {out_file}, {merged.cells()} cells")
