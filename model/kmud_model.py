#!/usr/bin/env python3
"""Bit-exact reference model of the Kangri-MUD detector."""

import argparse
import cmath
import math
import random
import sys

MAX_LENGTH = 1616
SEGMENT = 8
RESERVED = -32768
QPSK, PSK8, QAM16 = 0, 1, 2
BITS_PER_SYMBOL = {QPSK: 2, PSK8: 3, QAM16: 4}
PILOT_AMPLITUDE = 724

DEFAULT_PILOT = 0x00040020
DEFAULT_TIMEOUT = 0x00010000
DEFAULT_MIN_ENERGY = 0x000007FE


# rounding and saturation

def round_away(x):
    if x >= 0:
        return int(math.floor(x + 0.5))
    return -int(math.floor(-x + 0.5))


def clip(x, low, high):
    return low if x < low else high if x > high else x


def sat15(x):
    return clip(x, -15, 15)


def sat16(x):
    return clip(x, -32767, 32767)


def sat18(x):
    return clip(x, -131071, 131071)


def wrap16(x):
    x &= 0xFFFF
    return x - (1 << 16) if x & 0x8000 else x


def wrap24(x):
    x &= 0xFFFFFF
    return x - (1 << 24) if x & 0x800000 else x


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def modulation_of(code):
    return QPSK if (code & 3) == 3 else code & 3


# tables

RECIP = [(2 ** 20 + (32 + i)) // (2 * (32 + i)) for i in range(32)]
COS = [round_away(16384 * math.cos(2 * math.pi * i / 1024)) for i in range(1024)]
SIN = [round_away(16384 * math.sin(2 * math.pi * i / 1024)) for i in range(1024)]
TANH_TABLE = [round_away(1024 * math.tanh(level / 16)) for level in range(-128, 128)]
ATAN = [round_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]

# gain of 16 CORDIC steps, and the centroid fit's amplitude correction for a turn of i / 128 across a half
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(16))


def sinc(turns):
    return 1.0 if turns == 0 else math.sin(math.pi * turns) / (math.pi * turns)


RESTORE = [round_away(2 ** 17 / (CORDIC_GAIN * sinc(i / 128))) for i in range(81)]


def tanh_entry(level):
    return TANH_TABLE[signed(level, 8) + 128]


def recip(x):
    if x < 1:
        raise ValueError("recip needs x >= 1, got %d" % x)
    e = x.bit_length() - 1
    mant = x >> (e - 5) if e >= 5 else x << (5 - e)
    return RECIP[mant - 32], e


# configuration

class Config:
    def __init__(self, pilot=DEFAULT_PILOT, min_energy=DEFAULT_MIN_ENERGY, timeout=DEFAULT_TIMEOUT):
        self.pilot_register = pilot
        self.min_energy = min_energy & 0xFFFF
        self.timeout = timeout & 0xFFFFFF
        self.pilot_period = pilot & 0x3FF
        self.pilot_len = (pilot >> 16) & 0x3FF
        if self.pilot_period == 0:
            self.pilot_period = 1
        if self.pilot_len > self.pilot_period:
            self.pilot_len = self.pilot_period

    def is_pilot(self, n):
        return n % self.pilot_period < self.pilot_len


def pilot_register(period, length):
    return ((length & 0x3FF) << 16) | (period & 0x3FF)


# pilots

def prbs_step(state):
    feedback = ((state >> 14) ^ (state >> 13)) & 1
    state = ((state << 1) | feedback) & 0x7FFF
    return state, feedback


def pilot_sequence(seed, length):
    """Pilot symbol of every position below length, pilot or not."""
    state = seed & 0x7FFF
    if state == 0:
        state = 1
    symbols = []
    for _ in range(length):
        state, b0 = prbs_step(state)
        state, b1 = prbs_step(state)
        symbols.append((-PILOT_AMPLITUDE if b0 else PILOT_AMPLITUDE, -PILOT_AMPLITUDE if b1 else PILOT_AMPLITUDE))
    return symbols


def soft_entry(n, iteration, config, pilots, memory):
    """Soft entry (mean I, mean Q, variance) of one user that a pass of the given iteration uses at position n."""
    if config.is_pilot(n):
        return pilots[n][0], pilots[n][1], 0
    if iteration == 0:
        return 0, 0, 128
    entry = memory[n]
    if entry is None:
        raise ValueError("soft memory read at position %d before any extrinsic wrote it" % n)
    return entry


# coefficients

def coefficient_theta(track, dphi, phiref, n):
    if track[0] == RESERVED:
        return (dphi * n - phiref) % (1 << 24)
    p = n & 7
    return ((dphi * (2 * p - 7)) >> 1) % (1 << 24)


