# Synthetic L1 and L2 front-end samples

import math

import numpy as np

from . import codes
from .engine import PHASE_BITS, PHASE_MASK

SAMPLE_RATE = 40.0e6
CHIP_RATE = 10.23e6
L1_FREQUENCY = 1575.42e6
L1_IF = 9.5e6
L2_IF = 7.3e6
CHIPS_PER_BIT = 20 * codes.CA_LENGTH * codes.P_CHIPS_PER_CA
MAGNITUDE_THRESHOLD = 1.0


def rate_word(cycles_per_sample):
    return int(round(cycles_per_sample * (1 << PHASE_BITS))) & PHASE_MASK


L1_IF_RATE = rate_word(L1_IF / SAMPLE_RATE)
L2_IF_RATE = rate_word(L2_IF / SAMPLE_RATE)


class Satellite:
    """One satellite as received, timed in samples from sample index 0."""

    def __init__(self, prn, cn0_dbhz, doppler_l1, first_chip, l2_delay_samples,
                 ion_doppler, l1_carrier_phase, l2_carrier_phase, seed):
        self.prn = prn
        self.cn0_dbhz = cn0_dbhz
        self.doppler_l1 = doppler_l1
        self.first_chip = first_chip
        self.l2_delay_samples = l2_delay_samples
        self.ion_doppler = ion_doppler
        self.l1_carrier_phase = l1_carrier_phase
        self.l2_carrier_phase = l2_carrier_phase
        self.seed = seed

    @property
    def doppler_l2(self):
        return self.doppler_l1 * 60.0 / 77.0 + self.ion_doppler

    @property
    def chips_per_sample(self):
        return CHIP_RATE * (1.0 + self.doppler_l1 / L1_FREQUENCY) / SAMPLE_RATE

    def l1_chip(self, index):
        return self.first_chip + np.asarray(index, dtype=np.float64) * self.chips_per_sample

    def l2_chip(self, index):
        return self.l1_chip(np.asarray(index, dtype=np.float64) - self.l2_delay_samples)

    def l1_cycles(self, index):
        step = (L1_IF + self.doppler_l1) / SAMPLE_RATE
        return self.l1_carrier_phase + np.asarray(index, dtype=np.float64) * step

    def l2_cycles(self, index):
        step = (L2_IF + self.doppler_l2) / SAMPLE_RATE
        return self.l2_carrier_phase + np.asarray(index, dtype=np.float64) * step


