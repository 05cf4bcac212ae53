#!/usr/bin/env python3
# Test case generator

import argparse
import math
import pathlib
import re
import sys
import time

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import channel, codes, engine, replay, ring, signal  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
output_root = ROOT / "tests" / "cases"

# Register addresses
REG_CHAN_ENABLE = 0x000001
REG_IRQ_MASK = 0x000003
REG_L1_IF_RATE = 0x000004
REG_L2_IF_RATE = 0x000005
REG_EPOCH_PERIOD = 0x000006
REG_CTX = 0x001000

EPOCH_PERIOD_REF = 26000
EPOCH_SPACING = 40000
FIRST_EPOCH_SEQ = 1
IRQ_EPOCH = 1 << 16
IRQ_GAP = 1 << 17
IRQ_OVERRUN = 1 << 18
EPOCH_CLEARANCE = 600
K_PHASE = 1
K_FREQ = 1
NO_MARK = (1 << 48) - 1
STRONG_CN0 = 80.0
QUARTER_CYCLE = 1 << 26
FAST_CODE_RATE = int(0.45 * (1 << 28))


def samples_per_cycle():
    text = (ROOT / "rtl" / "l2corr_pkg.sv").read_text()
    match = re.search(r"SAMPLES_PER_CYCLE\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit("gen_cases: SAMPLES_PER_CYCLE not found in rtl/l2corr_pkg.sv")
    return int(match.group(1))


def channel_count(lanes):
    return 12 if lanes == 3 else 16


class Case:

    def __init__(self, name, duration_ms, replay_enable, epochs_on,
                 first_epoch=EPOCH_SPACING, seed=1):
        self.name = name
        self.sample_count = int(round(duration_ms * 1e-3 * signal.SAMPLE_RATE)) // 16 * 16
        self.replay_enable = replay_enable
        self.epochs_on = epochs_on
        self.first_epoch = first_epoch
        self.seed = seed

    def epochs(self):
        if not self.epochs_on:
            return {}
        indices = range(self.first_epoch, self.sample_count, EPOCH_SPACING)
        return {index: (FIRST_EPOCH_SEQ + number) & 0xFF for number, index in enumerate(indices)}


class ChannelPlan:
    """One channel of a case.

    cn0 replaces the drawn C/N0. l1_turn moves the replica's L1 phase by that many quarter cycles, so a
    strong C/A signal can be put into the I taps. code_rate replaces the tracking code rate, so the
    channel runs off the signal but steps its P generator up to two chips per engine cycle. ca_epoch
    puts a C/A epoch of the signal on that sample index instead of clearing the measurement epochs.
    """

    def __init__(self, number, prn, start, l2_offset, l2_delay=None, cn0=None, l1_turn=0,
                 code_rate=None, ca_epoch=None):
        self.number = number
        self.prn = prn
        self.start = start
        self.l2_offset = l2_offset
        self.l2_delay = l2_offset if l2_delay is None else l2_delay
        self.cn0 = cn0
        self.l1_turn = l1_turn
        self.code_rate = code_rate
        self.ca_epoch = ca_epoch


def make_satellite(plan, rng, epochs):
    """Draw a satellite and move its code phase until no C/A epoch sits near a measurement epoch."""
    doppler = float(rng.uniform(-3500.0, 3500.0))
    cn0 = float(rng.uniform(44.0, 50.0))
    first_chip = 3_000_000 + float(rng.uniform(0.0, codes.CA_LENGTH * codes.P_CHIPS_PER_CA))
    satellite = signal.Satellite(
        prn=plan.prn, cn0_dbhz=cn0, doppler_l1=doppler, first_chip=first_chip,
        l2_delay_samples=plan.l2_delay + float(rng.uniform(-0.4, 0.4)),
        ion_doppler=float(rng.uniform(4.0, 12.0)) * (1 if rng.integers(0, 2) else -1),
        l1_carrier_phase=float(rng.uniform()), l2_carrier_phase=float(rng.uniform()),
        seed=int(rng.integers(1, 1 << 30)))
    if plan.cn0 is not None:
        satellite.cn0_dbhz = plan.cn0
    period = codes.CA_LENGTH * codes.P_CHIPS_PER_CA

    # Put the C/A period boundary half a sample before the planned sample, so the replica starts its
    # period on that sample whatever the rounding of its rates
    if plan.ca_epoch is not None:
        lead = (plan.ca_epoch - 0.5) * satellite.chips_per_sample
        satellite.first_chip = math.ceil((satellite.first_chip + lead) / period) * period - lead
        return satellite

    for _ in range(64):
        first_ca = math.ceil(satellite.first_chip / period)
        chips = np.arange(first_ca, first_ca + 8) * period
        dump_samples = (chips - satellite.first_chip) / satellite.chips_per_sample
        if all(abs(dump - epoch) > EPOCH_CLEARANCE for dump in dump_samples for epoch in epochs):
            return satellite
        satellite.first_chip += 4 * EPOCH_CLEARANCE * satellite.chips_per_sample
    raise SystemExit(f"gen_cases: no code phase for PRN {plan.prn} clears the epochs")


def setup_context(plan, satellite, replay_enable):
    code_rate, l1_rate, _ = signal.rates(satellite)
    if plan.code_rate is not None:
        code_rate = plan.code_rate

    # The CPU starts its ionospheric estimate at zero, so replay has a real error to find
    l1_offset = engine.to_signed(l1_rate - signal.L1_IF_RATE, 28)
    l2_rate = (signal.L2_IF_RATE + ((l1_offset * replay.L2_PER_L1) >> 16)) & engine.PHASE_MASK
    state = signal.initial_state(satellite, plan.start, plan.l2_offset)
    state["l1_phase"] = (state["l1_phase"] + plan.l1_turn * QUARTER_CYCLE) & engine.PHASE_MASK
    words = [0] * 16
    words[0] = engine.cmd_cpu_word(1, code_rate, l1_rate)
    words[1] = engine.cmd_replay_word(0, l2_rate, plan.l2_offset, 0)
    words[2:8] = engine.pack_state(state)
    words[12] = channel.replay0_word(0, 0, 0)
    words[13] = channel.cfg_word(replay_enable, plan.l2_offset, K_PHASE, K_FREQ)
    words[14] = plan.start
    return words, state


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}X}\n")


