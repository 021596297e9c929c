# Run as: klayout -zz -rd layout=DEF -rd lefs="TECH.lef CELLS.lef ..." -rd png=FILE -r scripts/layout_picture.py
# Optional: -rd area="X0 Y0 X1 Y1" draws only that window (um), -rd highlight=FILE highlights the instances
# named in FILE, one DEF name a line, and -rd clock_only=1 leaves out the signal nets' wires and
# the standard cells but those highlighted. -rd classes=FILE draws the clock by the classes that
# scripts/clock_classes.py writes, each in its own colour with a key below the layout, and implies clock_only.
# -rd spares=FILE draws the spare stage's plan the same way: its areas, and its groups by mix.
# openroad draws the DEF three times larger than wanted, because it leaves out cells under a pixel, and KLayout
# scales the picture down. Of a routed DEF it shows the wires on met3 and met4, which carry the long routes.
import os
import subprocess
import sys
import tempfile

import pya

WIDTH = 800

# CLOCK CLASSES
# In drawing order: the key's text, colour, wire width and cell mark size in pixels of the picture. The key counts
# the class's buffers, gates and nets.
CLOCK_CLASSES = {
    "leaf": ("LEAF NETS ({nets})", (130, 80, 230), 1.0, 2),
    "gate": ("GATE BRANCHES ({gates} GATES)", (0, 210, 255), 1.0, 2),
    "tree": ("TREE ABOVE THE LEAVES ({buffers} BUFFERS)", (255, 190, 0), 1.5, 3),
    "reg_clk": ("REG_CLK ({buffers} BUFFERS)", (255, 60, 60), 2.0, 3),
    "trunk": ("TRUNK ({buffers} BUFFERS)", (60, 255, 60), 4.0, 9),
}
KEY_ORDER = ("trunk", "tree", "gate", "leaf", "reg_clk")
GATE_MARK = 7
KEY_ROW = 18
TEXT_HEIGHT = 10
DIMMING = 150                          # alpha of the black laid over the layout under the clock

# SPARE GROUPS
# By mix, in drawing order: the key's text, colour, mark shape and size in pixels. A group's mark stands at its point
# in the plan, and a thin line runs from it to each of its cells, which shows a group spread along its rows.
SPARE_MIXES = {
    "regular": ("LATTICE GROUPS ({groups})", (0, 210, 255), "square", 8),
    "critical": ("CRITICAL GROUPS ({groups})", (255, 120, 30), "circle", 9),
}
AREA_KEY = "ROW AREAS ({areas})"
AREA_COLOUR = (170, 170, 170)
TETHER_ALPHA = 150

DRAW = r"""
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set options {}
foreach control {Nets/Power Nets/Ground Layers/li1 Layers/met1 Layers/met2 Layers/met5 Instances/Physical/*
        Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
if {[info exists ::env(LAYOUT_AREA)]} {
    lappend options -area $::env(LAYOUT_AREA)
}
if {[info exists ::env(LAYOUT_CLOCK_ONLY)]} {
    lappend options -display_option [list Nets/Signal false] -display_option [list Instances/StdCells/* false]
}
if {[info exists ::env(LAYOUT_HIDE_CLOCK)]} {
    lappend options -display_option [list Nets/Clock false]
}

# HIGHLIGHT
# gui::highlight_inst passes over a name that it does not find, so every name is looked up first. A name given
# without the DEF's escapes is tried with them.
set highlight {}
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    set block [ord::get_db_block]
    set missing {}
    set handle [open $::env(LAYOUT_HIGHLIGHT)]
    foreach name [split [read $handle] "\n"] {
        set name [string trim $name]
        set escaped [string map {[ \\[ ] \\]} $name]
        if {$name eq ""} {
            continue
        } elseif {[$block findInst $name] ne "NULL"} {
            lappend highlight $name
        } elseif {[$block findInst $escaped] ne "NULL"} {
            lappend highlight $escaped
        } else {
            lappend missing $name
        }
    }
    close $handle
    if {$missing ne ""} {
        error "[llength $missing] highlighted instances are not in the layout: [lrange $missing 0 9]"
    }
}

# DRAW
# Highlights are drawn only by the GUI, which gui::show runs without a window here and closes after the script.
if {$highlight eq ""} {
    save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
} else {
    gui::show {
        foreach name $highlight {
            gui::highlight_inst $name 0
        }
        save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
    } false
}
"""


