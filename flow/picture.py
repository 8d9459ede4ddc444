# Layout picture, second step: instance boxes coloured by unit, drawn by KLayout into a PNG
import os
import klayout.db as db
import klayout.lay as lay

table_file = os.environ["PICTURE_TABLE"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))

colours = {
    "macro": "#707070",
    "u_frame": "#1f77b4",
    "u_map": "#17becf",
    "u_gain": "#2ca02c",
    "u_interp": "#ff7f0e",
    "u_centroid": "#d62728",
    "u_crop": "#9467bd",
    "u_bin": "#8c564b",
    "u_sqrt": "#e377c2",
    "u_out": "#bcbd22",
    "u_control": "#8c6d31",
    "other": "#d9d9d9",
    "pins": "#000000",
    "spares": "#ff00ff",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fcp")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}
outline = layout.layer(100, 0)
clusters = {}

with open(table_file) as table:
    for line in table:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
            top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
            continue
        # Pins are drawn as 1.5 um marks reaching into the die, so that each edge's pins show.
        if fields[0] == "pin":
            x0, y0, x1, y1 = (int(value) for value in fields[2:6])
            centre = db.Point((x0 + x1) // 2, (y0 + y1) // 2)
            top.shapes(layers["pins"]).insert(db.Box(centre, centre).enlarged(750, 750))
            continue
        name, master = fields[0], fields[1]
        x0, y0, x1, y1 = (int(value) for value in fields[2:6])
        # Spare cells are drawn in one colour, and each cluster gets a frame 1 um outside its cells.
        if name.startswith("spare_"):
            cluster = name.split("_")[1]
            box = db.Box(x0, y0, x1, y1)
            clusters[cluster] = clusters[cluster] + box if cluster in clusters else box
            top.shapes(layers["spares"]).insert(box)
            continue
        if master.startswith("fakeram"):
            group = "macro"
        else:
            group = fields[6] if fields[6] in colours else "other"
        top.shapes(layers[group]).insert(db.Box(x0, y0, x1, y1))

for box in clusters.values():
    top.shapes(outline).insert(box.enlarged(1000, 1000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

for name, layer in list(layers.items()) + [("outline", outline)]:
    props = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    props.source = f"{info.layer}/{info.datatype}@1"
    colour = int(colours.get(name, "#000000")[1:], 16)
    props.fill_color = colour
    props.frame_color = 0 if name in ("outline", "macro") else colour
    props.dither_pattern = 1 if name == "outline" else 0
    props.width = 2 if name == "macro" else 1
    props.name = name
    view.insert_layer(view.end_layers(), props)

view.max_hier()
die = layout.top_cell().dbbox()
height = int(width * die.height() / die.width())
view.zoom_box(die.enlarged(die.width() * 0.005, die.width() * 0.005))
view.save_image(png_file, width, height)
print(f"picture written: {png_file} ({width} x {height})")
