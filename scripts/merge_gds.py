# Run as: klayout -zz -rd design=DEF -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds MACRO.gds ..."
#         -rd tech=TECH.lyt -rd out=FILE.gds [-rd supply_labels=BLOCK.lef] -r scripts/merge_gds.py
import os
import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


# KLayout ends with status 0 on a SystemExit that carries a message, so a failure prints and exits by number.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def supply_pins(path):
    """Name of the one macro of an abstract, and (net, layer, rectangle in um) for each of its supply pin shapes."""
    macro, origin, pin, found = None, (0.0, 0.0), None, []
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin, use, layer, shapes = words[1], "SIGNAL", None, []
            elif pin is None:
                continue
            elif key == "USE":
                use = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                shapes.append((layer, tuple(float(value) for value in words[-4:])))
            elif key in ("POLYGON", "VIA"):
                shapes.append((layer, key))
            elif key == "END" and words[1:] == [pin]:
                if use in ("POWER", "GROUND"):
                    found += [(pin, layer, rect) for layer, rect in shapes]
                pin = None
    if origin != (0.0, 0.0):
        fail(f"{path} has its origin at {origin[0]} {origin[1]}, not at the die's corner")
    if any(rect in ("POLYGON", "VIA") for _, _, rect in found):
        fail(f"{path} has a supply pin drawn as a polygon or via, which is not labelled")
    return macro, found


# TECHNOLOGY
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
config = options.lefdef_config
# The technology file names its LEFs relative to the DEF's folder, and a LEF that is not found only costs the vias
# with a warning. The LEFs are therefore given here in full, and nothing is read beside the DEF.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
config.read_lef_with_def = False
absent = [path for path in config.lef_files if not os.path.exists(path)]
if absent:
    fail(f"no LEF file {' '.join(absent)}")

# CELL LAYOUTS
libraries = []
known = set()
for path in gds.split():  # noqa: F821
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    known.update(cell.name for cell in library.each_cell())
config.macro_layouts = libraries
# The SRAM LEFs have no FOREIGN statement, so every macro is looked up by its own name.
config.macro_resolution_mode = 2

# BLOCK
layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top = layout.top_cell()

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if name not in known and not name.startswith("VIA"))
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# PINS
# The router's wires end on the port shapes, which the DEF gives as pins only. They are copied to the drawing
# datatype, so that the metal under each pin is there for DRC, LVS and the wires of the level above.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    target = layout.layer(info.layer, DRAWING_DATATYPE)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

# SUPPLY PINS
# The DEF holds no supply pins, so a chip's LVS would find no name on VPWR or VGND. With supply_labels naming the
# block's own abstract, each supply pin shape of that LEF is drawn on the pin purpose and labelled with its net on the
# label purpose of its layer, as the DEF reader does for the signal pins.
abstract = globals().get("supply_labels")
if abstract:
    macro, pins = supply_pins(abstract)
    if macro != top.name or not pins:
        fail(f"{abstract} holds no supply pin of a macro {top.name}")
    layer_map = config.layer_map

    def target_layer(layer, purpose):
        logical = layer_map.logical(pya.LayerInfo(f"{layer}.{purpose}"))
        if logical < 0:
            fail(f"the technology maps no {layer}.{purpose} for the supply pins")
        info = layer_map.mapping(logical)
        return layout.layer(info.layer, info.datatype)

    # A label may only go where the strap of its own net lies, which the DEF reader marks with the net name.
    metal = {}
    labelled = {}
    for net, layer, rect in pins:
        if (layer, net) not in metal:
            drawing = target_layer(layer, "drawing")
            metal[layer, net] = pya.Region([shape.polygon for shape in top.shapes(drawing).each()
                                            if not shape.is_text() and shape.property(1) == net])
        box = pya.DBox(*rect).to_itype(layout.dbu)
        if not (pya.Region(box) - metal[layer, net]).is_empty():
            fail(f"the {net} pin shape {rect} of {abstract} is not on a {layer} wire of {net}")
        top.shapes(target_layer(layer, "pin")).insert(box, layout.properties_id([[1, net]]))
        centre = box.center()
        top.shapes(target_layer(layer, "label")).insert(pya.Text(net, centre.x, centre.y))
        labelled[net] = labelled.get(net, 0) + 1
    print(f"gds: supply pins of {abstract} labelled: "
          + ", ".join(f"{net} {count} shapes" for net, count in labelled.items()))

# RESULT
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
instances = sum(1 for _ in top.each_inst())
# No timestamps, so that the same layout always streams to the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: top cell {top.name}, {instances} instances of {len(used)} cells, {vias} via cells, "
      f"{copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
print(f"gds: wrote {out}")  # noqa: F821
