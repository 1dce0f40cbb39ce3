#!/usr/bin/env python3
"""Stimulus and expected residual words for the front-end testbench.

Writes one command per line for tb_front.sv. The expected words come from the
reference model's arithmetic (model/arith.py), so the bench compares bit for
bit. A result goes to the buffer that was open when the dump that closed its
sum was accepted; the bench swaps only after every dump of an epoch has been
accepted, so that buffer is known here.
"""

import argparse
import copy
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402


def signed16(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice((-32768, 32767))
    if pick < 0.15:
        return rng.randint(-64, 64)
    return rng.randint(-32768, 32767)


def dump_word(bit_edge, antenna, channel, taps):
    word = (bit_edge << 103) | (antenna << 101) | (channel << 96)
    for index, value in enumerate(taps):
        word |= (value & 0xFFFF) << (80 - 16 * index)
    return word


class Front:
    """Sums, flags and buffer contents as the bench should see them."""

    def __init__(self, config, wrong_floor=False):
        self.config = config
        # With wrong_floor a sum exactly at the floor is taken as below it, which the bench
        # must report (make selftest)
        self.wrong_floor = wrong_floor
        self.floor_cases = {"at": 0, "just_below": 0, "above": 0, "below": 0, "withdrawn": 0}
        self.closed_powers = []
        self.captured = dict(config)
        self.tracking = False
        self.open = 0
        self.hold = {}
        self.sums = {}
        self.count = {}
        self.words = [dict(), dict()]
        self.flags = [set(), set()]
        self.clear_channels()

    def clear_channels(self):
        for antenna in range(4):
            for channel in range(32):
                self.sums[(antenna, channel)] = [0] * 6
                self.count[(antenna, channel)] = 0

    def set_tracking(self, on):
        if not on:
            self.clear_channels()
            self.flags = [set(), set()]
            self.hold = {}
        else:
            self.captured = dict(self.config)
        self.tracking = on

    def dump(self, bit_edge, antenna, channel, taps):
        enabled = (self.config["enable"] >> channel) & 1
        if not self.tracking or not enabled or channel in self.hold:
            return
        key = (antenna, channel)
        length = arith.channel_length(self.config["length"][channel])
        sums, count, closed = arith.accumulate(self.sums[key], self.count[key], taps, bit_edge, length)
        self.sums[key] = sums
        self.count[key] = count
        for total in closed:
            code, carrier = arith.discriminate(total, self.captured["power_ref"],
                                               self.captured["var_code"], self.captured["var_carrier"])
            floor = self.captured["power_min"]
            power = arith.prompt_power(total[2], total[3])
            self.closed_powers.append(power)
            keep = arith.above_floor(total, floor)
            if self.wrong_floor and power == floor:
                keep = False
            if floor > 0:
                if power == floor:
                    self.floor_cases["at"] += 1
                elif power + 1 == floor:
                    self.floor_cases["just_below"] += 1
                elif power > floor:
                    self.floor_cases["above"] += 1
                else:
                    self.floor_cases["below"] += 1
            # Both words are written; the flags follow the keep bit, so a sum below the floor
            # withdraws an earlier measurement of its slots in the same buffer
            if not keep and arith.slot_number(antenna, channel, 0) in self.flags[self.open]:
                self.floor_cases["withdrawn"] += 1
            for kind, word in ((0, code), (1, carrier)):
                slot = arith.slot_number(antenna, channel, kind)
                self.words[self.open][slot] = word
                if keep:
                    self.flags[self.open].add(slot)
                else:
                    self.flags[self.open].discard(slot)

    def strobe(self):
        """Every strobe while tracking counts down the holds whose words were sent."""
        for channel in list(self.hold):
            if self.hold[channel] is not None:
                self.hold[channel] -= 1
                if self.hold[channel] == 0:
                    del self.hold[channel]

    def swap(self):
        """The swap starts a work, which takes the configuration for the opened buffer."""
        self.strobe()
        self.open ^= 1
        self.flags[self.open] = set()
        self.captured = dict(self.config)

    def hold_set(self, mask):
        for channel in range(32):
            if (mask >> channel) & 1:
                self.hold[channel] = None
                for antenna in range(4):
                    self.count[(antenna, channel)] = 0
                    for kind in range(2):
                        self.flags[self.open].discard(arith.slot_number(antenna, channel, kind))

    def words_sent(self, mask):
        for channel in range(32):
            if (mask >> channel) & 1 and self.hold.get(channel, 0) is None:
                self.hold[channel] = 2


def write_check(out, front, buffer):
    mask = 0
    for slot in front.flags[buffer]:
        mask |= 1 << slot
    out.append(f"flags {buffer} {mask:064x}")
    for slot in sorted(front.flags[buffer]):
        out.append(f"slot {slot} {front.words[buffer][slot]:016x}")
    out.append("end_check")


def epoch_dumps(rng, front, extra):
    dumps = []
    for channel in range(32):
        for antenna in range(4):
            if not (front.config["enable"] >> channel) & 1 and rng.random() > 0.1:
                continue
            repeats = 2 if rng.random() < extra else 1
            for _ in range(repeats):
                taps = [signed16(rng) for _ in range(6)]
                # Zero early and late powers give a zero code ratio, a zero
                # prompt gives the largest variance scale
                if rng.random() < 0.04:
                    taps[0] = taps[1] = taps[4] = taps[5] = 0
                if rng.random() < 0.04:
                    taps[2] = taps[3] = 0
                bit_edge = int(rng.random() < 0.12)
                dumps.append((bit_edge, antenna, channel, taps))
    rng.shuffle(dumps)
    return dumps


def next_floor(rng, front, dumps, opens, turn):
    """A POWER_MIN for the buffer that opens next, from the sums that the next epoch closes.

    In turn the floor sits exactly at the prompt power of one of those sums (kept) or one
    above it (gated just below the floor), and every fifth turn it is 0. Before an overrun
    strobe no buffer opens, so a floor written then must not be taken: it gates every sum.
    """
    if opens == "none":
        return 0xFFFF_FFFF
    trial = copy.deepcopy(front)
    trial.config["power_min"] = 0
    if opens == "swap":
        trial.swap()
    else:
        trial.set_tracking(True)
    trial.closed_powers = []
    for bit_edge, antenna, channel, taps in dumps:
        trial.dump(bit_edge, antenna, channel, taps)
    if turn % 5 == 4 or not trial.closed_powers:
        return 0
    return rng.choice(trial.closed_powers) + (turn % 2)


def config_line(config):
    return (f"config {config['enable']:08x} {config['power_ref']:08x} "
            f"{config['var_code']:08x} {config['var_carrier']:08x}")


def generate(seed, epochs, wrong_floor=False):
    rng = random.Random(seed)
    # Floors come from a generator of their own, so the dumps are as before release 1.3
    floor_rng = random.Random(seed + 7919)
    enable = rng.getrandbits(32) | 0x0000_00FF
    lengths = [rng.choice((0, 1, 1, 2, 3, 5, 20, 21, 31, rng.randint(1, 20))) for _ in range(32)]
    config = {
        "enable": enable & ~(1 << 9),
        "length": lengths,
        "power_ref": rng.choice((0x1000, rng.getrandbits(32), 0x7FFF_0000, 0)),
        "var_code": rng.choice((0x0100_0000, rng.getrandbits(32))),
        "var_carrier": rng.choice((0x0000_01A3, rng.getrandbits(31))),
        "power_min": 0,
    }
    front = Front(config, wrong_floor)
    out = [config_line(config)]
    for channel, raw in enumerate(lengths):
        out.append(f"length {channel} {raw & 0x1F}")

    out.append("track 1")
    front.set_tracking(True)

    next_dumps = epoch_dumps(rng, front, extra=0.3)
    for epoch in range(epochs):
        dumps = next_dumps
        # A register write in mid-epoch applies from the next work on
        change_at = rng.randrange(len(dumps)) if epoch % 2 else -1
        for index, (bit_edge, antenna, channel, taps) in enumerate(dumps):
            if index == change_at:
                config["power_ref"] = rng.getrandbits(24)
                config["var_code"] = rng.getrandbits(32)
                config["var_carrier"] = rng.getrandbits(28)
                out.append(config_line(config))
            gap = rng.choice((0, 0, 0, 1, 2, 5))
            out.append(f"dump {gap} {dump_word(bit_edge, antenna, channel, taps):026x}")
            front.dump(bit_edge, antenna, channel, taps)

        if epoch == epochs // 2:
            out.append("quiesce")
            mask = (1 << 3) | (1 << 17) | (1 << 30)
            out.append(f"hold {mask:08x}")
            front.hold_set(mask)
            for bit_edge, antenna, channel, taps in epoch_dumps(rng, front, extra=0.0)[:40]:
                out.append(f"dump 0 {dump_word(bit_edge, antenna, channel, taps):026x}")
                front.dump(bit_edge, antenna, channel, taps)
            out.append(f"release {mask:08x}")
            front.words_sent(mask)

        # The next epoch's dumps are drawn here, as the next pass of the loop would draw them,
        # so that the floor of the buffer that opens next can be set from their sums
        if epoch + 1 < epochs:
            next_dumps = epoch_dumps(rng, front, extra=0.05 if (epoch + 1) % 3 else 0.3)
        opens = "track" if epoch == epochs - 2 else ("none" if epoch % 4 == 2 else "swap")
        config["power_min"] = next_floor(floor_rng, front, next_dumps if epoch + 1 < epochs else [], opens, epoch)
        out.append(f"floor {config['power_min']:08x}")

        if epoch == epochs - 2:
            out.append("track 0")
            front.set_tracking(False)
            out.append("track 1")
            front.set_tracking(True)
            continue

        # An overrun leaves the buffers as they are, but its strobe counts
        if epoch % 4 == 2:
            out.append("strobe")
            front.strobe()
            continue

        out.append("swap")
        front.swap()
        write_check(out, front, front.open ^ 1)

    out.append("swap")
    front.swap()
    write_check(out, front, front.open ^ 1)
    out.append("done")
    return out, front.floor_cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--epochs", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong-floor", action="store_true",
                        help="expect sums exactly at the floor to be gated (a bad input for the self-test)")
    args = parser.parse_args()
    lines, floor_cases = generate(args.seed, args.epochs, args.wrong_floor)
    print(f"seed {args.seed} power floor: " + ", ".join(f"{count} {name}" for name, count in floor_cases.items()))
    missing = [name for name in ("at", "just_below", "above", "below") if floor_cases[name] == 0]
    if missing:
        sys.exit(f"seed {args.seed}: no sum {', '.join(missing)} the floor")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
