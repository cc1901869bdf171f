"""Correlator tile picture: the final GDS's metal, at a small size.

Run as: klayout -zz -r picture.py -rd gds=GDS -rd png=PNG
"""

import pya

# Metal layers of the platform's layer map, lowest first
METALS = [
    ("M1", 19, 0x808080),
    ("M2", 20, 0x3060ff),
    ("M3", 30, 0x30c030),
    ("M4", 40, 0xff8000),
    ("M5", 50, 0xd02090),
    ("M6", 60, 0xe0e000),
]

view = pya.LayoutView()
view.load_layout(gds, 0)  # noqa: F821, set by -rd
view.clear_layers()
for name, layer, colour in METALS:
    props = pya.LayerProperties()
    props.source = f"{layer}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png, 700, 700)  # noqa: F821
print(f"picture: {png}")  # noqa: F821
