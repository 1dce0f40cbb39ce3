#!/usr/bin/env python3
"""Write the bench's vector cases to tests/cases/<case>/."""

import argparse
import math
import os
import shutil
import sys

import arith
import engine
import scenario
import schedule

LANES = 2
SPACING = 45000
CYCLES_PER_SETUP_WRITE = 25
DUMP_WINDOW = 30000

EPOCH_SECONDS = 0x0041_8937
POWER_REF = 0x0000_0100
VAR_CODE = 0x2000_0000
VAR_CARRIER = 0x0000_01A3

# Body-frame baselines of antennas 1 to 3, metres
BASELINES = [1.5, 0.0, 0.0, 0.0, 1.0, 0.02, 1.5, 1.0, -0.01]

# Initial estimate errors and prior standard deviations by state
ESTIMATE_ERRORS = [0.002, -0.0015, 0.0025, 0.003, -0.002, 0.001,
                   0.01, -0.008, 0.006, 0.02, -0.01, 0.01, 0.007, 0.02]
PRIOR_SIGMA = [0.003, 0.003, 0.003, 0.01, 0.01, 0.01,
               0.015, 0.015, 0.015, 0.05, 0.05, 0.05, 0.01, 0.05]
PROCESS_NOISE = [0, 0, 0, 2, 2, 2, 0, 0, 0, 17, 17, 17, 0, 17]

# Page reference epoch of the set-up, so that the range acceleration matters
SETUP_REFERENCE = -900
NOISE = 100.0


class Case:
    def __init__(self, name, channels, epochs, seed, lengths=None, gaps=None,
                 busy=(), late_dumps=(), page_switch=None, disable_at=None,
                 accelerating=(0,), bit_phases=None, config=None, covariance=None,
                 later_writes=None, cycles=False, restart=None, floor_writes=None):
        self.name = name
        self.channels = list(channels)
        self.epochs = epochs
        self.seed = seed
        self.lengths = lengths or {}
        self.gaps = gaps or [SPACING] * (epochs - 1)
        self.busy = set(busy)
        self.late_dumps = dict(late_dumps)
        self.page_switch = page_switch
        self.disable_at = disable_at
        self.accelerating = accelerating
        self.bit_phases = bit_phases or {}
        self.config = config or {}
        self.covariance = covariance
        self.later_writes = later_writes or {}
        self.cycles = cycles
        self.restart = restart
        # POWER_MIN writes by epoch (-1 for the set-up): a value, or a rule that picks the
        # floor from the prompt powers of the sums that the floor's buffer takes, see pick_floor
        self.floor_writes = floor_writes or {}

    def strobes(self):
        cycles = [0]
        for gap in self.gaps:
            cycles.append(cycles[-1] + gap)
        return cycles


CASES = [
    Case('full_load', range(32), 5, seed=101),
    Case('partial_load', range(12), 5, seed=102),
    Case('integration', range(32), 6, seed=103,
         lengths={c: [1, 2, 3, 4, 5, 0, 7, 10, 13, 16, 19, 20, 25, 1, 2, 20][c % 16]
                  for c in range(32)},
         bit_phases={c: [3, 4, 5, 2, 6][c % 5] for c in range(32)},
         disable_at=4),
    # Tracking stops in epoch 3 while channels 7 and 19 are held and starts again in epoch 4
    Case('page_switch', list(range(12)) + [19], 6, seed=104,
         page_switch={'epoch': 1, 'channels': [7, 19], 'reference_shift': 1000},
         accelerating=(3, 12), restart={'stop': 3, 'start': 4}),
    Case('overrun', range(32), 6, seed=105,
         gaps=[SPACING, 10000, 60000, SPACING, SPACING], busy=[2],
         late_dumps={0: 9, 3: 5}),
    # Exact innovation variances, a 2 ms channel held at a page switch, a
    # channel disabled after writing both buffers, and timed works
    Case('corner_cases', (3, 7, 29), 6, seed=106,
         gaps=[15000] * 5, lengths={7: 2},
         page_switch={'epoch': 1, 'channels': [7], 'reference_shift': 1000},
         config={'power_ref': 0, 'var_carrier': 0, 'process_noise': [0] * 14},
         covariance={},
         later_writes={0: [(engine.REG_VAR_CARRIER, 1)],
                       1: [(engine.REG_PROCESS_NOISE + 4 * 12, 40)],
                       3: [(engine.REG_CHANNEL + 4 * 29, 1)]},
         cycles=True),
    # Power floor: a sum exactly at the floor (kept) and one just below it (gated), a floor
    # written while work runs, a floor of 0 and one that gates every sum
    Case('power_floor', range(8), 6, seed=107, gaps=[15000] * 5,
         floor_writes={-1: ('at', 0, 0.5), 0: ('below', 1, 0.5), 1: 0, 2: ('at', 3, 0.3),
                       3: 0xFFFF_FFFF}),
    # An overrun with a floor: slots first written at or above the floor and then by a sum
    # below it end without a measurement, and a write during the overrun waits for the swap
    Case('floor_overrun', range(8), 5, seed=108, gaps=[15000, 3000, 20000, 15000], busy=[2],
         floor_writes={0: ('withdraw', 1, 2), 2: 0}),
]


