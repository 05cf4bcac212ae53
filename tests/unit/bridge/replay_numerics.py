#!/usr/bin/env python3
"""Replay numerics and bench vectors."""

import argparse
import math
import random
import sys

SIN = [round(127 * math.sin(2 * math.pi * i / 64)) for i in range(64)]
COS = [SIN[(i + 16) % 64] for i in range(64)]
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(12)]

PRODUCTS = 125
IF_RATES = (0x3B5C28F, 0x2DB6DB7)
MAX_PASSES = 4


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def fits16(value):
    return -32768 <= value <= 32767


def atan2c(y, x):
    # Fold the left half-plane onto the right one
    if x < 0:
        x = -x
        y = -y
    if x == 0 and y == 0:
        return 0

    # Scale both into 16 bits by one common shift
    while not (fits16(x) and fits16(y)):
        x >>= 1
        y >>= 1

    # Vector onto the x axis
    z = 0
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = wrap(x, 20)
        y = wrap(y, 20)
    return wrap(z, 16)


def replay(products, cmd_cpu, cmd_replay, replay0, cfg_cpu, l1_if, l2_if):
    """Return (REPLAY0, CMD_REPLAY) as written, or None when replay is off."""
    if not field(cfg_cpu, 63, 63):
        return None

    l1_rate = field(cmd_cpu, 27, 0)
    seq = field(cmd_replay, 63, 60)
    f_ion = wrap(field(replay0, 63, 36), 28)
    omega = wrap(field(replay0, 19, 4), 16)
    l2_offset = field(cfg_cpu, 55, 40)
    k_phase = field(cfg_cpu, 39, 36)
    k_freq = field(cfg_cpu, 35, 32)

    phi = 0
    passes = 0
    for _ in range(MAX_PASSES):
        # Rotate and sum the products
        sums = {"AI": 0, "AQ": 0, "BI": 0, "BQ": 0, "TI": 0, "TQ": 0}
        theta = phi
        for k, (i_value, q_value) in enumerate(products):
            index = (theta >> 10) & 63
            rotated_i = (i_value * COS[index] + q_value * SIN[index]) >> 7
            rotated_q = (q_value * COS[index] - i_value * SIN[index]) >> 7
            sums["TI"] += rotated_i
            sums["TQ"] += rotated_q
            if k < 62:
                sums["AI"] += rotated_i
                sums["AQ"] += rotated_q
            elif k > 62:
                sums["BI"] += rotated_i
                sums["BQ"] += rotated_q
            theta = (theta + omega) & 0xFFFF
        for key in sums:
            sums[key] = wrap(sums[key], 24)

        # Discriminate phase and frequency
        e_phi = atan2c(sums["TQ"], sums["TI"])
        a_i = sums["AI"] >> 8
        a_q = sums["AQ"] >> 8
        b_i = sums["BI"] >> 8
        b_q = sums["BQ"] >> 8
        dot = a_i * b_i + a_q * b_q
        cross = a_i * b_q - a_q * b_i
        e_w = atan2c(cross, dot)

        # Filter
        omega = wrap(omega + (((e_w * 1040) >> 16) >> k_freq), 16)
        phi = wrap(phi + (e_phi >> k_phase), 16)
        passes += 1
        if abs(e_phi) < 256 and abs(e_w) < 256:
            break

    # Post the correction
    phi_end = wrap(phi + 125 * omega, 16)
    d_rate = (omega * 10486) >> 12
    f_ion = wrap(f_ion + d_rate, 28)
    l1_offset = wrap(l1_rate - l1_if, 28)
    l2_rate = wrap(l2_if + ((l1_offset * 51067) >> 16) + f_ion, 28)

    # Advance the NCO by the residual phase, which removes it at the next swap-in
    step = phi_end & 0xFFFF

    replay0_out = ((f_ion & 0xFFFFFFF) << 36) | ((omega & 0xFFFF) << 4) | passes
    cmd_out = (((seq + 1) & 0xF) << 60) | ((l2_rate & 0xFFFFFFF) << 32) | (l2_offset << 16) | step
    return replay0_out, cmd_out


def make_products(rng, style):
    if style == "zero":
        return [(0, 0)] * PRODUCTS, 0
    if style == "full":
        return [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(PRODUCTS)], 0
    if style == "noise":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(PRODUCTS)], 0

    # Rotating phasor with noise
    amplitude = rng.choice([300, 3000, 20000])
    phase = rng.uniform(0, 2 * math.pi)
    rate = rng.uniform(-0.05, 0.05)
    products = []
    for k in range(PRODUCTS):
        angle = phase + k * rate
        i_value = int(amplitude * math.cos(angle) + rng.gauss(0, amplitude / 8))
        q_value = int(amplitude * math.sin(angle) + rng.gauss(0, amplitude / 8))
        products.append((max(-32768, min(32767, i_value)), max(-32768, min(32767, q_value))))
    return products, round(rate / (2 * math.pi) * 65536)


