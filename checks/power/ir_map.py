#!/usr/bin/env python3
"""Draws the static drop of each supply rail over the die from the power-grid solver's files."""
import argparse
import csv
import math
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# 5 x 7 glyphs, one row of five bits a number, top row first
GLYPHS = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C", "%": "18 19 02 04 08 13 03",
    "-": "00 00 00 1F 00 00 00", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    ",": "00 00 00 00 0C 04 08", ":": "00 0C 0C 00 0C 0C 00", "/": "00 01 02 04 08 10 00",
    "_": "00 00 00 00 00 00 1F", "[": "0E 08 08 08 08 08 0E", "]": "0E 02 02 02 02 02 0E",
    "=": "00 00 1F 00 1F 00 00",
}

# Colour scale from no drop (dark blue) to the top of the scale (yellow)
SCALE = [(0.0, (48, 18, 59)), (0.25, (70, 117, 237)), (0.5, (27, 207, 212)),
         (0.75, (164, 252, 60)), (1.0, (251, 185, 56))]


def fail(message):
    sys.exit(f"ir_map: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def read_rows(path, columns):
    """Rows of a solver file. A short, long or unreadable row means a file that was cut off."""
    try:
        with open(path, newline="") as stream:
            text = stream.read()
    except OSError as error:
        fail(str(error))
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no end, so the file was cut off")
    rows = list(csv.reader(text.splitlines()))
    if not rows or [name.strip() for name in rows[0]] != columns:
        fail(f"{path}: the header is not {','.join(columns)}")
    if len(rows) < 2:
        fail(f"{path}: no rows")
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            fail(f"{path} line {line}: {len(row)} fields where {len(columns)} were written")
    return rows[1:]


def die_area(def_path):
    try:
        with open(def_path) as stream:
            head = stream.read(200000)
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not (units and area):
        fail(f"{def_path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    return [int(value) / scale for value in area.groups()]


def feed_points(config):
    try:
        with open(config, "rb") as stream:
            power = tomllib.load(stream).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{config}: {error}")
    return {net: [(float(x), float(y)) for _, x, y in points] for net, points in power.get("sources", {}).items()}


# Drawing
def text_width(text, size):
    return len(text) * 6 * size


def draw_text(image, x, y, text, size=2, colour=(0, 0, 0)):
    for index, character in enumerate(text.upper()):
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph.split()):
            value = int(bits, 16)
            for column in range(5):
                if value & (0x10 >> column):
                    left = x + (index * 6 + column) * size
                    top = y + row * size
                    image[top:top + size, left:left + size] = colour


def colour_of(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    result = numpy.zeros(fraction.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        inside = (fraction >= low) & (fraction <= high)
        weight = ((fraction - low) / (high - low))[..., None]
        blend = numpy.array(low_colour) * (1 - weight) + numpy.array(high_colour) * weight
        result = numpy.where(inside[..., None], blend, result)
    return result.astype(numpy.uint8)


def mark(image, x, y, colour, radius=7):
    height, width, _ = image.shape
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            on_ring = radius - 2 <= math.hypot(dx, dy) <= radius
            on_cross = (dx == 0 or dy == 0) and abs(dx) + abs(dy) <= radius - 3
            if (on_ring or on_cross) and 0 <= y + dy < height and 0 <= x + dx < width:
                image[y + dy, x + dx] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Software\x00checks/power/ir_map.py"))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def nice_ceiling(value):
    """The next of 1, 2 and 5 times a power of ten at or above VALUE."""
    power = 10 ** math.floor(math.log10(value))
    return next(step * power for step in (1, 2, 5, 10) if step * power >= value)


def draw(path, net, drops, points, die, feeds, worst, scale_mv, supply, limit_mv, map_width):
    x0, y0, x1, y1 = die
    map_height = round(map_width * (y1 - y0) / (x1 - x0))
    margin, header, bar = 20, 90, 110
    image = numpy.full((header + map_height + 2 * margin, map_width + 2 * margin + bar, 3), 255, numpy.uint8)

    # Worst drop of the pins under each pixel, spread by one pixel so that rows of cells fill in
    columns = numpy.clip(((points[:, 0] - x0) / (x1 - x0) * map_width).astype(int), 0, map_width - 1)
    rows = numpy.clip(((y1 - points[:, 1]) / (y1 - y0) * map_height).astype(int), 0, map_height - 1)
    grid = numpy.full((map_height, map_width), -1.0)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            numpy.maximum.at(grid, (numpy.clip(rows + dy, 0, map_height - 1), numpy.clip(columns + dx, 0, map_width - 1)), drops)
    tile = colour_of(grid / scale_mv)
    tile[grid < 0] = (225, 225, 225)
    image[header + margin:header + margin + map_height, margin:margin + map_width] = tile

    # Die outline
    image[header + margin - 1, margin - 1:margin + map_width + 1] = 0
    image[header + margin + map_height, margin - 1:margin + map_width + 1] = 0
    image[header + margin - 1:header + margin + map_height + 1, margin - 1] = 0
    image[header + margin - 1:header + margin + map_height + 1, margin + map_width] = 0

    def pixel(x, y):
        return (margin + round((x - x0) / (x1 - x0) * map_width), header + margin + round((y1 - y) / (y1 - y0) * map_height))

    for x, y in feeds:
        mark(image, *pixel(x, y), (255, 255, 255), radius=9)
        mark(image, *pixel(x, y), (0, 0, 0), radius=7)
    worst_mv, worst_row = worst
    mark(image, *pixel(float(worst_row["X location"]), float(worst_row["Y location"])), (230, 0, 0), radius=8)

    # Colour bar
    left, top, length = margin + map_width + 30, header + margin, map_height
    fractions = numpy.linspace(1.0, 0.0, length)[:, None].repeat(24, axis=1)
    image[top:top + length, left:left + 24] = colour_of(fractions)
    draw_text(image, left - 4, top - 18, "MV", 2)
    for value in (scale_mv, scale_mv / 2, 0.0):
        offset = top + round((1 - value / scale_mv) * (length - 1))
        draw_text(image, left + 28, min(max(offset - 7, top), top + length - 14), f"{value:.1f}", 2)

    # Title
    share = 100 * worst_mv / 1000 / supply
    draw_text(image, margin, 12, f"{net} STATIC DROP, WORST {worst_mv:.2f} MV ({share:.2f}% OF {supply:.2f} V)", 2)
    place = worst_row["Instance"].replace("\\", "")
    where = f"({float(worst_row['X location']):.1f}, {float(worst_row['Y location']):.1f}) UM"
    draw_text(image, margin, 36, f"AT {place} {where}", 2, (60, 60, 60))
    draw_text(image, margin, 58, f"LIMIT {limit_mv:.1f} MV. RED: WORST PIN, RINGS: FEED POINTS", 2, (60, 60, 60))
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--out", required=True, help="folder for NET.png")
    parser.add_argument("--sources", required=True, help="configuration with [power] sources")
    parser.add_argument("--def", dest="layout", help="layout whose die outline frames the map")
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--limit-mv", type=float, default=19.2, help="static drop limit of either rail")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    folder = pathlib.Path(args.ir_dir)
    if not folder.is_dir():
        fail(f"no folder {folder}")
    feeds = feed_points(args.sources)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    results = []
    summary = [f"IR maps of {folder}"]
    for net in args.nets.split(","):
        voltages = read_rows(folder / f"{net}.voltage.csv", VOLTAGE_COLUMNS)
        currents = read_rows(folder / f"{net}.current.csv", CURRENT_COLUMNS)
        if net not in feeds:
            fail(f"{args.sources} gives no feed points for {net}")

        values = numpy.array([number(row[5], f"{net}.voltage.csv") for row in voltages])
        points = numpy.array([(number(row[3], f"{net}.voltage.csv"), number(row[4], f"{net}.voltage.csv"))
                              for row in voltages])
        ground = values.mean() < args.supply / 2
        drops = 1e3 * (values if ground else args.supply - values)
        if drops.min() < -1e-3:
            fail(f"{net}: a pin sits {-drops.min():.3f} mV beyond its supply")
        if drops.max() <= 0:
            fail(f"{net}: no pin sees any drop, so the solver drew no current")
        segment = max(currents, key=lambda row: abs(number(row[6], f"{net}.current.csv")))

        index = int(drops.argmax())
        row = dict(zip(VOLTAGE_COLUMNS, voltages[index]))
        worst = (float(drops[index]), row)
        die = die_area(args.layout) if args.layout else [*points.min(axis=0), *points.max(axis=0)]
        scale = nice_ceiling(max(worst[0], 0.1))
        draw(out / f"{net}.png", net, drops, points, die, feeds[net], worst, scale, args.supply, args.limit_mv, args.width)
        share = 100 * worst[0] / 1000 / args.supply
        results.append((net, worst[0], share))
        summary.append(f"IR {net} worst {worst[0]:.3f} mV ({share:.3f}% of {args.supply:.2f} V) at {row['Instance']} "
                       f"{row['Terminal']} ({float(row['X location']):.1f}, {float(row['Y location']):.1f}) um, "
                       f"mean {drops.mean():.3f} mV, {len(voltages)} pins, {len(currents)} segments, largest segment "
                       f"current {1e3 * abs(float(segment[6])):.3f} mA on {segment[0]}, map {out / f'{net}.png'}")
        print(summary[-1])

    over = [net for net, drop, _ in results if drop > args.limit_mv]
    summary.append(f"IR limit {args.limit_mv} mV: " + (f"FAIL on {', '.join(over)}" if over else "PASS"))
    (out / "ir_summary.txt").write_text("\n".join(summary) + "\n")
    print(summary[-1])
    if over:
        fail(f"drop over {args.limit_mv} mV on {', '.join(over)}")


if __name__ == "__main__":
    main()
