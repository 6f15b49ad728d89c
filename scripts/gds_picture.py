"""Routed layout picture from the final GDS"""

import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        print("usage: gds_picture.py LAYOUT.gds LAYERS.lyp OUT.png")
        sys.exit(2)
    gds_file, layer_file, out_file = sys.argv[1:]
    for path in (gds_file, layer_file):
        if not os.path.isfile(path):
            print(f"gds_picture: FAIL: no file {path}")
            sys.exit(1)

    # Load the layout with the kit's layer colours
    print(f"gds_picture: reading {gds_file}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_file)
    view.max_hier()
    view.zoom_fit()

    # Show the routing layers M2 to M7 and their vias, which the grid on M8 and M9 would cover
    shown = {f"M{index}" for index in range(2, 8)} | {f"V{index}" for index in range(2, 8)}
    layer = view.begin_layers()
    while not layer.at_end():
        words = (layer.current().name or "").split()
        properties = layer.current().dup()
        properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
        view.set_layer_properties(layer, properties)
        layer.next()

    view.save_image(out_file, 900, 1350)
    if not os.path.isfile(out_file) or os.path.getsize(out_file) == 0:
        print(f"gds_picture: FAIL: no picture written to {out_file}")
        sys.exit(1)
    print(f"gds_picture: wrote {out_file}")


if __name__ == "__main__":
    main()