# CLOCK DRAWING
# openroad draws a highlighted net one pixel wide, 40% opaque and in one of eight fixed colours, so at this size the
# trunk was lost among the leaf nets. The classes' wires are drawn here from the DEF's routes instead, over the
# layout that openroad drew without the clock nets.
def read_classes(path):
    nets = {name: set() for name in CLOCK_CLASSES}
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in CLOCK_CLASSES:
                fail(f"{path} line {number}: unknown clock class '{words[0]}'")
            if len(words) == 3 and words[1] == "net":
                nets[words[0]].add(words[2])
            elif len(words) == 6 and words[1] == "cell":
                cells.append((words[0], words[3], float(words[4]), float(words[5])))
            else:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    return nets, cells


def read_routes(path, wanted):
    """The die in um, and the wire segments of the wanted nets in um. A via leaves the point where it is, and a
    patch (RECT) or a virtual point draws nothing."""
    die = None
    units = 1000.0
    routes = {}
    words = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(word) for word in line.split() if word.lstrip("-").isdigit()]
                    die = [value / units for value in numbers[:4]]
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            parts = line.split()
            if parts[:1] == ["-"]:
                words = [] if parts[1] in wanted else None
                name = parts[1]
            if words is None:
                continue
            words.extend(parts)
            if words[-1] == ";":
                routes[name] = segments(words, units)
                words = None
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, routes


def segments(words, units):
    lines = []
    last = None
    routed = False
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routed = True
            last = None
            index += 2
            continue
        if word == "(" and routed:
            end = words.index(")", index)
            values = words[index + 1:end]
            before = words[index - 1]
            index = end + 1
            if before == "RECT":
                continue
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and before != "VIRTUAL":
                lines.append((last[0], last[1], x, y))
            last = (x, y)
            continue
        index += 1
    return lines


def text_path(text, x, y):
    """Text in KLayout's own font, which needs no font of the system, with its baseline at y."""
    generator = pya.TextGenerator.default_generator()
    scale = TEXT_HEIGHT / generator.dheight() / 1000
    path = pya.QPainterPath()
    path.setFillRule(pya.Qt.OddEvenFill)
    # The region is held in a name: iterating over a temporary one crashes KLayout.
    glyphs = generator.text(text, 0.001)
    for polygon in glyphs.each():
        contours = [list(polygon.each_point_hull())]
        contours += [list(polygon.each_point_hole(hole)) for hole in range(polygon.holes())]
        for contour in contours:
            path.addPolygon(pya.QPolygonF([pya.QPointF(x + point.x * scale, y - point.y * scale)
                                           for point in contour]))
            path.closeSubpath()
    return path


def draw_mark(painter, centre, shape, size, colour):
    """A circle or a square, outlined where it is large enough to take it."""
    if not size:
        return
    if size >= 3:
        outline = pya.QPen(pya.QColor(0, 0, 0))
        outline.setWidthF(1.0)
        painter.setPen(outline)
    else:
        painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor(*colour)))
    box = pya.QRectF(centre.x - size / 2, centre.y - size / 2, size, size)
    if shape == "circle":
        painter.drawEllipse(box)
    else:
        painter.drawRect(box)


def clock_mark(kind, size):
    return ("circle", GATE_MARK) if kind == "gate" else ("square", size)


def key_rows(items, width):
    """The key's entries placed in rows as wide as the picture, and the number of rows."""
    entries = []
    x = row = 0
    for words, colour, wire, shape, size in items:
        span = 22 + text_path(words, 0, 0).boundingRect().width
        if x > 0 and x + span > width - 16:
            x = 0
            row += 1
        entries.append((x + 8, row, words, colour, wire, shape, size))
        x += span + 18
    return entries, row + 1


def dimmed_canvas(layout_image, rows):
    """The layout dimmed, with room for the key's rows below, and a painter clipped to the layout."""
    width = layout_image.width()
    height = layout_image.height()
    image = pya.QImage(width, height + rows * KEY_ROW + 6, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(0, 0, 0))
    painter = pya.QPainter(image)
    painter.drawImage(0, 0, layout_image)
    painter.fillRect(0, 0, width, height, pya.QColor(0, 0, 0, DIMMING))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setClipRect(0, 0, width, height)
    return image, painter


def draw_key(painter, height, entries):
    """Each entry's line and mark, and its text beside them."""
    painter.setClipping(False)
    for x, row, words, colour, wire, shape, size in entries:
        baseline = height + 4 + row * KEY_ROW + (KEY_ROW + TEXT_HEIGHT) // 2
        pen = pya.QPen(pya.QColor(*colour))
        pen.setWidthF(max(wire, 2.0))
        painter.setPen(pen)
        middle = baseline - TEXT_HEIGHT / 2
        painter.drawLine(pya.QPointF(x, middle), pya.QPointF(x + 14, middle))
        draw_mark(painter, pya.QPointF(x + 7, middle), shape, size, colour)
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(pya.QColor(*colour)))
        painter.drawPath(text_path(words, x + 20, baseline))


