#!/usr/bin/env python3
"""Copy a front-end vector file with bit 0 of its first expected word flipped."""

import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("slot "):
            _, slot, data = line.split()
            lines[index] = f"slot {slot} {int(data, 16) ^ 1:016x}"
            break
    else:
        sys.exit(f"{source} holds no expected word")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