def rotate_gain(gain, theta):
    idx = ((theta + (1 << 13)) >> 14) % 1024
    c_i = sat16((gain[0] * COS[idx] - gain[1] * SIN[idx] + (1 << 13)) >> 14)
    c_q = sat16((gain[0] * SIN[idx] + gain[1] * COS[idx] + (1 << 13)) >> 14)
    return c_i, c_q


def coefficient(track, gbar, dphi, phiref, n):
    """Coefficient of a user at position n from its segment's smoothed gain (I, Q), RESERVED in I where the
    segment has none, and the fit of the pass."""
    gain = gbar if track[0] == RESERVED else track
    return rotate_gain(gain, coefficient_theta(track, dphi, phiref, n))


def track_word(gain):
    return (gain[0] & 0xFFFF) | ((gain[1] & 0xFFFF) << 16)


def soft_word(entry):
    return (entry[0] & 0xFFF) | ((entry[1] & 0xFFF) << 12) | ((entry[2] & 0xFF) << 24)


def gain_power(c):
    return (c[0] * c[0] + c[1] * c[1]) >> 11


# lane arithmetic

def residual(sample, c_other, m_other):
    t_i = (c_other[0] * m_other[0] - c_other[1] * m_other[1]) >> 10
    t_q = (c_other[0] * m_other[1] + c_other[1] * m_other[0]) >> 10
    return sample[0] - t_i, sample[1] - t_q


def conjugate_product(e, b):
    y_i = sat18((e[0] * b[0] + e[1] * b[1]) >> 11)
    y_q = sat18((e[1] * b[0] - e[0] * b[1]) >> 11)
    return y_i, y_q


def symbol_energy(m):
    return min((m[0] * m[0] + m[1] * m[1]) >> 10, 8191)


def demap(y, modulation, a_user):
    """Metrics M0 to M3 of one symbol, unused fields 0."""
    modulation = modulation_of(modulation)
    if modulation == QPSK:
        return [(y[0] * 181) >> 6, (y[1] * 181) >> 6, 0, 0]

    if modulation == PSK8:
        def sign_metric(a, b):
            c_, s_ = 473, 196
            p1 = c_ * a + s_ * abs(b)
            p2 = s_ * a + c_ * abs(b)
            n1 = -c_ * a + s_ * abs(b)
            n2 = -s_ * a + c_ * abs(b)
            return (max(p1, p2) - max(n1, n2)) >> 8
        return [sign_metric(y[0], y[1]), sign_metric(y[1], y[0]), ((abs(y[0]) - abs(y[1])) * 277) >> 8, 0]

    thr = min((a_user * 648) >> 10, 131071)
    metrics = []
    for w in y:
        if abs(w) <= thr:
            k = w
        elif w > thr:
            k = 2 * w - thr
        else:
            k = 2 * w + thr
        metrics.append((k * 1295) >> 10)
        metrics.append(((thr - abs(w)) * 1295) >> 10)
    return metrics


def disturbance(noise, a_other, v_other):
    return max(1, noise + ((a_other * v_other) >> 7))


def weight(metrics, modulation, noise, a_other, v_other):
    r, e = recip(disturbance(noise, a_other, v_other))
    used = BITS_PER_SYMBOL[modulation_of(modulation)]
    return [sat15((m * r + (1 << (12 + e))) >> (13 + e)) if b < used else 0 for b, m in enumerate(metrics)]


def lane_symbol(cancel, sample, coefs, entries, modulations, noise):
    """One lane's work on one symbol for both users.

    coefs are c_0 and c_1, entries are (mean I, mean Q, variance) of both users. An estimation symbol gives
    ((z_0, q_0), (z_1, q_1)), a cancellation symbol the four LLR fields of each user.
    """
    results = []
    for u in (0, 1):
        o = 1 - u
        e = residual(sample, coefs[o], entries[o][:2])
        if not cancel:
            m = entries[u][:2]
            z = conjugate_product(e, (m[0] << 1, m[1] << 1))
            results.append((z, symbol_energy(m)))
            continue
        y = conjugate_product(e, coefs[u])
        metrics = demap(y, modulations[u], gain_power(coefs[u]))
        results.append(weight(metrics, modulations[u], noise, gain_power(coefs[o]), entries[o][2]))
    return results


# estimator

def segment_gain(z_sum, energy, min_energy):
    # An energy of 0 can only pass with MIN_ENERGY = 0, and has no reciprocal, so it is taken as reserved.
    if energy < min_energy or energy == 0:
        return RESERVED, 0
    r, e = recip(energy)
    g_i = sat16((z_sum[0] * r + (1 << (3 + e))) >> (4 + e))
    g_q = sat16((z_sum[1] * r + (1 << (3 + e))) >> (4 + e))
    return g_i, g_q


