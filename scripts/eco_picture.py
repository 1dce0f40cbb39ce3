#!/usr/bin/env python3
"""Draws where a functional ECO put its cells: the ECO's DEF against its start DEF, with the cells
that the ECO added by kind and the places of those it removed."""
import argparse
import collections
import sys

import klayout.db as db
import klayout.lay as lay

import layout_units

KINDS = {
    "new flops": 0xD62728,
    "new clock gates and leaf buffers": 0x000000,
    "cells of the patch": 0x1F77B4,
    "repair and hold cells": 0xFF7F0E,
    "antenna diodes": 0x2CA02C,
    "removed cells": 0xB8B8B8,
}
ROW_COLOUR = 0xF5F5F5
CELL_COLOUR = 0xE2E2E2


def kind_of(instance):
    name = instance.name
    master = instance.master.name
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if name.startswith("eco_pf_gate_") or name.startswith("eco_pf_leaf_"):
        return "new clock gates and leaf buffers"
    if master.startswith("sg13g2_sdf"):
        return "new flops"
    if name.startswith("eco_pf_"):
        return "cells of the patch"
    return "repair and hold cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    masters = {}
    for lef in args.lef:
        layout_units.read_lef(lef, masters)
    start = layout_units.read_def(args.start_def, masters)
    eco = layout_units.read_def(args.eco_def, masters)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    def cell_box(instance, grow=0.0):
        return db.Box(round((instance.x - grow) * 1000), round((instance.y - grow) * 1000),
                      round((instance.x + instance.width + grow) * 1000),
                      round((instance.y + instance.height + grow) * 1000))

    def text(string, x, y, size):
        label = db.DText(string, db.DTrans(db.DVector(x, y)), size, 2)
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layer("label")).insert(label)

    rows = db.Region()
    for x1, y1, x2, y2 in eco.rows:
        rows.insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))
    top.shapes(layer("rows")).insert(rows.merged())

    kept = db.Region()
    marks = collections.defaultdict(db.Region)
    counts = collections.Counter()
    rams = []
    for instance in eco.instances.values():
        if instance.master.block:
            rams.append(instance)
            continue
        if instance.master.name.startswith("sg13g2_fill"):
            continue
        if instance.name in start.instances:
            kept.insert(cell_box(instance))
            continue
        kind = kind_of(instance)
        counts[kind] += 1
        # New cells are drawn 3 um larger, so that a single cell shows at this scale
        marks[kind].insert(cell_box(instance, 3.0))
    for instance in start.instances.values():
        if instance.master.block or instance.master.name.startswith("sg13g2_fill") or instance.name in eco.instances:
            continue
        counts["removed cells"] += 1
        marks["removed cells"].insert(cell_box(instance, 3.0))
    top.shapes(layer("kept")).insert(kept)
    for kind, region in marks.items():
        top.shapes(layer(kind)).insert(region.merged())
    for ram in rams:
        top.shapes(layer("ram")).insert(db.DBox(ram.x, ram.y, ram.x + ram.width, ram.y + ram.height))
    die_x1, die_y1, die_x2, die_y2 = eco.die
    edge = 2.0
    for frame in (db.DBox(die_x1, die_y1, die_x2, die_y1 + edge), db.DBox(die_x1, die_y2 - edge, die_x2, die_y2),
                  db.DBox(die_x1, die_y1, die_x1 + edge, die_y2), db.DBox(die_x2 - edge, die_y1, die_x2, die_y2)):
        top.shapes(layer("die")).insert(frame)

    legend_top = die_y1 - 70.0
    if args.title:
        text(args.title, die_x1, legend_top, 40)
        legend_top -= 60.0
    order = ["removed cells"] + [kind for kind in KINDS if kind != "removed cells"]
    column_width = (die_x2 - die_x1) / 2
    for index, kind in enumerate(order):
        column, line = index % 2, index // 2
        x = die_x1 + column * column_width
        y = legend_top - line * 60.0
        top.shapes(layer(kind)).insert(db.DBox(x, y - 18, x + 36, y + 18))
        text(f"{kind} ({counts[kind]})", x + 54, y, 32)
    legend_bottom = legend_top - 3 * 60.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.show_layout(layout, False)
    view.max_hier()

    def show(name, fill, frame=None, width=0):
        if name not in layers:
            return
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.text_color = fill if frame is None else frame
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show("rows", ROW_COLOUR)
    show("kept", CELL_COLOUR)
    show("ram", 0xFFFFFF, 0x202020, 2)
    for kind in order:
        show(kind, KINDS[kind])
    show("die", 0x000000)
    show("label", 0x000000, 0x000000, 1)

    margin = 40.0
    height_um = die_y2 - legend_bottom + 2 * margin
    width_um = die_x2 - die_x1 + 2 * margin
    height = round(args.width * height_um / width_um)
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0,
                                 db.DBox(die_x1 - margin, legend_bottom - margin, die_x2 + margin, die_y2 + margin), False)
    for kind in order:
        print(f"{kind:34s} {counts[kind]:6d}")
    print(f"wrote {args.png} ({args.width} x {height})")
    if not counts:
        sys.exit("eco_picture: the two layouts hold the same cells")


if __name__ == "__main__":
    main()