class CodeSource:
    """P, W, C/A and data bits of one satellite over a range of P chip indices."""

    def __init__(self, satellite, first_chip, last_chip):
        self.prn = satellite.prn
        w_first = first_chip // codes.P_CHIPS_PER_W
        w_count = last_chip // codes.P_CHIPS_PER_W - w_first + 1
        rng = np.random.default_rng(satellite.seed)
        self.w_first = w_first
        self.w_bits = rng.integers(0, 2, size=w_count, dtype=np.uint8)
        bit_first = first_chip // CHIPS_PER_BIT
        bit_count = last_chip // CHIPS_PER_BIT - bit_first + 1
        self.bit_first = bit_first
        self.data_bits = rng.integers(0, 2, size=bit_count, dtype=np.uint8)
        self.ca_table = codes.ca_chips(self.prn, 0, codes.CA_LENGTH)

    def bits(self, chip):
        chip = np.floor(chip).astype(np.int64)
        p = codes.p_chips(self.prn, chip)
        w = self.w_bits[chip // codes.P_CHIPS_PER_W - self.w_first]
        ca = self.ca_table[(chip // codes.P_CHIPS_PER_CA) % codes.CA_LENGTH]
        data = self.data_bits[chip // CHIPS_PER_BIT - self.bit_first]
        return p, w, ca, data


def sign_of(bits):
    return 1.0 - 2.0 * bits


def generate(satellites, sample_count, seed):
    """Return the quantized L1 and L2 sample values (+-1, +-3) as int8 arrays."""
    index = np.arange(sample_count, dtype=np.float64)
    rng = np.random.default_rng(seed)
    l1 = rng.standard_normal(sample_count)
    l2 = rng.standard_normal(sample_count)

    for satellite in satellites:
        # Noise density is one per sample, so C/N0 sets the amplitude
        amplitude_ca = math.sqrt(4.0 * 10.0 ** (satellite.cn0_dbhz / 10.0) / SAMPLE_RATE)
        amplitude_p = amplitude_ca / math.sqrt(2.0)

        l1_chip = satellite.l1_chip(index)
        l2_chip = satellite.l2_chip(index)
        source = CodeSource(satellite, int(min(l1_chip[0], l2_chip[0])) - 1,
                            int(max(l1_chip[-1], l2_chip[-1])) + 1)

        # Add the L1 P(Y) in phase and C/A in quadrature
        p, w, ca, data = source.bits(l1_chip)
        angle = 2.0 * math.pi * satellite.l1_cycles(index)
        l1 += amplitude_p * sign_of(p ^ w ^ data) * np.cos(angle)
        l1 += amplitude_ca * sign_of(ca ^ data) * np.sin(angle)

        # Add the L2 P(Y)
        p, w, ca, data = source.bits(l2_chip)
        angle = 2.0 * math.pi * satellite.l2_cycles(index)
        l2 += amplitude_p * sign_of(p ^ w ^ data) * np.cos(angle)

    return quantize(l1), quantize(l2)


def quantize(values):
    sign = np.where(values < 0.0, -1, 1)
    magnitude = np.where(np.abs(values) >= MAGNITUDE_THRESHOLD, 3, 1)
    return (sign * magnitude).astype(np.int8)


def sample_bits(values):
    """Sign and magnitude bits of quantized values (sign 1 is negative)."""
    return (values < 0).astype(np.uint8), (np.abs(values) == 3).astype(np.uint8)


def pack_words(values):
    """Pack 16 samples per 32-bit word, first sample in the top sign and magnitude bits."""
    sign, magnitude = sample_bits(values)
    count = len(values) // 16
    sign = sign[:count * 16].reshape(count, 16).astype(np.uint32)
    magnitude = magnitude[:count * 16].reshape(count, 16).astype(np.uint32)
    lane = np.arange(16, dtype=np.uint32)
    words = (sign << (31 - lane)).sum(axis=1) | (magnitude << (15 - lane)).sum(axis=1)
    return words.astype(np.uint32)


def unpack_word(word):
    values = []
    for lane in range(16):
        sign = (word >> (31 - lane)) & 1
        magnitude = (word >> (15 - lane)) & 1
        values.append((-1 if sign else 1) * (3 if magnitude else 1))
    return values


def initial_state(satellite, position, l2_offset):
    """Engine state that starts aligned with the satellite at sample position."""
    chip_position = float(satellite.l1_chip(position))
    chip = int(math.floor(chip_position))
    code_frac = int(math.floor((chip_position - chip) * (1 << PHASE_BITS))) & PHASE_MASK
    generator = codes.PGenerator.at_chip(chip, satellite.prn)
    previous = codes.PGenerator.at_chip(chip - 1, satellite.prn)
    ca_index = chip // codes.P_CHIPS_PER_CA
    l1_cycles = float(satellite.l1_cycles(position))
    l2_cycles = float(satellite.l2_cycles(position + l2_offset))
    state = {
        "l1_phase": rate_word(l1_cycles - math.floor(l1_cycles)),
        "l2_phase": rate_word(l2_cycles - math.floor(l2_cycles)),
        "cpu_seq": 0,
        "replay_seq": 0,
        "code_frac": code_frac,
        "x1a": generator.x1a, "x1b": generator.x1b,
        "x2a": generator.x2a, "x2b": generator.x2b,
        "x1a_count": generator.x1a_count, "x2a_count": generator.x2a_count,
        "g1": codes.G1_STATES[ca_index % codes.CA_LENGTH],
        "g2": codes.G2_STATES[(ca_index - codes.G2_DELAY[satellite.prn - 1]) % codes.CA_LENGTH],
        "p_in_w": chip % codes.P_CHIPS_PER_W,
        "p_prev": previous.chip(),
        "unused": 0,
        "dump_count": 0,
    }
    for name in ("acc_pi", "acc_pq", "acc_ei", "acc_eq", "acc_li", "acc_lq", "el_acc",
                 "prod_i", "prod_q", "prod_count", "win_e1", "win_spi", "win_spq",
                 "win_sel"):
        state[name] = 0
    return state


def rates(satellite):
    code_rate = rate_word(satellite.chips_per_sample)
    l1_rate = rate_word((L1_IF + satellite.doppler_l1) / SAMPLE_RATE)
    l2_rate = rate_word((L2_IF + satellite.doppler_l2) / SAMPLE_RATE)
    return code_rate, l1_rate, l2_rate
