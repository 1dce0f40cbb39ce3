"""Whole-engine model: register writes, dumps and strobes in, NCO words and
state beats out.

The model is not cycle accurate. An epoch's work runs at once when its strobe
is given, and the caller says whether the strobe met running work (overrun).
"""

import arith

# Register addresses
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_STATUS_CLEAR = 0x00C
REG_OVERRUN_COUNT = 0x010
REG_EPOCH_COUNT = 0x014
REG_PAGE_CONTROL = 0x018
REG_EPOCH_SECONDS = 0x01C
REG_POWER_REF = 0x020
REG_VAR_CODE = 0x024
REG_VAR_CARRIER = 0x028
REG_POWER_MIN = 0x02C
REG_BASELINE = 0x030
REG_PROCESS_NOISE = 0x060
REG_STATE = 0x0A0
REG_CHANNEL = 0x100
REG_WINDOW_SELECT = 0x1C0
REG_WINDOW_DATA_LO = 0x1C4
REG_WINDOW_DATA_HI = 0x1C8
REG_WINDOW_COMMAND = 0x1CC
REG_GEOMETRY = 0x800

ID_VALUE = 0x5654_4C01
CHANNEL_ENABLE = 1 << 8

RESET_CONFIG = {
    'epoch_seconds': 0x0041_8937,
    'power_ref': 0x0000_1000,
    'var_code': 0x0100_0000,
    'var_carrier': 0x0000_01A3,
    'power_min': 0x0000_0000,
}


def macro_numbers(lanes):
    return {
        'cov': list(range(4, 4 + lanes)),
        'pred': 4 + lanes,
        'nco': 5 + lanes,
        'geom': 6 + lanes,
        'resid': [7 + lanes, 8 + lanes],
    }


def decode_dump(word):
    fields = [arith.wrap(word >> shift, 16) for shift in (80, 64, 48, 32, 16, 0)]
    bit_edge = (word >> 103) & 1
    antenna = (word >> 101) & 3
    channel = (word >> 96) & 31
    return bit_edge, antenna, channel, fields


def encode_dump(bit_edge, antenna, channel, fields):
    word = (bit_edge << 103) | (antenna << 101) | (channel << 96)
    for shift, value in zip((80, 64, 48, 32, 16, 0), fields):
        word |= (value & 0xFFFF) << shift
    return word


def nco_word(last, antenna, channel, code_rate, carrier_rate):
    return ((last << 71) | (antenna << 69) | (channel << 64)
            | (arith.to_unsigned(code_rate) << 32) | arith.to_unsigned(carrier_rate))


def page_entry(geometry, page, channel):
    base = 128 * page + 4 * channel
    words = geometry[base:base + 4]
    los = [arith.wrap(words[0]), arith.wrap(words[0] >> 32), arith.wrap(words[1])]
    return {
        'los': los,
        'range_rate': arith.wrap(words[1] >> 32),
        'range': arith.wrap(words[2]),
        'accel': arith.wrap(words[2] >> 32),
        'epoch': arith.wrap(words[3]),
        'satellite': (words[3] >> 32) & 0xFF,
    }


