"""Test scenario: receiver and satellite truth, geometry pages and a
correlator model whose replicas follow the engine's own NCO words.

Time is counted in epochs of the epoch count E, so strobe k of a run is at
epoch k + 1 and the correlator's interval k runs from epoch k + 1 to k + 2.
Phases are held in LSB of Q12.20 metres, modulo 2^32.
"""

import math
import random

import arith
import engine

CHIP_METRES = 293.0522
WAVELENGTH_METRES = 0.190293673
MODULUS = 1 << 32


def phase_difference(a, b):
    """a - b modulo 2^32 LSB, in (-2^31, 2^31]."""
    return (a - b + MODULUS / 2) % MODULUS - MODULUS / 2


def q20(value):
    return int(round(value * (1 << 20)))


def q30(value):
    return int(round(value * (1 << 30)))


def q24(value):
    return int(round(value * (1 << 24)))


class Satellite:
    def __init__(self, number, azimuth, elevation, distance, range_rate, accel,
                 amplitude, bit_phase, seed, epoch_seconds):
        self.number = number
        self.amplitude = amplitude
        self.bit_phase = bit_phase
        self.bits = random.Random(seed)
        self.bit_values = {}

        los = (math.cos(elevation) * math.sin(azimuth),
               math.cos(elevation) * math.cos(azimuth),
               math.sin(elevation))
        self.los = [q30(v) for v in los]

        # Quantized range model at epoch 0; it is the truth of the scenario.
        seconds = epoch_seconds / MODULUS
        self.range0 = arith.wrap(q20(distance))
        self.rate0 = q20(range_rate * seconds)
        self.accel = int(round(accel * seconds * seconds * 2.0 ** 40))

    def range_lsb(self, epoch):
        """True range in LSB (float, not wrapped) at a real epoch."""
        return self.range0 + self.rate0 * epoch + self.accel * epoch * epoch / 2.0 ** 21

    def page_words(self, reference):
        """The four geometry words of this satellite for a reference epoch."""
        distance = arith.wrap(int(math.floor(self.range_lsb(reference))))
        rate = self.rate0 + int(round(self.accel * reference / 2.0 ** 20))
        return [
            (arith.to_unsigned(self.los[1]) << 32) | arith.to_unsigned(self.los[0]),
            (arith.to_unsigned(rate) << 32) | arith.to_unsigned(self.los[2]),
            (arith.to_unsigned(self.accel) << 32) | arith.to_unsigned(distance),
            (self.number << 32) | arith.to_unsigned(reference),
        ]

    def bit(self, epoch):
        """Data bit sign and bit-edge flag of the dump that starts at an epoch."""
        index = (epoch - self.bit_phase) // 20
        if index not in self.bit_values:
            self.bit_values[index] = self.bits.choice((-1, 1))
        return self.bit_values[index], int((epoch - self.bit_phase) % 20 == 0)


class Receiver:
    """Truth of the receiver: attitude, position and clock as functions of time."""

    def __init__(self, epoch_seconds, baselines, errors=None):
        """errors: offsets of the 14 states, for a receiver as estimated."""
        errors = errors or [0.0] * arith.NUM_STATES
        self.errors = errors
        self.seconds = epoch_seconds / MODULUS
        self.baselines = [b / 2.0 ** 20 for b in baselines]
        self.position0 = tuple(p + e for p, e in zip((12.5, -7.25, 1.5), errors[6:9]))
        self.velocity = tuple(v + e for v, e in zip((3.0, -1.2, 0.05), errors[9:12]))
        self.bias0 = 35.0 + errors[12]
        self.drift = 0.4 + errors[13]

    def attitude(self, epoch):
        t = epoch * self.seconds
        roll = 0.05 * math.sin(2 * math.pi * t / 8.0 + 0.4) + self.errors[0]
        pitch = -0.02 + 0.01 * math.sin(2 * math.pi * t / 6.0) + self.errors[1]
        heading = 0.3 + 0.02 * t + self.errors[2]
        return roll, pitch, heading

    def attitude_rate(self, epoch):
        t = epoch * self.seconds
        return (0.05 * 2 * math.pi / 8.0 * math.cos(2 * math.pi * t / 8.0 + 0.4) + self.errors[3],
                0.01 * 2 * math.pi / 6.0 * math.cos(2 * math.pi * t / 6.0) + self.errors[4],
                0.02 + self.errors[5])

    def position(self, epoch):
        t = epoch * self.seconds
        return [p + v * t for p, v in zip(self.position0, self.velocity)]

    def bias(self, epoch):
        return self.bias0 + self.drift * epoch * self.seconds

    def rotated(self, epoch, antenna):
        if antenna == 0:
            return [0.0, 0.0, 0.0]
        roll, pitch, heading = self.attitude(epoch)
        x, y, z = self.baselines[3 * (antenna - 1):3 * antenna]
        y, z = (math.cos(roll) * y - math.sin(roll) * z, math.sin(roll) * y + math.cos(roll) * z)
        z, x = (math.cos(pitch) * z - math.sin(pitch) * x, math.sin(pitch) * z + math.cos(pitch) * x)
        x, y = (math.cos(heading) * x - math.sin(heading) * y, math.sin(heading) * x + math.cos(heading) * y)
        return [x, y, z]

    def phase(self, satellite, antenna, epoch):
        """True code and carrier phase of one antenna, LSB, not wrapped."""
        los = [e / 2.0 ** 30 for e in satellite.los]
        position = self.position(epoch)
        rotated = self.rotated(epoch, antenna)
        projection = sum(e * (p + r) for e, p, r in zip(los, position, rotated))
        return satellite.range_lsb(epoch) + (self.bias(epoch) - projection) * 2.0 ** 20

    def state_registers(self, epoch):
        """The state at an epoch in Q12.20."""
        values = list(self.attitude(epoch)) + list(self.attitude_rate(epoch))
        values += self.position(epoch) + list(self.velocity)
        values += [self.bias(epoch), self.drift]
        return [arith.wrap(q20(v)) for v in values]


