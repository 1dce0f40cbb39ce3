#!/usr/bin/env python3
"""Draws a placed or routed DEF with the standard cells coloured by unit and the RAMs named."""
import argparse
import collections
import sys

import klayout.db as db
import klayout.lay as lay

import layout_units

# Colour of each group; the accumulators share one family, the filter another, the register
# port and its banks a third
COLOURS = {
    "dump input": 0x1F77B4,
    "accumulator 0": 0x41B6C4,
    "accumulator 1": 0x7FCDBB,
    "accumulator 2": 0x1D91C0,
    "accumulator 3": 0xA1DAB4,
    "discriminator": 0xFF7F0E,
    "residual buffer": 0xBCBD22,
    "sequencer": 0x8C564B,
    "filter control": 0xD62728,
    "vector registers": 0xF7A1D5,
    "lane 0": 0x9467BD,
    "lane 1": 0xC5B0D5,
    "predictor": 0x2CA02C,
    "NCO stage": 0xFFC400,
    "state output": 0xFF9896,
    "register port": 0x8C2D74,
    "predictor bank": 0xE7298A,
    "filter bank": 0xC51B7D,
    "channel bank": 0xDE77AE,
    "residual bank": 0x762A83,
    "MBIST": 0x393B79,
    "clock control": 0x843C39,
    "resets": 0xE7BA52,
    "clock tree": 0x404040,
    "port buffers": 0x000000,
    "repair": 0xB8B8B8,
    "unassigned": 0xFF00FF,
}
ROW_COLOUR = 0xF3F0E6
RAM_COLOUR = 0xFFFFFF
RAM_FRAME = 0x202020
PIN_EDGE = 0x606060


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.txt with the RAM roles")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--title", default="", help="line above the legend")
    parser.add_argument("--closing", type=float, default=3.0, help="gaps closed within a unit, um")
    args = parser.parse_args()

    masters = {}
    for lef in args.lef:
        layout_units.read_lef(lef, masters)
    design = layout_units.read_def(args.def_file, masters)
    roles = layout_units.read_roles(args.floorplan)
    unassigned = layout_units.assign_units(design, roles)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    def text(string, x, y, size, centred=False):
        label = db.DText(string, db.DTrans(db.DVector(x, y)), size, 2)
        label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layer("label")).insert(label)

    # Rows first, so that free row space shows under the cells
    rows = db.Region()
    for x1, y1, x2, y2 in design.rows:
        rows.insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))
    top.shapes(layer("rows")).insert(rows.merged())
    die_x1, die_y1, die_x2, die_y2 = design.die
    edge = 2.0
    for frame in (box(die_x1, die_y1, die_x2, die_y1 + edge), box(die_x1, die_y2 - edge, die_x2, die_y2),
                  box(die_x1, die_y1, die_x1 + edge, die_y2), box(die_x2 - edge, die_y1, die_x2, die_y2)):
        top.shapes(layer("die")).insert(frame)

    counts = collections.Counter()
    areas = collections.Counter()
    regions = collections.defaultdict(db.Region)
    rams = []
    for instance in design.instances.values():
        if instance.master.block:
            rams.append(instance)
            continue
        if instance.group == "fill":
            continue
        group = instance.group if instance.group in COLOURS else "unassigned"
        counts[group] += 1
        areas[group] += instance.width * instance.height
        regions[group].insert(db.Box(round(instance.x * 1000), round(instance.y * 1000),
                                     round((instance.x + instance.width) * 1000),
                                     round((instance.y + instance.height) * 1000)))

    # Gaps narrower than a few pixels are closed, so that each unit reads as an area and not
    # as a scatter of cells on the free row space between them
    closing = round(1000 * args.closing)
    for group, region in regions.items():
        top.shapes(layer(group)).insert(region.sized(closing).sized(-closing))

    # RAMs with their role in the middle and a bar on the edge that holds the signal pins
    for ram in rams:
        x1, y1, x2, y2 = ram.x, ram.y, ram.x + ram.width, ram.y + ram.height
        top.shapes(layer("ram")).insert(box(x1, y1, x2, y2))
        bar = 10.0
        if ram.orient in ("FS", "S"):
            top.shapes(layer("pin edge")).insert(box(x1, y2 - bar, x2, y2))
        else:
            top.shapes(layer("pin edge")).insert(box(x1, y1, x2, y1 + bar))
        role = ram.group.removeprefix("RAM ")
        text(role, (x1 + x2) / 2, (y1 + y2) / 2, 46, centred=True)

    # Ports as ticks outside the die edge
    tick = 24.0
    for x, y in design.ports.values():
        if x <= die_x1 + 1:
            shape = box(x - tick, y - 3, x, y + 3)
        elif x >= die_x2 - 1:
            shape = box(x, y - 3, x + tick, y + 3)
        elif y <= die_y1 + 1:
            shape = box(x - 3, y - tick, x + 3, y)
        else:
            shape = box(x - 3, y, x + 3, y + tick)
        top.shapes(layer("ports")).insert(shape)

    # Legend under the die, in four columns, largest groups first
    entries = [group for group, _ in areas.most_common()]
    columns = 3
    line_height = 60.0
    swatch = 36.0
    column_width = (die_x2 - die_x1) / columns
    legend_top = die_y1 - 70.0
    if args.title:
        text(args.title, die_x1, legend_top, 40)
        legend_top -= line_height
    per_column = -(-len(entries) // columns)
    for index, group in enumerate(entries):
        column, line = divmod(index, per_column)
        x = die_x1 + column * column_width
        y = legend_top - line * line_height
        top.shapes(layer(group)).insert(box(x, y - swatch / 2, x + swatch, y + swatch / 2))
        text(f"{group} ({areas[group] / 1e3:.0f}k um2)", x + swatch * 1.5, y, 32)
    legend_bottom = legend_top - per_column * line_height

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    view.show_layout(layout, False)
    view.max_hier()

    def show(name, fill, frame=None, width=0):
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
    for group in entries:
        show(group, COLOURS[group])
    show("ram", RAM_COLOUR, RAM_FRAME, 2)
    show("pin edge", PIN_EDGE)
    show("ports", 0x000000)
    show("die", 0x000000)
    show("label", 0x000000, 0x000000, 1)

    margin = 40.0
    height_um = die_y2 - legend_bottom + 2 * margin
    width_um = die_x2 - die_x1 + 2 * margin
    height = round(args.width * height_um / width_um)
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0,
                                 db.DBox(die_x1 - margin, legend_bottom - margin, die_x2 + margin, die_y2 + margin), False)

    for group in entries:
        print(f"{group:20s} {counts[group]:6d} cells {areas[group]:10.0f} um2")
    print(f"{unassigned} cells took no unit from their neighbours")
    print(f"wrote {args.png} ({args.width} x {height})")
    if "unassigned" in counts and counts["unassigned"] > 0.01 * sum(counts.values()):
        sys.exit("unit_picture: more than 1% of the cells have no unit")


if __name__ == "__main__":
    main()
