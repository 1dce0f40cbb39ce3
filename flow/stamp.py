#!/usr/bin/env python3
"""Decides whether a flow stage must run, by the content of its inputs rather than their dates.

stamp.py STAMP [--output FILE]... INPUT...
    exit 0 if STAMP holds the hashes of these inputs and every output exists, else write
    STAMP.new, name what changed and exit 1; exit 2 if an input is missing
stamp.py --commit STAMP
    keep STAMP.new as STAMP once the stage has succeeded
"""
import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_stamp(path):
    if not os.path.exists(path):
        return {}
    entries = {}
    for line in open(path):
        value, name = line.rstrip("\n").split(" ", 1)
        entries[name] = value
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--commit", action="store_true")
    args = parser.parse_intermixed_args()
    name = os.path.basename(args.stamp).removesuffix(".stamp")

    if args.commit:
        os.replace(args.stamp + ".new", args.stamp)
        return 0

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{name}: missing input {' '.join(missing)}", file=sys.stderr)
        return 2
    current = {path: digest(path) for path in args.inputs}
    recorded = read_stamp(args.stamp)
    absent = [path for path in args.output if not os.path.exists(path)]
    if current == recorded and not absent:
        print(f"{name}: inputs unchanged")
        return 0

    changed = [path for path in current if recorded.get(path) != current[path]]
    changed += [path for path in recorded if path not in current]
    if not recorded:
        reasons = ["no stamp yet"]
    else:
        reasons = [f"changed {' '.join(changed)}"] if changed else []
    reasons += [f"no {' '.join(absent)}"] if absent else []
    print(f"{name}: runs ({'; '.join(reasons)})")
    with open(args.stamp + ".new", "w") as stream:
        for path, value in current.items():
            stream.write(f"{value} {path}\n")
    return 1


if __name__ == "__main__":
    sys.exit(main())
