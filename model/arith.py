"""Bit-exact fixed-point arithmetic of the attitude engine units.

Every function works on Python integers that hold two's complement values,
so a 32-bit word is an int in [-2^31, 2^31). The RTL matches these results bit
for bit. Floating point is used only to build the constant tables below, whose
integer values are also listed in the specification.
"""

import math

# Word helpers

def wrap(value, bits=32):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=32):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits=32):
    return max(0, min((1 << bits) - 1, value))


def round_shift(value, shift):
    """Add half an LSB, then shift right arithmetically (round half up)."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits=32):
    return value & ((1 << bits) - 1)


# Constants

LAMBDA = 199537
HALF_CHIP = 153643752
ONE_Q24 = 1 << 24
ONE_Q28 = 1 << 28

NUM_STATES = 14
NUM_CHANNELS = 32
NUM_ANTENNAS = 4
NUM_SLOTS = 256

# Level states and their derivatives
DERIVATIVE = {0: 3, 1: 4, 2: 5, 6: 9, 7: 10, 8: 11, 12: 13}
LEVEL_STATES = tuple(sorted(DERIVATIVE))
ROW_STATES = (0, 1, 2, 6, 7, 8, 12)
STATE_POS = (6, 7, 8)
STATE_VEL = (9, 10, 11)
STATE_BIAS = 12
STATE_DRIFT = 13

VECTOR_ITERATIONS = 16
ROTATE_ITERATIONS = 24


def _atan_entry(index):
    exact = math.atan(2.0 ** -index) / (2.0 * math.pi) * 2.0 ** 32
    assert abs(exact - math.floor(exact) - 0.5) > 1e-6
    return int(round(exact))


# Arctangent table in 2^-32 cycle, shared by both CORDIC units
ATAN_TABLE = tuple(_atan_entry(i) for i in range(ROTATE_ITERATIONS))


def _rotate_start():
    gain = 1.0
    for i in range(ROTATE_ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return int(round(2.0 ** 30 / gain))


# Start value of x in the rotation CORDIC, 1/gain in Q2.30
ROTATE_START = _rotate_start()

# 1/(2 pi) in Q0.32, converts rad Q12.20 to 2^-32 cycle
INV_TWO_PI = int(round(2.0 ** 32 / (2.0 * math.pi)))

# Reciprocal seeds: 2/(a+b) over the 16 mantissa intervals [a, b) of [1, 2)
RECIPROCAL_SEED = tuple(int(round(2.0 ** 35 / (33 + 2 * k))) for k in range(16))


# Accumulator

def channel_length(register):
    length = register & 0x1F
    if length == 0:
        return 1
    return min(length, 20)


def accumulate(sums, count, taps, bit_edge, length):
    """One dump into a channel's sum.

    sums is the list of six 24-bit values {early I, early Q, prompt I,
    prompt Q, late I, late Q} of the open half, count its integration count,
    taps the dump's six 16-bit values. Returns (sums, count, closed), where
    closed lists the sums that were closed by this dump, oldest first.
    """
    closed = []
    if bit_edge and count != 0:
        closed.append(list(sums))
        count = 0

    if count == 0:
        sums = list(taps)
    else:
        sums = [saturate(old + new, 24) for old, new in zip(sums, taps)]

    count += 1
    if count >= length:
        closed.append(list(sums))
        count = 0
    return sums, count, closed


# Discriminator

def cordic_vector(i_value, q_value):
    """Angle of (I, Q) after the fold into the right half-plane, 2^-32 cycle."""
    if i_value < 0:
        i_value, q_value = -i_value, -q_value

    x, y, z = i_value, q_value, 0
    for i in range(VECTOR_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        assert -(1 << 27) <= x < (1 << 27) and -(1 << 27) <= y < (1 << 27)
    return z


def carrier_residual(prompt_i, prompt_q):
    angle = cordic_vector(prompt_i, prompt_q)
    return (angle * LAMBDA) >> 32


def code_ratio(early_i, early_q, late_i, late_q):
    """(Pl - Pe) / (Pl + Pe) in Q.20 after the normalising shift."""
    power_early = early_i * early_i + early_q * early_q
    power_late = late_i * late_i + late_q * late_q
    shift = max(0, (power_early + power_late).bit_length() - 31)
    power_early >>= shift
    power_late >>= shift

    numerator = power_late - power_early
    denominator = power_late + power_early
    if denominator == 0:
        return 0
    quotient = (abs(numerator) << 20) // denominator
    return -quotient if numerator < 0 else quotient


def code_residual(early_i, early_q, late_i, late_q):
    ratio = code_ratio(early_i, early_q, late_i, late_q)
    return (ratio * HALF_CHIP) >> 21


def prompt_power(prompt_i, prompt_q):
    return saturate_unsigned((prompt_i * prompt_i + prompt_q * prompt_q) >> 16)


def variance_scale(prompt_i, prompt_q, power_ref):
    power = prompt_power(prompt_i, prompt_q)
    power_ref = to_unsigned(power_ref)
    if power >= power_ref:
        return 0
    for k in range(1, 8):
        if (power << k) >= power_ref:
            return k
    return 7


def above_floor(sums, power_min):
    """True if a closed sum's prompt power Pp is at or above the floor POWER_MIN."""
    prompt_i, prompt_q = sums[2], sums[3]
    return prompt_power(prompt_i, prompt_q) >= to_unsigned(power_min)


