# Run as: klayout -zz -rd layout=DEF -rd lefs="TECH.lef CELLS.lef ..." -rd png=FILE -r scripts/layout_picture.py
# openroad draws the DEF three times larger than wanted, because it leaves out cells under a pixel, and KLayout
# scales the picture down. Of a routed DEF it shows the wires on met3 and met4, which carry the long routes.
import os
import subprocess
import sys
import tempfile

import pya

WIDTH = 800

DRAW = """
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set options {}
foreach control {Nets/Power Nets/Ground Layers/li1 Layers/met1 Layers/met2 Layers/met5 Instances/Physical/*
        Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
"""

with tempfile.TemporaryDirectory() as folder:
    script = os.path.join(folder, "draw.tcl")
    large = os.path.join(folder, "large.png")
    with open(script, "w") as handle:
        handle.write(DRAW)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", LAYOUT_DEF=layout, LAYOUT_LEFS=lefs,  # noqa: F821
                       LAYOUT_PNG=large, LAYOUT_WIDTH=str(3 * WIDTH))
    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", script],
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
