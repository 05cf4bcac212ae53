#!/usr/bin/env python3
# Reference model self tests

import math
import pathlib
import random
import shutil
import sys
import tempfile

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import channel, codes, engine, gen_cases, replay, ring, signal  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent

# First chips in octal, IS-GPS-200 Table 3-Ia, PRN 1 to 10
P_FIRST_12_OCTAL = (0o4444, 0o4000, 0o4222, 0o4333, 0o4377, 0o4355, 0o4344, 0o4340, 0o4342, 0o4343)
CA_FIRST_10_OCTAL = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454, 0o1626, 0o1504)


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def p_first_chips(prn, count=12):
    generator = codes.PGenerator.week_start(prn)
    chips = []
    for _ in range(count):
        chips.append(generator.chip())
        generator.step()
    return bits_to_int(chips)


def ca_first_chips(prn, count=10):
    generator = codes.CaGenerator(codes.G_INIT, codes.g2_initial(prn))
    chips = []
    for _ in range(count):
        chips.append(generator.chip())
        generator.step()
    return bits_to_int(chips)


def table_mismatches(function, table):
    return [prn for prn, expected in enumerate(table, start=1) if function(prn) != expected]


def test_p_code_first_chips():
    assert table_mismatches(p_first_chips, P_FIRST_12_OCTAL) == []

    # Check that the comparison sees a wrong entry
    wrong = list(P_FIRST_12_OCTAL)
    wrong[4] ^= 0o10
    assert table_mismatches(p_first_chips, wrong) == [5]


def test_ca_code_first_chips():
    assert table_mismatches(ca_first_chips, CA_FIRST_10_OCTAL) == []
    wrong = list(CA_FIRST_10_OCTAL)
    wrong[0] ^= 1
    assert table_mismatches(ca_first_chips, wrong) == [1]


def reference_x_index(chip, length, last_index, hold_from, period):
    """Register index of a short-cycled register, held from hold_from until the period ends."""
    chip %= period
    if chip >= hold_from:
        return last_index
    return chip % length


def reference_p_chip(prn, chip):
    # Periods from IS-GPS-200, typed in so that they do not follow the generator
    x2_chip = chip - prn
    x1 = 15345000
    x2 = 15345037
    b_hold = 3749 * 4093
    x1a = codes.X1A_OUT[reference_x_index(chip, codes.A_LENGTH, 4091, x1, x1)]
    x1b = codes.X1B_OUT[reference_x_index(chip, codes.B_LENGTH, 4092, b_hold, x1)]
    x2a = codes.X2A_OUT[reference_x_index(x2_chip, codes.A_LENGTH, 4091, x1, x2)]
    x2b = codes.X2B_OUT[reference_x_index(x2_chip, codes.B_LENGTH, 4092, b_hold, x2)]
    return x1a ^ x1b ^ x2a ^ x2b


def p_generator_mismatch(generator, prn, first_chip, count):
    for offset in range(count):
        chip = first_chip + offset
        if generator.chip() != reference_p_chip(prn, chip):
            return chip
        generator.step()
    return None


def test_p_generator_short_cycles():
    prn = 17
    generator = codes.PGenerator.at_chip(4000, prn)
    assert p_generator_mismatch(generator, prn, 4000, 9000) is None


def test_p_generator_halts():
    # Run across the X1B halt, the X1 epoch, the X2 hold and the X2 epoch
    prn = 5
    first = codes.LAST_CYCLE * codes.B_LENGTH - 200
    generator = codes.PGenerator.at_chip(first, prn)
    assert p_generator_mismatch(generator, prn, first, 1000) is None

    # Check that the comparison sees a generator without the X1B halt
    generator = codes.PGenerator.at_chip(first, prn)
    original = codes.LAST_CYCLE
    codes.LAST_CYCLE = 9999
    try:
        assert p_generator_mismatch(generator, prn, first, 1000) is not None
    finally:
        codes.LAST_CYCLE = original


def test_p_table_matches_generator():
    prn = 29
    first = 3_000_000
    generator = codes.PGenerator.at_chip(first, prn)
    table = codes.p_chips(prn, np.arange(first, first + 5000))
    stepped = []
    for _ in range(5000):
        stepped.append(generator.chip())
        generator.step()
    assert list(table) == stepped


def test_ca_step_back():
    generator = codes.CaGenerator(codes.G_INIT, codes.g2_initial(9))
    for _ in range(50):
        previous = generator.chip()
        generator.step()
        assert generator.previous_chip() == previous


