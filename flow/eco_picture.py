# Picture of the metal-only ECO, second step: the patch region drawn by KLayout into a PNG
import os
import re
import klayout.db as db
import klayout.lay as lay

table_file = os.environ["PICTURE_TABLE"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))

# Later layers are drawn over earlier ones.
colours = {
    "cell": "#c0c0c0",
    "macro": "#505050",
    "spare": "#ff00ff",
    "used": "#e00000",
    "tapped": "#ffd700",
    "M2": "#1f5fd0",
    "M3": "#00a050",
    "M4": "#ff8000",
    "other": "#8c564b",
    "via": "#000000",
    "mark": "#e00000",
    "frame": "#000000",
    "leader": "#404040",
    "text": "#000000",
}
hollow = {"cell", "mark"}
edges = {"used": 0xa00000, "tapped": 0x806000}

# Table
window = None
cells = []
wires = []
vias = []
functions = {}
with open(table_file) as table:
    for line in table:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "window":
            window = db.Box(*(int(value) for value in fields[1:5]))
        elif fields[0] == "wire":
            wires.append((fields[2], db.Box(*(int(value) for value in fields[3:7]))))
        elif fields[0] == "via":
            vias.append(db.Point(int(fields[2]), int(fields[3])))
        elif fields[0] == "function":
            functions[fields[1]] = line.split(None, 2)[2].strip()
        elif fields[0] in colours:
            cells.append((fields[0], fields[1], db.Box(*(int(value) for value in fields[3:7]))))
        else:
            raise SystemExit(f"eco_picture: unknown line in {table_file}: {line.strip()}")
if window is None or not functions:
    raise SystemExit(f"eco_picture: {table_file} has no window or no used spare")

# Sizes on the picture
# Marks and the thinnest wires are sized in pixels, so that they stay visible whatever
# the scale. An ASAP7 M2 wire is under a pixel wide in the whole window. KLayout draws
# text in its own bitmap font, 8 pixels a character and 17 pixels a line above the origin.
pixel = window.width() / width
gap = round(6 * pixel)
character = 8 * pixel
line_height = round(19 * pixel)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}


def text(string, x, y):
    top.shapes(layers["text"]).insert(db.Text(string, db.Trans(round(x), round(y))))
    return x + len(string) * character


# Spares and clusters
used = {}
clusters = {}
for kind, name, box in cells:
    cluster = re.match(r"spare_([^_]+)_", name)
    if cluster:
        key = cluster.group(1)
        clusters[key] = clusters[key] + box if key in clusters else box
    if kind == "used":
        used[name] = box
kinds = {name: name.split("_", 2)[2] for name in used}
others = sorted({layer for layer, box in wires if layer not in ("M2", "M3", "M4")})


