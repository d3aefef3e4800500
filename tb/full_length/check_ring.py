"""Checks of a ring record run: trigger, ring descriptor and the readout from the oldest block."""

import json
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))
sys.path.insert(0, str(HERE))

from lawu import formats, ring  # noqa: E402

import check_record  # noqa: E402
from check_record import Checks, decode_entries, registers_after, slot_counts, valid_symbols  # noqa: E402

# Digits of the period number: symbol positions in the table, two bits each
DIGIT_POSITIONS = tuple(range(8, 88, 8))
PERIOD_MODULUS = 1 << (2 * len(DIGIT_POSITIONS))

TRIGGER_READS = ["RECORD_MODE", "RECORD_POST_BLOCKS", "RECORD_TRIGGER", "RECORD_TRIGGER_BLOCK",
                 "RECORD_TRIGGER_BSN_LOW", "RECORD_TRIGGER_BSN_HIGH"]
# The bus may be busy for at most this share of the SDRAM cycles while the ring records
BUS_SHARE_LIMIT = 0.70


def period_numbers(stream, table_symbols):
    """Number of every whole table period in a stream of symbols, and the problems found:
    symbols outside the digits that differ from the table, or no unique alignment."""
    table = np.asarray(table_symbols, dtype=np.int64)
    per = len(table)
    digit = np.zeros(per, dtype=bool)
    digit[list(DIGIT_POSITIONS)] = True
    if len(stream) < 2 * per:
        return None, f"only {len(stream)} symbols"
    head = stream[:per]
    offsets = []
    for offset in range(per):
        index = (np.arange(per) + offset) % per
        keep = ~digit[index]
        if np.array_equal(head[keep], table[index][keep]):
            offsets.append(offset)
    if len(offsets) != 1:
        return None, f"the first {per} symbols match the table at {len(offsets)} offsets"
    offset = offsets[0]
    index = (np.arange(len(stream), dtype=np.int64) + offset) % per
    fixed = ~digit[index]
    wrong = np.flatnonzero(stream[fixed] != table[index[fixed]])
    if len(wrong):
        return None, (f"{len(wrong)} symbols outside the digits differ from the table, first symbol "
                      f"{np.flatnonzero(fixed)[wrong[0]]}")
    # Stream symbol d - offset + per q holds table symbol d of period q (counted from the one
    # the stream starts in); only periods with every digit in the stream count.
    first = -(-(offset - min(DIGIT_POSITIONS)) // per)
    last = (len(stream) - 1 - max(DIGIT_POSITIONS) + offset) // per
    periods = np.arange(first, last + 1, dtype=np.int64)
    numbers = np.zeros(len(periods), dtype=np.int64)
    for place, position in enumerate(DIGIT_POSITIONS):
        numbers |= stream[position - offset + per * periods].astype(np.int64) << (2 * place)
    return numbers, None


def check_period_order(checks, numbers, kept_blocks):
    """Every whole period follows the one before it, so no block is missing or repeated."""
    steps = (np.diff(numbers) % PERIOD_MODULUS) if len(numbers) > 1 else np.zeros(0, dtype=np.int64)
    bad = np.flatnonzero(steps != 1)
    checks.figures["periods"] = int(len(numbers))
    if len(numbers):
        checks.figures["first_period"] = int(numbers[0])
        checks.figures["last_period"] = int(numbers[-1])
    checks.add("blocks in order", len(bad) == 0 and abs(len(numbers) - kept_blocks) <= 2,
               f"{len(numbers)} periods numbered {numbers[0] if len(numbers) else None} on, each "
               f"one after the other, for {kept_blocks} blocks kept" if len(bad) == 0 else
               f"{len(bad)} steps other than +1, first after period {int(bad[0])} of the readout: "
               f"{int(numbers[bad[0]])} then {int(numbers[bad[0] + 1])}")


def evaluate_ring(run, data, expect):
    """All checks of a ring run on a parsed log and the readout words; returns a Checks."""
    checks = Checks()
    if not check_record.check_traffic(checks, run, ("locked", "running", "trigger", "ended", "readout",
                                                     "readout_start", "read")):
        return checks

    # Registers after the end
    final = registers_after(run, run.marks["ended"]["time"])
    names = check_record.FINAL_READS + TRIGGER_READS + [f"RECORD_DESCRIPTOR[{w}]" for w in range(16)]
    missing = [name for name in names if name not in final]
    if missing:
        checks.add("final registers", False, f"not read: {', '.join(missing)}")
        return checks
    status = final["RECORD_STATUS"]
    checks.add("record status", status & 3 == check_record.STATE_ENDED and (status >> 8) & 0xF == ring.TRIGGER,
               f"RECORD_STATUS 0x{status:08x}, expected state 3 and reason TRIGGER")
    checks.add("trigger register", final["RECORD_TRIGGER"] == ring.SOURCE_HOST | 1 << 8,
               f"RECORD_TRIGGER 0x{final['RECORD_TRIGGER']:x}, expected a host trigger in ring mode")
    checks.add("mode registers", final["RECORD_MODE"] == expect["mode"]
               and final["RECORD_POST_BLOCKS"] == expect["post_blocks"],
               f"RECORD_MODE 0x{final['RECORD_MODE']:x} RECORD_POST_BLOCKS {final['RECORD_POST_BLOCKS']}")
    checks.add("BSN monitor", final["BSN_MONITOR"] == 0, f"BSN_MONITOR 0x{final['BSN_MONITOR']:08x}")
    checks.add("SDRAM status", final["SDRAM_STATUS"] == 1, f"SDRAM_STATUS 0x{final['SDRAM_STATUS']:08x}")
    checks.add("no slip", final["SLIP_COUNT"] == 0 and not final["FLAGS"] & 2,
               f"SLIP_COUNT {final['SLIP_COUNT']} FLAGS 0x{final['FLAGS']:x}")

    # Ring descriptor
    descriptor = [final[f"RECORD_DESCRIPTOR[{w}]"] for w in range(16)]
    field = dict(zip(check_record.DESCRIPTOR_NAMES, descriptor))
    checks.figures["descriptor"] = {name: f"0x{word:08x}" for name, word in field.items()}
    block = descriptor[10]
    blocks = field["blocks"]
    written = ring.BLOCK_WORDS * blocks
    extent = ring.extent(written)
    checks.figures["trigger_block"] = block
    checks.figures["blocks"] = blocks
    checks.figures["oldest_address"] = extent.oldest_address
    checks.figures["wrapped"] = extent.wrapped
    expected = ring.descriptor_words(ring.TRIGGER, ring.SOURCE_HOST, written, block)
    checks.add("descriptor ring words", field["magic"] == check_record.MAGIC
               and all(descriptor[w] == value for w, value in expected.items()),
               " ".join(f"word {w} 0x{descriptor[w]:x} (0x{value:x})" for w, value in expected.items()))
    checks.add("post blocks", blocks == block + expect["post_blocks"] + 1,
               f"{blocks} blocks, trigger in block {block}, {expect['post_blocks']} blocks after it")
    checks.add("trigger block register", final["RECORD_TRIGGER_BLOCK"] == block,
               f"RECORD_TRIGGER_BLOCK {final['RECORD_TRIGGER_BLOCK']}, descriptor {block}")
    if expect["wrap"]:
        checks.add("wrapped before the trigger", block >= ring.RING_BLOCKS and extent.wrapped,
                   f"trigger in block {block} of a ring of {ring.RING_BLOCKS}")
    else:
        checks.add("not wrapped", not extent.wrapped, f"{blocks} blocks")
    start_bsn = field["start_bsn_low"] | field["start_bsn_high"] << 32
    end_bsn = final["RECORD_END_BSN_LOW"] | final["RECORD_END_BSN_HIGH"] << 32
    trigger_bsn = final["RECORD_TRIGGER_BSN_LOW"] | final["RECORD_TRIGGER_BSN_HIGH"] << 32
    checks.figures["start_bsn"] = f"0x{start_bsn:016x}"
    checks.figures["oldest_bsn"] = f"0x{ring.oldest_bsn(end_bsn, extent.kept):016x}"
    checks.add("block numbers", end_bsn == start_bsn + blocks
               and trigger_bsn == ring.trigger_bsn(end_bsn, extent.kept, blocks, block)
               and final["RECORD_BLOCKS"] == blocks,
               f"end BSN - start = {end_bsn - start_bsn}, trigger BSN - start = {trigger_bsn - start_bsn}, "
               f"RECORD_BLOCKS {final['RECORD_BLOCKS']}, {blocks} blocks")

    # The trigger block against the bench's own ADC clock
    edges = run.marks["trigger"]["adc_edges"] - run.marks["running"]["adc_edges"]
    edge_blocks = edges / (2 * check_record.SETS_PER_BLOCK)
    checks.figures["adc_clock_blocks_to_trigger"] = round(edge_blocks, 1)
    checks.add("trigger time", edge_blocks - check_record.POLL_SLACK_BLOCKS <= block
               <= edge_blocks + 2 * check_record.POLL_SLACK_BLOCKS,
               f"{edge_blocks:.1f} blocks of ADC clock from the running poll to the trigger write, "
               f"trigger in block {block}")

    # Readout from the oldest block
    pages = expect["pages"]
    start = run.marks["readout_start"]["address"]
    checks.add("readout start", start == extent.oldest_address,
               f"read from {start}, oldest block at {extent.oldest_address}")
    header_ok = run.header is not None and (run.header["words"][0] >> 8) & 0xF == check_record.STATUS_OK \
        and run.header["words"][1] == pages - 1
    checks.add("readout header", header_ok, f"{run.header['words'] if run.header else None}")
    trailer = run.trailer["words"] if run.trailer else None
    intact = (trailer[2] | (trailer[3] & 0x1FF) << 16) if trailer else -1
    checks.add("readout trailer", trailer is not None and (trailer[0] >> 8) & 0xF == check_record.STATUS_OK
               and intact == pages * ring.PAGE_WORDS, f"{trailer}, {intact} intact words")
    checks.add("readout length", len(data) >= extent.kept and pages * ring.PAGE_WORDS >= extent.kept,
               f"{len(data)} words read, {extent.kept} kept")
    if len(data) < extent.kept or extent.kept < 2 * ring.BLOCK_WORDS:
        return checks
    kept = np.asarray(data[:extent.kept], dtype=np.uint64)

    # Every set of the ring, oldest first
    start_p = field["start_p"] / float(1 << check_record.P_FRAC)
    end_phase = field["end_phase"] - (1 << 32) if field["end_phase"] >> 31 else field["end_phase"]
    whole = len(kept) // 3 * 3
    phase, symbols = decode_entries(kept[:whole])
    counts, error = slot_counts(phase, end_phase if whole == len(kept) else None, start_p)
    checks.figures["slot_count_worst_error_ui"] = round(float(error.max()), 4)
    bad = np.flatnonzero((error >= check_record.SLOT_COUNT_MARGIN) | (counts < 0) | (counts > 4))
    checks.add("slot counts", len(bad) == 0,
               f"worst {error.max():.3f} UI" if len(bad) == 0 else
               f"{len(bad)} sets off, first set {bad[0]} (block {bad[0] // check_record.SETS_PER_BLOCK})")
    counts = np.clip(counts, 0, 4)
    empty = np.flatnonzero(symbols[:len(counts)] >> (2 * counts))
    checks.add("empty slots zero", len(empty) == 0, "" if len(empty) == 0 else f"first set {empty[0]}")
    bad_phase = np.flatnonzero((phase < check_record.PHASE_MIN) | (phase >= check_record.PHASE_LIMIT))
    checks.add("phase range", len(bad_phase) == 0, "" if len(bad_phase) == 0 else f"set {bad_phase[0]}")
    stream = valid_symbols(symbols, counts)
    numbers, problem = period_numbers(stream, expect["table_symbols"])
    if problem:
        checks.add("blocks in order", False, problem)
    else:
        check_period_order(checks, numbers, extent.kept // ring.BLOCK_WORDS)

    # Bus and SDRAM
    checks.add("SDRAM timing", run.sdram.get("errors") == 0, f"{run.sdram.get('errors')} violations")
    running, ended = run.marks["running"], run.marks["ended"]
    if "sdram_busy" in running and "sdram_busy" in ended and ended["sdram_edges"] > running["sdram_edges"]:
        share = (ended["sdram_busy"] - running["sdram_busy"]) / (ended["sdram_edges"] - running["sdram_edges"])
        checks.figures["record_sdram_busy_share"] = round(share, 4)
        checks.add("bus share", share <= BUS_SHARE_LIMIT,
                   f"{100 * share:.1f}% of the SDRAM cycles busy while the ring ran")
    else:
        checks.add("bus share", False, "no SDRAM counts at the marks")
    if run.sdram:
        checks.figures["sdram"] = run.sdram
    checks.figures["record_sim_us"] = round((ended["time"] - running["time"]) / 1e6, 1)
    return checks


def check_run(run_dir, expect):
    return check_record.check_run(run_dir, expect, evaluate_ring)


if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    result = check_run(folder, json.loads((folder / "expect.json").read_text()))
    check_record.print_report(result)
    sys.exit(0 if result["passed"] else 1)
