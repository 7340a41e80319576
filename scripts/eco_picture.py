#!/usr/bin/env python3
"""Picture of a metal-only ECO: the wires that differ between two GDS of a level."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# routing layers of the kit (layer, datatype), with their colours
CHANGED = [
    ("Metal2", (10, 0), 0x3a7bd5),
    ("Metal3", (30, 0), 0x2e8b57),
    ("Metal4", (50, 0), 0xd4a017),
    ("Metal5", (67, 0), 0xd9534f),
]
METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=20.0, help="um round the changed wires")
    parser.add_argument("--width", type=int, default=800)
    options = parser.parse_args()

    before = db.Layout()
    before.read(options.before)
    after = db.Layout()
    after.read(options.after)
    for layout, path in ((before, options.before), (after, options.after)):
        if layout.cell(options.top) is None:
            sys.exit(f"eco_picture: no cell {options.top} in {path}")

    # the exclusive or of each routing layer, flattened
    picture = db.Layout()
    picture.dbu = after.dbu
    cell = picture.create_cell(options.top)
    box = db.Box()
    counts = []
    for name, (layer, datatype), _ in CHANGED:
        shapes = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(layout.cell(options.top).begin_shapes_rec(index))
            shapes.append(region.merged())
        changed = shapes[0] ^ shapes[1]
        target = picture.layer(layer, datatype)
        cell.shapes(target).insert(changed)
        counts.append(f"{name} {changed.area() * after.dbu ** 2:.1f} um2")
        if not changed.is_empty():
            box += changed.bbox()
    if box.empty():
        sys.exit("eco_picture: the two layouts have the same wires")

    # the cells under the window, on Metal1 as they are after the ECO
    margin = int(options.margin / after.dbu)
    window = box.enlarged(margin, margin)
    index = after.find_layer(*METAL1)
    cells = db.Region(after.cell(options.top).begin_shapes_rec_touching(index, window)) & db.Region(window)
    cell.shapes(picture.layer(*METAL1)).insert(cells)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.active_cellview().cell = cell
    view.clear_layers()
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/%d" % METAL1
    properties.fill_color = properties.frame_color = 0xc8c8c8
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    for name, (layer, datatype), colour in CHANGED:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d" % (layer, datatype)
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(window.left * after.dbu, window.bottom * after.dbu,
                          window.right * after.dbu, window.top * after.dbu))
    height = int(options.width * window.height() / max(1, window.width()))
    view.save_image(options.out, options.width, max(200, height))
    print(f"eco_picture: {options.out}, window {window.width() * after.dbu:.0f} x "
          f"{window.height() * after.dbu:.0f} um; " + ", ".join(counts))


if __name__ == "__main__":
    main()
