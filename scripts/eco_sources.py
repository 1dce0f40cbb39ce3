#!/usr/bin/env python3
"""Patched copy of the sources for an ECO, and a design.json whose paths point into it.

usage: eco_sources.py PATCH COPY DESIGN_OUT
"""
import json
import pathlib
import shutil
import subprocess
import sys

FOLDERS = ["rtl", "model", "tb", "tests"]

patch, copy, design_out = (pathlib.Path(argument) for argument in sys.argv[1:4])
root = pathlib.Path(__file__).resolve().parent.parent

if copy.exists():
    shutil.rmtree(copy)
copy.mkdir(parents=True)
ignore = shutil.ignore_patterns("__pycache__", "*.pyc", "obj_dir", "build")
for folder in FOLDERS:
    shutil.copytree(root / folder, copy / folder, ignore=ignore)
shutil.copy(root / "design.json", copy / "design.json")

# Every hunk must apply as it stands
result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(copy),
                         "-i", str(patch.resolve())], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 0:
    sys.exit(f"eco_sources: {patch} does not apply:\n{result.stdout}{result.stderr}")

# Paths of the copy as seen from the project's root
design = json.loads((copy / "design.json").read_text())
prefix = copy.as_posix().rstrip("/") + "/"


def moved(path):
    return prefix + path if path.split("/")[0] in FOLDERS else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
bench["data"] = [moved(path) for path in bench.get("data", [])]
# The bench reads its vectors from tests/cases unless +cases names another folder. The copy's
# bench takes its own folder as that default, so that its runs keep their names (test=full_load
# and so on), which the locked limits name as the power workload; with +cases added to each run
# the sign-off's power and drop checks found no run of that name.
cases = prefix + "tests/cases"
runner = copy / "tb" / "case_runner.svh"
text = runner.read_text()
default = 'folder = "tests/cases";'
if text.count(default) != 1:
    sys.exit(f"eco_sources: {runner} does not set its default folder of cases once ({default})")
runner.write_text(text.replace(default, f'folder = "{cases}";'))
if "model" in design:
    design["model"] = moved(design["model"])
design_out.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_sources: {patch} applied to {copy}; {design_out} names the copy")