def scaled_variance(variance, k):
    return min(to_unsigned(variance) << k, 0x7FFF_FFFF)


def pack_residual(variance, residual):
    return (to_unsigned(variance) << 32) | to_unsigned(residual)


def unpack_residual(word):
    return wrap(word >> 32), wrap(word)


def discriminate(sums, power_ref, var_code, var_carrier):
    """Closed sum to the (code word, carrier word) of the residual buffer."""
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = sums
    k = variance_scale(prompt_i, prompt_q, power_ref)

    code = code_residual(early_i, early_q, late_i, late_q)
    carrier = carrier_residual(prompt_i, prompt_q)

    code_word = pack_residual(scaled_variance(var_code, k), code)
    carrier_word = pack_residual(scaled_variance(var_carrier, k), carrier)
    return code_word, carrier_word


def slot_number(antenna, channel, kind):
    return (antenna << 6) | (channel << 1) | kind


# Predictor

def angle_to_turns(angle):
    """rad Q12.20 to 2^-32 cycle, modulo one cycle."""
    return wrap(round_shift(angle * INV_TWO_PI, 20))


def sin_cos(angle):
    """Sine and cosine of rad Q12.20 in Q2.30."""
    turns = angle_to_turns(angle)

    negate = turns >= (1 << 30) or turns < -(1 << 30)
    if negate:
        turns = wrap(turns + (1 << 31))

    x, y, z = ROTATE_START, 0, turns
    for i in range(ROTATE_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]

    if negate:
        x, y = -x, -y
    return y, x


def rotate_pair(sine, cosine, u, w):
    """(u, w) rotated by the angle: u' = c u - s w, w' = s u + c w."""
    u_new = saturate(round_shift(cosine * u - sine * w, 30))
    w_new = saturate(round_shift(sine * u + cosine * w, 30))
    return u_new, w_new


def rotate_baseline(attitude, baseline):
    """R = Rz(heading) Ry(pitch) Rx(roll) applied to a body-frame baseline."""
    roll, pitch, heading = attitude
    x, y, z = baseline

    sine, cosine = sin_cos(roll)
    y, z = rotate_pair(sine, cosine, y, z)

    sine, cosine = sin_cos(pitch)
    z, x = rotate_pair(sine, cosine, z, x)

    sine, cosine = sin_cos(heading)
    x, y = rotate_pair(sine, cosine, x, y)
    return [x, y, z]


def rotated_baselines(attitude, baselines):
    """Rotated baselines r_0..r_3; baselines holds the nine BASELINE words."""
    rotated = [[0, 0, 0]]
    for antenna in range(3):
        rotated.append(rotate_baseline(attitude, baselines[3 * antenna:3 * antenna + 3]))
    return rotated