class Engine:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.macros = macro_numbers(lanes)
        self.bank = arith.bank_assignment(lanes)

        # Registers
        self.config = dict(RESET_CONFIG)
        self.config['baseline'] = [0] * 9
        self.config['process_noise'] = [0] * arith.NUM_STATES
        self.channel = [0] * arith.NUM_CHANNELS
        self.captured = self.capture()
        self.window_select = 0
        self.window_data = [0, 0]
        self.geometry_staged = 0

        # Filter state and RAMs
        self.state = [0] * arith.NUM_STATES
        self.cov = {element: 0 for element in arith.covariance_elements()}
        self.geometry = [0] * 256
        self.pred_ram = [0] * 256
        self.nco_ram = [0] * 256
        self.rotated = [[0, 0, 0] for _ in range(arith.NUM_ANTENNAS)]

        # Sequencer
        self.tracking = False
        self.epoch_count = 0
        self.missed = 0
        self.overrun_count = 0
        self.overrun_sticky = False
        self.active_page = 0
        self.page_pending = False
        self.window_error = False

        # Accumulators and residual buffers
        self.open_buffer = 0
        self.buffers = [{}, {}]
        self.sums = {}
        self.hold = {}

        # Rates of the last work's words, old and new, the holds its words release, and the
        # strobes that met them (k), which the next work's catch-up applies
        self.sent_rates = {}
        self.work_holds = set()
        self.late_strobes = 0

        # Outputs and a record of each work
        self.nco_out = []
        self.state_out = []
        self.works = []

    def capture(self):
        captured = dict(self.config)
        captured['baseline'] = list(self.config['baseline'])
        captured['process_noise'] = list(self.config['process_noise'])
        captured['enabled'] = [c for c in range(arith.NUM_CHANNELS)
                               if self.channel[c] & CHANNEL_ENABLE]
        return captured

    # Register port

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFF_FFFF

        if address == REG_CONTROL:
            self.set_tracking(bool(data & 1))
        elif address == REG_STATUS_CLEAR:
            if data & 4:
                self.overrun_sticky = False
                self.overrun_count = 0
            if data & 8:
                self.window_error = False
        elif address == REG_PAGE_CONTROL:
            if data & 1:
                self.page_pending = True
        elif address == REG_EPOCH_SECONDS:
            self.config['epoch_seconds'] = data
        elif address == REG_POWER_REF:
            self.config['power_ref'] = data
        elif address == REG_VAR_CODE:
            self.config['var_code'] = data
        elif address == REG_VAR_CARRIER:
            self.config['var_carrier'] = data
        elif address == REG_POWER_MIN:
            self.config['power_min'] = data
        elif REG_BASELINE <= address < REG_BASELINE + 4 * 9:
            self.config['baseline'][(address - REG_BASELINE) >> 2] = arith.wrap(data)
        elif REG_PROCESS_NOISE <= address < REG_PROCESS_NOISE + 4 * arith.NUM_STATES:
            self.config['process_noise'][(address - REG_PROCESS_NOISE) >> 2] = data
        elif REG_STATE <= address < REG_STATE + 4 * arith.NUM_STATES:
            if not self.tracking:
                self.state[(address - REG_STATE) >> 2] = arith.wrap(data)
        elif REG_CHANNEL <= address < REG_CHANNEL + 4 * arith.NUM_CHANNELS:
            channel = (address - REG_CHANNEL) >> 2
            self.channel[channel] = data & 0x11F
            # A disable ends the channel's sums in progress without a result
            if not data & CHANNEL_ENABLE:
                for antenna in range(arith.NUM_ANTENNAS):
                    self.sums.pop((antenna, channel), None)
        elif address == REG_WINDOW_SELECT:
            self.window_select = data & 0xFF0F
        elif address == REG_WINDOW_DATA_LO:
            self.window_data[0] = data
        elif address == REG_WINDOW_DATA_HI:
            self.window_data[1] = data
        elif address == REG_WINDOW_COMMAND:
            if self.tracking:
                self.window_error = True
            elif data == 1:
                self.window_write()
        elif REG_GEOMETRY <= address < REG_GEOMETRY + 0x400:
            self.geometry_write(address, data)

    def set_tracking(self, enable):
        if enable and not self.tracking:
            # Enabling clears the sums and both buffers' flags.
            self.tracking = True
            self.epoch_count = 0
            self.missed = 0
            self.late_strobes = 0
            self.open_buffer ^= 1
            self.buffers = [{}, {}]
            self.sums = {}
            self.captured = self.capture()
        elif not enable:
            # A stop ends every hold, so a restart counts each channel's dumps again.
            self.tracking = False
            self.hold = {}

    def window_write(self):
        macro = self.window_select & 0xF
        address = (self.window_select >> 8) & 0xFF
        word = (self.window_data[1] << 32) | self.window_data[0]

        if macro in self.macros['cov']:
            bank = self.bank[macro - self.macros['cov'][0]]
            if address < len(bank):
                self.cov[bank[address]] = arith.wrap(self.window_data[0])
        elif macro == self.macros['pred']:
            self.pred_ram[address] = word
        elif macro == self.macros['nco']:
            self.nco_ram[address] = word
        elif macro == self.macros['geom']:
            self.geometry[address] = word

    def geometry_write(self, address, data):
        if self.page_pending:
            self.window_error = True
            return
        word = (address - REG_GEOMETRY) >> 3
        if address & 4:
            inactive = 1 - self.active_page
            self.geometry[128 * inactive + word] = (data << 32) | self.geometry_staged
        else:
            self.geometry_staged = data

    # Dump link

    def dump(self, word):
        """Returns True when the dump is accumulated, False when dropped.

        The channel register and hold apply as they stand when the dump is
        given, so the caller gives dumps, writes and strobes in the order of
        their transfers at the ports; a dump transferred at a strobe's own
        edge comes before that strobe.
        """
        assert self.tracking, 'dump sent while tracking is stopped'
        bit_edge, antenna, channel, taps = decode_dump(word)
        if not self.channel[channel] & CHANNEL_ENABLE:
            return False
        if channel in self.hold:
            return False

        sums, count = self.sums.get((antenna, channel), ([0] * 6, 0))
        length = arith.channel_length(self.channel[channel])
        sums, count, closed = arith.accumulate(sums, count, taps, bit_edge, length)
        self.sums[(antenna, channel)] = (sums, count)

        buffer = self.buffers[self.open_buffer]
        for closed_sums in closed:
            code_word, carrier_word = arith.discriminate(
                closed_sums, self.captured['power_ref'],
                self.captured['var_code'], self.captured['var_carrier'])
            # A sum whose prompt power is below the buffer's floor gives no measurement, and
            # withdraws an earlier one of the same slots (during an overrun)
            if arith.above_floor(closed_sums, self.captured['power_min']):
                buffer[arith.slot_number(antenna, channel, 0)] = code_word
                buffer[arith.slot_number(antenna, channel, 1)] = carrier_word
            else:
                buffer.pop(arith.slot_number(antenna, channel, 0), None)
                buffer.pop(arith.slot_number(antenna, channel, 1), None)
        return True

    # Epoch strobe

    def strobe(self, busy=False, words_taken=False):
        """An overrun strobe (busy) meets the work's NCO words still outstanding,
        unless words_taken says that the last word was taken at an earlier edge."""
        if not self.tracking:
            return

        # The correlator runs the old rates one more epoch, and holds wait for the words.
        late = busy and not words_taken
        if late:
            self.late_strobes += 1

        # A reassigned channel's hold counts strobes once its words are taken.
        for channel in list(self.hold):
            if late and channel in self.work_holds:
                continue
            if self.hold[channel] is not None:
                self.hold[channel] -= 1
                if self.hold[channel] == 0:
                    del self.hold[channel]

        if busy:
            self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            self.overrun_sticky = True
            self.missed += 1
            return
        self.work()

    def work(self):
        # Buffer swap and elapsed epochs
        closed = self.buffers[self.open_buffer]
        self.open_buffer ^= 1
        self.buffers[self.open_buffer] = {}
        elapsed = (self.missed & 0xFFFF_FFFF) + 1
        self.missed = 0
        self.epoch_count = arith.wrap(self.epoch_count + elapsed)
        self.captured = self.capture()
        config = self.captured

        # Time update
        self.state, self.cov = arith.time_update(
            self.state, self.cov, elapsed, config['epoch_seconds'], config['process_noise'])
        correction = [0] * arith.NUM_STATES

        # Scalar updates in slot order
        applied = 0
        for slot in sorted(closed):
            antenna, channel = slot >> 6, (slot >> 1) & 31
            entry = page_entry(self.geometry, self.active_page, channel)
            row = arith.row_vector(arith.measurement_row(entry['los'], self.rotated[antenna]))
            variance, residual = arith.unpack_residual(closed[slot])
            if arith.scalar_update(correction, self.cov, row, residual, variance):
                applied += 1
        self.state = arith.apply_correction(self.state, correction)

        # State beats
        status = applied | ((elapsed > 1) << 9) | (self.active_page << 10) | (min(elapsed, 0xFFFF) << 16)
        beats = [(arith.to_unsigned(self.epoch_count) << 32) | status]
        for k in range(7):
            beats.append((arith.to_unsigned(self.state[2 * k + 1]) << 32)
                         | arith.to_unsigned(self.state[2 * k]))
        self.state_out.extend(beats)

        # NCO catch-up: each word of the last work adds k epochs of its rate step
        for index, (old, new) in self.sent_rates.items():
            phases = self.nco_ram[2 * index + 1]
            code = arith.wrap((phases >> 32) + self.late_strobes * ((old >> 32) - (new >> 32)))
            carrier = arith.wrap(phases + self.late_strobes * (old - new))
            self.nco_ram[2 * index + 1] = (arith.to_unsigned(code) << 32) | arith.to_unsigned(carrier)
        self.late_strobes = 0

        # Page switch
        reassigned = []
        if self.page_pending:
            new_page = 1 - self.active_page
            for channel in range(arith.NUM_CHANNELS):
                old = page_entry(self.geometry, self.active_page, channel)['satellite']
                new = page_entry(self.geometry, new_page, channel)['satellite']
                if old != new:
                    reassigned.append(channel)
            self.active_page = new_page
            self.page_pending = False
            for channel in reassigned:
                self.hold[channel] = None
                for antenna in range(arith.NUM_ANTENNAS):
                    self.sums.pop((antenna, channel), None)
                    for kind in (0, 1):
                        self.buffers[self.open_buffer].pop(
                            arith.slot_number(antenna, channel, kind), None)

        # Predictor
        attitude = self.state[0:3]
        position = [self.state[i] for i in arith.STATE_POS]
        velocity = [self.state[i] for i in arith.STATE_VEL]
        bias = self.state[arith.STATE_BIAS]
        drift = self.state[arith.STATE_DRIFT]
        self.rotated = arith.rotated_baselines(attitude, config['baseline'])
        for channel in config['enabled']:
            entry = page_entry(self.geometry, self.active_page, channel)
            offset = arith.epoch_offset(self.epoch_count, entry['epoch'])
            distance, rate = arith.extrapolate_range(
                entry['range'], entry['range_rate'], entry['accel'], offset)
            line_rate = arith.geometric_rate(
                rate, entry['los'], velocity, drift, config['epoch_seconds'])
            for antenna in range(arith.NUM_ANTENNAS):
                phase = arith.predicted_phase(
                    distance, entry['los'], position, self.rotated[antenna], bias)
                self.pred_ram[4 * channel + antenna] = (
                    (arith.to_unsigned(line_rate) << 32) | arith.to_unsigned(phase))

        # NCO stage. The replicas of channels without words advance by their old rates.
        words = []
        self.sent_rates = {}
        self.work_holds = set()
        for channel in range(arith.NUM_CHANNELS):
            if channel not in config['enabled']:
                for antenna in range(arith.NUM_ANTENNAS):
                    index = 4 * channel + antenna
                    rates = self.nco_ram[2 * index]
                    phases = self.nco_ram[2 * index + 1]
                    code = arith.wrap((phases >> 32) + elapsed * (rates >> 32))
                    carrier = arith.wrap(phases + elapsed * arith.wrap(rates))
                    self.nco_ram[2 * index + 1] = (arith.to_unsigned(code) << 32) | arith.to_unsigned(carrier)
                continue
            for antenna in range(arith.NUM_ANTENNAS):
                index = 4 * channel + antenna
                predicted = arith.wrap(self.pred_ram[index])
                line_rate = arith.wrap(self.pred_ram[index] >> 32)
                rates = self.nco_ram[2 * index]
                phases = self.nco_ram[2 * index + 1]
                code_rate, code_phase = arith.nco_update(
                    predicted, line_rate, arith.wrap(phases >> 32), arith.wrap(rates >> 32), elapsed)
                carrier_rate, carrier_phase = arith.nco_update(
                    predicted, line_rate, arith.wrap(phases), arith.wrap(rates), elapsed)
                self.sent_rates[index] = (rates, (arith.to_unsigned(code_rate) << 32)
                                          | arith.to_unsigned(carrier_rate))
                # The word's prediction is spent, so its RAM word keeps the rate step instead
                self.pred_ram[index] = ((arith.to_unsigned(arith.wrap((rates >> 32) - code_rate)) << 32)
                                        | arith.to_unsigned(arith.wrap(rates - carrier_rate)))
                self.nco_ram[2 * index] = ((arith.to_unsigned(code_rate) << 32)
                                           | arith.to_unsigned(carrier_rate))
                self.nco_ram[2 * index + 1] = ((arith.to_unsigned(code_phase) << 32)
                                               | arith.to_unsigned(carrier_phase))
                words.append([antenna, channel, code_rate, carrier_rate])
            if channel in self.hold and self.hold[channel] is None:
                self.hold[channel] = 2
                self.work_holds.add(channel)
        for position_in_list, word in enumerate(words):
            last = int(position_in_list == len(words) - 1)
            self.nco_out.append(nco_word(last, *word))

        self.works.append({
            'epoch_count': self.epoch_count,
            'elapsed': elapsed,
            'updates': applied,
            'flagged': len(closed),
            'reassigned': reassigned,
            'nco_words': len(words),
        })
