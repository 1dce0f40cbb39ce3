#!/usr/bin/env python3
"""Congestion map of a global route as a PNG: congestion_map.py REPORT FLOORPLAN_RECORD OUT.png

Grey boxes are the RAMs of the floorplan record; each gcell edge over capacity is painted red
(horizontal overflow) or blue (vertical), the darker the more tracks it lacks.
"""
import re
import struct
import sys
import zlib

import numpy

SCALE = 2.0  # um per pixel


def read_record(path):
    die, macros = None, []
    for line in open(path):
        fields = line.split()
        if fields[0] == "die_width_um":
            width = float(fields[1])
        elif fields[0] == "die_height_um":
            height = float(fields[1])
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[4:8]])
    return width, height, macros


def read_report(path):
    text = open(path).read()
    found = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                       text, re.S)
    if "violation type" in text and not found:
        sys.exit(f"congestion_map: no entry of {path} could be read")
    return [(kind, int(over), *map(float, box)) for kind, over, *box in found]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    report, record, out = sys.argv[1:4]
    width, height, macros = read_record(record)
    entries = read_report(report)
    image = numpy.full((int(height / SCALE) + 1, int(width / SCALE) + 1, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1):
        return slice(int(y0 / SCALE), int(y1 / SCALE) + 1), slice(int(x0 / SCALE), int(x1 / SCALE) + 1)

    for x0, y0, x1, y1 in macros:
        image[box(x0, y0, x1, y1)] = (190, 190, 190)
    worst = max([over for _, over, *_ in entries], default=1)
    for kind, over, x0, y0, x1, y1 in entries:
        shade = int(200 * (1 - over / worst))
        image[box(x0, y0, x1, y1)] = (255, shade, shade) if kind.startswith("Horizontal") else (shade, shade, 255)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(out, image)
    total = sum(over for _, over, *_ in entries)
    print(f"{len(entries)} gcell edges over capacity by {total} tracks, drawn to {out}")


if __name__ == "__main__":
    main()
