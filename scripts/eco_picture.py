# Run as: klayout -zz -rd start=START.gds -rd changed=CHANGED.gds -rd gates=GATES.tsv -rd png=FILE
#     -r scripts/eco_picture.py
# Draws the window of a metal-only change: the changed layout's met1 to met3 in grey, the shapes that the change
# added in colour by layer, and the spares of the gate list outlined and named. The window is the box round the
# added shapes and the spares, with a margin.
import csv

import pya

WIDTH = 1400
MARGIN = 15.0                          # um round the change
LAYERS = {                             # GDS layer: name, colour of the added shapes
    (68, 20): ("met1", 0x3C78FF),
    (68, 44): ("via", 0xFFFFFF),
    (69, 20): ("met2", 0xFF3C3C),
    (69, 44): ("via2", 0xFFFFFF),
    (70, 20): ("met3", 0x3CFF3C),
}
BASE_COLOUR = 0x505050
SPARE_COLOUR = 0xFFD200

start_file, changed_file, gates_file, png_file = (globals()[name] for name in ("start", "changed", "gates", "png"))
start = pya.Layout()
start.read(start_file)
changed = pya.Layout()
changed.read(changed_file)
dbu = changed.dbu
top_start = start.top_cell()
top_changed = changed.top_cell()

gates = []
with open(gates_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["kind"] != "moved":
            gates.append(row)


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


added = {}
bounds = pya.Box()
for (layer, datatype) in LAYERS:
    shapes = region(changed, top_changed, layer, datatype) - region(start, top_start, layer, datatype)
    added[(layer, datatype)] = shapes
    if not shapes.is_empty():
        bounds += shapes.bbox()

spares = []
for gate in gates:
    master = changed.cell("sky130_fd_sc_hd__" + gate["kind"])
    x = round(float(gate["x_um"]) / dbu)
    y = round(float(gate["y_um"]) / dbu)
    box = pya.Box(x, y, x + master.bbox().width(), y + master.bbox().height())
    spares.append((gate["gate"], box))
    bounds += box
if bounds.empty():
    raise SystemExit("eco_picture: the change added no shape and names no spare")
margin = round(MARGIN / dbu)
window = bounds.enlarged(margin, margin)

# PICTURE LAYOUT
picture = pya.Layout()
picture.dbu = dbu
top = picture.create_cell("eco")
clip = pya.Region(window)
base = {}
for (layer, datatype), (name, colour) in LAYERS.items():
    if not name.startswith("met"):
        continue
    index = picture.layer(layer, 0)
    top.shapes(index).insert(region(changed, top_changed, layer, datatype) & clip)
    base[index] = name
added_layers = {}
for (layer, datatype), (name, colour) in LAYERS.items():
    index = picture.layer(layer, datatype + 100)
    top.shapes(index).insert(added[(layer, datatype)] & clip)
    added_layers[index] = (name, colour)
spare_layer = picture.layer(200, 0)
for name, box in spares:
    top.shapes(spare_layer).insert(pya.Box(box))
    top.shapes(spare_layer).insert(pya.Text(name, pya.Trans(box.left, box.top)))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "2.5")
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
# Layers later in the list are drawn over earlier ones.
for index, name in base.items():
    info = picture.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = BASE_COLOUR
    props.frame_color = BASE_COLOUR
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
for index, (name, colour) in added_layers.items():
    info = picture.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "200/0@1"
props.fill_color = SPARE_COLOUR
props.frame_color = SPARE_COLOUR
props.dither_pattern = 1
props.width = 2
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
height = round(WIDTH * window.height() / window.width())
view.save_image(png_file, WIDTH, height)
print(f"eco_picture: window {window.left * dbu:.1f} {window.bottom * dbu:.1f} {window.right * dbu:.1f} "
      f"{window.top * dbu:.1f} um, {sum(shapes.count() for shapes in added.values())} added shapes, "
      f"{len(spares)} spares")