def cordic(w):
    length = max(abs(w[0]).bit_length(), abs(w[1]).bit_length())
    s = max(0, length - 20)
    x = w[0] >> s
    y = w[1] >> s
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return signed(z, 16)


def vector(v):
    """Magnitude (times the CORDIC gain) and angle in 2^16 a turn of a half's gain sum, by the same 16 steps
    as cordic() without its scaling."""
    x, y, z = v[0], v[1], 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return x, signed(z, 16)


class Fit:
    def __init__(self, gbar=(0, 0), dphi=0, phiref=0, count=0):
        self.gbar = gbar
        self.dphi = dphi
        self.phiref = phiref
        self.count = count

    def __repr__(self):
        return "Fit(gbar=%r, dphi=%d, phiref=%d, count=%d)" % (self.gbar, self.dphi, self.phiref, self.count)


def half_sums(gains):
    """Usable count, gain sum and index sum of each burst half."""
    segments = len(gains)
    counts = [0, 0]
    sums = [[0, 0], [0, 0]]
    index_sums = [0, 0]
    for k, g in enumerate(gains):
        if g[0] == RESERVED:
            continue
        h = 0 if 2 * k < segments else 1
        counts[h] += 1
        sums[h][0] += g[0]
        sums[h][1] += g[1]
        index_sums[h] += k
    return counts, sums, index_sums


def centre_distance(counts, index_sums):
    rc0 = (1 << 16) // counts[0]
    rc1 = (1 << 16) // counts[1]
    return (index_sums[1] * rc1 - index_sums[0] * rc0 + (1 << 11)) >> 12


def fit(gains, centroid=False):
    """Burst fit from the segment gains of one user's pass (a list of (I, Q), RESERVED in I where unusable).
    centroid selects the fit of the estimator ECO, and the frozen fit of release 1.1 is the default."""
    if centroid:
        return centroid_fit(gains)
    counts, sums, index_sums = half_sums(gains)
    count = counts[0] + counts[1]
    if count == 0:
        return Fit()

    sum_i = sums[0][0] + sums[1][0]
    sum_q = sums[0][1] + sums[1][1]
    sum_k = index_sums[0] + index_sums[1]
    rc = (1 << 16) // count
    gbar = (sat16((sum_i * rc + (1 << 15)) >> 16), sat16((sum_q * rc + (1 << 15)) >> 16))

    # offset from the turn between the two halves
    dphi = 0
    if counts[0] >= 1 and counts[1] >= 1:
        distance = centre_distance(counts, index_sums)
        w_i = sums[1][0] * sums[0][0] + sums[1][1] * sums[0][1]
        w_q = sums[1][1] * sums[0][0] - sums[1][0] * sums[0][1]
        if distance >= 1:
            rs = (1 << 24) // distance
            dphi = wrap24((cordic((w_i, w_q)) * rs + (1 << 14)) >> 15)

    nbar2 = ((16 * sum_k + 7 * count) * rc + (1 << 15)) >> 16
    phiref = ((dphi * nbar2) >> 1) % (1 << 24)
    return Fit(gbar, dphi, phiref, count)


def quarter_sums(gains):
    """Usable count and gain sum of the two inner quarters, A with S <= 4k < 2S and B with 2S <= 4k < 3S."""
    segments = len(gains)
    counts = [0, 0]
    sums = [[0, 0], [0, 0]]
    for k, g in enumerate(gains):
        if g[0] == RESERVED:
            continue
        if segments <= 4 * k < 2 * segments:
            q = 0
        elif 2 * segments <= 4 * k < 3 * segments:
            q = 1
        else:
            continue
        counts[q] += 1
        sums[q][0] += g[0]
        sums[q][1] += g[1]
    return counts, sums


def quarter_cross(sums):
    """Sign source of the turn from quarter A to quarter B, on each part shifted right by 4 (18 bits)."""
    a_i, a_q = sums[0][0] >> 4, sums[0][1] >> 4
    b_i, b_q = sums[1][0] >> 4, sums[1][1] >> 4
    return a_i * b_q - a_q * b_i


def unwrap(a, quarter_counts, quarter_sums_):
    """a past 0.375 turn takes the side that the inner quarters' turn gives, so it can reach 0.625 turn."""
    if quarter_counts[0] < 1 or quarter_counts[1] < 1 or abs(a) < UNWRAP_LIMIT:
        return a
    cross = quarter_cross(quarter_sums_)
    if a > 0 and cross < 0:
        return a - (1 << 16)
    if a < 0 and cross > 0:
        return a + (1 << 16)
    return a


UNWRAP_LIMIT = 24576
SMALL_TURN = 4096