def to_picture(window, width):
    """The point in the picture, in pixels, of a point of the layout in um."""
    x0, y0, x1, y1 = window
    scale = width / (x1 - x0)

    def point(x, y):
        return pya.QPointF((x - x0) * scale, (y1 - y) * scale)
    return point


def draw_clock(layout_image, window, nets, cells, routes):
    """The layout dimmed, each class's wires and cells over it, and the key in rows below."""
    # Key rows
    items = []
    for name in KEY_ORDER:
        text, colour, wire, mark = CLOCK_CLASSES[name]
        counts = {"nets": len(nets[name]),
                  "gates": sum(1 for cell in cells if cell[0] == name and cell[1] == "gate"),
                  "buffers": sum(1 for cell in cells if cell[0] == name and cell[1] != "gate")}
        kind = "gate" if counts["gates"] else "buffer"
        items.append((text.format(**counts), colour, wire, *clock_mark(kind, min(mark, 7))))
    entries, rows = key_rows(items, layout_image.width())

    image, painter = dimmed_canvas(layout_image, rows)
    point = to_picture(window, layout_image.width())

    # Wires
    for name, (_, colour, wire, _) in CLOCK_CLASSES.items():
        pen = pya.QPen(pya.QColor(*colour))
        pen.setWidthF(wire)
        pen.setCapStyle(pya.Qt.RoundCap)
        painter.setPen(pen)
        for net in sorted(nets[name]):
            for xa, ya, xb, yb in routes[net]:
                painter.drawLine(point(xa, ya), point(xb, yb))

    # Cells
    # Marks go over every wire, so that a gate or buffer stays in sight under another class's wires.
    for name, (_, colour, _, mark) in CLOCK_CLASSES.items():
        for cell_class, kind, x, y in cells:
            if cell_class == name:
                draw_mark(painter, point(x, y), *clock_mark(kind, mark), colour)

    draw_key(painter, layout_image.height(), entries)
    painter.end()
    return image


# SPARE DRAWING
def read_spares(path):
    """The plan's areas, its groups by name and its cells, in um. A cell comes before its group in the plan, so the
    groups are matched once the whole plan is read."""
    areas = {}
    groups = {}
    cells = []
    # words in a line, and where its numbers stand
    fields = {"area": (7, slice(3, 7)), "group": (6, slice(4, 6)), "cell": (7, slice(4, 6))}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if words[0] not in fields or fields[words[0]][0] != len(words):
                fail(f"{where}: cannot read '{line.strip()}'")
            try:
                values = [float(word) for word in words[fields[words[0]][1]]]
            except ValueError:
                fail(f"{where}: cannot read '{line.strip()}'")
            if words[0] == "area":
                areas[words[1]] = values
            elif words[0] == "group":
                if words[3] not in SPARE_MIXES:
                    fail(f"{where}: unknown mix '{words[3]}' of group {words[1]}")
                groups[words[1]] = (words[2], words[3], *values)
            else:
                cells.append((words[1], words[3], *values, where))

    if not groups:
        fail(f"{path} has no spare groups")
    for name, (area, _, _, _) in groups.items():
        if area not in areas:
            fail(f"{path}: group {name} is in an unknown area '{area}'")
    for name, group, _, _, where in cells:
        if group not in groups:
            fail(f"{where}: cell {name} is in an unknown group '{group}'")
    return areas, groups, [cell[:4] for cell in cells]


def read_die(path):
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in line.split() if word.lstrip("-").isdigit()]
                return [value / units for value in numbers[:4]]
    fail(f"{path} has no DIEAREA")


