# Correlator engine numerics

from . import codes

PHASE_BITS = 28
PHASE_MASK = (1 << PHASE_BITS) - 1
HALF_CHIP = 1 << (PHASE_BITS - 1)
PRODUCT_SAMPLES = 1600
DUMP_COUNT_BITS = 2

# Wipe-off tables, indexed by phase[27:25]
WIPE_COS = (2, 1, -1, -2, -2, -1, 1, 2)
WIPE_SIN = (1, 2, 2, 1, -1, -2, -2, -1)

# State layout, fields in order from bit 0 of STATE0 upwards across the six words.
# A new chip is recognised by code_frac < code_rate and the C/A late chip by stepping
# G1 and G2 back, so neither needs a bit of its own. Bit 98 is unused and kept 0, so
# that the fields above it keep their places.
STATE_LAYOUT = (
    ("l1_phase", 28), ("l2_phase", 28), ("cpu_seq", 4), ("replay_seq", 4),
    ("code_frac", 28), ("p_in_w", 5), ("p_prev", 1), ("unused", 1),
    ("dump_count", DUMP_COUNT_BITS), ("g1", 10), ("g2", 10),
    ("x1a", 12), ("x1b", 12), ("x2a", 12), ("x2b", 12), ("x1a_count", 12), ("x2a_count", 12),
    ("acc_pi", 16), ("acc_pq", 16), ("acc_ei", 16), ("acc_eq", 16), ("acc_li", 16),
    ("acc_lq", 16), ("el_acc", 16), ("prod_i", 16), ("prod_q", 16), ("prod_count", 11),
    ("win_e1", 9), ("win_spi", 9), ("win_spq", 9), ("win_sel", 9),
)
STATE_WORDS = 6
SIGNED_FIELDS = {
    "acc_pi", "acc_pq", "acc_ei", "acc_eq", "acc_li", "acc_lq", "el_acc",
    "prod_i", "prod_q", "win_e1", "win_spi", "win_spq", "win_sel",
}
FIELD_WIDTHS = dict(STATE_LAYOUT)

# Fields that the L2 band or a replay post changes
L2_FIELDS = ("l2_phase", "replay_seq", "el_acc", "prod_i", "prod_q", "win_spi", "win_spq", "win_sel")


def field_offsets():
    offsets = {}
    position = 0
    for name, width in STATE_LAYOUT:
        offsets[name] = position
        position += width
    return offsets


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def pack_state(state):
    vector = 0
    for name, offset in field_offsets().items():
        vector |= (state[name] & ((1 << FIELD_WIDTHS[name]) - 1)) << offset
    return [(vector >> (64 * word)) & ((1 << 64) - 1) for word in range(STATE_WORDS)]


def unpack_state(words):
    vector = 0
    for word, value in enumerate(words):
        vector |= value << (64 * word)
    state = {}
    for name, offset in field_offsets().items():
        width = FIELD_WIDTHS[name]
        value = (vector >> offset) & ((1 << width) - 1)
        state[name] = to_signed(value, width) if name in SIGNED_FIELDS else value
    return state


# Command and result words
def cmd_cpu_word(seq, code_rate, l1_rate):
    return ((seq & 0xF) << 60) | ((code_rate & PHASE_MASK) << 28) | (l1_rate & PHASE_MASK)


def split_cmd_cpu(word):
    return (word >> 60) & 0xF, (word >> 28) & PHASE_MASK, word & PHASE_MASK


def cmd_replay_word(seq, l2_rate, l2_offset, phase_step):
    return (((seq & 0xF) << 60) | ((l2_rate & PHASE_MASK) << 32)
            | ((l2_offset & 0xFFFF) << 16) | (phase_step & 0xFFFF))


def split_cmd_replay(word):
    return ((word >> 60) & 0xF, (word >> 32) & PHASE_MASK,
            to_signed(word >> 16, 16), word & 0xFFFF)


def dump_words(state):
    dump0 = ((state["acc_pi"] & 0xFFFF) << 48 | (state["acc_pq"] & 0xFFFF) << 32
             | (state["acc_ei"] & 0xFFFF) << 16 | (state["acc_eq"] & 0xFFFF))
    dump1 = ((state["acc_li"] & 0xFFFF) << 48 | (state["acc_lq"] & 0xFFFF) << 32
             | (state["el_acc"] & 0xFFFF) << 16 | state["dump_count"])
    return dump0, dump1


