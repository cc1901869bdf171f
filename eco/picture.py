"""Picture of the changed tile around the ECO's gate.

Run as: klayout -zz -r picture.py -rd gds=GDS -rd png=PNG -rd box=X1,Y1,X2,Y2
(the window in um) -rd mark=X1,Y1,X2,Y2 (the gate's outline, drawn in white).
"""

import pya

# Metal layers of the platform's layer map, lowest first
METALS = [
    ("M1", 19, 0x808080),
    ("M2", 20, 0x3060ff),
    ("M3", 30, 0x30c030),
    ("M4", 40, 0xff8000),
    ("M5", 50, 0xd02090),
]

window = [float(v) for v in box.split(",")]  # noqa: F821, set by -rd
outline = [float(v) for v in mark.split(",")]  # noqa: F821, set by -rd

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

# Outline the gate as an annotation
ruler = pya.Annotation()
ruler.p1 = pya.DPoint(outline[0], outline[1])
ruler.p2 = pya.DPoint(outline[2], outline[3])
ruler.style = pya.Annotation.StyleLine
ruler.outline = pya.Annotation.OutlineBox
ruler.fmt = ""
ruler.fmt_x = ""
ruler.fmt_y = ""
view.insert_annotation(ruler)

view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("ruler-color", "#ffffff")
view.max_hier()
view.zoom_box(pya.DBox(*window))
view.save_image(png, 700, 700)  # noqa: F821
print(f"picture: {png}")  # noqa: F821