def draw_spares(layout_image, window, areas, groups, cells):
    """The layout dimmed, the plan's areas outlined, each group's mark over its cells, and the key below."""
    items = [(AREA_KEY.format(areas=len(areas)), AREA_COLOUR, 1.0, "square", 0)]
    for mix, (text, colour, shape, size) in SPARE_MIXES.items():
        count = sum(1 for group in groups.values() if group[1] == mix)
        items.append((text.format(groups=count), colour, 1.0, shape, size))
    entries, rows = key_rows(items, layout_image.width())

    image, painter = dimmed_canvas(layout_image, rows)
    point = to_picture(window, layout_image.width())

    # Areas
    pen = pya.QPen(pya.QColor(*AREA_COLOUR))
    pen.setWidthF(1.0)
    painter.setPen(pen)
    painter.setBrush(pya.Qt.NoBrush)
    for x0, y0, x1, y1 in areas.values():
        painter.drawRect(pya.QRectF(point(x0, y1), point(x1, y0)))

    # Lines to the cells
    for mix, (_, colour, _, _) in SPARE_MIXES.items():
        pen = pya.QPen(pya.QColor(*colour, TETHER_ALPHA))
        pen.setWidthF(1.0)
        painter.setPen(pen)
        for _, group, x, y in cells:
            _, group_mix, group_x, group_y = groups[group]
            if group_mix == mix:
                painter.drawLine(point(group_x, group_y), point(x, y))

    # Groups
    for mix, (_, colour, shape, size) in SPARE_MIXES.items():
        for _, group_mix, x, y in groups.values():
            if group_mix == mix:
                draw_mark(painter, point(x, y), shape, size, colour)

    draw_key(painter, layout_image.height(), entries)
    painter.end()
    return image


def fail(message):
    # KLayout ends with status 0 on a SystemExit that carries a message, so a failure prints and exits by number.
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


with tempfile.TemporaryDirectory() as folder:
    script = os.path.join(folder, "draw.tcl")
    large = os.path.join(folder, "large.png")
    with open(script, "w") as handle:
        handle.write(DRAW)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", LAYOUT_DEF=layout, LAYOUT_LEFS=lefs,  # noqa: F821
                       LAYOUT_PNG=large, LAYOUT_WIDTH=str(3 * WIDTH))
    window = None
    if "area" in globals():
        corners = area.split()  # noqa: F821
        try:
            window = list(map(float, corners))
            valid = len(window) == 4 and window[0] < window[2] and window[1] < window[3]
        except ValueError:
            valid = False
        if not valid:
            fail(f"area needs X0 Y0 X1 Y1 in um, with X0 < X1 and Y0 < Y1, not '{area}'")  # noqa: F821
        environment["LAYOUT_AREA"] = " ".join(corners)
    if "clock_only" in globals():
        environment["LAYOUT_CLOCK_ONLY"] = "1"
    if "highlight" in globals():
        if not os.path.isfile(highlight):  # noqa: F821
            fail(f"no highlight file {highlight}")  # noqa: F821
        environment["LAYOUT_HIGHLIGHT"] = os.path.abspath(highlight)  # noqa: F821

    # The clock classes are drawn on the die, or on the area, at a scale that the window fixes.
    if "classes" in globals():
        if not os.path.isfile(classes):  # noqa: F821
            fail(f"no clock class file {classes}")  # noqa: F821
        class_nets, class_cells = read_classes(classes)  # noqa: F821
        wanted = set().union(*class_nets.values())
        die, routes = read_routes(layout, wanted)  # noqa: F821
        missing = sorted(wanted - set(routes))
        if missing:
            fail(f"{len(missing)} clock nets are not in the layout: {' '.join(missing[:10])}")
        window = window or die
        environment.update(LAYOUT_AREA=" ".join(f"{value:.3f}" for value in window), LAYOUT_CLOCK_ONLY="1",
                           LAYOUT_HIDE_CLOCK="1")

    # The spare plan likewise, without the clock.
    if "spares" in globals():
        if "classes" in globals():
            fail("spares and classes are two pictures, give one of them")
        if not os.path.isfile(spares):  # noqa: F821
            fail(f"no spare plan {spares}")  # noqa: F821
        spare_areas, spare_groups, spare_cells = read_spares(spares)  # noqa: F821
        window = window or read_die(layout)  # noqa: F821
        environment.update(LAYOUT_AREA=" ".join(f"{value:.3f}" for value in window), LAYOUT_CLOCK_ONLY="1",
                           LAYOUT_HIDE_CLOCK="1")

    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_settings", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(large):
        fail("\n".join(["openroad drew nothing", result.stdout[-2000:], result.stderr[-2000:]]))
    image = pya.QImage(large).scaledToWidth(WIDTH, pya.Qt.SmoothTransformation)
    if "classes" in globals():
        image = draw_clock(image, window, class_nets, class_cells, routes)
    if "spares" in globals():
        image = draw_spares(image, window, spare_areas, spare_groups, spare_cells)
    image = image.convertToFormat(pya.QImage.Format_Indexed8)
    if not image.save(png):  # noqa: F821
        fail(f"could not write {png}")  # noqa: F821
