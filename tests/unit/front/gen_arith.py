#!/usr/bin/env python3
"""Full-range operands and expected results for the discriminator's arithmetic units.

The front-end bench reaches only the ranges that twenty 16-bit dumps give, so
this list also covers the extremes of the 24-bit sums. Expected values come
from model/arith.py where it defines the operation.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402


def hex_of(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def generate(seed, count):
    rng = random.Random(seed)
    lines = []

    magnitudes = [0, 1, 1 << 23, (1 << 24) - 1, 0xAAAAAA, 0x555555]
    magnitudes += [rng.getrandbits(rng.randint(1, 24)) for _ in range(count)]
    for value in magnitudes:
        lines.append(f"square {hex_of(value, 24)} {hex_of(value * value, 48)}")

    extremes = [-(1 << 23), (1 << 23) - 1, 0, 1, -1]
    pairs = [(i, q) for i in extremes for q in extremes]
    pairs += [(arith.wrap(rng.getrandbits(24), 24), arith.wrap(rng.getrandbits(24), 24))
              for _ in range(count)]
    for i_value, q_value in pairs:
        angle = arith.cordic_vector(i_value, q_value)
        lines.append(f"cordic {hex_of(i_value, 24)} {hex_of(q_value, 24)} {hex_of(angle, 32)}")

    # A zero denominator never reaches the divider: the discriminator gives a
    # zero ratio for it
    for _ in range(count):
        denominator = rng.randint(1, (1 << rng.randint(1, 31)) - 1)
        numerator = rng.randint(0, denominator)
        quotient = (numerator << 20) // denominator
        lines.append(f"divide {hex_of(numerator, 31)} {hex_of(denominator, 31)} {hex_of(quotient, 21)}")
    lines.append(f"divide {hex_of((1 << 31) - 1, 31)} {hex_of((1 << 31) - 1, 31)} {hex_of(1 << 20, 21)}")

    angles = [-(1 << 31), (1 << 31) - 1, 0, -1]
    angles += [arith.wrap(rng.getrandbits(32)) for _ in range(count)]
    for angle in angles:
        lines.append(f"lambda {hex_of(angle, 32)} {hex_of((angle * arith.LAMBDA) >> 32, 32)}")

    ratios = [-(1 << 20), 1 << 20, 0, -1, 1]
    ratios += [rng.randint(-(1 << 20), 1 << 20) for _ in range(count)]
    for ratio in ratios:
        lines.append(f"halfchip {hex_of(ratio, 32)} {hex_of((ratio * arith.HALF_CHIP) >> 21, 32)}")

    lines.append("done")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as handle:
        handle.write("\n".join(generate(args.seed, args.count)) + "\n")


if __name__ == "__main__":
    main()