def centroid_fit(gains):
    """The ECO's fit: each half's gain sum is vectored, the offset comes from the turn between the two angles,
    unwrapped by the inner quarters, and Gbar is the halves' magnitude, corrected for the turn inside each half,
    on the phase at the centroid. A small turn or halves far apart in magnitude keep the plain average."""
    counts, sums, index_sums = half_sums(gains)
    count = counts[0] + counts[1]
    if count == 0:
        return Fit()

    sum_k = index_sums[0] + index_sums[1]
    rc = (1 << 16) // count
    magnitudes = [0, 0]
    angles = [0, 0]
    for h in (0, 1):
        if counts[h] >= 1:
            magnitudes[h], angles[h] = vector(sums[h])

    # offset from the turn between the halves' angles
    a = 0
    dphi = 0
    if counts[0] >= 1 and counts[1] >= 1:
        quarter_counts, quarter_gains = quarter_sums(gains)
        a = unwrap(wrap16(angles[1] - angles[0]), quarter_counts, quarter_gains)
        distance = centre_distance(counts, index_sums)
        if distance >= 1:
            rs = (1 << 24) // distance
            dphi = wrap24((a * rs + (1 << 14)) >> 15)

    nbar2 = ((16 * sum_k + 7 * count) * rc + (1 << 15)) >> 16
    phiref = ((dphi * nbar2) >> 1) % (1 << 24)

    # plain average where the halves' angles or magnitudes say little
    small = abs(a) < SMALL_TURN
    apart = (counts[0] >= 1 and counts[1] >= 1
             and (2 * magnitudes[0] * counts[1] < magnitudes[1] * counts[0]
                  or 2 * magnitudes[1] * counts[0] < magnitudes[0] * counts[1]))
    if small or apart:
        sum_i = sums[0][0] + sums[1][0]
        sum_q = sums[0][1] + sums[1][1]
        gbar = (sat16((sum_i * rc + (1 << 15)) >> 16), sat16((sum_q * rc + (1 << 15)) >> 16))
        return Fit(gbar, dphi, phiref, count)

    # phase at the centroid, magnitude restored, and the gain on that phase
    base = angles[0] if counts[0] >= 1 else angles[1]
    share = counts[1] * rc
    centre = wrap16(base + ((a * share + (1 << 15)) >> 16))
    total = (magnitudes[0] + magnitudes[1]) >> 1
    scaled = (total * RESTORE[(abs(a) + (1 << 8)) >> 9] + (1 << 16)) >> 17
    magnitude = min(32767, (scaled * rc + (1 << 14)) >> 15)
    idx = ((centre + (1 << 5)) >> 6) % 1024
    gbar = (sat16((magnitude * COS[idx] + (1 << 13)) >> 14), sat16((magnitude * SIN[idx] + (1 << 13)) >> 14))
    return Fit(gbar, dphi, phiref, count)


# regenerator

def regenerate(levels, modulation):
    """Soft entry (mean I, mean Q, variance) from a symbol's four extrinsic LLRs."""
    t = [tanh_entry(level) for level in levels]
    modulation = modulation_of(modulation)
    if modulation == QPSK:
        m_i = (t[0] * 724 + 512) >> 10
        m_q = (t[1] * 724 + 512) >> 10
        ex2 = 128
    elif modulation == PSK8:
        m_i = (t[0] * (669 * 1024 + 277 * t[2]) + (1 << 19)) >> 20
        m_q = (t[1] * (669 * 1024 - 277 * t[2]) + (1 << 19)) >> 20
        ex2 = 128
    else:
        m_i = (t[0] * (2048 - t[1]) * 324 + (1 << 19)) >> 20
        m_q = (t[2] * (2048 - t[3]) * 324 + (1 << 19)) >> 20
        ex2 = 128 - (((t[1] + t[3]) * 205 + 2048) >> 12)
    v = clip(ex2 - ((m_i * m_i + m_q * m_q) >> 13), 0, 255)
    return m_i, m_q, v


def decoder_extrinsic(llr):
    return clip(6 * llr, -127, 127)


def extrinsic_beats(fields, tag, iteration, user):
    """Beats (tdata, tuser, tlast) of the decoder stand-in from one user's LLR fields of the valid slots."""
    beats = []
    for start in range(0, len(fields), 4):
        chunk = fields[start:start + 4]
        data = 0
        for i, symbol in enumerate(chunk):
            for k, llr in enumerate(symbol):
                data |= (decoder_extrinsic(llr) & 0xFF) << (32 * i + 8 * k)
        user_bits = (tag & 0xFF) | ((iteration & 7) << 8) | ((user & 1) << 11) | ((len(chunk) - 1) << 12)
        beats.append((data, user_bits, start + 4 >= len(fields)))
    return beats


