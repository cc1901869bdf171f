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
options.lefdef_config.instance_property_name = "name"
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: read {def_file}, {top.child_instances()} instances")

# Place the blocks again as the DEF gives them. The reader puts a mirrored
# block whose LEF names a FOREIGN cell at the DEF's corner without its
# height, so the upper tile row would land one tile lower.
sizes = {}
for lef in lef_files:
    lef_text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", lef_text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if re.search(r"CLASS BLOCK", body) and size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
def_text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
placements = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", def_text, re.M):
    if master in sizes:
        placements[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)
turns = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
         "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
placed = 0
for inst in top.each_inst():
    if inst.cell.name not in sizes:
        continue
    master, x, y, orient = placements[str(inst.property("name")).replace("\\", "")]
    width, height = sizes[master]
    turned = db.DTrans(turns[orient], db.DVector()) * db.DBox(0, 0, width, height)
    inst.dcplx_trans = db.DCplxTrans(db.DTrans(turns[orient], db.DVector(x - turned.left, y - turned.bottom)))
    placed += 1
print(f"stream: {placed} blocks placed as the DEF gives them")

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
# Write no time stamps, so that two builds give the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"stream: wrote {out_file}, {merged.cells()} cells")
