"""Correlator tile GDS: the final DEF merged with the cells' layouts.

Run as: python stream.py TECH.lyt DEF TOP OUT.gds LEF... -- GDS...
The DEF is read with the platform's technology and layer map, the cells it
places are emptied and filled from the kit's GDS, and they stay instances.
"""

import sys

import klayout.db as db

args = sys.argv[1:]
tech_file, def_file, top_name, out_file = args[:4]
split = args.index("--")
lef_files = args[4:split]
gds_files = args[split + 1:]

# Read the DEF with the platform's layer map and our LEF paths, which the
# technology file would else take relative to the DEF's folder
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: read {def_file}, {top.child_instances()} instances")

# Empty the cells, keeping the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# Keep only the tree under the top cell
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout: {empty[:10]}")
# No time stamps, so that the same DEF streams to the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"stream: wrote {out_file}, {merged.cells()} cells")