def regen_beat(beat, received, data_positions, length, modulation, memory):
    """Writes one accepted beat's symbols into a user's soft memory and returns the new symbol count D."""
    data, user_bits, _ = beat
    count = ((user_bits >> 12) & 3) + 1
    for i in range(count):
        levels = [signed(data >> (32 * i + 8 * k), 8) for k in range(4)]
        symbol = received + i
        if symbol >= len(data_positions) or data_positions[symbol] >= length:
            continue
        memory[data_positions[symbol]] = regenerate(levels, modulation)
    return received + count


# bursts

class Burst:
    def __init__(self, tag, modulations, iterations, noise, seeds, samples):
        self.tag = tag & 0xFF
        self.modulations = tuple(m & 3 for m in modulations)
        self.iterations = iterations
        self.noise = noise & 0xFFFF
        self.seeds = tuple(s & 0x7FFF for s in seeds)
        self.samples = list(samples)

    @property
    def length(self):
        return min(len(self.samples), MAX_LENGTH)

    @property
    def truncated(self):
        return len(self.samples) > MAX_LENGTH

    def header(self):
        word0 = (self.tag | (self.modulations[0] << 8) | (self.modulations[1] << 10)
                 | ((self.iterations - 1) << 12) | (self.noise << 16))
        word1 = self.seeds[0] | (self.seeds[1] << 16)
        return [word0, word1, 0, 0]

    def stream(self):
        """Sample-stream beats (tdata, tuser, tlast) of the header and samples."""
        beats = [(word, index == 0, False) for index, word in enumerate(self.header())]
        for index, (s_i, s_q) in enumerate(self.samples):
            beats.append(((s_i & 0xFFFF) | ((s_q & 0xFFFF) << 16), False, index == len(self.samples) - 1))
        return beats


def burst_from_stream(words):
    """Burst from one header and its samples, as (tdata, tuser, tlast) beats."""
    word0, word1 = words[0][0], words[1][0]
    samples = [(signed(w[0], 16), signed(w[0] >> 16, 16)) for w in words[4:]]
    return Burst(word0 & 0xFF, ((word0 >> 8) & 3, (word0 >> 10) & 3), ((word0 >> 12) & 7) + 1,
                 word0 >> 16, (word1 & 0x7FFF, (word1 >> 16) & 0x7FFF), samples)


class Pass:
    def __init__(self, iteration, final):
        self.iteration = iteration
        self.final = final
        self.llrs = []
        self.valid = []


class BurstResult:
    def __init__(self, burst):
        self.burst = burst
        self.packets = []
        self.fits = []
        self.tracks = []
        self.timed_out = False

    @property
    def iterations_completed(self):
        return len(self.packets)

    def report(self):
        burst = self.burst
        fits = self.fits[-1]
        length = burst.length
        word0 = (burst.tag | (self.iterations_completed << 8) | (int(self.timed_out) << 12)
                 | (int(burst.truncated) << 13) | (length << 16))
        words = [word0]
        for u in (0, 1):
            words.append((fits[u].gbar[0] & 0xFFFF) | ((fits[u].gbar[1] & 0xFFFF) << 16))
        for u in (0, 1):
            words.append(fits[u].dphi & 0xFFFFFFFF)
        segments = (length + SEGMENT - 1) // SEGMENT
        words.append((fits[0].count & 0xFF) | ((fits[1].count & 0xFF) << 8) | ((segments & 0xFF) << 16))
        words += [0, 0]
        return words


def estimation_pass(samples, coefs, entries, length, min_energy, centroid=False):
    segments = (length + SEGMENT - 1) // SEGMENT
    z_sums = [[[0, 0] for _ in range(segments)] for _ in (0, 1)]
    energies = [[0] * segments for _ in (0, 1)]
    for n in range(length):
        out = lane_symbol(False, samples[n], (coefs[0][n], coefs[1][n]), (entries[0][n], entries[1][n]),
                          None, 0)
        k = n >> 3
        for u in (0, 1):
            z, q = out[u]
            z_sums[u][k][0] += z[0]
            z_sums[u][k][1] += z[1]
            energies[u][k] += q
    tracks = [[segment_gain(z_sums[u][k], energies[u][k], min_energy) for k in range(segments)] for u in (0, 1)]
    return tracks, [fit(tracks[u], centroid) for u in (0, 1)]


def smoothed_gain(gains, k):
    """Coefficient base of segment k: the 1, 2, 2, 2, 1 smoothing of the usable track words around it, or
    RESERVED where segment k has no gain."""
    own = gains[k]
    if own[0] == RESERVED:
        return own
    taps = (1, 2, 2, 2, 1)
    total = [4, 4]
    for i, weight in zip(range(-2, 3), taps):
        j = k + i
        word = gains[j] if 0 <= j < len(gains) and gains[j][0] != RESERVED else own
        total[0] += weight * word[0]
        total[1] += weight * word[1]
    return total[0] >> 3, total[1] >> 3


