# Routed layout picture: the signal metals of the final GDS, drawn by KLayout
import os
import klayout.lay as lay

gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

# ASAP7 GDS numbers of the metals, lowest drawn first
metals = [
    ("M2", 20, "#4e79a7"),
    ("M3", 30, "#59a14f"),
    ("M4", 40, "#f28e2b"),
    ("M5", 50, "#e15759"),
    ("M6", 60, "#b07aa1"),
    ("M7", 70, "#edc948"),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.clear_layers()
for name, number, colour in metals:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
top = view.cellview(index).cell
box = top.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