def build(case, plans, lanes, replay_lag_blocks):
    started = time.time()
    block_samples = 60 * lanes
    channels = channel_count(lanes)
    print(f"{case.name}: {len(plans)} of {channels} channels, {case.sample_count} samples, "
          f"{block_samples}-sample blocks")
    if any(plan.number >= channels for plan in plans):
        raise SystemExit(f"{case.name}: a plan uses a channel above {channels - 1}")
    rng = np.random.default_rng(case.seed)
    epochs = case.epochs()
    satellites = [make_satellite(plan, rng, epochs) for plan in plans]

    # Generate and quantize the samples
    samples_l1, samples_l2 = signal.generate(satellites, case.sample_count, case.seed + 1000)
    written_words = case.sample_count // ring.WORD_SAMPLES
    list_l1 = samples_l1.tolist()
    list_l2 = samples_l2.tolist()
    print(f"{case.name}: samples generated ({time.time() - started:.1f} s)")

    # Run every channel to the end of the case
    contexts = {}
    results = {}
    for plan, satellite in zip(plans, satellites):
        words, state = setup_context(plan, satellite, case.replay_enable)
        contexts[plan.number] = words
        result = channel.run_channel(words, state, list_l1, list_l2, written_words,
                                     block_samples, epochs, signal.L1_IF_RATE,
                                     signal.L2_IF_RATE, replay_lag_blocks)
        if result.worst_lag > ring.MAX_LAG_WORDS:
            raise SystemExit(f"{case.name}: channel {plan.number} lags {result.worst_lag} words")
        if plan.ca_epoch is not None and result.both_results != 1:
            raise SystemExit(f"{case.name}: channel {plan.number} has {result.both_results} blocks "
                             f"with a dump and a snapshot, 1 planned")
        if case.replay_enable and result.replay_marks is None:
            raise SystemExit(f"{case.name}: channel {plan.number} never reaches its first replay")
        results[plan.number] = result
        print(f"{case.name}: channel {plan.number} PRN {plan.prn}: {result.blocks} blocks, "
              f"{len(result.dumps)} dumps, {len(result.products)} products, "
              f"{len(result.snapshots)} snapshots, {result.both_results} with a dump, "
              f"{len(result.replays)} replays, "
              f"lag up to {result.worst_lag} words ({time.time() - started:.1f} s)")

    write_case(case, plans, contexts, results, samples_l1, samples_l2, block_samples,
               channels, replay_lag_blocks)
    print(f"{case.name}: written ({time.time() - started:.1f} s)")
    return results


