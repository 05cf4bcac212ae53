# Carrier-loop replay numerics

import math

from .engine import PHASE_MASK, to_signed

PRODUCT_COUNT = 125
SPLIT = 62
MAX_PASSES = 4
SETTLED = 256
RATE_PER_OMEGA = 10486
L2_PER_L1 = 51067
OMEGA_PER_ERROR = 1040

# The engine adds the step to its L2 phase, so the step carries the sign of the
# residual phase. Negating it would double the error at every post.
PHASE_STEP_SIGN = 1

SIN_TABLE = [int(round(127 * math.sin(2 * math.pi * i / 64))) for i in range(64)]
COS_TABLE = [SIN_TABLE[(i + 16) % 64] for i in range(64)]
ATAN_TABLE = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536)) for i in range(12)]


def wrap(value, bits):
    return to_signed(value, bits)


def atan2c(y, x):
    """Vectoring CORDIC angle of (x, y), x folded to the right half-plane by the caller."""
    if x == 0 and y == 0:
        return 0

    # Scale both until they fit in 16 bits
    while not (-32768 <= x <= 32767 and -32768 <= y <= 32767):
        x >>= 1
        y >>= 1

    # Rotate towards the x axis
    z = 0
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap(z, 16)
    return z


def costas(y, x):
    if x < 0:
        x, y = -x, -y
    return atan2c(y, x)


class ReplayInput:

    def __init__(self, products, l1_rate, l1_if_rate, l2_if_rate, f_ion, omega,
                 k_phase, k_freq, l2_offset_cpu, command_seq):
        self.products = products
        self.l1_rate = l1_rate
        self.l1_if_rate = l1_if_rate
        self.l2_if_rate = l2_if_rate
        self.f_ion = f_ion
        self.omega = omega
        self.k_phase = k_phase
        self.k_freq = k_freq
        self.l2_offset_cpu = l2_offset_cpu
        self.command_seq = command_seq


def run_pass(products, phi, omega):
    sum_a = [0, 0]
    sum_b = [0, 0]
    sum_t = [0, 0]
    for k, (value_i, value_q) in enumerate(products):
        theta = (phi + k * omega) & 0xFFFF
        index = theta >> 10
        rotated_i = (value_i * COS_TABLE[index] + value_q * SIN_TABLE[index]) >> 7
        rotated_q = (value_q * COS_TABLE[index] - value_i * SIN_TABLE[index]) >> 7
        sum_t = [sum_t[0] + rotated_i, sum_t[1] + rotated_q]
        if k < SPLIT:
            sum_a = [sum_a[0] + rotated_i, sum_a[1] + rotated_q]
        elif k > SPLIT:
            sum_b = [sum_b[0] + rotated_i, sum_b[1] + rotated_q]
    sum_a = [wrap(value, 24) for value in sum_a]
    sum_b = [wrap(value, 24) for value in sum_b]
    sum_t = [wrap(value, 24) for value in sum_t]

    # Phase and frequency discriminators
    e_phi = costas(sum_t[1], sum_t[0])
    a_i, a_q = sum_a[0] >> 8, sum_a[1] >> 8
    b_i, b_q = sum_b[0] >> 8, sum_b[1] >> 8
    dot = a_i * b_i + a_q * b_q
    cross = a_i * b_q - a_q * b_i
    e_w = costas(cross, dot)
    return e_phi, e_w


def run(replay_input):
    """Return (REPLAY0, CMD_REPLAY) after up to four passes over the products."""
    assert len(replay_input.products) == PRODUCT_COUNT
    phi = 0
    omega = replay_input.omega
    passes = 0

    for _ in range(MAX_PASSES):
        e_phi, e_w = run_pass(replay_input.products, phi, omega)
        omega = wrap(omega + (((e_w * OMEGA_PER_ERROR) >> 16) >> replay_input.k_freq), 16)
        phi = wrap(phi + (e_phi >> replay_input.k_phase), 16)
        passes += 1
        if abs(e_phi) < SETTLED and abs(e_w) < SETTLED:
            break

    # Post the correction
    phi_end = (phi + PRODUCT_COUNT * omega) & 0xFFFF
    rate_change = (omega * RATE_PER_OMEGA) >> 12
    f_ion = wrap(replay_input.f_ion + rate_change, 28)
    l1_offset = wrap(replay_input.l1_rate - replay_input.l1_if_rate, 28)
    l2_rate = (replay_input.l2_if_rate + ((l1_offset * L2_PER_L1) >> 16) + f_ion) & PHASE_MASK
    phase_step = (PHASE_STEP_SIGN * phi_end) & 0xFFFF
    replay0 = ((f_ion & PHASE_MASK) << 36) | ((omega & 0xFFFF) << 4) | passes
    command = (((replay_input.command_seq + 1) & 0xF) << 60 | l2_rate << 32
               | (replay_input.l2_offset_cpu & 0xFFFF) << 16 | phase_step)
    return replay0, command


def split_replay0(word):
    return to_signed(word >> 36, 28), to_signed(word >> 4, 16), word & 0xF