def setup_config_writes(config=None):
    config = config or {}
    writes = [(engine.REG_EPOCH_SECONDS, EPOCH_SECONDS),
              (engine.REG_POWER_REF, config.get('power_ref', POWER_REF)),
              (engine.REG_VAR_CODE, config.get('var_code', VAR_CODE)),
              (engine.REG_VAR_CARRIER, config.get('var_carrier', VAR_CARRIER))]
    if 'power_min' in config:
        writes.append((engine.REG_POWER_MIN, config['power_min']))
    for index, value in enumerate(BASELINES):
        writes.append((engine.REG_BASELINE + 4 * index, arith.to_unsigned(scenario.q20(value))))
    for index, value in enumerate(config.get('process_noise', PROCESS_NOISE)):
        writes.append((engine.REG_PROCESS_NOISE + 4 * index, value))
    return writes


def prior_covariance(case, i, j):
    if case.covariance is not None:
        return case.covariance.get((i, j), 0)
    return scenario.q24(PRIOR_SIGMA[i] ** 2) if i == j else 0


def window_writes(macro, address, word, wide=True):
    writes = [(engine.REG_WINDOW_SELECT, (address << 8) | macro),
              (engine.REG_WINDOW_DATA_LO, word & 0xFFFF_FFFF)]
    if wide:
        writes.append((engine.REG_WINDOW_DATA_HI, word >> 32))
    writes.append((engine.REG_WINDOW_COMMAND, 1))
    return writes


def geometry_page_writes(page_words):
    """Writes of a whole page through the GEOMETRY range (inactive page)."""
    writes = []
    for word_index, word in enumerate(page_words):
        address = engine.REG_GEOMETRY + 8 * word_index
        writes.append((address, word & 0xFFFF_FFFF))
        writes.append((address + 4, word >> 32))
    return writes


def page(assignment, reference):
    words = [0] * 128
    for channel, satellite in assignment.items():
        words[4 * channel:4 * channel + 4] = satellite.page_words(reference)
    return words


