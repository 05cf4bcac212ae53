# GPS C/A and P code generators

import numpy as np

# Registers hold stage s in bit s-1, so the output stage is the top bit.

# C/A code
G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)
CA_LENGTH = 1023
G_INIT = 0x3FF

# G2 delay in chips for PRN 1 to 32
G2_DELAY = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860, 861, 862,
)

# P code
X1A_TAPS = (6, 8, 11, 12)
X1B_TAPS = (1, 2, 5, 8, 9, 10, 11, 12)
X2A_TAPS = (1, 3, 4, 5, 7, 8, 9, 10, 11, 12)
X2B_TAPS = (2, 3, 4, 8, 9, 12)
X1A_INIT = 0x248
X1B_INIT = 0x554
X2A_INIT = 0x925
X2B_INIT = 0x554
A_LENGTH = 4092
B_LENGTH = 4093
LAST_CYCLE = 3749
X2_EXTRA = 37
X2_HOLD_END = LAST_CYCLE + X2_EXTRA
P_CHIPS_PER_W = 20
P_CHIPS_PER_CA = 10


def shift(register, taps, width):
    feedback = 0
    for tap in taps:
        feedback ^= (register >> (tap - 1)) & 1
    return ((register << 1) & ((1 << width) - 1)) | feedback


def unshift(register, taps, width):
    # Recover the state one step back, used for the late C/A tap
    top_taps = [tap for tap in taps if tap != width]
    old_top = register & 1
    for tap in top_taps:
        old_top ^= (register >> tap) & 1
    return (register >> 1) | (old_top << (width - 1))


def sequence_states(initial, taps, width, length):
    states = [initial]
    for _ in range(length - 1):
        states.append(shift(states[-1], taps, width))
    return states


# State tables
G1_STATES = sequence_states(G_INIT, G1_TAPS, 10, CA_LENGTH)
G2_STATES = sequence_states(G_INIT, G2_TAPS, 10, CA_LENGTH)
X1A_STATES = sequence_states(X1A_INIT, X1A_TAPS, 12, A_LENGTH)
X1B_STATES = sequence_states(X1B_INIT, X1B_TAPS, 12, B_LENGTH)
X2A_STATES = sequence_states(X2A_INIT, X2A_TAPS, 12, A_LENGTH)
X2B_STATES = sequence_states(X2B_INIT, X2B_TAPS, 12, B_LENGTH)
X1A_END = X1A_STATES[-1]
X1B_END = X1B_STATES[-1]
X2A_END = X2A_STATES[-1]
X2B_END = X2B_STATES[-1]


def output_bits(states, width):
    return np.array([(state >> (width - 1)) & 1 for state in states], dtype=np.uint8)


G1_OUT = output_bits(G1_STATES, 10)
G2_OUT = output_bits(G2_STATES, 10)
X1A_OUT = output_bits(X1A_STATES, 12)
X1B_OUT = output_bits(X1B_STATES, 12)
X2A_OUT = output_bits(X2A_STATES, 12)
X2B_OUT = output_bits(X2B_STATES, 12)


def g2_initial(prn):
    return G2_STATES[(CA_LENGTH - G2_DELAY[prn - 1]) % CA_LENGTH]


class CaGenerator:

    def __init__(self, g1=G_INIT, g2=G_INIT):
        self.g1 = g1
        self.g2 = g2

    @staticmethod
    def chip_of(g1, g2):
        return ((g1 ^ g2) >> 9) & 1

    def chip(self):
        return self.chip_of(self.g1, self.g2)

    def next_chip(self):
        return self.chip_of(shift(self.g1, G1_TAPS, 10), shift(self.g2, G2_TAPS, 10))

    def previous_chip(self):
        return self.chip_of(unshift(self.g1, G1_TAPS, 10), unshift(self.g2, G2_TAPS, 10))

    def step(self):
        self.g1 = shift(self.g1, G1_TAPS, 10)
        self.g2 = shift(self.g2, G2_TAPS, 10)


