#!/usr/bin/env python3
"""Full-range sums and expected residual words for the discriminator alone.

The front-end bench reaches only the sums that twenty 16-bit dumps give, so
these sums also cover the extremes of the 24-bit range, zero and equal powers,
and the limits of POWER_REF and the variance registers. Expected words come
from model/arith.py.

Each sum also has a power floor (POWER_MIN) and the keep bit that the
discriminator must give with the carrier word: the floor sits at the sum's
prompt power, one above or below it, at 0, at the top of the range or at
random, from a generator of its own so the sums and registers are as before
release 1.3. The specification's examples of the floor come last.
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


def floor_for(rng, total):
    power = arith.prompt_power(total[2], total[3])
    pick = rng.randrange(8)
    if pick < 3:
        return power
    if pick < 5:
        return min(power + 1, 0xFFFF_FFFF)
    if pick == 5:
        return max(power - 1, 0)
    return rng.choice((0, 0xFFFF_FFFF, 0x8000_0000, 0x8000_0001, rng.getrandbits(32), rng.getrandbits(10)))


# The specification's examples (Variance, power floor) and the top of the prompt power range:
# (taps, floor)
FLOOR_EXAMPLES = [
    ([0, 0, 8192, 8192, 0, 0], 0x2000),
    ([0, 0, 23170, 23170, 0, 0], 0x2000),
    ([0, 0, 23171, 0, 0, 0], 0x2000),
    ([0, 0, 23170, 0, 0, 0], 0x2000),
    ([0, 0, LOW, LOW, 0, 0], 0x8000_0000),
    ([0, 0, LOW, LOW, 0, 0], 0x8000_0001),
    ([0, 0, HIGH, HIGH, 0, 0], 0x8000_0000),
    ([0, 0, 0, 0, 0, 0], 0),
    ([0, 0, 0, 0, 0, 0], 1),
]


def generate(seed, count, wrong_floor=False):
    rng = random.Random(seed)
    floor_rng = random.Random(seed + 7919)
    lines = []
    chosen = [(total, floor_for(floor_rng, total)) for total in sums(rng, count)] + FLOOR_EXAMPLES
    for total, power_min in chosen:
        # Registers come from rng in the same order as before release 1.3
        power_ref = register(rng) if len(lines) < len(chosen) - len(FLOOR_EXAMPLES) else 0x1000
        var_code = register(rng) if len(lines) < len(chosen) - len(FLOOR_EXAMPLES) else 0x0100_0000
        var_carrier = register(rng) if len(lines) < len(chosen) - len(FLOOR_EXAMPLES) else 0x01A3
        code, carrier = arith.discriminate(total, power_ref, var_code, var_carrier)
        keep = arith.above_floor(total, power_min)
        if wrong_floor and arith.prompt_power(total[2], total[3]) == power_min:
            keep = not keep
        fields = [hex_of(value, 24) for value in total]
        fields += [hex_of(value, 32) for value in (power_ref, var_code, var_carrier)]
        fields += [hex_of(code, 64), hex_of(carrier, 64)]
        fields += [hex_of(power_min, 32), str(int(keep))]
        lines.append("sum " + " ".join(fields))
    lines.append("done")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1500)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong-floor", action="store_true",
                        help="invert the keep bit of sums exactly at the floor (a bad input for the self-test)")
    args = parser.parse_args()
    with open(args.out, "w") as handle:
        handle.write("\n".join(generate(args.seed, args.count, args.wrong_floor)) + "\n")


if __name__ == "__main__":
    main()
