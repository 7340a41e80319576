#!/usr/bin/env python3
"""Picture of a level's merged GDS: cells, SRAMs, partitions and the grid."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit (layer, datatype)
METAL1 = (8, 0)
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)

# drawn layers: source, fill colour, frame colour, dither pattern, label
STYLE = [
    ("cells", 0x7a7a7a, 0x7a7a7a, 0, "standard cells (Metal1)"),
    ("top_metal1", 0xd4a017, 0xd4a017, 0, "TopMetal1 straps"),
    ("top_metal2", 0x3a7bd5, 0x3a7bd5, 0, "TopMetal2 straps"),
    ("sram", 0x2e8b57, 0x9ee6b8, 0, "SRAMs"),
    ("partition", 0xffffff, 0xff5050, 1, "partitions"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--partition", default="atvd_channel", help="master of the partitions, if any")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"layout_picture: no cell {options.top} in {options.gds}")
    # The kit's layers are drawn from the hierarchy as it is; SRAM and
    # partition outlines go on layers of their own in the top cell.
    marks = {"sram": layout.layer(1000, 0), "partition": layout.layer(1001, 0)}
    srams = partitions = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("RM_IHPSG13"):
            top.shapes(marks["sram"]).insert(instance.bbox())
            srams += 1
        elif cell.name == options.partition:
            top.shapes(marks["partition"]).insert(instance.bbox())
            partitions += 1
            for inner in cell.each_inst():
                if layout.cell(inner.cell_index).name.startswith("RM_IHPSG13"):
                    top.shapes(marks["sram"]).insert(inner.bbox().transformed(instance.cplx_trans))
                    srams += 1
    sources = {"cells": "%d/%d" % METAL1, "top_metal1": "%d/%d" % TOP_METAL1, "top_metal2": "%d/%d" % TOP_METAL2,
               "sram": "1000/0", "partition": "1001/0"}

    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    for name, fill, frame, dither, _label in STYLE:
        node = lay.LayerPropertiesNode()
        node.source = sources[name]
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 2 if name == "partition" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.bbox()
    view.zoom_box(box.enlarged(box.width() // 100, box.height() // 100).to_dtype(layout.dbu))
    height = int(options.width * box.height() / box.width())
    view.save_image(options.out, options.width, height)
    print(f"layout_picture: {options.out}, {srams} SRAMs, {partitions} partitions, {options.width} x {height}")
    if srams == 0:
        sys.exit("layout_picture: no SRAM found in the layout")


if __name__ == "__main__":
    main()