class PGenerator:
    """P code generator with short cycles, halts and the X2 extension."""

    def __init__(self, x1a=X1A_INIT, x1b=X1B_INIT, x2a=X2A_INIT, x2b=X2B_INIT,
                 x1a_count=0, x2a_count=0):
        self.x1a = x1a
        self.x1b = x1b
        self.x2a = x2a
        self.x2b = x2b
        self.x1a_count = x1a_count
        self.x2a_count = x2a_count

    @classmethod
    def week_start(cls, prn):
        # Hold X2 at its final state for PRN chips, as at the end of the previous week
        return cls(x2a=X2A_END, x2b=X2B_END, x2a_count=X2_HOLD_END + 1 - prn)

    @classmethod
    def at_chip(cls, chip, prn):
        # Valid inside the first X1 period of the week, clear of the halts
        x2_chip = chip - prn
        assert prn <= x2_chip and chip < LAST_CYCLE * B_LENGTH
        return cls(
            x1a=X1A_STATES[chip % A_LENGTH],
            x1b=X1B_STATES[chip % B_LENGTH],
            x2a=X2A_STATES[x2_chip % A_LENGTH],
            x2b=X2B_STATES[x2_chip % B_LENGTH],
            x1a_count=chip // A_LENGTH,
            x2a_count=x2_chip // A_LENGTH,
        )

    def state(self):
        return (self.x1a, self.x1b, self.x2a, self.x2b, self.x1a_count, self.x2a_count)

    def chip(self):
        return ((self.x1a ^ self.x1b ^ self.x2a ^ self.x2b) >> 11) & 1

    def next_state(self):
        x1a, x1b, x2a, x2b, x1a_count, x2a_count = self.state()

        # Advance X1
        if x1a == X1A_END and x1a_count == LAST_CYCLE:
            new_x1a, new_x1b, new_x1a_count = X1A_INIT, X1B_INIT, 0
        else:
            if x1a == X1A_END:
                new_x1a, new_x1a_count = X1A_INIT, x1a_count + 1
            else:
                new_x1a, new_x1a_count = shift(x1a, X1A_TAPS, 12), x1a_count
            if x1b == X1B_END:
                new_x1b = X1B_END if x1a_count == LAST_CYCLE else X1B_INIT
            else:
                new_x1b = shift(x1b, X1B_TAPS, 12)

        # Advance X2, whose last X2A state is held 37 extra chips
        if x2a_count == X2_HOLD_END:
            new_x2a, new_x2b, new_x2a_count = X2A_INIT, X2B_INIT, 0
        elif x2a_count >= LAST_CYCLE and x2a == X2A_END:
            new_x2a, new_x2a_count = X2A_END, x2a_count + 1
            new_x2b = X2B_END if x2b == X2B_END else shift(x2b, X2B_TAPS, 12)
        else:
            if x2a == X2A_END:
                new_x2a, new_x2a_count = X2A_INIT, x2a_count + 1
            else:
                new_x2a, new_x2a_count = shift(x2a, X2A_TAPS, 12), x2a_count
            if x2b == X2B_END:
                new_x2b = X2B_END if x2a_count == LAST_CYCLE else X2B_INIT
            else:
                new_x2b = shift(x2b, X2B_TAPS, 12)

        return (new_x1a, new_x1b, new_x2a, new_x2b, new_x1a_count, new_x2a_count)

    def next_chip(self):
        x1a, x1b, x2a, x2b, _, _ = self.next_state()
        return ((x1a ^ x1b ^ x2a ^ x2b) >> 11) & 1

    def step(self):
        (self.x1a, self.x1b, self.x2a, self.x2b,
         self.x1a_count, self.x2a_count) = self.next_state()


def ca_chips(prn, first, count):
    """C/A chips (0/1) at C/A chip indices first .. first+count-1."""
    index = np.arange(first, first + count) % CA_LENGTH
    delayed = (index - G2_DELAY[prn - 1]) % CA_LENGTH
    return G1_OUT[index] ^ G2_OUT[delayed]


def p_chips(prn, chip_index):
    """P chips (0/1) at week chip indices, inside the first X1 period and clear of the halts."""
    chip_index = np.asarray(chip_index, dtype=np.int64)
    x2_index = chip_index - prn
    assert np.all(x2_index >= 0) and np.all(chip_index < LAST_CYCLE * B_LENGTH)
    return (X1A_OUT[chip_index % A_LENGTH] ^ X1B_OUT[chip_index % B_LENGTH]
            ^ X2A_OUT[x2_index % A_LENGTH] ^ X2B_OUT[x2_index % B_LENGTH])
