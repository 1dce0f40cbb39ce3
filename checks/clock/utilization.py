#!/usr/bin/env python3
"""Outline and standard-cell utilization of a layout: utilization.py DEF FLOORPLAN_RECORD LEF..."""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Cells after repair may fill the core up to this far above the starting utilization, as in the
# placement check of the floorplan
MARGIN = 0.04


class LayoutError(Exception):
    pass


def settings():
    values = {}
    for line in (ROOT / "flow" / "settings.tcl").read_text().splitlines():
        match = re.match(r"set (\w+) ([\d.]+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    for name in ("macro_halo", "utilization_ceiling"):
        if name not in values:
            raise LayoutError(f"flow/settings.tcl sets no {name}")
    return values


def specification_core():
    """Starting utilization, core size and core area from the floorplan of the specification."""
    text = (ROOT / "doc" / "specification.rst").read_text()
    start = re.search(r"starting\s+utilization\s+of\s+(\d+)%", text)
    size = re.search(r"- core, 1\.5:1 on whole rows and sites\s*\n\s*- ([\d.]+) x ([\d.]+) um", text)
    area = re.search(r"- core area, sum over 0\.52\s*\n\s*- ([\d,]+) um2", text)
    if not start or not size or not area:
        raise LayoutError("the specification's floorplan gives no starting utilization, core size or area")
    return (float(start.group(1)) / 100, float(size.group(1)), float(size.group(2)),
            float(area.group(1).replace(",", "")))


def read_record(path):
    record = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] != "macro":
            record[fields[0]] = float(fields[1])
    for name in ("cell_area_um2", "scan_area_um2", "macro_area_um2", "core_left_um", "core_bottom_um",
                 "core_width_um", "core_height_um", "die_width_um", "die_height_um"):
        if name not in record:
            raise LayoutError(f"{path} has no {name}")
    return record


def read_masters(lefs):
    """Class, subclass, width and height of every cell and site."""
    masters = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^SITE\s+(\S+)\s.*?SIZE\s+([\d.]+) BY ([\d.]+) ;.*?^END\s+\1", text, re.S | re.M):
            masters[name] = ("SITE", None, float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"CLASS ([A-Z]+)(?: ([A-Z]+))?", body)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not kind or not size:
                raise LayoutError(f"{path}: {name} without class or size")
            masters[name] = (kind.group(1), kind.group(2), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise LayoutError("no cells in the LEF files")
    return masters


def read_def(path, masters):
    text = open(path).read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise LayoutError("no END DESIGN, the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise LayoutError("no units or die area")
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]

    # Core: the box around all rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise LayoutError("rows missing or not understood")
    sites = {r[0] for r in rows}
    if len(sites) != 1 or masters.get(next(iter(sites)), ("",))[0] != "SITE":
        raise LayoutError(f"rows on sites {sorted(sites)}, not one site of the LEF")
    site_width, site_height = masters[sites.pop()][2:]
    rows = [r[1:] for r in rows]
    left = min(int(r[0]) for r in rows) / scale
    bottom = min(int(r[1]) for r in rows) / scale
    right = max(int(r[0]) + (int(r[3]) - 1) * int(r[5]) for r in rows) / scale + site_width
    top = max(int(r[1]) for r in rows) / scale + site_height

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise LayoutError("no complete COMPONENTS section")
    entries = [e.strip() for e in section.group(2).split(";") if e.strip()]
    if len(entries) != int(section.group(1)):
        raise LayoutError(f"COMPONENTS announces {section.group(1)} and holds {len(entries)}")
    components = []
    for entry in entries:
        match = re.match(r"- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not match:
            raise LayoutError(f"component not placed or not understood: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in masters:
            raise LayoutError(f"{name}: cell {master} is in no LEF")
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    return die, (left, bottom, right, top), components


def union_area(boxes):
    """Area covered by axis-parallel boxes, by sweeping the x intervals."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for x0, x1 in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered = 0.0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("record")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    try:
        target = settings()
        planned, spec_width, spec_height, spec_area = specification_core()
        record = read_record(args.record)
        masters = read_masters(args.lefs)
        die, core, components = read_def(args.layout, masters)
    except (LayoutError, OSError, ValueError) as error:
        sys.exit(f"utilization: {error}")

    failures = []

    def check(ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    # Outline against the record of the floorplan stage and the specification
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    left, bottom, right, top = core
    core_width, core_height = right - left, top - bottom
    core_area = core_width * core_height
    check(abs(die_width - record["die_width_um"]) < 0.005 and abs(die_height - record["die_height_um"]) < 0.005,
          f"die {die_width:.2f} x {die_height:.2f} um = {die_width * die_height:,.0f} um2, "
          f"floorplan {record['die_width_um']:.2f} x {record['die_height_um']:.2f} um")
    check(abs(left - record["core_left_um"]) < 0.005 and abs(bottom - record["core_bottom_um"]) < 0.005
          and abs(core_width - record["core_width_um"]) < 0.005 and abs(core_height - record["core_height_um"]) < 0.005,
          f"core {core_width:.2f} x {core_height:.2f} um at ({left:.2f}, {bottom:.2f}), "
          f"floorplan {record['core_width_um']:.2f} x {record['core_height_um']:.2f} um")
    check(abs(core_width - spec_width) < 0.005 and abs(core_height - spec_height) < 0.005,
          f"core against the specification's {spec_width:.2f} x {spec_height:.2f} um")
    check(abs(core_area / spec_area - 1) < 0.01,
          f"core area {core_area:,.0f} um2, specification {spec_area:,.0f} um2 before rounding to rows and sites")
    start = (record["cell_area_um2"] + record["scan_area_um2"] + record["macro_area_um2"]) / core_area
    ceiling = target["utilization_ceiling"]
    check(planned - 0.01 < start <= ceiling,
          f"starting utilization {100 * start:.1f}% of the core, specification {100 * planned:.0f}% "
          f"to the ceiling of {100 * ceiling:.0f}%")

    # Standard cells against the core less the RAMs and their halos
    halo = target["macro_halo"]
    macro_boxes = []
    cell_area = 0.0
    cells = 0
    for name, master, x, y, orient in components:
        kind, subkind, width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind == "BLOCK":
            macro_boxes.append((max(x - halo, left), max(y - halo, bottom),
                                min(x + width + halo, right), min(y + height + halo, top)))
        elif kind == "CORE" and subkind != "SPACER":
            cell_area += width * height
            cells += 1
    if not macro_boxes or not cells:
        sys.exit(f"utilization: {len(macro_boxes)} RAMs and {cells} standard cells in {args.layout}")
    macro_area = sum(masters[m][2] * masters[m][3] for _, m, *_ in components if masters[m][0] == "BLOCK")
    free_area = core_area - union_area(macro_boxes)
    utilization = cell_area / free_area
    lowest = (record["cell_area_um2"] + record["scan_area_um2"]) / free_area
    highest = ((start + MARGIN) * core_area - macro_area) / free_area
    print(f"      {len(macro_boxes)} RAMs of {macro_area:,.0f} um2, with {halo:g} um halos {core_area - free_area:,.0f} um2")
    print(f"      {cells} standard cells of {cell_area:,.0f} um2 on {free_area:,.0f} um2 of free core")
    check(lowest <= utilization <= highest,
          f"standard-cell utilization {100 * utilization:.1f}%, from {100 * lowest:.1f}% at synthesis "
          f"to at most {100 * highest:.1f}% ({100 * (start + MARGIN):.1f}% of the core with the RAMs)")

    if failures:
        sys.exit(f"utilization: {len(failures)} checks fail on {args.layout}")


if __name__ == "__main__":
    main()
