"""Renders a GDS as a PNG with KLayout, every level of hierarchy shown.

Run: $PYTHON_EXE scripts/gds_picture.py LAYOUT PICTURE [WIDTH]
"""

import os
import sys

import klayout.lay as lay


def main():
    layout_file, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

    view = lay.LayoutView()
    view.load_layout(layout_file, True)
    layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"{picture}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
