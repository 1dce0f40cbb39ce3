#!/usr/bin/env python3
"""Stimulus and expected results for the filter engine unit test.

Each case loads a random covariance and state, then runs epochs of a time
update and scalar updates on random rows and residuals. The expected state,
covariance, update count and cycle count come from model/arith.py and
model/schedule.py.
"""

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import arith  # noqa: E402
import schedule  # noqa: E402


def package_lanes(path):
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", path.read_text())
    if not match:
        sys.exit(f"no LANES in {path}")
    return int(match.group(1))


def hex32(value):
    return f"{arith.to_unsigned(value):08x}"


def random_covariance(rng, extreme):
    """Symmetric positive definite P in Q8.24; the extreme case adds entries near full scale."""
    size = arith.NUM_STATES
    factor = [[rng.gauss(0.0, 1.0) for _ in range(size)] for _ in range(size)]
    cov = {}
    for i, j in arith.covariance_elements():
        value = sum(factor[i][k] * factor[j][k] for k in range(size)) / size
        if i == j:
            value += rng.uniform(0.5, 4.0)
        cov[(i, j)] = arith.saturate(int(round(value * arith.ONE_Q24)))
    if extreme:
        for _ in range(6):
            element = rng.choice(arith.covariance_elements())
            cov[element] = rng.choice([0x7FFF_0000, -0x7FFF_0000, rng.randrange(-2**31, 2**31)])
    return cov


def random_row(rng, antenna):
    los = [rng.uniform(-1.0, 1.0) for _ in range(3)]
    norm = sum(v * v for v in los) ** 0.5 or 1.0
    los = [v / norm for v in los]
    if antenna == 0:
        attitude = [0, 0, 0]
    else:
        attitude = [int(round(rng.uniform(-2.5, 2.5) * arith.ONE_Q28)) for _ in range(3)]
    position = [arith.saturate(int(round(-v * arith.ONE_Q28))) for v in los]
    return attitude + position + [arith.ONE_Q28]


def write_case(out, lanes, seed, epochs, extreme):
    """Normal cases keep P positive definite and most updates applied; the
    extreme case drives sums, products and the time step into saturation."""
    rng = random.Random(seed)
    location = arith.bank_location(lanes)
    if extreme:
        epoch_seconds = rng.randrange(1, 2**32)
        noise = [rng.randrange(0, 2**32) for _ in range(arith.NUM_STATES)]
        noise[rng.randrange(arith.NUM_STATES)] = 0xFFFF_FFFF
    else:
        epoch_seconds = rng.choice([0x0041_8937, 0x0083_126E])
        noise = [rng.randrange(0, 2**12) for _ in range(arith.NUM_STATES)]
    cov = random_covariance(rng, extreme)
    state = [rng.randrange(-2**31, 2**31) for _ in range(arith.NUM_STATES)]

    out.append(f"lanes {lanes}")
    out.append("config " + hex32(epoch_seconds) + " " + " ".join(hex32(q) for q in noise))
    for element, (lane, address) in sorted(location.items(), key=lambda item: item[1]):
        out.append(f"cov {lane} {address} {hex32(cov[element])}")
    for index, value in enumerate(state):
        out.append(f"state {index} {hex32(value)}")

    for _ in range(epochs):
        elapsed = rng.choice([1, 1, 2, 3, 700] if extreme else [1, 1, 2, 3])
        density = rng.choice([1.0, 1.0, 0.5, 0.1, 0.0])
        slots = sorted(slot for slot in range(arith.NUM_SLOTS) if rng.random() < density)
        row_delay = rng.randrange(2, 16)

        state, cov = arith.time_update(state, cov, elapsed, epoch_seconds, noise)
        correction = [0] * arith.NUM_STATES
        skipped = []
        records = []
        for slot in slots:
            row = random_row(rng, slot >> 6)
            residual = rng.randrange(-20 << 20, 20 << 20)
            variance = rng.randrange(1 << 16, 1 << 25)
            if rng.random() < (0.2 if extreme else 0.02):
                variance = -rng.randrange(1 << 30, 1 << 31)
            records.append(f"slot {slot} " + " ".join(hex32(h) for h in row) + f" {hex32(variance)} {hex32(residual)}")
            if not arith.scalar_update(correction, cov, arith.row_vector(row), residual, variance):
                skipped.append(slot)
        state = arith.apply_correction(state, correction)

        epoch = schedule.Epoch(lanes, slots, skipped, row_delay + 3)
        epoch.run()

        out.append(f"epoch {elapsed} {row_delay} {len(slots)}")
        out.extend(records)
        out.append(f"expect_count {len(slots) - len(skipped)}")
        out.append(f"expect_cycles {epoch.filter_cycles + 1}")
        for index, value in enumerate(state):
            out.append(f"expect_state {index} {hex32(value)}")
        for element, (lane, address) in sorted(location.items(), key=lambda item: item[1]):
            out.append(f"expect_cov {lane} {address} {hex32(cov[element])}")
    out.append("end")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--epochs", type=int, default=3)
    parser.add_argument("--extreme", action="store_true")
    parser.add_argument("--package", type=pathlib.Path, default=ROOT / "rtl" / "attitude_pkg.sv")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = []
    write_case(lines, package_lanes(args.package), args.seed, args.epochs, args.extreme)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