def make_satellites(count, seed, epoch_seconds, accelerating=()):
    rng = random.Random(seed)
    numbers = rng.sample(range(1, 64), count)
    satellites = []
    for index, number in enumerate(numbers):
        accel = rng.uniform(-0.05, 0.05)
        if index in accelerating:
            accel = 0.18
        satellites.append(Satellite(
            number=number,
            azimuth=rng.uniform(0, 2 * math.pi),
            elevation=math.radians(rng.uniform(12, 85)),
            distance=rng.uniform(20.0e6, 26.0e6),
            range_rate=rng.uniform(-800.0, 800.0),
            accel=accel,
            amplitude=rng.uniform(3000.0, 5000.0),
            bit_phase=rng.randrange(20),
            seed=rng.randrange(1 << 30),
            epoch_seconds=epoch_seconds))
    return satellites


class Correlator:
    """Correlator bank: one code and one carrier replica per channel and antenna.

    Rates change at the strobe that the caller gives for each set of NCO words;
    between strobes each replica advances by its rate once per epoch.
    """

    def __init__(self, receiver, assignment, noise, seed):
        self.receiver = receiver
        self.assignment = dict(assignment)
        self.noise = noise
        self.rng = random.Random(seed)
        self.code = {}
        self.carrier = {}
        self.code_rate = {}
        self.carrier_rate = {}
        self.pending = []
        self.reassign = {}

    def start(self, channel, satellite, estimate, code_error, carrier_error):
        """Replicas of one channel at strobe 0 (epoch 1), on the phases that
        the estimated receiver predicts, the code with an extra error."""
        for antenna in range(arith.NUM_ANTENNAS):
            now = estimate.phase(satellite, antenna, 1)
            later = estimate.phase(satellite, antenna, 2)
            rate = int(round(later - now))
            key = (antenna, channel)
            self.code[key] = arith.wrap(int(round(now)) + code_error)
            self.carrier[key] = arith.wrap(int(round(now)) + carrier_error)
            self.code_rate[key] = rate
            self.carrier_rate[key] = rate

    def nco_words_for_firmware(self, channel, strobes=1):
        """NCO RAM words that firmware loads: the rates, and the phases that
        the replicas reach `strobes` strobes after the current one."""
        words = {}
        for antenna in range(arith.NUM_ANTENNAS):
            key = (antenna, channel)
            code_next = arith.wrap(self.code[key] + strobes * self.code_rate[key])
            carrier_next = arith.wrap(self.carrier[key] + strobes * self.carrier_rate[key])
            index = 4 * channel + antenna
            words[2 * index] = ((arith.to_unsigned(self.code_rate[key]) << 32)
                                | arith.to_unsigned(self.carrier_rate[key]))
            words[2 * index + 1] = ((arith.to_unsigned(code_next) << 32)
                                    | arith.to_unsigned(carrier_next))
        return words

    def schedule(self, words, strobe):
        self.pending.append((strobe, words))

    def reassign_at(self, channel, satellite, strobe):
        self.reassign[(channel, strobe)] = satellite

    def begin_interval(self, strobe):
        """Apply the rates that take effect at this strobe."""
        for channel in range(arith.NUM_CHANNELS):
            if (channel, strobe) in self.reassign:
                self.assignment[channel] = self.reassign[(channel, strobe)]
        remaining = []
        for at, words in self.pending:
            if at != strobe:
                remaining.append((at, words))
                continue
            for word in words:
                antenna = (word >> 69) & 3
                channel = (word >> 64) & 31
                self.code_rate[(antenna, channel)] = arith.wrap(word >> 32)
                self.carrier_rate[(antenna, channel)] = arith.wrap(word)
        self.pending = remaining

    def dump(self, channel, antenna, strobe):
        """Dump word of interval `strobe` and the carrier error it saw (metres)."""
        satellite = self.assignment[channel]
        key = (antenna, channel)
        start = strobe + 1
        middle = start + 0.5

        truth = self.receiver.phase(satellite, antenna, middle)
        code_replica = self.code[key] + self.code_rate[key] / 2.0
        carrier_replica = self.carrier[key] + self.carrier_rate[key] / 2.0
        tau = phase_difference(truth, code_replica) / 2.0 ** 20 / CHIP_METRES
        carrier_error = phase_difference(truth, carrier_replica) / 2.0 ** 20
        theta = 2 * math.pi * carrier_error / WAVELENGTH_METRES

        sign, bit_edge = satellite.bit(start)
        fields = []
        for offset in (0.5, 0.0, -0.5):
            amplitude = sign * satellite.amplitude * max(0.0, 1.0 - abs(tau + offset))
            i_value = amplitude * math.cos(theta) + self.rng.gauss(0.0, self.noise)
            q_value = amplitude * math.sin(theta) + self.rng.gauss(0.0, self.noise)
            fields += [max(-32768, min(32767, int(round(v)))) for v in (i_value, q_value)]
        return engine.encode_dump(bit_edge, antenna, channel, fields), carrier_error

    def end_interval(self):
        for key in self.code:
            self.code[key] = arith.wrap(self.code[key] + self.code_rate[key])
            self.carrier[key] = arith.wrap(self.carrier[key] + self.carrier_rate[key])