def pass_coefficients(tracks, fits, length):
    coefs = []
    for u in (0, 1):
        f = fits[u]
        bases = [smoothed_gain(tracks[u], k) for k in range(len(tracks[u]))]
        coefs.append([coefficient(bases[n >> 3], f.gbar, f.dphi, f.phiref, n) for n in range(length)])
    return coefs


def run_burst(burst, config, withhold=None, centroid=False, ahead=None):
    """All passes of one burst with the decoder stand-in. withhold is an iteration whose extrinsics never come,
    so the burst times out after it. centroid selects the ECO's fit. ahead maps (iteration, user) to beats that
    the regenerator writes before that user's own beats of the iteration."""
    result = BurstResult(burst)
    length = burst.length
    samples = burst.samples[:length]
    pilots = [pilot_sequence(seed, length) for seed in burst.seeds]
    data_positions = [n for n in range(length) if not config.is_pilot(n)]
    memory = [[None] * length for _ in (0, 1)]
    zero = [[(0, 0)] * length for _ in (0, 1)]
    tracks = None
    fits = None

    for iteration in range(burst.iterations):
        final = iteration == burst.iterations - 1
        entries = [[soft_entry(n, iteration, config, pilots[u], memory[u]) for n in range(length)] for u in (0, 1)]

        coefs = zero if iteration == 0 else pass_coefficients(tracks, fits, length)
        tracks, fits = estimation_pass(samples, coefs, entries, length, config.min_energy, centroid)
        result.tracks.append(tracks)
        result.fits.append(fits)

        coefs = pass_coefficients(tracks, fits, length)
        packet = Pass(iteration, final)
        for n in range(length):
            valid = not config.is_pilot(n)
            packet.valid.append(valid)
            if not valid:
                packet.llrs.append(([0] * 4, [0] * 4))
                continue
            out = lane_symbol(True, samples[n], (coefs[0][n], coefs[1][n]), (entries[0][n], entries[1][n]),
                              burst.modulations, burst.noise)
            packet.llrs.append((out[0], out[1]))
        result.packets.append(packet)

        if final:
            break
        if withhold == iteration or not data_positions:
            result.timed_out = True
            break

        for u in (0, 1):
            fields = [packet.llrs[n][u] for n in data_positions]
            received = 0
            beats = (ahead or {}).get((iteration, u), []) + extrinsic_beats(fields, burst.tag, iteration, u)
            for beat in beats:
                received = regen_beat(beat, received, data_positions, length, burst.modulations[u], memory[u])
    return result


# LLR stream

def llr_beats(result, packet, lanes):
    """Beats (tdata, tuser, tlast) of one cancellation pass at the given lane count."""
    burst = result.burst
    length = burst.length
    groups = (length + lanes - 1) // lanes
    beats = []
    for g in range(groups):
        data = 0
        valid_bits = 0
        for j in range(lanes):
            n = lanes * g + j
            if n >= length or not packet.valid[n]:
                continue
            valid_bits |= 1 << j
            for u in (0, 1):
                for k, llr in enumerate(packet.llrs[n][u]):
                    data |= (llr & 0x1F) << (40 * j + 20 * u + 5 * k)
        user_bits = burst.tag | (packet.iteration << 8) | (int(packet.final) << 11) | (valid_bits << 12)
        beats.append((data, user_bits, g == groups - 1))
    return beats


def llr_line(beat):
    data, user_bits, last = beat
    return "%036x" % ((int(last) << 143) | (user_bits << 128) | data)


def stream_line(beat):
    data, user, last = beat
    return "%09x" % ((int(user) << 33) | (int(last) << 32) | (data & 0xFFFFFFFF))


def parse_stream(lines):
    """Splits a sample stream into bursts (headers with their samples). Comment lines and words outside a burst
    are skipped."""
    beats = []
    for line in lines:
        line = line.strip()
        if line and not line.startswith("//"):
            value = int(line, 16)
            beats.append((value & 0xFFFFFFFF, bool(value >> 33 & 1), bool(value >> 32 & 1)))
    bursts = []
    index = 0
    while index < len(beats):
        if not beats[index][1]:
            index += 1
            continue
        end = index
        while not beats[end][2]:
            end += 1
        if end - index >= 4:
            bursts.append(burst_from_stream(beats[index:end + 1]))
        index = end + 1
    return bursts


# self-test

