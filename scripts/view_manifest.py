#!/usr/bin/env python3
"""Manifest of the hand-off views: view_manifest.py VIEWS_DIR LAYOUT_DEF FILE..."""
import hashlib
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    views, layout, files = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3:]
    missing = [name for name in files if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        sys.exit(f"view_manifest: missing or empty views: {', '.join(missing)}")
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [
        "# attitude_engine hand-off views, written by scripts/view_manifest.py",
        f"commit {commit}{' with uncommitted changes' if changed else ''}",
        f"layout {layout.name} sha256 {sha256(layout)}",
        "fast corner: cells at 1.32 V and -40 C, RAMs at 1.32 V and -55 C (the kit's fast views)",
        "",
        f"{'bytes':>12}  {'sha256':64}  file",
    ]
    for name in files:
        path = views / name
        lines.append(f"{path.stat().st_size:12d}  {sha256(path)}  {name}")
    (views / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
