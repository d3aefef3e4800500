"""Ring record: SDRAM addresses, the oldest block and words kept, the ring descriptor words
and the readout order that brings a ring back from its oldest block."""

from dataclasses import dataclass

import numpy as np

from . import formats

SPACE_WORDS = 1 << 24
DATA_ORIGIN = formats.RECORD_DESCRIPTOR_WORDS
BLOCK_WORDS = formats.RECORD_BLOCK_WORDS
RING_BLOCKS = formats.RECORD_MAX_BLOCKS
RING_WORDS = BLOCK_WORDS * RING_BLOCKS
SETS_PER_BLOCK = formats.CYCLES_PER_BLOCK
BURST_WORDS = 8
PAGE_WORDS = 256

RING_VERSION = 0x00000101
NO_TRIGGER = 0xFFFFFFFF

# End reasons and trigger sources
STOP, FULL, INVALID, RUN_CLEARED, BSN_ERROR = 1, 2, 3, 4, 5
OVERFLOW, SPACING, CLOCK_LOSS, RESET, TRIGGER = 6, 7, 8, 9, 10
SOURCE_NONE, SOURCE_LOCK_LOSS, SOURCE_SLIP, SOURCE_CLOCK_LOSS, SOURCE_HOST = 0, 1, 2, 3, 4
SOURCE_INVALID, SOURCE_RUN_CLEARED = 5, 6

# RECORD_MODE.mask bit of each source the host can mask
MASK_BITS = {SOURCE_LOCK_LOSS: 4, SOURCE_SLIP: 5, SOURCE_CLOCK_LOSS: 6, SOURCE_HOST: 7}

assert DATA_ORIGIN + RING_WORDS == SPACE_WORDS


def data_address(word):
    """SDRAM word address of data word ``word`` of a ring record."""
    return DATA_ORIGIN + word % RING_WORDS


def block_address(block):
    return DATA_ORIGIN + BLOCK_WORDS * (block % RING_BLOCKS)


@dataclass(frozen=True)
class Extent:
    """What a ring holds after ``written`` data words: its oldest block, counted from the
    record's start, the SDRAM address of that block, the data words kept and the wrap."""

    written: int
    oldest_block: int
    oldest_address: int
    kept: int
    wrapped: bool


def extent(written):
    """Extent of a ring record that wrote ``written`` data words (whole bursts)."""
    if written % BURST_WORDS:
        raise ValueError(f"{written} data words is no whole number of bursts")
    if written <= RING_WORDS:
        return Extent(written, 0, DATA_ORIGIN, written, False)
    blocks = -(-written // BLOCK_WORDS)
    oldest = blocks - RING_BLOCKS
    if written % BLOCK_WORDS == 0:
        kept = RING_WORDS
    else:
        # The cut block has overwritten the head of the block one ring behind it.
        kept = BLOCK_WORDS * (RING_BLOCKS - 1) + written % BLOCK_WORDS
    return Extent(written, oldest, block_address(blocks), kept, True)


def touched_blocks(blocks, kept):
    """Blocks that hold at least one word of the record, from descriptor words 5 and 6."""
    return blocks + int(kept % BLOCK_WORDS != 0)


def newest_bsn(end_bsn, kept, writer_end=False):
    """BSN of the newest block with data. After an end by the packer, end_bsn names the
    block of the ending set, which holds data only when the end cut it."""
    if writer_end or kept % BLOCK_WORDS:
        return end_bsn
    return end_bsn - 1


def oldest_bsn(end_bsn, kept, writer_end=False):
    return newest_bsn(end_bsn, kept, writer_end) - (-(-kept // BLOCK_WORDS) - 1)


def trigger_bsn(end_bsn, kept, blocks, trigger_block, writer_end=False):
    """BSN of the trigger's block from the descriptor words, with T taken modulo 2^32."""
    behind = (touched_blocks(blocks, kept) - 1 - trigger_block) & 0xFFFFFFFF
    return newest_bsn(end_bsn, kept, writer_end) - behind


def readout_address(address):
    """Address that a readout reads for a running address past the start: past the last
    word the readout continues at word 16, never in the descriptor."""
    if address < SPACE_WORDS:
        return address
    return DATA_ORIGIN + (address - SPACE_WORDS) % RING_WORDS


def readout_addresses(start, pages):
    """SDRAM word addresses of a readout command, in the order it delivers them."""
    first = start & ~(BURST_WORDS - 1) & (SPACE_WORDS - 1)
    running = first + np.arange(PAGE_WORDS * pages, dtype=np.int64)
    past = running >= SPACE_WORDS
    running[past] = DATA_ORIGIN + (running[past] - SPACE_WORDS) % RING_WORDS
    return running


def pages_for(kept):
    """Readout pages that carry ``kept`` words from the oldest block."""
    return max(1, -(-kept // PAGE_WORDS))


def ring_words(memory, written):
    """The ring's data words from the oldest block to the newest, from an array of the SDRAM
    words by address, read as the host reads them."""
    ring = extent(written)
    addresses = readout_addresses(ring.oldest_address, pages_for(ring.kept))[:ring.kept]
    return np.asarray(memory)[addresses]


def record_blocks(trigger_block, post_blocks):
    """Blocks of a record that a trigger in ``trigger_block`` ends after ``post_blocks``."""
    return trigger_block + min(post_blocks, formats.RECORD_POST_MAX) + 1


def stored_post_blocks(value):
    """RECORD_POST_BLOCKS as stored after a write of ``value`` (32 bits)."""
    value &= 0xFFFFFFFF
    return min(value, formats.RECORD_POST_MAX)


def lock_trigger_set(closing_set):
    """Set of a run in which the packer takes the loss that ``closing_set`` declared."""
    return closing_set + formats.LOCK_TRIGGER_LAG


def first_trigger(candidates, mask):
    """Source taken from ``candidates``, pairs of (set, source) in any order: the earliest
    set whose source is enabled in the 4-bit mask of RECORD_MODE (bits 7:4), the lowest
    code within one set. Returns (set, source) or None."""
    enabled = [(n, source) for n, source in candidates
               if mask >> (MASK_BITS[source] - 4) & 1]
    return min(enabled) if enabled else None


def end_reason_word(reason, source, wrapped):
    """Descriptor word 2 of a ring record."""
    return reason | source << 8 | 1 << 16 | int(wrapped) << 17


def descriptor_words(reason, source, written, trigger_block):
    """Descriptor words that ring mode changes, by word number. ``trigger_block`` is None
    when no trigger was taken."""
    ring = extent(written)
    return {
        1: RING_VERSION,
        2: end_reason_word(reason, source, ring.wrapped),
        6: ring.kept,
        10: NO_TRIGGER if trigger_block is None else trigger_block & 0xFFFFFFFF,
        11: ring.oldest_address,
    }