def snap_words(state, epoch_seq):
    snap0 = state["l1_phase"] << 36 | state["l2_phase"] << 8 | (epoch_seq & 0xFF)
    snap1 = state["code_frac"] << 36 | state["p_in_w"] << 31 | state["g1"] << 21 | state["x1a_count"] << 9
    return snap0, snap1


def field_mask(names):
    """Mask of the given state fields, as six 64-bit words."""
    offsets = field_offsets()
    vector = 0
    for name in names:
        vector |= ((1 << FIELD_WIDTHS[name]) - 1) << offsets[name]
    return [(vector >> (64 * word)) & ((1 << 64) - 1) for word in range(STATE_WORDS)]


def swap_in(state, cmd_cpu, cmd_replay):
    """Apply the command words at the start of a block and return the block rates."""
    cpu_seq, code_rate, l1_rate = split_cmd_cpu(cmd_cpu)
    replay_seq, l2_rate, l2_offset, phase_step = split_cmd_replay(cmd_replay)
    state["cpu_seq"] = cpu_seq
    if replay_seq != state["replay_seq"]:
        state["l2_phase"] = (state["l2_phase"] + (phase_step << 12)) & PHASE_MASK
        state["replay_seq"] = replay_seq
    return code_rate, l1_rate, l2_rate, l2_offset


class BlockResult:

    def __init__(self):
        self.length = 0
        self.dump = None
        self.dump_sample = None
        self.snap = None
        self.snap_sample = None
        self.products = []


