#!/usr/bin/env python3
"""Stimulus and expected values for the back-end testbenches.

All expected values come from the reference model's arithmetic (model/arith.py),
so the benches compare bit for bit. Files are plain hex, one value per line, for
$readmemh. With --corrupt one expected word is altered, and with --corrupt
correction the NCO stage's catch-up leaves out one correction, which the benches
must report.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1


def u32(value):
    return value & MASK32


def pack(high, low):
    return (u32(high) << 32) | u32(low)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def q(value, fraction):
    return int(round(value * (1 << fraction)))


# Prediction

def random_word(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((0x7FFF_FFFF, -0x8000_0000, 0, -1, 1))
    return arith.wrap(rng.getrandbits(32))


def unit_vector(rng):
    while True:
        x, y, z = (rng.uniform(-1, 1) for _ in range(3))
        norm = (x * x + y * y + z * z) ** 0.5
        if 0.2 < norm <= 1.0:
            return [x / norm, y / norm, z / norm]


def realistic_page(rng, epoch):
    """128 words of one page: plausible satellites near the given epoch."""
    words = []
    for channel in range(32):
        los = [arith.saturate(q(v, 30)) for v in unit_vector(rng)]
        range_ref = arith.wrap(q(rng.uniform(-2048, 2047), 20))
        rate = q(rng.uniform(-0.8, 0.8), 20)
        accel = q(rng.uniform(-1e-6, 1e-6), 40)
        reference = u32(epoch + rng.randint(-1200, 40))
        satellite = rng.randint(1, 32)
        words += [pack(los[1], los[0]), pack(rate, los[2]), pack(accel, range_ref),
                  (satellite << 32) | reference]
    return words


def stress_page(rng):
    """128 words of one page with any values, including extremes."""
    words = []
    for channel in range(32):
        fields = [random_word(rng) for _ in range(7)]
        satellite = rng.randint(0, 255)
        words += [pack(fields[1], fields[0]), pack(fields[3], fields[2]),
                  pack(fields[5], fields[4]), (satellite << 32) | u32(fields[6])]
    return words


def realistic_state(rng):
    state = [0] * 14
    for i in range(3):
        state[i] = q(rng.uniform(-3.1, 3.1), 20)
        state[3 + i] = q(rng.uniform(-0.5, 0.5), 20)
    for i in range(3):
        state[6 + i] = q(rng.uniform(-100, 100), 20)
        state[9 + i] = q(rng.uniform(-30, 30), 20)
    state[12] = q(rng.uniform(-1000, 1000), 20)
    state[13] = q(rng.uniform(-50, 50), 20)
    return state


def stress_state(rng):
    return [random_word(rng) for _ in range(14)]


def page_fields(page_words, channel):
    w0, w1, w2, w3 = page_words[4 * channel:4 * channel + 4]
    los = [arith.wrap(w0), arith.wrap(w0 >> 32), arith.wrap(w1)]
    rate = arith.wrap(w1 >> 32)
    range_ref = arith.wrap(w2)
    accel = arith.wrap(w2 >> 32)
    reference = arith.wrap(w3)
    satellite = (w3 >> 32) & 0xFF
    return los, rate, range_ref, accel, reference, satellite


def predict(page_words, state, rotated, epoch, mask, epoch_seconds, pred):
    """Updates the 128-word prediction RAM image for the enabled channels."""
    for channel in range(32):
        if not (mask >> channel) & 1:
            continue
        los, rate_ref, range_ref, accel, reference, _ = page_fields(page_words, channel)
        offset = arith.epoch_offset(epoch, reference)
        distance, rate = arith.extrapolate_range(range_ref, rate_ref, accel, offset)
        velocity = arith.geometric_rate(rate, los, state[9:12], state[13], epoch_seconds)
        for antenna in range(4):
            phase = arith.predicted_phase(distance, los, state[6:9], rotated[antenna], state[12])
            pred[4 * channel + antenna] = pack(velocity, phase)


def row(page_words, rotated, slot):
    antenna = slot >> 6
    channel = (slot >> 1) & 31
    los = page_fields(page_words, channel)[0]
    return [u32(v) for v in arith.measurement_row(los, rotated[antenna])]


def predictor_vectors(rng, out, corrupt):
    """Five runs of the predictor, each followed by rows; run 2 switches pages."""
    pages = [realistic_page(rng, 5000), realistic_page(rng, 5000)]
    geometry = pages[0] + pages[1]
    pred = [pack(0xA5A5_0000 + i, 0x5A5A_0000 + i) for i in range(128)]
    rotated = [[0, 0, 0] for _ in range(4)]
    active = 0

    controls = []
    runs = []
    rows = []
    prediction_images = []
    hold_masks = []
    geometry_writes = []

    # Rows before the first prediction use zero baselines
    slots = [rng.randrange(256) for _ in range(8)]
    rows.append((slots, [row(pages[active], rotated, s) for s in slots]))

    plans = [
        dict(kind="real", mask=0xFFFF_FFFF, switch=False),
        dict(kind="real", mask=0x8000_1235, switch=True),
        dict(kind="real", mask=0x0000_0001, switch=False),
        dict(kind="stress", mask=0xFFFF_FFFF, switch=False),
        dict(kind="stress", mask=0x7F0F_F0FE, switch=True),
    ]
    epoch = 4990
    for number, plan in enumerate(plans):
        epoch += rng.randint(1, 3)
        if plan["kind"] == "real":
            state = realistic_state(rng)
            baselines = [q(rng.uniform(-2, 2), 20) for _ in range(9)]
            epoch_seconds = 0x0041_8937
        else:
            state = stress_state(rng)
            baselines = [random_word(rng) for _ in range(9)]
            epoch_seconds = rng.getrandbits(32) | (1 << 31)
            epoch = rng.getrandbits(32)

        # Firmware rewrites the inactive page through the geometry port before the switch,
        # reassigning a few channels, while the filter asks for rows
        writes = []
        if plan["switch"]:
            inactive = 1 - active
            fresh = realistic_page(rng, epoch) if plan["kind"] == "real" else stress_page(rng)
            for channel in rng.sample(range(32), 6):
                for word in range(4):
                    index = 4 * channel + word
                    pages[inactive][index] = fresh[index]
                    writes.append((index, fresh[index]))
            # Keep most satellites, change some
            for channel in range(32):
                old_sat = (pages[active][4 * channel + 3] >> 32) & 0xFF
                new_word = pages[inactive][4 * channel + 3]
                keep = rng.random() < 0.7
                satellite = old_sat if keep else (old_sat + rng.randint(1, 200)) & 0xFF
                updated = (satellite << 32) | (new_word & MASK32)
                if updated != new_word:
                    pages[inactive][4 * channel + 3] = updated
                    writes.append((4 * channel + 3, updated))
        geometry_writes.append(writes)

        hold = 0
        if plan["switch"]:
            old, new = pages[active], pages[1 - active]
            for channel in range(32):
                if ((old[4 * channel + 3] >> 32) & 0xFF) != ((new[4 * channel + 3] >> 32) & 0xFF):
                    hold |= 1 << channel
            active = 1 - active
        hold_masks.append(hold)

        attitude = state[0:3]
        rotated = arith.rotated_baselines(attitude, baselines)
        predict(pages[active], state, rotated, epoch, plan["mask"], epoch_seconds, pred)
        prediction_images.append(list(pred))

        controls.append([u32(epoch), plan["mask"], u32(epoch_seconds), int(plan["switch"]), len(writes)]
                        + [u32(v) for v in state] + [u32(v) for v in baselines])
        slots = [rng.randrange(256) for _ in range(12)]
        rows.append((slots, [row(pages[active], rotated, s) for s in slots]))

    if corrupt:
        prediction_images[1][37] ^= 1 << 9

    write_hex(os.path.join(out, "predictor_geometry.hex"), geometry, 16)
    write_hex(os.path.join(out, "predictor_pred_init.hex"), [pack(0xA5A5_0000 + i, 0x5A5A_0000 + i) for i in range(128)], 16)
    write_hex(os.path.join(out, "predictor_control.hex"), [v for c in controls for v in c], 8)
    write_hex(os.path.join(out, "predictor_writes.hex"), [(i << 64) | w for ws in geometry_writes for i, w in ws], 18)
    write_hex(os.path.join(out, "predictor_pred.hex"), [w for image in prediction_images for w in image], 16)
    write_hex(os.path.join(out, "predictor_hold.hex"), hold_masks, 8)
    write_hex(os.path.join(out, "predictor_rows.hex"),
              [(slot << 224) | sum(v << (32 * k) for k, v in enumerate(h)) for slots, hs in rows for slot, h in zip(slots, hs)], 58)
    with open(os.path.join(out, "predictor_meta.txt"), "w") as handle:
        handle.write(f"{len(plans)} {sum(len(s) for s, _ in rows)} {len(rows[0][0])} {len(rows[1][0])}\n")


# NCO stage

def nco_vectors(rng, out, corrupt):
    ram = [0] * 256
    for k in range(128):
        ram[2 * k] = pack(q(rng.uniform(-1, 1), 20), q(rng.uniform(-1, 1), 20))
        ram[2 * k + 1] = pack(rng.getrandbits(32), rng.getrandbits(32))
    initial = list(ram)

    # Channel mask, m, kind of predictions, strobes that meet the words before the last is
    # taken (k). The next work's catch-up adds k epochs of each word's rate step, so m is at
    # least k + 1 there. The last plan's correction stays outstanding.
    plans = [
        (0xFFFF_FFFF, 1, "real", 0),
        (0x8421_0881, 1, "real", 1),
        (0xFFFF_FFFF, 3, "real", 0),
        (0x0000_0000, 1, "real", 2),
        (0x8000_0000, 3, "stress", 2),
        (0x0F0F_3C3C, 3, "stress", 0),
        (0xFFFF_FFFF, 0x0001_2346, "stress", 0x0001_0007),
        (0x0000_0001, 0x0001_0008, "real", 0),
        (0x8421_0881, 2, "real", 1),
        (0x0000_F00F, 2, "real", 2),
    ]
    controls = []
    predictions = []
    words = []
    images = []
    pred_images = []
    catch_up_images = []
    last_mask, last_late, last_steps = 0, 0, [0] * 128
    for plan, (mask, elapsed, kind, late) in enumerate(plans):
        # Catch-up: m - 1 epochs of the old rates, and k epochs of the last words' rate steps
        if elapsed != 1:
            for k in range(128):
                steps = last_late if (last_mask >> (k // 4)) & 1 else 0
                if corrupt == "correction" and plan == 2:
                    steps = 0
                step = last_steps[k]
                q_code = arith.wrap((ram[2 * k + 1] >> 32) + (elapsed - 1) * (ram[2 * k] >> 32) + steps * (step >> 32))
                q_carrier = arith.wrap(ram[2 * k + 1] + (elapsed - 1) * ram[2 * k] + steps * step)
                ram[2 * k + 1] = pack(q_code, q_carrier)
        catch_up_images += ram

        pred = []
        for k in range(128):
            if kind == "real":
                phase_code = arith.wrap(ram[2 * k + 1] >> 32)
                v = q(rng.uniform(-0.8, 0.8), 20)
                p = arith.wrap(phase_code + q(rng.uniform(-30, 30), 20))
            else:
                v = random_word(rng)
                p = random_word(rng)
            pred.append(pack(v, p))
        predictions += pred
        pred_after = list(pred)

        count = 0
        for channel in range(32):
            if not (mask >> channel) & 1:
                for antenna in range(4):
                    k = 4 * channel + antenna
                    q_code = arith.wrap((ram[2 * k + 1] >> 32) + (ram[2 * k] >> 32))
                    q_carrier = arith.wrap(ram[2 * k + 1] + ram[2 * k])
                    ram[2 * k + 1] = pack(q_code, q_carrier)
                continue
            for antenna in range(4):
                k = 4 * channel + antenna
                v = arith.wrap(pred[k] >> 32)
                p = arith.wrap(pred[k])
                old_code, old_carrier = arith.wrap(ram[2 * k] >> 32), arith.wrap(ram[2 * k])
                q_code, q_carrier = arith.wrap(ram[2 * k + 1] >> 32), arith.wrap(ram[2 * k + 1])
                code_rate, q_code = arith.nco_update(p, v, q_code, old_code, 1)
                carrier_rate, q_carrier = arith.nco_update(p, v, q_carrier, old_carrier, 1)
                ram[2 * k] = pack(code_rate, carrier_rate)
                ram[2 * k + 1] = pack(q_code, q_carrier)
                pred_after[k] = pack(arith.wrap(old_code - code_rate), arith.wrap(old_carrier - carrier_rate))
                last = channel == max(c for c in range(32) if (mask >> c) & 1) and antenna == 3
                words.append((int(last) << 71) | (antenna << 69) | (channel << 64) | pack(code_rate, carrier_rate))
                count += 1
        controls += [mask, elapsed, count, late]
        images += ram
        pred_images += pred_after
        last_mask, last_late, last_steps = mask, late, pred_after

    if corrupt == "word":
        words[200] ^= 1 << 40

    write_hex(os.path.join(out, "nco_init.hex"), initial, 16)
    write_hex(os.path.join(out, "nco_control.hex"), controls, 8)
    write_hex(os.path.join(out, "nco_pred.hex"), predictions, 16)
    write_hex(os.path.join(out, "nco_words.hex"), words, 18)
    write_hex(os.path.join(out, "nco_ram.hex"), images, 16)
    write_hex(os.path.join(out, "nco_catch_up.hex"), catch_up_images, 16)
    write_hex(os.path.join(out, "nco_pred_after.hex"), pred_images, 16)
    with open(os.path.join(out, "nco_meta.txt"), "w") as handle:
        handle.write(f"{len(plans)} {len(words)}\n")


# Sequencer, predictor, NCO stage and state output together

def back_vectors(rng, out, corrupt):
    """Six works of the back end with a filter stand-in; work 3 follows an overrun."""
    pages = [realistic_page(rng, 20), realistic_page(rng, 20)]
    geometry = pages[0] + pages[1]
    nco = [0] * 256
    for k in range(128):
        nco[2 * k] = pack(q(rng.uniform(-1, 1), 20), q(rng.uniform(-1, 1), 20))
        nco[2 * k + 1] = pack(rng.getrandbits(32), rng.getrandbits(32))
    initial_nco = list(nco)

    rotated = [[0, 0, 0] for _ in range(4)]
    active = 0
    pending = False
    epoch = 0
    works = 6
    overrun_before = {3}
    mark_in = {1, 4}
    late = 0
    steps = {}

    controls = []
    writes = []
    rows = []
    beats = []
    words = []
    for work in range(works):
        elapsed = 2 if work in overrun_before else 1
        epoch = u32(epoch + elapsed)
        state = realistic_state(rng)
        baselines = [q(rng.uniform(-2, 2), 20) for _ in range(9)]
        epoch_seconds = 0x0041_8937
        mask = rng.choice((0xFFFF_FFFF, 0x0F0F_F00F, 0x8000_0001))
        updates = rng.randint(0, 256)

        # Rows of this work's filter: last prediction, page before any switch
        slots = [rng.randrange(256) for _ in range(3)]
        work_rows = [(slot, row(pages[active], rotated, slot)) for slot in slots]

        # Header and state beats
        status = updates | (int(elapsed > 1) << 9) | (active << 10) | (elapsed << 16)
        beats.append(pack(epoch, status))
        for k in range(7):
            beats.append(pack(state[2 * k + 1], state[2 * k]))

        # Page switch marked during the previous work
        switch = pending
        if switch:
            active = 1 - active
            pending = False

        # Geometry written during this work, then marked
        work_writes = []
        if work in mark_in:
            inactive = 1 - active
            fresh = realistic_page(rng, epoch)
            for channel in rng.sample(range(32), 5):
                for word in range(4):
                    index = 4 * channel + word
                    pages[inactive][index] = fresh[index]
                    work_writes.append((index, fresh[index]))
            pending = True

        rotated = arith.rotated_baselines(state[0:3], baselines)
        pred = [0] * 128
        predict(pages[active], state, rotated, epoch, mask, epoch_seconds, pred)
        enabled = [c for c in range(32) if (mask >> c) & 1]

        # The catch-up adds the last work's rate steps for the strobes that met its words
        for k, (code_step, carrier_step) in steps.items():
            code_phase = arith.wrap((nco[2 * k + 1] >> 32) + late * code_step)
            carrier_phase = arith.wrap(nco[2 * k + 1] + late * carrier_step)
            nco[2 * k + 1] = pack(code_phase, carrier_phase)
        late = int(work + 1 in overrun_before)
        steps = {}
        for channel in range(32):
            if channel not in enabled:
                for antenna in range(4):
                    k = 4 * channel + antenna
                    code_phase = arith.wrap((nco[2 * k + 1] >> 32) + elapsed * (nco[2 * k] >> 32))
                    carrier_phase = arith.wrap(nco[2 * k + 1] + elapsed * nco[2 * k])
                    nco[2 * k + 1] = pack(code_phase, carrier_phase)
        for channel in enabled:
            for antenna in range(4):
                k = 4 * channel + antenna
                v, p = arith.wrap(pred[k] >> 32), arith.wrap(pred[k])
                old_code, old_carrier = arith.wrap(nco[2 * k] >> 32), arith.wrap(nco[2 * k])
                code_rate, code_phase = arith.nco_update(p, v, arith.wrap(nco[2 * k + 1] >> 32), old_code, elapsed)
                carrier_rate, carrier_phase = arith.nco_update(p, v, arith.wrap(nco[2 * k + 1]), old_carrier, elapsed)
                steps[k] = (old_code - code_rate, old_carrier - carrier_rate)
                nco[2 * k] = pack(code_rate, carrier_rate)
                nco[2 * k + 1] = pack(code_phase, carrier_phase)
                last = channel == enabled[-1] and antenna == 3
                words.append((int(last) << 71) | (antenna << 69) | (channel << 64) | pack(code_rate, carrier_rate))

        controls.append([int(work in overrun_before), len(work_writes), int(work in mark_in), mask,
                         epoch_seconds, updates] + [u32(v) for v in state] + [u32(v) for v in baselines])
        writes += work_writes
        rows += work_rows

    if corrupt:
        beats[9] ^= 1 << 3

    write_hex(os.path.join(out, "back_geometry.hex"), geometry, 16)
    write_hex(os.path.join(out, "back_nco_init.hex"), initial_nco, 16)
    write_hex(os.path.join(out, "back_control.hex"), [v for c in controls for v in c], 8)
    write_hex(os.path.join(out, "back_writes.hex"), [(i << 64) | w for i, w in writes], 18)
    write_hex(os.path.join(out, "back_rows.hex"), [(slot << 224) | sum(v << (32 * k) for k, v in enumerate(h)) for slot, h in rows], 58)
    write_hex(os.path.join(out, "back_beats.hex"), beats, 16)
    write_hex(os.path.join(out, "back_words.hex"), words, 18)
    with open(os.path.join(out, "back_meta.txt"), "w") as handle:
        handle.write(f"{works} {len(words)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", nargs="?", const="word", choices=("word", "correction"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    predictor_vectors(random.Random(args.seed), args.out, args.corrupt == "word")
    nco_vectors(random.Random(args.seed + 100), args.out, args.corrupt)
    back_vectors(random.Random(args.seed + 200), args.out, args.corrupt == "word")


if __name__ == "__main__":
    main()
