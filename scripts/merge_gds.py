# Run as: klayout -zz -rd design=DEF -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds MACRO.gds ..."
#         -rd tech=TECH.lyt -rd out=FILE.gds -r scripts/merge_gds.py
import os
import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


# KLayout ends with status 0 on a SystemExit that carries a message, so a failure prints and exits by number.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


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
