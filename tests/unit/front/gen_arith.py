#!/usr/bin/env python3
"""Full-range sums and expected residual words for the discriminator alone.

The front-end bench reaches only the sums that twenty 16-bit dumps give, so
these sums also cover the extremes of the 24-bit range, zero and equal powers,
and the limits of POWER_REF and the variance registers. Expected words come
from model/arith.py.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402

LOW = -(1 << 23)
HIGH = (1 << 23) - 1


def hex_of(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def tap(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice((LOW, HIGH, 0, 1, -1, LOW + 1))
    if pick < 0.3:
        return rng.randint(-300, 300)
    return arith.wrap(rng.getrandbits(rng.randint(1, 24)), 24)


def register(rng):
    return rng.choice((0, 1, 0xFFFF_FFFF, 0x8000_0000, 0x7FFF_FFFF, 0x0100_0000,
                       0x0000_1000, rng.getrandbits(32), rng.getrandbits(rng.randint(1, 32))))


def sums(rng, count):
    extremes = [LOW, HIGH, 0, 1, -1]
    chosen = []
    for value in extremes:
        chosen.append([value] * 6)
        chosen.append([value, -value if value != LOW else HIGH, 0, 0, value, value])
    chosen.append([0, 0, 5, 7, 0, 0])
    chosen.append([3, 4, -1_000_000, -176_327, 4, 3])
    chosen.append([LOW, LOW, LOW, LOW, 0, 0])
    chosen.append([0, 0, HIGH, LOW, LOW, LOW])
    for _ in range(count):
        chosen.append([tap(rng) for _ in range(6)])
    return chosen


def generate(seed, count):
    rng = random.Random(seed)
    lines = []
    for total in sums(rng, count):
        power_ref = register(rng)
        var_code = register(rng)
        var_carrier = register(rng)
        code, carrier = arith.discriminate(total, power_ref, var_code, var_carrier)
        fields = [hex_of(value, 24) for value in total]
        fields += [hex_of(value, 32) for value in (power_ref, var_code, var_carrier)]
        fields += [hex_of(code, 64), hex_of(carrier, 64)]
        lines.append("sum " + " ".join(fields))
    lines.append("done")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as handle:
        handle.write("\n".join(generate(args.seed, args.count)) + "\n")


if __name__ == "__main__":
    main()
