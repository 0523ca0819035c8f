"""Renders the routed GDS as a png: the signal routing layers and the cell
outlines, without text, so that the picture shows where the wires run.

usage: $PYTHON_EXE scripts/gds_picture.py GDS PNG [WIDTH]
The picture in runs/ is written by this script (make route_picture).
"""
import sys

import klayout.lay as lay

# ASAP7's GDS layers M2 to M7, the signal routing layers of this block, are
# drawn; the rest (cells, M1, the grid's M8 and M9 straps, text) is hidden
SHOWN = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 700
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    shown = 0
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        if props.source_layer in SHOWN and props.source_datatype == 0:
            props.visible = True
            shown += 1
        else:
            props.visible = False
        view.set_layer_properties(it, props)
        it.next()
    if shown == 0:
        sys.exit("gds_picture: none of the routing layers is in " + gds)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"gds_picture: {shown} layers drawn, {width} x {height} px, {png}")


if __name__ == "__main__":
    main()