def test_word_packing():
    rng = np.random.default_rng(3)
    values = rng.choice(np.array([-3, -1, 1, 3], dtype=np.int8), size=64)
    words = signal.pack_words(values)
    unpacked = [value for word in words.tolist() for value in signal.unpack_word(word)]
    assert unpacked == values.tolist()

    # First sample in the top bits: +3 then -1 then fourteen +1
    word = signal.pack_words(np.array([3, -1] + [1] * 14, dtype=np.int8))[0]
    assert int(word) == (1 << 30) | (1 << 15)


def test_state_layout():
    assert sum(width for _, width in engine.STATE_LAYOUT) == 64 * engine.STATE_WORDS
    rng = random.Random(5)
    state = {}
    for name, width in engine.FIELD_WIDTHS.items():
        value = rng.getrandbits(width)
        state[name] = engine.to_signed(value, width) if name in engine.SIGNED_FIELDS else value
    assert engine.unpack_state(engine.pack_state(state)) == state


def test_replay_tables():
    assert replay.SIN_TABLE[16] == 127 and replay.COS_TABLE[0] == 127
    assert replay.ATAN_TABLE[:4] == [8192, 4836, 2555, 1297]


def test_atan2c_accuracy():
    # Small vectors lose accuracy to the shifts, so the limit depends on the radius
    for radius, limit in ((300, 128), (20000, 16), (3_000_000, 16)):
        worst = 0
        for step in range(-80, 81):
            angle = step / 180.0 * math.pi * 1.1
            x = int(round(radius * math.cos(angle)))
            y = int(round(radius * math.sin(angle)))
            expected = math.atan2(y, x) / (2 * math.pi) * 65536
            worst = max(worst, abs(replay.atan2c(y, x) - expected))
        assert worst < limit, (radius, worst)
    assert replay.atan2c(0, 0) == 0


def rotating_products(phase, omega, amplitude=6000, noise=0, seed=1):
    rng = random.Random(seed)
    products = []
    for k in range(replay.PRODUCT_COUNT):
        angle = 2 * math.pi * (phase + k * omega) / 65536
        products.append((int(amplitude * math.cos(angle) + rng.gauss(0, noise)),
                         int(amplitude * math.sin(angle) + rng.gauss(0, noise))))
    return products


def test_replay_tracks_rotation():
    omega = 40
    phase = 3000
    products = rotating_products(phase, omega)
    replay_input = replay.ReplayInput(products, signal.L1_IF_RATE, signal.L1_IF_RATE,
                                      signal.L2_IF_RATE, 0, 0, 0, 0, 2, 3)
    replay0, command = replay.run(replay_input)
    f_ion, found_omega, passes = replay.split_replay0(replay0)
    seq, l2_rate, l2_offset, step = engine.split_cmd_replay(command)
    assert abs(found_omega - omega) <= 3, found_omega
    assert 1 <= passes <= 4
    assert seq == 4 and l2_offset == 2

    # The step brings the residual phase at the end of the products back to zero
    residual = (phase + replay.PRODUCT_COUNT * omega) & 0xFFFF
    assert abs(engine.to_signed(step - residual, 16)) < 600, (step, residual)
    assert f_ion == (found_omega * replay.RATE_PER_OMEGA) >> 12
    assert l2_rate == (signal.L2_IF_RATE + f_ion) & engine.PHASE_MASK


def make_channel(prn=7, start=2048, l2_offset=2, sample_count=32000, seed=21, doppler=1200.0):
    satellite = signal.Satellite(prn, 60.0, doppler, 3_000_123.4, l2_offset + 0.2, 6.0,
                                 0.3, 0.6, seed)
    samples_l1, samples_l2 = signal.generate([satellite], sample_count, seed)
    code_rate, l1_rate, l2_rate = signal.rates(satellite)
    state = signal.initial_state(satellite, start, l2_offset)
    words = [0] * 16
    words[0] = engine.cmd_cpu_word(1, code_rate, l1_rate)
    words[1] = engine.cmd_replay_word(0, l2_rate, l2_offset, 0)
    words[13] = channel.cfg_word(0, l2_offset, 1, 1)
    words[14] = start
    return satellite, samples_l1.tolist(), samples_l2.tolist(), words, state