def scene(region, trans):
    """Cells, cluster frames and patch wires inside region, placed by trans."""
    scale = trans.mag
    clip = db.Region(region)
    for kind, name, box in cells:
        if box.overlaps(region):
            top.shapes(layers[kind]).insert(trans * (box & region))
    for box in clusters.values():
        frame = db.Region(box.enlarged(500, 500)) - db.Region(box.enlarged(500 - round(pixel / scale), 500 - round(pixel / scale)))
        top.shapes(layers["frame"]).insert((frame & clip).transformed(trans))

    # A base net that the patch branches keeps its own wires, which may run on any layer,
    # so layers other than M2 to M4 are drawn too, in one colour of their own.
    wire_width = round(2 * pixel)
    for layer, box in wires:
        if not box.overlaps(region):
            continue
        box = trans * (box & region)
        if box.width() < wire_width:
            box = box.enlarged((wire_width - box.width()) // 2, 0)
        if box.height() < wire_width:
            box = box.enlarged(0, (wire_width - box.height()) // 2)
        top.shapes(layers["other" if layer in others else layer]).insert(box)
    via_size = round(min(3 * scale, 5) * pixel)
    for point in vias:
        if region.contains(point):
            point = trans * point
            top.shapes(layers["via"]).insert(db.Box(point, point).enlarged(via_size // 2, via_size // 2))

    # Used spares are ringed over the wires, which would hide the smaller ones.
    for box in used.values():
        if box.overlaps(region):
            top.shapes(layers["mark"]).insert((trans * (box & region)).enlarged(round(2 * pixel), round(2 * pixel)))


def labels(names, region, trans):
    """Kind labels of used spares in rows above and below region, with leader lines.

    Returns the sides that hold a row.
    """
    area = trans * region
    rows = {"above": [], "below": []}
    for name in names:
        side = "above" if used[name].center().y > region.center().y else "below"
        rows[side].append(name)
    for side, row in rows.items():
        row.sort(key=lambda name: used[name].center().x)
        places = []
        edge = area.left + gap
        for name in row:
            size = len(kinds[name]) * character
            x = max((trans * used[name]).center().x - size / 2, edge)
            places.append(x)
            edge = x + size + 2 * gap
        overrun = max(0, edge - 2 * gap - area.right)
        y = area.top + gap if side == "above" else area.bottom - gap - line_height
        for name, x in zip(row, places):
            x -= overrun
            text(kinds[name], x, y)
            cell = trans * (used[name] & region)
            start = db.Point(round(x + len(kinds[name]) * character / 2), y if side == "above" else y + line_height - gap // 2)
            end = db.Point(cell.center().x, cell.top if side == "above" else cell.bottom)
            top.shapes(layers["leader"]).insert(db.Path([start, end], round(pixel)))
    return {side for side, row in rows.items() if row}


# Inset
# The cluster with the most used spares is drawn again, magnified, when it holds three or
# more, because their labels and wires would crowd in the whole window.
busiest = max(clusters, key=lambda key: sum(name.split("_")[1] == key for name in used))
inset_names = [name for name in used if name.split("_")[1] == busiest]
inset = None
if len(inset_names) >= 3:
    inset = used[inset_names[0]]
    for name in inset_names[1:]:
        inset = inset + used[name]
    inset = inset.enlarged(1000, 1000)

# Window
scene(window, db.ICplxTrans())
sides = labels([name for name in used if inset is None or name not in inset_names], window, db.ICplxTrans())
band = line_height + 2 * gap
picture = db.Box(window.left, window.bottom - band * ("below" in sides), window.right, window.top + band * ("above" in sides))
if inset is not None:
    top.shapes(layers["leader"]).insert(db.Path([inset.p1, db.Point(inset.left, inset.top), inset.p2, db.Point(inset.right, inset.bottom), inset.p1], round(2 * pixel)))
    text("inset", inset.left - 5 * character - gap, inset.top - line_height // 2)

# Key
# Colour swatches in one row, then one line per used spare with its whole function.
key = [
    ("used", "used spare"),
    ("spare", "free spare"),
    ("frame", "spare cluster"),
    ("tapped", "tapped base cell"),
    ("cell", "base cell"),
    ("M2", "M2"),
    ("M3", "M3"),
    ("M4", "M4"),
    ("via", "via"),
]
if others:
    key.insert(8, ("other", ", ".join(others)))
if any(kind == "macro" for kind, name, box in cells):
    key.insert(5, ("macro", "SRAM"))
swatch = round(10 * pixel)
x = picture.left + gap
y = picture.bottom - line_height
for kind, description in key:
    if x + swatch + (len(description) + 1) * character > picture.right:
        x = picture.left + gap
        y -= line_height
    box = db.Box(round(x), y + round(4 * pixel), round(x) + swatch, y + round(4 * pixel) + swatch)
    if kind == "frame":
        top.shapes(layers[kind]).insert(db.Region(box) - db.Region(box.enlarged(-round(pixel), -round(pixel))))
    else:
        top.shapes(layers[kind]).insert(box if kind != "via" else box.enlarged(-swatch // 4, -swatch // 4))
    x = text(description, x + swatch + gap // 2, y) + 3 * gap
key_top = y
kind_column = picture.left + gap
cluster_column = kind_column + (max(len(kind) for kind in kinds.values()) + 2) * character
function_column = cluster_column + (max(len(key) for key in clusters) + 2) * character
key_right = function_column
for name in sorted(used, key=lambda name: kinds[name]):
    y -= line_height
    text(kinds[name], kind_column, y)
    text(name.split("_")[1], cluster_column, y)
    key_right = max(key_right, text(functions[name], function_column, y))
bottom = y - gap

# Magnified cluster
# It takes the room right of the key, or the full width below it when that is too narrow.
if inset is not None:
    room = picture.right - key_right - 4 * gap
    if room < 300 * pixel:
        room = picture.width() - 2 * gap
        corner = db.Point(picture.left + gap, bottom - line_height - 2 * gap)
    else:
        corner = db.Point(round(key_right + 3 * gap), key_top - line_height - gap)
    scale = room / inset.width()
    placed = db.ICplxTrans(scale, 0, False, corner.x - inset.left * scale, corner.y - inset.top * scale)
    scene(inset, placed)
    labels(inset_names, inset, placed)
    area = placed * inset
    top.shapes(layers["leader"]).insert(db.Path([area.p1, db.Point(area.left, area.top), area.p2, db.Point(area.right, area.bottom), area.p1], round(2 * pixel)))
    bottom = min(bottom, area.bottom - line_height - 2 * gap)
picture = picture + db.Box(picture.left, bottom, picture.right, picture.bottom)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

for name, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    colour = int(colours[name][1:], 16)
    props.fill_color = colour
    props.frame_color = edges.get(name, colour)
    props.dither_pattern = 1 if name in hollow else 0
    props.width = 2 if name == "mark" else 1
    props.name = name
    view.insert_layer(view.end_layers(), props)

view.max_hier()
height = round(width * picture.height() / picture.width())
view.zoom_box(db.DBox(picture.left, picture.bottom, picture.right, picture.top) * layout.dbu)
view.save_image(png_file, width, height)
print(f"picture written: {png_file} ({width} x {height})")
