#!/usr/bin/env python3
"""Self-test of the reference model, and a check that tests/cases is current."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

import arith
import engine
import gen_cases

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f'FAIL {message}')


def bias_only_row():
    row = [0] * arith.NUM_STATES
    row[arith.STATE_BIAS] = arith.ONE_Q28
    return row


def check_sequential_innovation():
    # 32 direct measurements of one state, 10 m each, prior variance = noise variance
    cov = {element: 0 for element in arith.covariance_elements()}
    cov[(arith.STATE_BIAS, arith.STATE_BIAS)] = arith.ONE_Q24
    correction = [0] * arith.NUM_STATES
    row = bias_only_row()
    for _ in range(32):
        arith.scalar_update(correction, cov, row, 10 << 20, arith.ONE_Q24)
    metres = correction[arith.STATE_BIAS] / 2.0 ** 20
    check(abs(metres - 10 * 32 / 33) < 1e-3, f'sequential update gave {metres:.4f} m, not 9.697 m')

    stale = 10 * sum(1.0 / k for k in range(2, 34))
    check(abs(stale - 30.9) < 0.05 and metres < 10, 'stale residuals would not be told apart')

    variance = cov[(arith.STATE_BIAS, arith.STATE_BIAS)] / 2.0 ** 24
    check(abs(variance - 1 / 33) < 1e-4, f'posterior variance {variance:.5f}, not 1/33')

    # S <= 0 skips the slot and changes nothing
    empty = {element: 0 for element in arith.covariance_elements()}
    before = dict(empty)
    correction = [0] * arith.NUM_STATES
    check(not arith.scalar_update(correction, empty, row, 10 << 20, 0), 'slot with S = 0 applied')
    check(empty == before and not any(correction), 'skipped slot changed P or dx')


def random_covariance(rng):
    """A positive definite P in Q8.24 with a few correlations."""
    size = arith.NUM_STATES
    factor = [[rng.gauss(0, 0.05) if j <= i else 0.0 for j in range(size)] for i in range(size)]
    for i in range(size):
        factor[i][i] = 0.05 + abs(factor[i][i])
    matrix = [[sum(factor[i][k] * factor[j][k] for k in range(size)) for j in range(size)]
              for i in range(size)]
    return {(i, j): round(matrix[i][j] * 2 ** 24) for i, j in arith.covariance_elements()}, matrix


def solve(matrix, vector):
    size = len(vector)
    work = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        for r in range(size):
            if r != col:
                f = work[r][col] / work[col][col]
                work[r] = [a - f * b for a, b in zip(work[r], work[col])]
    return [work[i][size] / work[i][i] for i in range(size)]


def check_sequential_equals_batch():
    rng = random.Random(5)
    cov, matrix = random_covariance(rng)
    rotated = arith.rotated_baselines([arith.wrap(int(0.3 * 2 ** 20))] * 3,
                                      [1 << 20, 0, 0, 0, 1 << 20, 0, 1 << 20, 1 << 20, 0])
    rows, residuals, variances = [], [], []
    for index in range(6):
        azimuth, elevation = rng.uniform(0, 6.28), rng.uniform(0.3, 1.4)
        los = [round(v * 2 ** 30) for v in (math.cos(elevation) * math.sin(azimuth),
                                             math.cos(elevation) * math.cos(azimuth),
                                             math.sin(elevation))]
        rows.append(arith.row_vector(arith.measurement_row(los, rotated[index % 4])))
        residuals.append(round(rng.uniform(-0.05, 0.05) * 2 ** 20))
        variances.append(round(0.01 * 2 ** 24))

    correction = [0] * arith.NUM_STATES
    for row, residual, variance in zip(rows, residuals, variances):
        check(arith.scalar_update(correction, cov, row, residual, variance), 'update skipped')

    # Batch solution in floating point: dx = P H' (H P H' + R)^-1 r
    h = [[v / 2 ** 28 for v in row] for row in rows]
    size = arith.NUM_STATES
    pht = [[sum(matrix[i][j] * h[m][j] for j in range(size)) for m in range(len(h))]
           for i in range(size)]
    s = [[sum(h[a][i] * pht[i][b] for i in range(size)) + (variances[a] / 2 ** 24 if a == b else 0)
          for b in range(len(h))] for a in range(len(h))]
    weights = solve(s, [r / 2 ** 20 for r in residuals])
    batch = [sum(pht[i][m] * weights[m] for m in range(len(h))) for i in range(size)]
    worst = max(abs(c / 2 ** 20 - b) for c, b in zip(correction, batch))
    check(worst < 2e-5, f'sequential and batch corrections differ by {worst:.2e}')


def check_lane_split():
    rng = random.Random(9)
    cov = {e: rng.randrange(-2 ** 31, 2 ** 31) for e in arith.covariance_elements()}
    row = [rng.randrange(-2 ** 31, 2 ** 31) if s in arith.ROW_STATES else 0
           for s in range(arith.NUM_STATES)]
    expected = arith.p_times_row(cov, row)
    for lanes in (1, 2, 3):
        partial = [[0] * arith.NUM_STATES for _ in range(lanes)]
        for lane, bank in enumerate(arith.bank_assignment(lanes)):
            for i, j in bank:
                partial[lane][i] += cov[(i, j)] * row[j]
                if i != j:
                    partial[lane][j] += cov[(i, j)] * row[i]
        split = [arith.saturate(arith.round_shift(sum(p[i] for p in partial), 28))
                 for i in range(arith.NUM_STATES)]
        check(split == expected, f'P h differs when split over {lanes} lanes')


def check_banks():
    expected_sizes = {1: [105], 2: [53, 52], 3: [35, 35, 35]}
    for lanes, sizes in expected_sizes.items():
        banks = arith.bank_assignment(lanes)
        check([len(b) for b in banks] == sizes, f'bank sizes for {lanes} lanes')
        elements = [e for b in banks for e in b]
        check(sorted(elements) == arith.covariance_elements(), f'banks of {lanes} lanes miss elements')
        location = arith.bank_location(lanes)
        for i, j in elements:
            lane = location[(i, j)][0]
            for gi, gj in ((arith.DERIVATIVE.get(i), j), (i, arith.DERIVATIVE.get(j))):
                if gi is not None and gj is not None:
                    check(location[arith.covariance_key(gi, gj)][0] == lane,
                          f'time update of {(i, j)} leaves lane {lane}')


def check_units():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(2000):
        angle = rng.uniform(-7.0, 7.0)
        sine, cosine = arith.sin_cos(round(angle * 2 ** 20))
        exact = round(angle * 2 ** 20) / 2 ** 20
        worst = max(worst, abs(sine / 2 ** 30 - math.sin(exact)), abs(cosine / 2 ** 30 - math.cos(exact)))
    check(worst < 2e-7, f'sine and cosine error {worst:.2e}')

    worst = 0.0
    for _ in range(2000):
        value = rng.randrange(1, 2 ** 31)
        y, length = arith.reciprocal(value)
        check(y <= 1 << 30, 'reciprocal mantissa above 1.0')
        worst = max(worst, abs(y / 2 ** 30 * 2.0 ** (25 - length) * value / 2 ** 24 - 1))
    check(worst < 1e-6, f'reciprocal error {worst:.2e}')

    angle = arith.cordic_vector(-1000000, -176327)
    check(angle == 119319716, f'carrier example gives z = {angle}')
    check(arith.carrier_residual(-1000000, -176327) == 5543, 'carrier example residual')

    amplitude = 20000
    for tau in (-0.1, 0.1):
        early = round(amplitude * (1 - abs(tau + 0.5)))
        late = round(amplitude * (1 - abs(tau - 0.5)))
        metres = arith.code_residual(early, 0, late, 0) / 2 ** 20
        check(abs(metres / (tau * 293.0522) - 0.96) < 0.01, f'code gain at {tau} chip')

    distance, rate = arith.extrapolate_range(0, 1 << 20, 1 << 40 >> 20, 1000)
    check(rate == (1 << 20) + 1000, 'range rate extrapolation')

    try:
        arith.reciprocal(0)
    except AssertionError:
        pass
    else:
        check(False, 'reciprocal of zero accepted')


def check_engine_rules():
    # Overrun: no swap, m counts the missed epochs, the header says so
    model = engine.Engine(2)
    model.write(engine.REG_CHANNEL, engine.CHANNEL_ENABLE | 1)
    model.write(engine.REG_CONTROL, 1)
    model.strobe()
    model.strobe(busy=True)
    model.strobe()
    header = model.state_out[-8]
    check((header >> 16) & 0xFFFF == 2 and (header >> 9) & 1, 'overrun header')
    check(header >> 32 == 3, 'epoch count after an overrun')
    check(model.nco_out[-1] >> 71 == 1, 'last flag on the final NCO word')

    # A long overrun: E and m count past 16 bits, the header's m field stops at 0xFFFF
    model = engine.Engine(2)
    model.write(engine.REG_CHANNEL, engine.CHANNEL_ENABLE | 1)
    model.write(engine.REG_CONTROL, 1)
    model.strobe()
    model.strobe()
    for _ in range(66000):
        model.strobe(busy=True)
    model.strobe()
    header = model.state_out[-8]
    check(header >> 32 == 0x0001_01D3, f'epoch count {header >> 32:#x} after 66,000 overruns')
    check(model.works[-1]['elapsed'] == 66001, 'elapsed epochs after 66,000 overruns')
    check((header >> 16) & 0xFFFF == 0xFFFF and (header >> 9) & 1, 'm field after 66,000 overruns')
    check(model.overrun_count == 0xFFFF, 'overrun count not saturated')

    # The time update takes m saturated at 2^31 - 1
    state = [1 << 30] * arith.NUM_STATES
    cov = {key: 0 for key in arith.covariance_elements()}
    noise = [0] * arith.NUM_STATES
    limit = arith.time_update(state, cov, 0x7FFF_FFFF, 1, noise)
    check(arith.time_update(state, cov, 1 << 32, 1, noise) == limit, 'time update beyond the m limit')
    check(arith.time_update(state, cov, 0x7FFF_FEFF, 1, noise) != limit, 'time update below the m limit')

    # NCO stage: a channel without words keeps its replicas moving at its old rates, and a
    # strobe that meets the words runs the old rates one more epoch, which the next work's
    # catch-up adds, and delays the hold
    model = engine.Engine(2)
    for index in range(8):
        model.nco_ram[2 * index] = ((index + 3) << 32) | (0xFFFF_FFF0 + index)
    model.write(engine.REG_CHANNEL, engine.CHANNEL_ENABLE | 1)
    model.write(engine.REG_CONTROL, 1)
    model.hold[0] = None
    model.strobe()
    old, new = model.sent_rates[0]
    replica = model.nco_ram[1]
    code_step = ((old >> 32) - (new >> 32)) & 0xFFFF_FFFF
    carrier_step = (old - new) & 0xFFFF_FFFF
    check(model.pred_ram[0] == (code_step << 32) | carrier_step, 'rate step in the prediction RAM')
    model.strobe(busy=True)
    check(model.nco_ram[1] == replica, 'replica changed before the catch-up')
    check(model.late_strobes == 1, 'strobe that met the words not counted')
    check(0 in model.hold, 'hold counted a strobe that met the words')
    model.write(engine.REG_CHANNEL, 0)
    model.strobe()
    late = arith.to_unsigned(arith.wrap((replica >> 32) + (old >> 32) + (new >> 32)))
    check(model.nco_ram[1] >> 32 == late, 'replica after a strobe that met the words and m = 2')
    check(model.late_strobes == 0, 'k kept after the catch-up')
    model.write(engine.REG_CHANNEL, engine.CHANNEL_ENABLE | 1)
    check(0 in model.hold, 'hold ended one strobe after the words applied')
    model.strobe()
    check(0 not in model.hold, 'hold still set at the second strobe after the words applied')
    for index in range(4, 8):
        code = 4 * (index + 3)
        carrier = arith.to_unsigned(4 * arith.wrap(0xFFFF_FFF0 + index))
        check(model.nco_ram[2 * index + 1] == (code << 32) | carrier,
              f'replica {index} of a disabled channel after 4 epochs')

    # State writes are ignored while tracking
    before = model.state[0]
    model.write(engine.REG_STATE, before + 123)
    check(model.state[0] == before, 'state write taken while tracking')

    # A stop ends a hold, and a strobe while stopped is not counted
    model.hold = {0: 1, 9: None}
    model.late_strobes = 3
    model.write(engine.REG_CONTROL, 0)
    model.strobe()
    model.write(engine.REG_CONTROL, 1)
    check(not model.hold, 'hold kept over a stop')
    check(model.late_strobes == 0, 'k kept over a stop')
    check(model.dump(engine.encode_dump(0, 0, 0, [0] * 6)), 'dump dropped after a restart')


def check_power_floor():
    # The specification's examples (Variance, power floor): at the floor is kept
    def prompt(i, q):
        return [0, 0, i, q, 0, 0]
    check(not arith.above_floor(prompt(8192, 8192), 0x2000), 'Pp 0x800 kept by a floor of 0x2000')
    check(arith.above_floor(prompt(23170, 23170), 0x2000), 'Pp 0x3FFF gated by a floor of 0x2000')
    check(arith.above_floor(prompt(23171, 0), 0x2000), 'Pp at the floor gated')
    check(not arith.above_floor(prompt(23171, 0), 0x2001), 'Pp just below the floor kept')
    check(arith.above_floor(prompt(0, 0), 0), 'a floor of 0 gates a sum')

    # During an overrun a sum below the floor withdraws the earlier one of its slots, and a
    # floor written during the overrun waits for the swap
    model = engine.Engine(2)
    model.write(engine.REG_CHANNEL, engine.CHANNEL_ENABLE | 1)
    model.write(engine.REG_POWER_MIN, 0x2000)
    model.write(engine.REG_CONTROL, 1)
    model.strobe()
    model.dump(engine.encode_dump(0, 0, 0, prompt(23171, 0)))
    check(len(model.buffers[model.open_buffer]) == 2, 'sum at the floor not flagged')
    model.strobe(busy=True)
    model.write(engine.REG_POWER_MIN, 0)
    model.dump(engine.encode_dump(0, 0, 0, prompt(23170, 0)))
    check(not model.buffers[model.open_buffer], 'sum below the floor left the earlier measurement')
    model.strobe()
    check(model.works[-1]['updates'] == 0, 'a withdrawn measurement was applied')
    check(model.captured['power_min'] == 0, 'floor written during the overrun not taken at the swap')


def check_cases(directory):
    with tempfile.TemporaryDirectory() as scratch:
        sys.argv = ['gen_cases.py', '--out', scratch]
        gen_cases.main()
        names = sorted(os.listdir(scratch))
        for name in names:
            fresh = os.path.join(scratch, name)
            kept = os.path.join(directory, name)
            if not os.path.isdir(kept):
                check(False, f'case {name} missing from {directory}')
                continue
            for file_name in sorted(os.listdir(fresh)):
                kept_file = os.path.join(kept, file_name)
                same = os.path.exists(kept_file) and filecmp.cmp(
                    os.path.join(fresh, file_name), kept_file, shallow=False)
                check(same, f'{name}/{file_name} differs from the generator')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cases', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        '..', 'tests', 'cases'))
    args = parser.parse_args()

    check_sequential_innovation()
    check_sequential_equals_batch()
    check_lane_split()
    check_banks()
    check_units()
    check_engine_rules()
    check_power_floor()
    check_cases(args.cases)

    if failures:
        print(f'{len(failures)} model checks failed')
        sys.exit(1)
    print('model checks passed')


if __name__ == '__main__':
    main()