def make_case(rng, number):
    styles = ["zero", "full", "noise"]
    style = styles[number] if number < len(styles) else "phasor"
    products, true_omega = make_products(rng, style)

    # Fill the other ring slots with values that must never be read
    channel = rng.randrange(16)
    oldest = rng.randrange(256)
    ring = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
    for k, value in enumerate(products):
        ring[(oldest + k) % 256] = value

    enable = 0 if number == 3 else 1
    cmd_cpu = (rng.randrange(16) << 60) | (rng.getrandbits(28) << 28) | rng.getrandbits(28)
    cmd_replay = rng.getrandbits(64)
    f_ion = rng.getrandbits(28)
    omega = rng.choice([0, rng.getrandbits(16), rng.randint(-600, 600) & 0xFFFF])
    if number % 2 == 0:
        omega = (true_omega + rng.randint(-40, 40)) & 0xFFFF
    replay0 = (f_ion << 36) | (omega << 4) | rng.randrange(16)
    cfg_cpu = (enable << 63) | (rng.getrandbits(16) << 40) | (rng.randrange(6) << 36) | (rng.randrange(6) << 32)
    if number % 4 == 0:
        cfg_cpu &= ~(0xFF << 32)
    l1_if = IF_RATES[0]
    l2_if = IF_RATES[1]
    if number == 4:
        l1_if = (field(cmd_cpu, 27, 0) + (1 << 27)) & 0xFFFFFFF
    return {
        "channel": channel, "oldest": oldest, "ring": ring, "cmd_cpu": cmd_cpu,
        "cmd_replay": cmd_replay, "replay0": replay0, "cfg_cpu": cfg_cpu,
        "l1_if": l1_if, "l2_if": l2_if,
        "result": replay(products, cmd_cpu, cmd_replay, replay0, cfg_cpu, l1_if, l2_if),
    }


def write_replay_vectors(path, cases, corrupt):
    lines = []
    for number, case in enumerate(cases):
        lines.append(case["l1_if"])
        lines.append(case["l2_if"])
        lines.append(case["cmd_cpu"])
        lines.append(case["cmd_replay"])
        lines.append(case["replay0"])
        lines.append(case["cfg_cpu"])
        lines.append((case["channel"] << 8) | case["oldest"])
        for i_value, q_value in case["ring"]:
            lines.append(((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF))
        if case["result"] is None:
            lines += [0, 0, 0]
        else:
            replay0_out, cmd_out = case["result"]
            if corrupt and number == len(cases) - 1:
                cmd_out ^= 1
            lines += [replay0_out, cmd_out, 1]
    with open(path, "w") as handle:
        for value in lines:
            handle.write("%016x\n" % value)


def write_cordic_vectors(path, rng, count, corrupt):
    special = [(0, 0), (0, 5), (5, 0), (-7, 0), (0, -7), (32767, -32768), (-32768, -32768),
               ((1 << 33) - 1, -(1 << 33) + 1), (-(1 << 33) + 1, 12345), (1, 1), (-1, 1)]
    vectors = list(special)
    while len(vectors) < count:
        bits = rng.choice([8, 16, 17, 24, 33])
        x = rng.randint(-(1 << bits) + 1, (1 << bits) - 1)
        y = rng.randint(-(1 << bits) + 1, (1 << bits) - 1)
        vectors.append((x, y))
    with open(path, "w") as handle:
        for number, (x, y) in enumerate(vectors):
            angle = atan2c(y, x) & 0xFFFF
            if corrupt and number == count - 1:
                angle ^= 4
            handle.write("%09x\n%09x\n%09x\n" % (x & (2**34 - 1), y & (2**34 - 1), angle))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--corrupt", action="store_true", help="falsify the last expected value")
    parser.add_argument("--tables", action="store_true", help="print the ROM tables")
    args = parser.parse_args()

    if args.tables:
        print("SIN", SIN)
        print("ATAN", ATAN)
        return 0

    rng = random.Random(args.seed)
    cases = [make_case(rng, number) for number in range(args.cases)]
    write_replay_vectors(args.out + "/replay_vectors.hex", cases, args.corrupt)
    write_cordic_vectors(args.out + "/cordic_vectors.hex", rng, 400, args.corrupt)

    passes = [case["result"][0] & 0xF for case in cases if case["result"] is not None]
    print("replay_numerics: %d replay cases, passes per case %s" % (len(cases), passes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
