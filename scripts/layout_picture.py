"""Layout picture

Draws the signal metals M2 to M7 of the routed GDS, all levels of
hierarchy, in KLayout's default colours, and writes a small PNG for the
README. The cell layers and the M8 and M9 straps would cover the wiring.
Usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG [WIDTH]
"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        print("layout_picture: usage: layout_picture.py GDS PNG [WIDTH]")
        return 2
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

    # Load the layout and show every level
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()

    # Show only the signal metals (ASAP7 GDS layers 20 to 70)
    shown = {20, 30, 40, 50, 60, 70}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = properties.source_layer in shown
        view.set_layer_properties(layers, properties)
        layers.next()

    # Keep the die's 2:1 shape
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"layout_picture: {gds} drawn to {png} at {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