def write_case(case, plans, contexts, results, samples_l1, samples_l2, block_samples,
               channels, replay_lag_blocks):
    folder = output_root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    enable_mask = sum(1 << plan.number for plan in plans)

    # Samples, valid on every line
    sign_l1, magnitude_l1 = signal.sample_bits(samples_l1)
    sign_l2, magnitude_l2 = signal.sample_bits(samples_l2)
    lines = 0x10 | sign_l2 << 3 | magnitude_l2 << 2 | sign_l1 << 1 | magnitude_l1
    write_lines(folder / "samples.hex", lines.tolist(), 2)

    # Setup writes, context words before the enable
    irq_mask = enable_mask | IRQ_GAP | IRQ_OVERRUN | (IRQ_EPOCH if case.epochs_on else 0)
    writes = [
        (REG_L1_IF_RATE, signal.L1_IF_RATE),
        (REG_L2_IF_RATE, signal.L2_IF_RATE),
        (REG_EPOCH_PERIOD, EPOCH_PERIOD_REF if case.epochs_on else 0),
        (REG_IRQ_MASK, irq_mask),
    ]
    for plan in plans:
        for word in range(15):
            writes.append((REG_CTX + plan.number * 16 + word, contexts[plan.number][word]))
    writes.append((REG_CHAN_ENABLE, enable_mask))
    with open(folder / "setup.hex", "w") as handle:
        for address, data in writes:
            handle.write(f"{address:06X}\n{data:016X}\n")
        handle.write("FFFFFF\n0000000000000000\n")

    # Expected results per channel
    dumps, dump_counts, products, product_counts = [], [], [], []
    context_image = [0] * (16 * channels)
    positions = [0] * channels
    replay_lines = []
    marks = []
    for number in range(channels):
        result = results.get(number)
        if result is None:
            dump_counts.append(0)
            product_counts.append(0)
            replay_lines.extend([0] * 127)
            marks.extend([NO_MARK] * 3)
            continue
        for dump in result.dumps:
            dumps.extend(dump)
        dump_counts.append(len(result.dumps))
        for product_i, product_q in channel.product_slots(result.products):
            products.append((product_i & 0xFFFF) << 16 | (product_q & 0xFFFF))
        product_counts.append(len(result.products))
        context_image[number * 16:number * 16 + 16] = result.context
        context_image[number * 16 + 15] = 0
        positions[number] = result.position
        if result.replays:
            replay_input, replay0, command = result.replays[0]
            for product_i, product_q in replay_input.products:
                replay_lines.append((product_i & 0xFFFF) << 16 | (product_q & 0xFFFF))
            replay_lines.extend([replay0, command])
        else:
            replay_lines.extend([0] * 127)
        marks.extend(result.replay_marks if result.replay_marks is not None else [NO_MARK] * 3)

    write_lines(folder / "expect_dumps.hex", dumps, 16)
    write_lines(folder / "dump_counts.hex", dump_counts, 8)
    write_lines(folder / "expect_products.hex", products, 8)
    write_lines(folder / "product_counts.hex", product_counts, 8)
    write_lines(folder / "expect_ctx.hex", context_image, 16)
    write_lines(folder / "expect_pos.hex", positions, 12)
    if any(plan.ca_epoch is not None for plan in plans):
        planned = {plan.number: plan.ca_epoch for plan in plans if plan.ca_epoch is not None}
        write_lines(folder / "ca_epochs.hex",
                    [planned.get(number, NO_MARK) for number in range(channels)], 12)
    if case.replay_enable:
        write_lines(folder / "replay_vectors.hex", replay_lines, 16)
        write_lines(folder / "replay_marks.hex", marks, 12)
        write_lines(folder / "ctx_mask.hex", context_mask(), 16)

    epochs = case.epochs()
    meta = [
        case.sample_count,
        1 if case.replay_enable else 0,
        enable_mask,
        EPOCH_PERIOD_REF if case.epochs_on else 0,
        case.first_epoch if case.epochs_on else 0,
        EPOCH_SPACING if case.epochs_on else 0,
        len(epochs),
        FIRST_EPOCH_SEQ if case.epochs_on else 0,
        block_samples,
        replay_lag_blocks,
        channels,
        engine.field_offsets()["l2_phase"],
    ]
    write_lines(folder / "meta.hex", meta, 8)
    (folder / "README").write_text(
        f"Generated by model/gen_cases.py ({case.name}); regenerate rather than edit.\n")


def context_mask():
    """Bits of each context word that no replay post can change, 1 where compared."""
    full = (1 << 64) - 1
    mask = [full] * 16
    state_mask = engine.field_mask(engine.L2_FIELDS)
    for word in range(engine.STATE_WORDS):
        mask[2 + word] = full & ~state_mask[word]
    mask[9] = full & ~(0xFFFF << 16)
    return mask