def run_with_block(block_samples, shift_chips=0):
    satellite, samples_l1, samples_l2, words, state = make_channel()
    if shift_chips:
        generator = codes.PGenerator(state["x1a"], state["x1b"], state["x2a"], state["x2b"],
                                     state["x1a_count"], state["x2a_count"])
        for _ in range(shift_chips):
            generator.step()
        state.update(zip(("x1a", "x1b", "x2a", "x2b", "x1a_count", "x2a_count"),
                         generator.state()))
        ca = codes.CaGenerator(state["g1"], state["g2"])
        for _ in range(shift_chips // codes.P_CHIPS_PER_CA):
            ca.step()
        state.update(g1=ca.g1, g2=ca.g2)
    return channel.run_channel(words, state, samples_l1, samples_l2, len(samples_l1) // 16,
                               block_samples, {}, signal.L1_IF_RATE, signal.L2_IF_RATE)


def test_block_length_does_not_change_results():
    long_blocks = run_with_block(240)
    short_blocks = run_with_block(52)
    assert long_blocks.products == short_blocks.products
    assert long_blocks.dumps == short_blocks.dumps
    assert len(long_blocks.products) >= 15 and len(long_blocks.dumps) >= 1


def test_aligned_replica_correlates():
    aligned = run_with_block(240)
    shifted = run_with_block(240, shift_chips=40)

    # C/A sits in quadrature with the P(Y) component that the carrier replica follows
    def prompt_power(result):
        dump0 = result.dumps[-1][0]
        prompt_i = engine.to_signed(dump0 >> 48, 16)
        prompt_q = engine.to_signed(dump0 >> 32, 16)
        return prompt_i * prompt_i + prompt_q * prompt_q

    assert prompt_power(aligned) > 20 * prompt_power(shifted)

    # The W-window products only build up when the P code is aligned
    def product_sum(result):
        return sum(product_i for product_i, _ in result.products)

    assert product_sum(aligned) > 5 * abs(product_sum(shifted))


def test_snapshot_meets_dump():
    satellite, samples_l1, samples_l2, words, state = make_channel()
    plain = channel.run_channel(words, state, samples_l1, samples_l2, len(samples_l1) // 16,
                                240, {}, signal.L1_IF_RATE, signal.L2_IF_RATE)
    assert plain.dumps

    # Find the dump sample by running one sample per block
    single = channel.run_channel(words, state, samples_l1, samples_l2, len(samples_l1) // 16,
                                 1, {}, signal.L1_IF_RATE, signal.L2_IF_RATE)
    assert single.dumps == plain.dumps
    dump_sample, before = find_dump_sample(words, state, samples_l1, samples_l2)

    # Put the epoch on the dump sample: both are latched in one full block
    epochs = {dump_sample: 9}
    result = channel.run_channel(words, state, samples_l1, samples_l2, len(samples_l1) // 16,
                                 240, epochs, signal.L1_IF_RATE, signal.L2_IF_RATE)
    assert result.dumps == plain.dumps
    assert result.products == plain.products
    assert result.position == plain.position
    assert result.both_results == 1
    assert len(result.snapshots) == 1

    # The snapshot holds the state before the epoch sample, and SNAP1[0] is 0
    assert result.snapshots[0] == engine.snap_words(before, 9)
    assert result.snapshots[0][1] & 1 == 0

    # Check that the comparison sees a snapshot taken one sample late
    late = channel.run_channel(words, state, samples_l1, samples_l2, len(samples_l1) // 16,
                               240, {dump_sample + 1: 9}, signal.L1_IF_RATE, signal.L2_IF_RATE)
    assert late.snapshots[0] != engine.snap_words(before, 9)


def find_dump_sample(words, state, samples_l1, samples_l2):
    state = dict(state)
    position = words[14]
    rates = engine.swap_in(state, words[0], words[1])
    while True:
        before = dict(state)
        block = engine.run_block(state, rates, samples_l1, samples_l2, position, 1, {})
        if block.dump is not None:
            return position, before
        position += 1


def test_blocks_run_full_length():
    satellite, samples_l1, samples_l2, words, state = make_channel()
    epochs = {4000: 1, 12345: 2}
    result = channel.run_channel(words, state, samples_l1, samples_l2, len(samples_l1) // 16,
                                 180, epochs, signal.L1_IF_RATE, signal.L2_IF_RATE)
    assert (result.position - words[14]) == 180 * result.blocks
    assert len(result.snapshots) == 2 and result.dumps


def test_window_limits():
    smallest, largest = ring.usable_range(240)
    assert (smallest, largest) == (15, 506)
    span = ring.block_span(16 * 100, -16 * 480, 240)
    assert ring.dispatch_lag(span) == 495

    # The scheduler checks the L1 span widened by two words for L2
    assert ring.checked_span(16 * 100 + 3, 180) == ((100, 111), (98, 113))


def make_replay_channel(replay_lag_blocks):
    sample_count = 125 * 1600 + 2048 + 40 * 180
    satellite, samples_l1, samples_l2, words, state = make_channel(sample_count=sample_count)
    words[13] = channel.cfg_word(1, 2, 1, 1)
    return words, channel.run_channel(words, state, samples_l1, samples_l2, sample_count // 16,
                                      180, {}, signal.L1_IF_RATE, signal.L2_IF_RATE,
                                      replay_lag_blocks)


def test_replay_marks():
    _, early = make_replay_channel(1)
    _, late = make_replay_channel(4)
    first_product, first_dump, landing = early.replay_marks
    assert first_product == replay.PRODUCT_COUNT
    assert late.replay_marks == early.replay_marks
    assert len(early.replays) == 1
    assert [words[1:] for words in early.replays] == [words[1:] for words in late.replays]
    assert landing > 2048

    # Everything before the marks and every L1 item is the same wherever the post lands
    assert early.position == late.position
    assert early.products[:first_product] == late.products[:first_product]
    assert early.products[first_product:] != late.products[first_product:]
    assert early.dumps[:first_dump] == late.dumps[:first_dump]
    for dump_early, dump_late in zip(early.dumps, late.dumps):
        assert dump_early[0] == dump_late[0]
        assert dump_early[1] & ~(0xFFFF << 16) == dump_late[1] & ~(0xFFFF << 16)

    # The context mask hides exactly what moved
    mask = gen_cases.context_mask()
    differs = [w for w in range(16) if early.context[w] != late.context[w]]
    assert differs and all(early.context[w] & mask[w] == late.context[w] & mask[w] for w in range(16))
    assert mask[0] == (1 << 64) - 1 and mask[1] == (1 << 64) - 1

    # Check that a mask that keeps the L2 phase sees the later post
    offset = engine.field_offsets()["l2_phase"]
    mask[2 + offset // 64] |= ((1 << 28) - 1) << (offset % 64)
    assert any(early.context[w] & mask[w] != late.context[w] & mask[w] for w in range(16))


def case_problems(folder):
    problems = []
    meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
    channels = meta[10]
    samples = (folder / "samples.hex").read_text().split()
    if len(samples) != meta[0] or meta[0] % 16:
        problems.append("samples")
    dump_counts = [int(line, 16) for line in (folder / "dump_counts.hex").read_text().split()]
    if len((folder / "expect_dumps.hex").read_text().split()) != 2 * sum(dump_counts):
        problems.append("dumps")
    counts = [int(line, 16) for line in (folder / "product_counts.hex").read_text().split()]
    products = (folder / "expect_products.hex").read_text().split()
    if len(products) != sum(min(count, channel.PRODUCT_SLOTS) for count in counts):
        problems.append("products")
    if len(dump_counts) != channels or len(counts) != channels:
        problems.append("channels")
    if len((folder / "expect_ctx.hex").read_text().split()) != 16 * channels:
        problems.append("contexts")
    if meta[1] and len((folder / "replay_vectors.hex").read_text().split()) != 127 * channels:
        problems.append("replay vectors")
    if meta[1] and len((folder / "replay_marks.hex").read_text().split()) != 3 * channels:
        problems.append("replay marks")
    return problems


def test_cases_consistent():
    folders = sorted(path for path in (ROOT / "tests" / "cases").glob("*") if path.is_dir())
    assert {folder.name for folder in folders} >= {"short", "single", "delay_range", "workload"}
    total = 0
    lanes = gen_cases.samples_per_cycle()
    for folder in folders:
        assert case_problems(folder) == [], folder.name
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
        assert meta[8] == 60 * lanes and meta[10] == gen_cases.channel_count(lanes), folder.name
        total += sum(path.stat().st_size for path in folder.iterdir())
    assert total < 2 * 1024 * 1024

    # Check that a case with a dump missing is caught
    with tempfile.TemporaryDirectory() as scratch:
        broken = pathlib.Path(scratch) / "short"
        shutil.copytree(ROOT / "tests" / "cases" / "short", broken)
        lines = (broken / "expect_dumps.hex").read_text().split()
        (broken / "expect_dumps.hex").write_text("\n".join(lines[:-2]) + "\n")
        assert case_problems(broken) == ["dumps"]


def test_short_case_is_current():
    # Regenerate the short case and compare it with the committed files
    committed = ROOT / "tests" / "cases" / "short"
    original = gen_cases.output_root
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.output_root = pathlib.Path(scratch)
        try:
            gen_cases.generate("short")
        finally:
            gen_cases.output_root = original
        fresh = pathlib.Path(scratch) / "short"
        stale = [path.name for path in sorted(committed.iterdir())
                 if path.read_bytes() != (fresh / path.name).read_bytes()]
        assert stale == [], stale


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for number, (name, function) in enumerate(tests, start=1):
        try:
            function()
            print(f"[{number}/{len(tests)}] {name}: pass", flush=True)
        except Exception as error:
            failed += 1
            print(f"[{number}/{len(tests)}] {name}: FAIL {type(error).__name__} {error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
