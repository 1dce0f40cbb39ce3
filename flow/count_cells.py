#!/usr/bin/env python3
"""Cell counts and areas from the flat cell report of synthesis, and the share of gated flops."""
import argparse
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|tie|dlygate)")
FLOPS = re.compile(r"sg13g2_s?df")
GATES = re.compile(r"sg13g2_(s)?lgcp")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?\S+\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_cells(path):
    cells = []
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3).startswith(("sg13g2_", "RM_")):
            cells.append((match.group(3), int(match.group(1)), float(match.group(2))))
    if not cells:
        sys.exit(f"no cells in {path}")
    return cells


def gated_flops(netlist):
    """Flops whose clock pin is driven by a clock gate, root or inferred."""
    gated_clocks = set()
    clocks = []
    for cell, body in INSTANCE.findall(open(netlist).read()):
        pins = dict(PIN.findall(body))
        if GATES.match(cell):
            gated_clocks.add(pins.get("GCLK"))
        elif FLOPS.match(cell):
            clocks.append(pins.get("CLK"))
    if not clocks:
        sys.exit(f"no flops in {netlist}")
    return len(clocks), sum(1 for clock in clocks if clock in gated_clocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="flat cell report")
    parser.add_argument("netlist", nargs="?", help="netlist, for the gated share")
    parser.add_argument("--min-gated", type=float, help="fail below this share of gated flops")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    macros = [c for c in cells if c[0].startswith("RM_")]
    std = [c for c in cells if not c[0].startswith("RM_")]
    logic = [c for c in std if not BUFFERS.match(c[0])]
    rows = [
        ("cells", sum(c[1] for c in std)),
        ("logic_cells", sum(c[1] for c in logic)),
        ("flops", sum(c[1] for c in std if FLOPS.match(c[0]))),
        ("clock_gates", sum(c[1] for c in std if GATES.match(c[0]))),
        ("macros", sum(c[1] for c in macros)),
        ("cell_area_um2", round(sum(c[2] for c in std), 1)),
        ("macro_area_um2", round(sum(c[2] for c in macros), 1)),
    ]
    share = None
    if args.netlist:
        flops, gated = gated_flops(args.netlist)
        share = gated / flops
        rows += [("gated_flops", gated), ("gated_share", round(share, 4))]
    for name, value in rows:
        print(f"{name} {value}")

    if args.min_gated is not None:
        if share is None:
            sys.exit("--min-gated needs the netlist")
        if share < args.min_gated:
            sys.exit(f"only {share:.1%} of flops are behind a clock gate (at least {args.min_gated:.0%} wanted)")


if __name__ == "__main__":
    main()