def dot_line_of_sight(los, vector):
    return saturate(round_shift(sum(e * v for e, v in zip(los, vector)), 30))


def epoch_offset(epoch, reference):
    """d = E + 1 - reference, kept to 16 bits signed."""
    return saturate(wrap(epoch + 1 - reference), 16)


def extrapolate_range(range_ref, range_rate, range_accel, offset):
    """Range (wraps, Q12.20 m) and range rate (Q12.20 m per epoch) at offset d."""
    accel_d = range_accel * offset
    distance = wrap(range_ref + range_rate * offset + ((accel_d * offset) >> 21))
    rate = saturate(range_rate + (accel_d >> 20))
    return distance, rate


def predicted_phase(distance, los, position, rotated, bias):
    """range - e . (pos + r_a) + bias, the dot product rounded once."""
    projection = sum(e * p for e, p in zip(los, position))
    projection += sum(e * r for e, r in zip(los, rotated))
    return wrap(distance - round_shift(projection, 30) + bias)


def geometric_rate(rate, los, velocity, drift, epoch_seconds):
    line_speed = saturate(dot_line_of_sight(los, velocity) - drift)
    per_epoch = round_shift(line_speed * to_unsigned(epoch_seconds), 32)
    return saturate(rate - per_epoch)


def measurement_row(los, rotated):
    """{e x r_a, -e, 1.0} in Q4.28, order att0..2, pos0..2, bias."""
    ex, ey, ez = los
    rx, ry, rz = rotated
    cross = (ey * rz - ez * ry, ez * rx - ex * rz, ex * ry - ey * rx)
    row = [saturate(round_shift(c, 22)) for c in cross]
    row += [saturate(round_shift(-e, 2)) for e in los]
    row.append(ONE_Q28)
    return row


def row_vector(row):
    """Seven row entries to a 14-entry row over the state vector."""
    vector = [0] * NUM_STATES
    for state, value in zip(ROW_STATES, row):
        vector[state] = value
    return vector


# Covariance storage (i <= j)

def covariance_key(i, j):
    return (i, j) if i <= j else (j, i)


def covariance_get(cov, i, j):
    return cov[covariance_key(i, j)]


def covariance_elements():
    return [(i, j) for i in range(NUM_STATES) for j in range(i, NUM_STATES)]


# Filter: time update

# The time update takes m saturated here, so that m fits the lanes' signed operand
ELAPSED_LIMIT = 0x7FFF_FFFF


def time_step(elapsed, epoch_seconds):
    """dt = (m x EPOCH_SECONDS) >> 8, unsigned Q8.24 s, at most 0x7FFF_FFFF."""
    return min((elapsed * to_unsigned(epoch_seconds)) >> 8, 0x7FFF_FFFF)


def product_q24(a, b):
    return round_shift(a * b, 24)


def time_update(state, cov, elapsed, epoch_seconds, process_noise):
    """Returns the propagated (state, cov); old values are used throughout."""
    elapsed = min(elapsed, ELAPSED_LIMIT)
    dt = time_step(elapsed, epoch_seconds)
    dt2 = saturate(product_q24(dt, dt))

    new_state = list(state)
    for level, deriv in DERIVATIVE.items():
        new_state[level] = saturate(state[level] + product_q24(state[deriv], dt))

    new_cov = {}
    for i, j in covariance_elements():
        total = cov[(i, j)]
        gi = DERIVATIVE.get(i)
        gj = DERIVATIVE.get(j)
        if gi is not None:
            total += product_q24(dt, covariance_get(cov, gi, j))
        if gj is not None:
            total += product_q24(dt, covariance_get(cov, i, gj))
        if gi is not None and gj is not None:
            total += product_q24(dt2, covariance_get(cov, gi, gj))
        if i == j:
            total += elapsed * to_unsigned(process_noise[i])
        new_cov[(i, j)] = saturate(total)
    return new_state, new_cov


# Filter: scalar update

def innovation(residual, row, correction):
    """nu = r - h . dx, h . dx rounded once to Q12.20."""
    projection = sum(h * d for h, d in zip(row, correction))
    return saturate(residual - round_shift(projection, 28))