# Case plans
def workload_plans(channels):
    # Space the starts by more than one replay (about 24 us), so replays seldom queue
    # Channel 8 starts 20 samples after channel 4, which shares its product SRAM. Its products are then
    # written while the replay of channel 4 reads that SRAM, and its own replay queues behind it.
    # Channels 1 to 3 are strong with their C/A signal turned into the I taps, so every one of their dumps
    # is taken with the C/A accumulators close to the lower rail
    prns = (3, 7, 11, 14, 17, 19, 22, 25, 28, 31, 1, 5, 9, 12, 20, 24)
    plans = [ChannelPlan(c, prns[c], 1024 + 1040 * c, 1 + c % 3) for c in range(channels)]
    plans[8].start = plans[4].start + 20
    for plan in plans[1:4]:
        plan.cn0 = STRONG_CN0
        plan.l1_turn = 1
    return plans


def short_plans(channels):
    # One channel in each product SRAM, in different regions
    # Channels 0 and 5 are strong, so their window sums and C/A accumulators sit at both rails. Channel 10
    # runs at a code rate near half a chip per sample and crosses many X2A short cycles.
    numbers = (0, 5, 10, channels - 1)
    plans = [ChannelPlan(c, prn, 1024 + 208 * k, 2)
             for k, (c, prn) in enumerate(zip(numbers, (4, 8, 15, 27)))]
    plans[0].cn0 = STRONG_CN0
    plans[0].l1_turn = 3
    plans[1].cn0 = STRONG_CN0
    plans[1].l1_turn = 1
    plans[2].code_rate = FAST_CODE_RATE
    return plans


def single_plans():
    return [ChannelPlan(6, 6, 1100, 2)]


def delay_range_plans():
    # L2 offsets at both ends of the widened span, on and off a word boundary
    edge = ring.L2_MARGIN_SAMPLES
    return [
        ChannelPlan(0, 2, 1024, -edge),
        ChannelPlan(3, 10, 1041, -edge),
        ChannelPlan(4, 13, 1056, edge),
        ChannelPlan(9, 21, 1077, edge),
    ]


def epoch_dump_plans(lanes):
    # Every channel starts on the block grid that puts the model's epoch on sample 60 of a block, and its
    # C/A epoch lies in that block: on its first sample, on its last, and in between. The bench's epoch
    # lands 4 samples after the model's, where channel 7 takes both on one sample. Any latency below 60
    # samples keeps the epoch in the same block.
    block_samples = 60 * lanes
    epoch = EPOCH_SPACING
    grid = epoch - 60
    offsets = (-60, -21, 0, 4, 37, block_samples - 61)
    numbers = (1, 2, 4, 7, 9, 11)
    prns = (6, 13, 18, 23, 26, 30)
    plans = []
    for k, (number, prn, offset) in enumerate(zip(numbers, prns, offsets)):
        start = grid - block_samples * ((grid - 1024) // block_samples) + 3 * block_samples * k
        plans.append(ChannelPlan(number, prn, start, 2, ca_epoch=epoch + offset))
    return plans


def generate(name, replay_lag_blocks=1):
    lanes = samples_per_cycle()
    channels = channel_count(lanes)
    if name == "short":
        return build(Case("short", 1.2, False, True, seed=11), short_plans(channels), lanes,
                     replay_lag_blocks)
    if name == "single":
        return build(Case("single", 1.2, False, True, seed=12), single_plans(), lanes,
                     replay_lag_blocks)
    if name == "delay_range":
        return build(Case("delay_range", 0.8, False, False, seed=13), delay_range_plans(), lanes,
                     replay_lag_blocks)
    if name == "epoch_dump":
        return build(Case("epoch_dump", 1.1, False, True, seed=15), epoch_dump_plans(lanes), lanes,
                     replay_lag_blocks)
    if name == "workload":
        return build(Case("workload", 5.5, True, True, seed=14), workload_plans(channels), lanes,
                     replay_lag_blocks)
    raise SystemExit(f"gen_cases: unknown case {name}")


def main():
    parser = argparse.ArgumentParser(description="Generate the l2corr test cases")
    parser.add_argument("cases", nargs="*", default=["short", "single", "delay_range", "epoch_dump", "workload"])
    parser.add_argument("--replay-lag-blocks", type=int, default=1,
                        help="blocks after the kicking block at which the model applies a replay post")
    arguments = parser.parse_args()
    for name in arguments.cases:
        generate(name, arguments.replay_lag_blocks)


if __name__ == "__main__":
    main()
