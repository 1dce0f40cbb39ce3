#!/usr/bin/env python3
"""Cell counts and areas from the flat cell report of synthesis."""
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|tie|dlygate)")
FLOPS = re.compile(r"sg13g2_s?df")
GATES = re.compile(r"sg13g2_(s)?lgcp")

def main(path):
    cells = []
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3).startswith(("sg13g2_", "RM_")):
            cells.append((match.group(3), int(match.group(1)), float(match.group(2))))
    if not cells:
        sys.exit(f"no cells in {path}")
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
    for name, value in rows:
        print(f"{name} {value}")

if __name__ == "__main__":
    main(sys.argv[1])