def weak_user_burst(seed, config):
    """One-iteration QPSK burst, user 0 at 0 dB and +5e-4 turns a symbol, user 1 at -10 dB and -5e-4, noise
    at -15 dB, drawn from Python's own generator so that it needs no other package."""
    draw = random.Random(seed)
    noise = 10 ** -1.5
    gains = [cmath.exp(2j * math.pi * draw.random()), 10 ** -0.5 * cmath.exp(2j * math.pi * draw.random())]
    offsets = (5e-4, -5e-4)
    seeds = (0x1234, 0x4321)
    pilots = [pilot_sequence(s, MAX_LENGTH) for s in seeds]
    samples = []
    for n in range(MAX_LENGTH):
        value = complex(draw.gauss(0, math.sqrt(noise / 2)), draw.gauss(0, math.sqrt(noise / 2)))
        for u in (0, 1):
            if config.is_pilot(n):
                symbol = complex(*pilots[u][n]) / 1024
            else:
                symbol = complex(draw.choice((-1, 1)), draw.choice((-1, 1))) / math.sqrt(2)
            value += gains[u] * symbol * cmath.exp(2j * math.pi * offsets[u] * n)
        samples.append((round_away(2048 * value.real), round_away(2048 * value.imag)))
    return Burst(1, (QPSK, QPSK), 1, round_away(noise * 2048), seeds, samples)