def dump_plan(case, epoch, gap, start=None):
    """(offset, channel, antenna) for every dump of an epoch, in send order.

    A reassigned channel sends first in the epoch of its page switch, so that
    its dumps meet the switch while the filter still runs. No dump is sent in
    the epoch of a stop, and in the epoch of a restart they start at `start`.
    """
    if case.restart and epoch == case.restart['stop']:
        return []
    late_channel = case.late_dumps.get(epoch)
    early_channels = []
    if case.page_switch and epoch == case.page_switch['epoch'] + 1:
        early_channels = case.page_switch['channels']

    early, normal, late = [], [], []
    for channel in range(arith.NUM_CHANNELS):
        for antenna in range(arith.NUM_ANTENNAS):
            if channel not in case.channels:
                continue
            if channel in early_channels:
                early.append((channel, antenna))
            elif channel == late_channel:
                late.append((channel, antenna))
            else:
                normal.append((channel, antenna))

    plan = []
    for index, (channel, antenna) in enumerate(early):
        plan.append((100 + 50 * index, channel, antenna))

    window = min(DUMP_WINDOW, gap - 1000)
    if start is None:
        start = max(400, 150 + 50 * len(early)) if early else 200
    step = min(200, (window - start) // max(1, len(normal)))
    for index, (channel, antenna) in enumerate(normal):
        plan.append((start + step * index, channel, antenna))

    for index, (channel, antenna) in enumerate(late):
        plan.append((gap - 10 - 4 * (len(late) - 1 - index), channel, antenna))
    return plan


def restart_writes(case, model, correlator, stopped_strobes):
    """Writes of firmware that starts tracking again after a stop.

    The epoch count starts again at 0, so the reference epochs of the active
    page move back by the epochs that the count loses. The NCO RAM gets the
    rates that the correlator runs and the phases at the second strobe.
    """
    macros = engine.macro_numbers(LANES)
    lost = model.epoch_count + stopped_strobes
    writes = []
    for channel in case.channels:
        address = 128 * model.active_page + 4 * channel + 3
        word = model.geometry[address]
        reference = arith.to_unsigned(arith.wrap(word) - lost)
        writes += window_writes(macros['geom'], address, (word >> 32 << 32) | reference)
    for channel in case.channels:
        for address, word in sorted(correlator.nco_words_for_firmware(channel, strobes=2).items()):
            writes += window_writes(macros['nco'], address, word)
    writes.append((engine.REG_CONTROL, 1))
    return writes


class RecordingEngine(engine.Engine):
    """The engine model, which also records the prompt power of every closed sum."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.closed = []

    def dump(self, word):
        bit_edge, antenna, channel, taps = engine.decode_dump(word)
        closed = []
        if self.tracking and self.channel[channel] & engine.CHANNEL_ENABLE and channel not in self.hold:
            sums, count = self.sums.get((antenna, channel), ([0] * 6, 0))
            length = arith.channel_length(self.channel[channel])
            closed = arith.accumulate(sums, count, taps, bit_edge, length)[2]
        floor = arith.to_unsigned(self.captured['power_min'])
        taken = super().dump(word)
        for total in closed:
            self.closed.append((antenna, channel, arith.prompt_power(total[2], total[3]), floor))
        return taken


def pick_floor(rule, powers):
    """A floor from the prompt powers of the sums closed in each epoch.

    ('at', e, q): the power at quantile q of epoch e, so that sum is kept at the floor.
    ('below', e, q): one above that power, so that sum is gated just below the floor.
    ('withdraw', e1, e2): the epoch e1 power of a slot whose epoch e2 sum has less power,
    the one nearest the median, so that its first sum is kept and its second gated.
    """
    kind = rule[0]
    if kind in ('at', 'below'):
        values = sorted(power for _, _, power, _ in powers[rule[1]])
        value = values[int(rule[2] * (len(values) - 1))]
        return value if kind == 'at' else value + 1
    first = {(a, c): power for a, c, power, _ in powers[rule[1]]}
    second = {(a, c): power for a, c, power, _ in powers[rule[2]]}
    values = sorted(list(first.values()) + list(second.values()))
    median = values[len(values) // 2]
    falling = [first[key] for key in first if key in second and second[key] < first[key]]
    assert falling, 'no slot loses power between the two epochs'
    return min(falling, key=lambda value: (abs(value - median), value))


def resolve_floors(case):
    """Case floors as values, picked in epoch order.

    A floor written in epoch w only changes the sums of epochs after w and, through the
    filter, the dumps of epoch w + 3 on, so a later floor left at 0 while an earlier one is
    picked changes none of the powers that the pick reads.
    """
    floors = {}
    for epoch in sorted(case.floor_writes):
        rule = case.floor_writes[epoch]
        if isinstance(rule, int):
            floors[epoch] = rule
            continue
        trial = dict(floors)
        for later in case.floor_writes:
            trial.setdefault(later, 0)
        floors[epoch] = pick_floor(rule, build_case(case, trial)['powers'])
    return floors


def check_floors(case, result):
    """Each picked floor meets the sums it was picked for."""
    powers = result['powers']
    for epoch, rule in case.floor_writes.items():
        if isinstance(rule, int):
            continue
        floor = result['floors'][epoch]
        if rule[0] == 'at':
            found = any(power == floor == captured for _, _, power, captured in powers[rule[1]])
        elif rule[0] == 'below':
            found = any(power + 1 == floor == captured for _, _, power, captured in powers[rule[1]])
        else:
            first = {(a, c): p for a, c, p, captured in powers[rule[1]] if captured == floor and p >= floor}
            found = any(p < floor == captured and (a, c) in first for a, c, p, captured in powers[rule[2]])
        if not found:
            sys.exit(f'{case.name}: the floor written in epoch {epoch} misses the sums it was picked for')


def build_case(case, floors=None):
    if floors is None:
        floors = resolve_floors(case) if case.floor_writes else {}
    rng_seed = case.seed
    satellites = scenario.make_satellites(33, rng_seed, EPOCH_SECONDS, case.accelerating)
    baselines = [scenario.q20(b) for b in BASELINES]
    truth = scenario.Receiver(EPOCH_SECONDS, baselines)
    estimate = scenario.Receiver(EPOCH_SECONDS, baselines, ESTIMATE_ERRORS)

    assignment = {channel: satellites[channel] for channel in range(arith.NUM_CHANNELS)}
    spares = [satellites[32 - k] for k in range(len(case.page_switch['channels']))] if case.page_switch else []

    # Set-up writes
    config = dict(case.config)
    if -1 in floors:
        config['power_min'] = floors[-1]
    setup = setup_config_writes(config)
    for index, value in enumerate(estimate.state_registers(0)):
        setup.append((engine.REG_STATE + 4 * index, arith.to_unsigned(value)))
    for channel in range(arith.NUM_CHANNELS):
        value = 0
        if channel in case.channels:
            value = engine.CHANNEL_ENABLE | case.lengths.get(channel, 1)
        setup.append((engine.REG_CHANNEL + 4 * channel, value))

    macros = engine.macro_numbers(LANES)
    for lane, bank in enumerate(arith.bank_assignment(LANES)):
        for address, (i, j) in enumerate(bank):
            value = prior_covariance(case, i, j)
            setup += window_writes(macros['cov'][lane], address, value, wide=False)

    first_page = page(assignment, SETUP_REFERENCE)
    for address, word in enumerate(first_page):
        if case.page_switch or (address >> 2) in case.channels:
            setup += window_writes(macros['geom'], address, word)

    correlator = scenario.Correlator(truth, assignment, NOISE, rng_seed + 7)
    for channel in range(arith.NUM_CHANNELS):
        code_error = ((channel * 37) % 9 - 4) * (1 << 19)
        correlator.start(channel, assignment[channel], estimate, code_error, 0)
    for channel in case.channels:
        for address, word in sorted(correlator.nco_words_for_firmware(channel).items()):
            setup += window_writes(macros['nco'], address, word)
    setup.append((engine.REG_CONTROL, 1))

    # Writes during tracking
    writes = {}
    if case.page_switch:
        switch_epoch = case.page_switch['epoch']
        new_assignment = dict(assignment)
        for channel, spare in zip(case.page_switch['channels'], spares):
            new_assignment[channel] = spare
        reference = switch_epoch + 1 + case.page_switch['reference_shift']
        writes[switch_epoch] = geometry_page_writes(page(new_assignment, reference))
        writes[switch_epoch].append((engine.REG_PAGE_CONTROL, 1))
    if case.disable_at is not None:
        writes[case.disable_at] = [(engine.REG_CHANNEL + 4 * c, case.lengths.get(c, 1))
                                   for c in case.channels]
    for epoch, extra in case.later_writes.items():
        writes.setdefault(epoch, []).extend(extra)
    # A floor is written first in its epoch, so that it meets the work of that epoch's strobe
    for epoch, value in floors.items():
        if epoch >= 0:
            writes.setdefault(epoch, []).insert(0, (engine.REG_POWER_MIN, value))
    if case.restart:
        writes.setdefault(case.restart['stop'], []).append((engine.REG_CONTROL, 0))

    for channel, phase in case.bit_phases.items():
        satellites[channel].bit_phase = phase

    # Closed-loop run
    model = RecordingEngine(LANES)
    for address, data in setup:
        model.write(address, data)

    strobes = case.strobes()
    dumps = []
    replica_checks = 0
    replica_misses = 0
    expected_replica = {}
    carrier_errors = {}
    cycles = []
    stopped_strobes = 0
    powers = {}
    for epoch in range(case.epochs):
        busy = epoch in case.busy
        if not model.tracking:
            stopped_strobes += 1
        words_before = len(model.nco_out)
        closed_slots = sorted(model.buffers[model.open_buffer])
        model.strobe(busy)

        # Filter latency of the works that no register access meets and that
        # skip no update, since the model does not say which slots it skips
        if case.cycles and not busy and epoch not in writes:
            if model.works[-1]['updates'] == len(closed_slots):
                cycles.append((epoch, schedule.epoch_cycles(LANES, closed_slots).total))
        if not busy:
            words = model.nco_out[words_before:]
            apply_at = epoch + 2 if (epoch + 1) in case.busy else epoch + 1
            correlator.schedule(words, apply_at)
            # A late strobe runs the old rates one more epoch
            late = apply_at - epoch - 1
            for word in words:
                antenna, channel = (word >> 69) & 3, (word >> 64) & 31
                index = 4 * channel + antenna
                phases = model.nco_ram[2 * index + 1]
                old = model.sent_rates[index][0]
                expected_replica[(apply_at + 1, antenna, channel)] = (
                    arith.wrap((phases >> 32) + late * (old >> 32)),
                    arith.wrap(phases + late * old), model.works[-1]['elapsed'])
            if case.page_switch and epoch == case.page_switch['epoch'] + 1:
                for channel, spare in zip(case.page_switch['channels'], spares):
                    assert channel in model.works[-1]['reassigned']
                    correlator.reassign_at(channel, spare, apply_at)

        for address, data in writes.get(epoch, []):
            model.write(address, data)

        # Replica phases one epoch after new rates apply
        for (at, antenna, channel), (code, carrier, elapsed) in list(expected_replica.items()):
            if at != epoch:
                continue
            key = (antenna, channel)
            replica_checks += 1
            if (code, carrier) != (correlator.code[key], correlator.carrier[key]):
                replica_misses += 1
                raise AssertionError(f'{case.name}: replica of {key} differs at strobe {epoch}')
            del expected_replica[(at, antenna, channel)]

        correlator.begin_interval(epoch)
        dump_start = None
        if case.restart and epoch == case.restart['start']:
            restart = restart_writes(case, model, correlator, stopped_strobes)
            for address, data in restart:
                model.write(address, data)
            writes[epoch] = writes.get(epoch, []) + restart
            dump_start = 1000 * math.ceil((1000 + CYCLES_PER_SETUP_WRITE * len(restart)) / 1000)
        gap = case.gaps[epoch] if epoch < len(case.gaps) else SPACING
        closed_before = len(model.closed)
        for offset, channel, antenna in dump_plan(case, epoch, gap, dump_start):
            word, error = correlator.dump(channel, antenna, epoch)
            if model.dump(word):
                carrier_errors.setdefault(epoch, []).append(error)
            dumps.append((epoch, offset, word))
        powers[epoch] = model.closed[closed_before:]
        correlator.end_interval()

    regs = [(-1, address, data) for address, data in setup]
    for epoch in sorted(writes):
        regs += [(epoch, address, data) for address, data in writes[epoch]]

    first_strobe = 1000 * math.ceil((2000 + CYCLES_PER_SETUP_WRITE * len(setup)) / 1000)
    return {
        'regs': regs,
        'dumps': dumps,
        'nco': list(model.nco_out),
        'state': list(model.state_out),
        'first_strobe': first_strobe,
        'strobes': strobes,
        'works': model.works,
        'carrier_errors': carrier_errors,
        'replica': (replica_checks, replica_misses),
        'setup_writes': len(setup),
        'cycles': cycles,
        'stopped_strobes': stopped_strobes,
        'powers': powers,
        'floors': floors,
    }


def backpressure_from(full_load_case, overrun_strobe):
    """Expected outputs of the full-load stimulus when one strobe overruns."""
    model = engine.Engine(LANES)
    for epoch, address, data in full_load_case['regs']:
        if epoch == -1:
            model.write(address, data)
    for epoch in range(len(full_load_case['strobes'])):
        model.strobe(busy=epoch == overrun_strobe)
        for dump_epoch, offset, word in full_load_case['dumps']:
            if dump_epoch == epoch:
                model.dump(word)
    result = dict(full_load_case)
    result['nco'] = list(model.nco_out)
    result['state'] = list(model.state_out)
    result['works'] = model.works
    result['cycles'] = []
    return result


def write_case(directory, name, result, strobe_file=False):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, 'meta.txt'), 'w') as out:
        out.write(f'epochs {len(result["strobes"])}\n')
        out.write(f'spacing {SPACING}\n')
        out.write(f'first_strobe {result["first_strobe"]}\n')
        out.write(f'lanes {LANES}\n')
        if result.get('stopped_strobes'):
            out.write(f'stopped_strobes {result["stopped_strobes"]}\n')
    with open(os.path.join(path, 'regs.txt'), 'w') as out:
        for epoch, address, data in result['regs']:
            out.write(f'{epoch} {address:03x} {data:08x}\n')
    with open(os.path.join(path, 'dumps.txt'), 'w') as out:
        for epoch, offset, word in result['dumps']:
            out.write(f'{epoch} {offset} {word:026x}\n')
    with open(os.path.join(path, 'nco.txt'), 'w') as out:
        for word in result['nco']:
            out.write(f'{word:018x}\n')
    with open(os.path.join(path, 'state.txt'), 'w') as out:
        for beat in result['state']:
            out.write(f'{beat:016x}\n')
    cycles_path = os.path.join(path, 'cycles.txt')
    if result['cycles']:
        with open(cycles_path, 'w') as out:
            for epoch, cycles in result['cycles']:
                out.write(f'{epoch} {cycles}\n')
    elif os.path.exists(cycles_path):
        os.remove(cycles_path)
    strobes_path = os.path.join(path, 'strobes.txt')
    if strobe_file:
        with open(strobes_path, 'w') as out:
            for cycle in result['strobes']:
                out.write(f'{cycle}\n')
    elif os.path.exists(strobes_path):
        os.remove(strobes_path)


def summary(name, result):
    lines = [f'{name}: {result["setup_writes"]} set-up writes, first strobe {result["first_strobe"]}, '
             f'{len(result["dumps"])} dumps, {len(result["nco"])} NCO words, '
             f'{len(result["state"]) // 8} state frames, '
             f'last strobe at {result["first_strobe"] + result["strobes"][-1]}']
    for work in result['works']:
        lines.append(f'  E {work["epoch_count"]}: m {work["elapsed"]}, updates {work["updates"]} '
                     f'of {work["flagged"]}, NCO words {work["nco_words"]}, '
                     f'reassigned {work["reassigned"]}')
    for epoch, errors in sorted(result['carrier_errors'].items()):
        worst = max(abs(e) for e in errors)
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        lines.append(f'  interval {epoch}: carrier error rms {rms * 1000:.2f} mm, worst {worst * 1000:.2f} mm')
    for epoch, floor in sorted(result.get('floors', {}).items()):
        lines.append(f'  POWER_MIN written in epoch {epoch}: {floor:08x}')
    if result.get('floors'):
        for epoch, closed in sorted(result['powers'].items()):
            gated = sum(power < captured for _, _, power, captured in closed)
            at = sum(power == captured for _, _, power, captured in closed if captured)
            lines.append(f'  epoch {epoch}: {len(closed)} sums, {gated} below the floor, {at} at it')
    checks, misses = result['replica']
    lines.append(f'  replica phases checked {checks}, differing {misses}')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
    parser.add_argument('--verbose', action='store_true')
    args = parser.parse_args()

    results = {}
    for case in CASES:
        result = build_case(case)
        quarter = scenario.WAVELENGTH_METRES / 4
        for epoch, errors in result['carrier_errors'].items():
            if max(abs(e) for e in errors) >= quarter:
                sys.exit(f'{case.name}: carrier error beyond a quarter wavelength in interval {epoch}')
        check_floors(case, result)
        results[case.name] = result
        uneven = case.gaps != [SPACING] * (case.epochs - 1)
        write_case(args.out, case.name, result, strobe_file=bool(case.busy) or uneven)

    results['backpressure'] = backpressure_from(results['full_load'], overrun_strobe=3)
    write_case(args.out, 'backpressure', results['backpressure'])

    for name, result in results.items():
        if args.verbose:
            print(summary(name, result))


if __name__ == '__main__':
    main()
