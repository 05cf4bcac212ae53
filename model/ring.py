# Sample ring window

RING_WORDS = 512
GUARD_WORDS = 2
DISPATCH_WAIT_WORDS = 4
WORD_SAMPLES = 16
MAX_LAG_WORDS = RING_WORDS - GUARD_WORDS - DISPATCH_WAIT_WORDS
L2_MARGIN_WORDS = 2
L2_MARGIN_SAMPLES = L2_MARGIN_WORDS * WORD_SAMPLES


def word_of(sample_index):
    return sample_index >> 4


def block_span(position, l2_offset, block_samples):
    """First and last word of a block on each band, as ((l1_first, l1_last), (l2_first, l2_last))."""
    last = block_samples - 1
    l2_position = position + l2_offset
    return ((word_of(position), word_of(position + last)),
            (word_of(l2_position), word_of(l2_position + last)))


def checked_span(position, block_samples):
    """The span that the scheduler checks for a block.

    The L2 offset in force is read by the engine at swap-in, after the check, so the
    scheduler takes the L1 span widened by two words on each side for L2.
    """
    l1_span = (word_of(position), word_of(position + block_samples - 1))
    return l1_span, (l1_span[0] - L2_MARGIN_WORDS, l1_span[1] + L2_MARGIN_WORDS)


def span_written(span, written_words):
    """A block may run when its newest word on both bands lies below the write count."""
    return all(first >= 0 and last < written_words for first, last in span)


def dispatch_lag(span):
    """Lag of the oldest word when the block becomes ready, in words.

    The block is ready once the newest of its words is written, so this is the
    smallest lag the scheduler can see for it. It must stay within the window.
    """
    ready_count = max(last for _, last in span) + 1
    return max(ready_count - first for first, _ in span)


def usable_range(block_samples):
    """Smallest and largest lag in words at which a block can start on one band."""
    smallest = (block_samples + WORD_SAMPLES - 1) // WORD_SAMPLES
    return smallest, MAX_LAG_WORDS