def selftest():
    failures = []

    def expect(name, value, wanted):
        if value != wanted:
            failures.append("%s: %r, expected %r" % (name, value, wanted))

    expect("RECIP ends", (RECIP[0], RECIP[31]), (16384, 8322))
    expect("ATAN start", ATAN[:3], [8192, 4836, 2555])
    expect("TANH ends", (tanh_entry(-128), tanh_entry(0), tanh_entry(127)), (-1024, 0, 1024))
    expect("quarter wave", (COS[0], SIN[256], COS[512], SIN[768]), (16384, 16384, -16384, -16384))
    expect("recip of 2560", recip(2560), (13107, 11))
    expect("QPSK first-iteration weight", disturbance(512, gain_power((2048, 0)), 128), 2560)
    expect("seed 0 runs from 1", pilot_sequence(0, 4), pilot_sequence(1, 4))
    expect("cordic quarter turn", abs(cordic((0, 1 << 20)) - 16384) <= 16, True)
    expect("RESTORE ends", (RESTORE[0], RESTORE[64], RESTORE[80]), (79594, 125026, 169159))
    magnitude, angle = vector((0, 1 << 20))
    expect("vector quarter turn", abs(angle - 16384) <= 16 and abs(magnitude - 1726753) <= 16, True)

    # noiseless single user, pilots only
    config = Config()
    pilots = pilot_sequence(0x1234, 64)
    gain = (1448, 1448)
    samples = []
    for n in range(64):
        m = pilots[n] if config.is_pilot(n) else (724, -724)
        samples.append(((gain[0] * m[0] - gain[1] * m[1]) >> 10, (gain[0] * m[1] + gain[1] * m[0]) >> 10))
    burst = Burst(1, (QPSK, QPSK), 1, 64, (0x1234, 0x4321), samples)
    result = run_burst(burst, config)
    fitted = result.fits[0][0]
    expect("pilot gain", abs(fitted.gbar[0] - gain[0]) <= 40 and abs(fitted.gbar[1] - gain[1]) <= 40, True)
    expect("pilot offset", fitted.dphi, 0)
    signs = {(llrs[0][0] > 0, llrs[0][1] < 0) for n, llrs in enumerate(result.packets[0].llrs) if not config.is_pilot(n)}
    expect("LLR signs", signs, {(True, True)})

    # noiseless full burst turning 5e-4 a symbol: only the pilots count in the first iteration
    offset = 5e-4
    pilots = pilot_sequence(0x1234, MAX_LENGTH)
    turning = complex(1448, 1448)
    samples = []
    for n in range(MAX_LENGTH):
        value = 0j
        if config.is_pilot(n):
            value = turning * complex(*pilots[n]) / 1024 * cmath.exp(2j * math.pi * offset * n)
        samples.append((round_away(value.real), round_away(value.imag)))
    burst = Burst(2, (QPSK, QPSK), 1, 64, (0x1234, 0x4321), samples)
    positions = [n for n in range(MAX_LENGTH) if config.is_pilot(n)]
    truth = turning * cmath.exp(2j * math.pi * offset * sum(positions) / len(positions))
    errors = {}
    for centroid in (False, True):
        fitted = run_burst(burst, config, centroid=centroid).fits[0][0]
        errors[centroid] = abs(complex(*fitted.gbar) - truth) / abs(turning)
        expect("offset at 5e-4 (centroid %s)" % centroid, abs(fitted.dphi - 8389) <= 8, True)
    expect("centroid Gbar within 2 %% at 5e-4 (%.4f)" % errors[True], errors[True] <= 0.02, True)
    expect("frozen Gbar short at 5e-4 (%.4f)" % errors[False], errors[False] >= 0.5, True)

    # weak user at -10 dB and -5e-4 whose halves turn past half a turn in the first iteration
    burst = weak_user_burst(13, config)
    gains = run_burst(burst, config, centroid=True).tracks[0][1]
    counts, sums, _ = half_sums(gains)
    turn = wrap16(vector(sums[1])[1] - vector(sums[0])[1])
    unwrapped = fit(gains, centroid=True)
    expect("weak user's halves wrap (%d)" % turn, turn >= UNWRAP_LIMIT, True)
    expect("frozen offset wraps (%d)" % fit(gains).dphi, fit(gains).dphi > 0, True)
    expect("unwrapped offset (%d)" % unwrapped.dphi, abs(unwrapped.dphi + 8389) <= 3000, True)

    # guards: a small turn, and halves whose magnitudes are far apart, keep the plain average
    def turning_gains(magnitudes, turn):
        segments = len(magnitudes)
        return [(sat16(round_away(r * math.cos(2 * math.pi * turn * k / segments))),
                 sat16(round_away(r * math.sin(2 * math.pi * turn * k / segments)))) for k, r in enumerate(magnitudes)]

    even = [2000] * 200
    for turn, plain in ((0.06, True), (0.07, False)):
        gains = turning_gains(even, 2 * turn)
        expect("small guard at %g turn" % turn, fit(gains, centroid=True).gbar == fit(gains).gbar, plain)
    for weak, plain in ((900, True), (1100, False)):
        gains = turning_gains([2000] * 100 + [weak] * 100, 0.6)
        expect("apart guard at %d of 2000" % weak, fit(gains, centroid=True).gbar == fit(gains).gbar, plain)

    # a gain beyond 32767 keeps its phase
    gains = turning_gains([40000] * 200, 0.6)
    gbar = fit(gains, centroid=True).gbar
    centre = cmath.exp(2j * math.pi * 0.3 * 199 / 200)
    expect("clipped M size (%r)" % (gbar,), abs(abs(complex(*gbar)) - 32767) <= 8, True)
    expect("clipped M phase (%r)" % (gbar,), abs(cmath.phase(complex(*gbar) / centre)) <= 0.02, True)

    # demapper against regenerator constellations
    for modulation in (QPSK, PSK8, QAM16):
        width = BITS_PER_SYMBOL[modulation]
        for pattern in range(1 << width):
            bits = [(pattern >> b) & 1 for b in range(width)]
            m_i, m_q, _ = regenerate([-127 if b else 127 for b in bits] + [127] * (4 - width), modulation)
            llrs = weight(demap((2 * m_i, 2 * m_q), modulation, 2048), modulation, 20, 0, 0)
            expect("constellation %d bits %r" % (modulation, bits), [int(l < 0) for l in llrs[:width]], bits)

    for line in failures:
        print("FAIL", line)
    print("selftest %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


# command line

def show_tables():
    print("RECIP", " ".join(str(v) for v in RECIP))
    print("ATAN", " ".join(str(v) for v in ATAN))
    print("TANH", " ".join(str(v) for v in TANH_TABLE))
    print("COS", " ".join(str(v) for v in COS))
    print("SIN", " ".join(str(v) for v in SIN))
    print("RESTORE", " ".join(str(v) for v in RESTORE))


def run_stream(arguments):
    config = Config(int(arguments.pilot, 0), int(arguments.min_energy, 0), int(arguments.timeout, 0))
    with open(arguments.stream) as handle:
        bursts = parse_stream(handle.readlines())
    for burst in bursts:
        result = run_burst(burst, config, centroid=arguments.centroid)
        for packet in result.packets:
            for beat in llr_beats(result, packet, arguments.lanes):
                print("llr", llr_line(beat))
        for word in result.report()[:6]:
            print("rpt %08x" % word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("tables", help="print the tables")
    commands.add_parser("selftest", help="check the tables and a noiseless burst")

    run = commands.add_parser("run", help="expected LLR beats and report words 0 to 5 of a sample stream file")
    run.add_argument("stream", help="sample stream, one beat a line as in bursts.hex")
    run.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3))
    run.add_argument("--pilot", default=hex(DEFAULT_PILOT))
    run.add_argument("--min-energy", default=hex(DEFAULT_MIN_ENERGY))
    run.add_argument("--timeout", default=hex(DEFAULT_TIMEOUT))
    run.add_argument("--centroid", action="store_true", help="the fit of the estimator ECO")

    cordic_command = commands.add_parser("cordic", help="angle of W in 2^16 a turn")
    cordic_command.add_argument("w_i", type=int)
    cordic_command.add_argument("w_q", type=int)

    arguments = parser.parse_args()
    if arguments.command == "tables":
        show_tables()
    elif arguments.command == "run":
        run_stream(arguments)
    elif arguments.command == "selftest":
        return selftest()
    elif arguments.command == "cordic":
        print(cordic((arguments.w_i, arguments.w_q)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
