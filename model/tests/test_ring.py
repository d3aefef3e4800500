"""Ring record addresses, extent, readout order and descriptor words."""

import numpy as np
import pytest

from lawu import formats, ring

K = ring.RING_BLOCKS


def test_space_is_exactly_the_descriptor_and_the_ring():
    assert ring.DATA_ORIGIN + 48 * K == 1 << 24
    assert ring.data_address(48 * K - 1) == (1 << 24) - 1
    assert ring.data_address(48 * K) == 16
    assert ring.block_address(K + 3) == 16 + 48 * 3


@pytest.mark.parametrize("written, oldest_block, address, kept, wrapped", [
    (0, 0, 16, 0, False),
    (480, 0, 16, 480, False),
    (48 * K, 0, 16, 48 * K, False),
    (48 * K + 8, 1, 64, 48 * (K - 1) + 8, True),
    (48 * K + 48, 1, 64, 48 * K, True),
    (48 * (K + 1000), 1000, 16 + 48 * 1000, 48 * K, True),
    (48 * (2 * K + 5) + 40, K + 6, 16 + 48 * 6, 48 * (K - 1) + 40, True),
])
def test_extent(written, oldest_block, address, kept, wrapped):
    assert ring.extent(written) == ring.Extent(written, oldest_block, address, kept, wrapped)


def test_extent_takes_whole_bursts_only():
    with pytest.raises(ValueError):
        ring.extent(100)


def test_block_numbers_from_the_descriptor():
    start = 0x1_FFFF_0000
    # a TRIGGER end at a block start: end_bsn names the unrecorded block
    blocks = K + 1000
    assert ring.oldest_bsn(start + blocks, 48 * K) == start + 1000
    assert ring.trigger_bsn(start + blocks, 48 * K, blocks, K + 500) == start + K + 500
    # an end that cut block K + 1000 after two bursts
    kept = ring.extent(48 * (K + 1000) + 16).kept
    assert ring.oldest_bsn(start + K + 1000, kept) == start + 1001
    assert ring.trigger_bsn(start + K + 1000, kept, K + 1000, K + 1000) == start + K + 1000
    # a short ring
    assert ring.oldest_bsn(start + 10, 480) == start
    # a ring of 2^32 + 10 blocks, whose words 5 and 10 have wrapped
    end = start + (1 << 32) + 10
    assert ring.trigger_bsn(end, 48 * K, 10, 4) == start + (1 << 32) + 4
    assert ring.oldest_bsn(end, 48 * K) == end - K


def test_readout_wraps_to_the_first_data_word():
    addresses = ring.readout_addresses((1 << 24) - 5, 1)
    assert list(addresses[:8]) == list(range((1 << 24) - 8, 1 << 24))
    assert list(addresses[8:12]) == [16, 17, 18, 19]
    assert len(addresses) == 256 and min(addresses) >= 16


@pytest.mark.parametrize("written", [48 * 700, 48 * (K + 777), 48 * (K + 777) + 24])
def test_ring_words_come_back_oldest_first(written):
    # Each data word holds its own number, so the readout must count up without a gap.
    memory = np.zeros(1 << 24, dtype=np.int64)
    words = np.arange(written, dtype=np.int64)
    memory[16 + words % (48 * K)] = words
    ring_extent = ring.extent(written)
    got = ring.ring_words(memory, written)
    first = 48 * ring_extent.oldest_block
    assert len(got) == ring_extent.kept
    if written % 48:
        # the cut block's head is kept as the newest words
        assert np.array_equal(got, np.arange(first, written))
    else:
        assert np.array_equal(got, np.arange(first, first + ring_extent.kept))


def test_planted_oldest_address_one_block_off_breaks_the_order():
    written = 48 * (K + 777)
    memory = np.zeros(1 << 24, dtype=np.int64)
    words = np.arange(written, dtype=np.int64)
    memory[16 + words % (48 * K)] = words
    oldest = ring.extent(written).oldest_address
    read = memory[ring.readout_addresses(oldest + 48, ring.pages_for(48 * K))[:48 * K]]
    assert np.any(np.diff(read) != 1)


def test_post_blocks_and_triggers():
    assert ring.stored_post_blocks(0xFFFFFFFF) == formats.RECORD_POST_MAX
    assert ring.stored_post_blocks(1000) == 1000
    assert ring.record_blocks(7, 3) == 11
    assert ring.lock_trigger_set(100) == 100 + formats.LOCK_TRIGGER_LAG
    # lowest code within one set, an earlier set first, masked sources ignored
    assert ring.first_trigger([(50, 4), (50, 2), (60, 1)], 0xF) == (50, 2)
    assert ring.first_trigger([(50, 4), (50, 2), (60, 1)], 0x1) == (60, 1)
    assert ring.first_trigger([(50, 4)], 0x7) is None


def test_descriptor_words():
    words = ring.descriptor_words(ring.TRIGGER, ring.SOURCE_HOST, 48 * (K + 10), K + 5)
    assert words == {1: 0x101, 2: 10 | 4 << 8 | 1 << 16 | 1 << 17, 6: 48 * K,
                     10: K + 5, 11: 16 + 48 * 10}
    words = ring.descriptor_words(ring.STOP, ring.SOURCE_NONE, 480, None)
    assert words[2] == 1 | 1 << 16 and words[10] == 0xFFFFFFFF and words[11] == 16
