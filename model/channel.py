# One channel from enable to the end of a case

from . import engine, replay, ring

PRODUCT_SLOTS = 256


def cfg_word(replay_enable, l2_offset_cpu, k_phase, k_freq):
    return ((replay_enable & 1) << 63 | (l2_offset_cpu & 0xFFFF) << 40
            | (k_phase & 0xF) << 36 | (k_freq & 0xF) << 32)


def split_cfg(word):
    return ((word >> 63) & 1, engine.to_signed(word >> 40, 16), (word >> 36) & 0xF,
            (word >> 32) & 0xF)


def replay0_word(f_ion, omega, passes):
    return (f_ion & engine.PHASE_MASK) << 36 | (omega & 0xFFFF) << 4 | (passes & 0xF)


class ChannelResult:

    def __init__(self):
        self.dumps = []
        self.products = []
        self.snapshots = []
        self.replays = []
        self.context = []
        self.state = {}
        self.position = 0
        self.blocks = 0
        self.worst_lag = 0
        self.both_results = 0
        self.replay_marks = None


def run_channel(context, state, samples_l1, samples_l2, written_words, block_samples,
                epochs, l1_if_rate, l2_if_rate, replay_lag_blocks=1):
    """Run blocks while the whole block span is written on both bands.

    context holds the 16 setup words; state is the unpacked engine state of words 2..7.
    A replay command is applied at the swap-in replay_lag_blocks blocks after the
    block that emitted the kicking product.
    """
    words = list(context)
    state = dict(state)
    result = ChannelResult()
    position = words[14] & ((1 << 48) - 1)
    new_products = 0
    pending = None

    while True:
        # Apply a replay post that has landed
        if pending is not None and result.blocks >= pending[0]:
            words[12], words[1] = pending[1], pending[2]
            pending = None

        # Stop at the first block that is not fully written
        # Every block is checked on a widened L2 span, which must cover the real one
        _, _, l2_offset, _ = engine.split_cmd_replay(words[1])
        if abs(l2_offset) > ring.L2_MARGIN_SAMPLES:
            raise ValueError(f"L2 offset {l2_offset} lies outside the widened span of a block")
        span = ring.checked_span(position, block_samples)
        if not ring.span_written(span, written_words):
            break
        result.worst_lag = max(result.worst_lag, ring.dispatch_lag(span))

        rates = engine.swap_in(state, words[0], words[1])
        block = engine.run_block(state, rates, samples_l1, samples_l2, position,
                                 block_samples, epochs)
        position += block.length
        result.blocks += 1
        if block.dump is not None:
            result.dumps.append(block.dump)
            words[8], words[9] = block.dump
        if block.snap is not None:
            result.snapshots.append(block.snap)
            words[10], words[11] = block.snap
        if block.dump is not None and block.snap is not None:
            result.both_results += 1

        # Count products towards the next replay
        for product in block.products:
            result.products.append(product)
            new_products += 1
            if new_products < replay.PRODUCT_COUNT:
                continue
            new_products = 0
            replay_enable, l2_offset_cpu, k_phase, k_freq = split_cfg(words[13])
            if not replay_enable:
                continue
            _, _, l1_rate = engine.split_cmd_cpu(words[0])
            f_ion, omega, _ = replay.split_replay0(words[12])
            command_seq = (words[1] >> 60) & 0xF
            if pending is not None:
                command_seq = (pending[2] >> 60) & 0xF
            replay_input = replay.ReplayInput(
                result.products[-replay.PRODUCT_COUNT:], l1_rate, l1_if_rate, l2_if_rate,
                f_ion, omega, k_phase, k_freq, l2_offset_cpu, command_seq)
            new_replay0, new_command = replay.run(replay_input)
            result.replays.append((replay_input, new_replay0, new_command))
            pending = (result.blocks + replay_lag_blocks - 1, new_replay0, new_command)

            # Mark what the first post can reach: products after the kicking one,
            # dumps of later blocks, and the blocks from the next start on
            if result.replay_marks is None:
                result.replay_marks = (len(result.products), len(result.dumps), position)

    # Posts land in the context even when no further block runs
    if pending is not None:
        words[12], words[1] = pending[1], pending[2]

    words[2:8] = engine.pack_state(state)
    result.context = words
    result.position = position
    result.state = state
    return result


def product_slots(products):
    """The product buffer contents in slot order, for the slots that were written."""
    count = min(len(products), PRODUCT_SLOTS)
    slots = [None] * count
    for number, product in enumerate(products):
        slot = number % PRODUCT_SLOTS
        if slot < count:
            slots[slot] = product
    return slots