def run_block(state, rates, samples_l1, samples_l2, position, block_samples, epochs):
    """Run one full block from position, updating state in place.

    samples_l1 and samples_l2 map a sample index to its value (+-1, +-3).
    epochs maps an epoch sample index to its epoch_seq.
    """
    code_rate, l1_rate, l2_rate, l2_offset = rates
    result = BlockResult()

    # Load state into locals
    l1_phase = state["l1_phase"]
    l2_phase = state["l2_phase"]
    code_frac = state["code_frac"]
    generator = codes.PGenerator(state["x1a"], state["x1b"], state["x2a"], state["x2b"],
                                 state["x1a_count"], state["x2a_count"])
    p_next_state = generator.next_state()
    p_chip = generator.chip()
    p_next = ((p_next_state[0] ^ p_next_state[1] ^ p_next_state[2] ^ p_next_state[3]) >> 11) & 1
    p_prev = state["p_prev"]
    g1 = state["g1"]
    g2 = state["g2"]
    ca = codes.CaGenerator(g1, g2)
    ca_chip = ca.chip()
    ca_next = ca.next_chip()
    ca_prev = ca.previous_chip()
    p_in_w = state["p_in_w"]
    acc = [state["acc_pi"], state["acc_pq"], state["acc_ei"], state["acc_eq"],
           state["acc_li"], state["acc_lq"]]
    el_acc = state["el_acc"]
    prod_i = state["prod_i"]
    prod_q = state["prod_q"]
    prod_count = state["prod_count"]
    win_e1 = state["win_e1"]
    win_spi = state["win_spi"]
    win_spq = state["win_spq"]
    win_sel = state["win_sel"]

    for j in range(block_samples):
        index = position + j
        new_chip = code_frac < code_rate
        dump_due = new_chip and g1 == codes.G_INIT and (p_in_w == 0 or p_in_w == 10)

        # Latch the snapshot with the state before this sample
        if index in epochs:
            current = dict(l1_phase=l1_phase, l2_phase=l2_phase, code_frac=code_frac,
                           p_in_w=p_in_w, g1=g1, x1a_count=generator.x1a_count)
            result.snap = snap_words(current, epochs[index])
            result.snap_sample = j

        # Wipe off both bands
        value_l1 = samples_l1[index]
        value_l2 = samples_l2[index + l2_offset]
        sector = l1_phase >> 25
        i1 = value_l1 * WIPE_COS[sector]
        q1 = -value_l1 * WIPE_SIN[sector]
        sector = l2_phase >> 25
        i2 = value_l2 * WIPE_COS[sector]
        q2 = -value_l2 * WIPE_SIN[sector]

        # Pick code taps
        r_prompt = 1 - 2 * p_chip
        if code_frac >= HALF_CHIP:
            r_early = 1 - 2 * p_next
            r_late = r_prompt
        else:
            r_early = r_prompt
            r_late = 1 - 2 * p_prev
        ca_prompt = 1 - 2 * ca_chip
        if p_in_w % 10 >= 5:
            ca_early = 1 - 2 * ca_next
            ca_late = ca_prompt
        else:
            ca_early = ca_prompt
            ca_late = 1 - 2 * ca_prev

        # Close the previous W window
        if new_chip and p_in_w == 0:
            prod_i = sat(prod_i + ((win_e1 * win_spi) >> 2), 16)
            prod_q = sat(prod_q + ((win_e1 * win_spq) >> 2), 16)
            el_acc = sat(el_acc + ((win_e1 * win_sel) >> 2), 16)
            win_e1 = win_spi = win_spq = win_sel = 0

        # Emit a product at the last sample of each 1600
        if prod_count == PRODUCT_SAMPLES - 1:
            result.products.append((prod_i, prod_q))
            prod_i = prod_q = 0

        # Latch the C/A dump
        if dump_due:
            count = (state["dump_count"] + 1) & ((1 << DUMP_COUNT_BITS) - 1)
            state["dump_count"] = count
            result.dump = dump_words(dict(
                acc_pi=acc[0], acc_pq=acc[1], acc_ei=acc[2], acc_eq=acc[3],
                acc_li=acc[4], acc_lq=acc[5], el_acc=el_acc, dump_count=count))
            result.dump_sample = j
            acc = [0, 0, 0, 0, 0, 0]
            el_acc = 0

        # Accumulate
        acc[0] = sat(acc[0] + i1 * ca_prompt, 16)
        acc[1] = sat(acc[1] + q1 * ca_prompt, 16)
        acc[2] = sat(acc[2] + i1 * ca_early, 16)
        acc[3] = sat(acc[3] + q1 * ca_early, 16)
        acc[4] = sat(acc[4] + i1 * ca_late, 16)
        acc[5] = sat(acc[5] + q1 * ca_late, 16)
        win_e1 = sat(win_e1 + i1 * r_prompt, 9)
        win_spi = sat(win_spi + i2 * r_prompt, 9)
        win_spq = sat(win_spq + q2 * r_prompt, 9)
        win_sel = sat(win_sel + i2 * ((r_early - r_late) // 2), 9)

        # Advance NCOs and code generators
        l1_phase = (l1_phase + l1_rate) & PHASE_MASK
        l2_phase = (l2_phase + l2_rate) & PHASE_MASK
        prod_count = prod_count + 1 if prod_count < PRODUCT_SAMPLES - 1 else 0
        code_frac += code_rate
        if code_frac > PHASE_MASK:
            code_frac &= PHASE_MASK
            p_prev = p_chip
            (generator.x1a, generator.x1b, generator.x2a, generator.x2b,
             generator.x1a_count, generator.x2a_count) = p_next_state
            p_chip = p_next
            p_next_state = generator.next_state()
            p_next = ((p_next_state[0] ^ p_next_state[1] ^ p_next_state[2]
                       ^ p_next_state[3]) >> 11) & 1
            p_in_w = p_in_w + 1 if p_in_w < 19 else 0
            if p_in_w == 0 or p_in_w == 10:
                ca_prev = ca_chip
                ca.step()
                g1, g2 = ca.g1, ca.g2
                ca_chip = ca_next
                ca_next = ca.next_chip()

    # Store locals back
    result.length = block_samples
    state.update(
        l1_phase=l1_phase, l2_phase=l2_phase, code_frac=code_frac,
        x1a=generator.x1a, x1b=generator.x1b, x2a=generator.x2a, x2b=generator.x2b,
        x1a_count=generator.x1a_count, x2a_count=generator.x2a_count,
        g1=g1, g2=g2, p_in_w=p_in_w, p_prev=p_prev, unused=0,
        acc_pi=acc[0], acc_pq=acc[1], acc_ei=acc[2], acc_eq=acc[3],
        acc_li=acc[4], acc_lq=acc[5], el_acc=el_acc, prod_i=prod_i, prod_q=prod_q,
        prod_count=prod_count, win_e1=win_e1, win_spi=win_spi, win_spq=win_spq,
        win_sel=win_sel)
    return result