def p_times_row(cov, row):
    """PHt_i, each an exact sum rounded once to Q8.24."""
    result = []
    for i in range(NUM_STATES):
        total = sum(covariance_get(cov, i, j) * row[j] for j in range(NUM_STATES) if row[j])
        result.append(saturate(round_shift(total, 28)))
    return result


def innovation_variance(row, pht, variance):
    total = sum(h * p for h, p in zip(row, pht))
    return saturate(round_shift(total, 28) + variance)


def reciprocal(value):
    """1/S for S > 0 (Q8.24) as (y, length): 1/S = y 2^-30 2^(25 - length)."""
    assert value > 0
    length = value.bit_length()
    mantissa = value << (31 - length)
    index = (mantissa >> 26) & 0xF

    y = RECIPROCAL_SEED[index]
    for _ in range(2):
        product = (mantissa * y) >> 30
        y = (y * ((1 << 31) - product)) >> 30
    return y, length


def gain(pht, y, length):
    """K_i = PHt_i / S in Q8.24, one rounding of PHt_i y."""
    return [saturate(round_shift(p * y, length + 5)) for p in pht]


def scalar_update(correction, cov, row, residual, variance):
    """One sequential update in place. Returns False when S <= 0 (skipped)."""
    nu = innovation(residual, row, correction)
    pht = p_times_row(cov, row)
    s = innovation_variance(row, pht, variance)
    if s <= 0:
        return False

    y, length = reciprocal(s)
    k = gain(pht, y, length)

    for i in range(NUM_STATES):
        correction[i] = saturate(correction[i] + product_q24(k[i], nu))

    for i, j in covariance_elements():
        cov[(i, j)] = saturate(cov[(i, j)] - product_q24(k[i], pht[j]))
    return True


def apply_correction(state, correction):
    return [saturate(x + d) for x, d in zip(state, correction)]


# NCO stage

def nco_update(predicted, rate, phase, old_rate, elapsed):
    """One replica (code or carrier): returns (new rate, new replica phase).

    The replica first advances by (m - 1) times the rate it kept through the
    missed epochs of an overrun.
    """
    phase = wrap(phase + (elapsed - 1) * old_rate)
    new_rate = saturate(rate + wrap(predicted - phase))
    return new_rate, wrap(phase + new_rate)


# Covariance banks

def state_pairs():
    return [(level, DERIVATIVE[level]) for level in LEVEL_STATES]


def covariance_groups():
    """The 28 groups in their fixed order, each a list of (i, j) with i <= j."""
    pairs = state_pairs()
    groups = []
    for p in range(len(pairs)):
        for q in range(p, len(pairs)):
            level_a, deriv_a = pairs[p]
            level_b, deriv_b = pairs[q]
            if p == q:
                members = [(level_a, level_a), (level_a, deriv_a), (deriv_a, deriv_a)]
            else:
                members = [(level_a, level_b), (level_a, deriv_b),
                           (deriv_a, level_b), (deriv_a, deriv_b)]
            groups.append([covariance_key(i, j) for i, j in members])
    return groups


# Group numbers of each lane, by lane count
BANK_GROUPS = {
    1: [list(range(28))],
    2: [[0, 2, 4, 6, 8, 10, 12, 15, 17, 19, 21, 23, 25, 27],
        [1, 3, 5, 7, 9, 11, 13, 14, 16, 18, 20, 22, 24, 26]],
    3: [[0, 3, 6, 7, 10, 13, 14, 17, 18, 22],
        [1, 4, 8, 11, 15, 19, 21, 24, 25],
        [2, 5, 9, 12, 16, 20, 23, 26, 27]],
}


def bank_assignment(lanes):
    """Elements of each lane's bank in address order."""
    groups = covariance_groups()
    return [[element for g in BANK_GROUPS[lanes][lane] for element in groups[g]]
            for lane in range(lanes)]


def bank_location(lanes):
    """(i, j) -> (lane, address)."""
    location = {}
    for lane, bank in enumerate(bank_assignment(lanes)):
        for address, element in enumerate(bank):
            location[element] = (lane, address)
    return location
