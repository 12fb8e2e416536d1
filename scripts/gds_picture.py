"""Renders a GDS as a PNG with KLayout, every level of hierarchy shown.

Run: $PYTHON_EXE scripts/gds_picture.py LAYOUT PICTURE [WIDTH [LAYERS]]
LAYERS is a comma-separated list of GDS layer numbers (ASAP7: 20 M2, 30 M3, 40 M4, 50 M5, 60 M6, 70 M7, 80 M8,
90 M9); only their drawing shapes (datatype 0) are shown. Without it every layer is shown, and the well, select and
Vt layers that cover the whole core hide the wiring.
"""

import os
import sys

import klayout.lay as lay


def main():
    layout_file, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
    shown = {int(layer) for layer in sys.argv[4].split(",")} if len(sys.argv) > 4 else None

    view = lay.LayoutView()
    view.load_layout(layout_file, True)
    layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    view.load_layer_props(layers)
    if shown is not None:
        found = set()
        node = view.begin_layers()
        while not node.at_end():
            props = node.current()
            visible = props.source_layer in shown and props.source_datatype == 0
            if visible:
                found.add(props.source_layer)
            props.visible = visible
            view.set_layer_properties(node, props)
            node.next()
        if found != shown:
            sys.exit(f"gds_picture: layers {sorted(shown - found)} are not in the layer properties")
    view.max_hier()
    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"{picture}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
