#!/usr/bin/env python3
"""Prints the RTL files in compile order: design.json's list (or that of the file given), else the
package ahead of rtl/*.sv."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "design.json"
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    sources = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
    files = [f for f in sources if f.endswith("_pkg.sv")] + [f for f in sources if not f.endswith("_pkg.sv")]
if not files:
    sys.exit("no RTL files found")
print(" ".join(files))
