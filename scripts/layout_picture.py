# Run as: klayout -zz -rd layout=DEF -rd lefs="TECH.lef CELLS.lef ..." -rd png=FILE -r scripts/layout_picture.py
# Optional: -rd area="X0 Y0 X1 Y1" draws only that window (um), -rd highlight=FILE highlights the instances
# named in FILE, one DEF name a line, and -rd clock_only=1 leaves out the signal nets' wires and
# the standard cells but those highlighted.
# openroad draws the DEF three times larger than wanted, because it leaves out cells under a pixel, and KLayout
# scales the picture down. Of a routed DEF it shows the wires on met3 and met4, which carry the long routes.
import os
import subprocess
import sys
import tempfile

import pya

WIDTH = 800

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

with tempfile.TemporaryDirectory() as folder:
    script = os.path.join(folder, "draw.tcl")
    large = os.path.join(folder, "large.png")
    with open(script, "w") as handle:
        handle.write(DRAW)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", LAYOUT_DEF=layout, LAYOUT_LEFS=lefs,  # noqa: F821
                       LAYOUT_PNG=large, LAYOUT_WIDTH=str(3 * WIDTH))
    if "area" in globals():
        corners = area.split()  # noqa: F821
        try:
            x0, y0, x1, y1 = map(float, corners)
            valid = x0 < x1 and y0 < y1
        except ValueError:
            valid = False
        if not valid:
            print(f"layout_picture: area needs X0 Y0 X1 Y1 in um, with X0 < X1 and Y0 < Y1, not '{area}'",  # noqa: F821
                  file=sys.stderr)
            sys.exit(1)
        environment["LAYOUT_AREA"] = " ".join(corners)
    if "clock_only" in globals():
        environment["LAYOUT_CLOCK_ONLY"] = "1"
    if "highlight" in globals():
        if not os.path.isfile(highlight):  # noqa: F821
            print(f"layout_picture: no highlight file {highlight}", file=sys.stderr)  # noqa: F821
            sys.exit(1)
        environment["LAYOUT_HIGHLIGHT"] = os.path.abspath(highlight)  # noqa: F821
    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_settings", "-exit", script],
                            env=environment, capture_output=True, text=True)
    # KLayout ends with status 0 on a SystemExit that carries a message, so a failure prints and exits by number.
    if result.returncode != 0 or not os.path.exists(large):
        print("layout_picture: openroad drew nothing", result.stdout[-2000:], result.stderr[-2000:], sep="\n",
              file=sys.stderr)
        sys.exit(1)
    image = pya.QImage(large).scaledToWidth(WIDTH, pya.Qt.SmoothTransformation)
    image = image.convertToFormat(pya.QImage.Format_Indexed8)
    if not image.save(png):  # noqa: F821
        print(f"layout_picture: could not write {png}", file=sys.stderr)  # noqa: F821
        sys.exit(1)
