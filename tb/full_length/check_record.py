"""Checks of a full-length record run: events log, registers, descriptor and every block."""

import json
import pathlib
import re
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

from lawu import formats  # noqa: E402

REG = {name: reg["addr"] for name, reg in formats.REGISTERS.items()}
NAME = {}
for _name, _reg in formats.REGISTERS.items():
    for _index in range(_reg["count"]):
        NAME[_reg["addr"] + _index] = _name if _reg["count"] == 1 else f"{_name}[{_index}]"

SDRAM_WORDS = 1 << 24
PAGE_WORDS = 256
DESCRIPTOR_WORDS = formats.RECORD_DESCRIPTOR_WORDS
BLOCK_WORDS = formats.RECORD_BLOCK_WORDS
SETS_PER_BLOCK = formats.CYCLES_PER_BLOCK
MAX_BLOCKS = formats.RECORD_MAX_BLOCKS
PHASE_FRAC = formats.FORMATS["record_phase"]["frac"]
P_FRAC = formats.FORMATS["nco_p"]["frac"]
MAGIC = 0x4C524543
VERSION = 0x00000100
END_REASONS = {"RUNNING": 0, "STOP": 1, "FULL": 2, "INVALID": 3, "RUN_CLEARED": 4,
               "BSN_ERROR": 5, "OVERFLOW": 6, "SPACING": 7, "CLOCK_LOSS": 8, "RESET": 9}
STATE_ENDED = 3
STATUS_OK = 0

# The record format bounds the rounding error of the slot count below 0.28 UI, and B
# lies in [-1, 17.2) samples.
SLOT_COUNT_MARGIN = 0.28

# A poll sees the record start or end up to a polling period and a command's round trip
# late.
BLOCK_US = 0.8
POLL_SLACK_BLOCKS = 3
PHASE_MIN = -(1 << PHASE_FRAC)
PHASE_LIMIT = int(17.2 * (1 << PHASE_FRAC))

LOCK_READS = ["STATUS", "MISS_COUNT", "SLIP_COUNT", "NCO_STATUS", "NCO_P"]
FINAL_READS = ["RECORD_STATUS", "RECORD_START_BSN_LOW", "RECORD_START_BSN_HIGH",
               "RECORD_END_BSN_LOW", "RECORD_END_BSN_HIGH", "BSN_MONITOR", "RECORD_BLOCKS",
               "SDRAM_STATUS", "RECORD_WORDS", "SLIP_COUNT", "DEFER_COUNT", "NCO_STATUS",
               "FLAGS", "STATUS", "TRAIN_COUNT"]
CLOSING_READS = ["RECORD_STATUS", "BSN_MONITOR", "SDRAM_STATUS", "FLAGS"]

DESCRIPTOR_NAMES = ["magic", "version", "end_reason", "start_bsn_low", "start_bsn_high",
                    "blocks", "words", "end_phase", "slip_count", "defer_count", "slip_bsn_low",
                    "slip_bsn_high", "bsn_monitor", "start_p", "end_bsn_low", "end_bsn_high"]

_LINE = re.compile(r"^(\d+) (\S+)(?: (.*))?$")


class Run:
    """What the events log of one run says."""

    def __init__(self):
        self.commands = {}
        self.order = []
        self.responses = []
        self.reads = []
        self.marks = {}
        self.errors = []
        self.header = None
        self.trailer = None
        self.sdram = {}
        self.readout = {}
        self.end = None
        self.unparsed = []


def parse_log(path):
    run = Run()
    pending = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        match = _LINE.match(line)
        if not match:
            run.unparsed.append(f"line {number}: {line}")
            continue
        time_ps, kind, rest = int(match.group(1)), match.group(2), (match.group(3) or "").split()
        if kind == "cmd":
            opcode, tag, word1, data = int(rest[0], 16), int(rest[1], 16), int(rest[2], 16), int(rest[3], 16)
            entry = {"time": time_ps, "opcode": opcode, "tag": tag, "word1": word1, "data": data,
                     "step": int(rest[4])}
            pending.append(entry)
            run.order.append(entry)
        elif kind in ("rsp", "header"):
            words = [int(word, 16) for word in rest]
            response = {"time": time_ps, "words": words, "kind": kind}
            if not pending:
                run.errors.append(f"response with no command pending at {time_ps} ps")
            else:
                command = pending.pop(0)
                response["command"] = command
                if (words[0] >> 12) != command["opcode"] or (words[0] & 0xFF) != command["tag"] \
                        or words[1] != command["word1"]:
                    run.errors.append(f"response {words} at {time_ps} ps answers "
                                      f"{command['opcode']}/{command['tag']:02x}/{command['word1']:04x}")
                if command["opcode"] == 1:
                    run.reads.append({"time": time_ps, "address": command["word1"],
                                      "status": (words[0] >> 8) & 0xF,
                                      "value": words[2] | (words[3] << 16)})
            run.responses.append(response)
            if kind == "header":
                run.header = response
        elif kind == "trailer":
            run.trailer = {"time": time_ps, "words": [int(word, 16) for word in rest]}
        elif kind == "mark":
            run.marks[rest[0]] = {"time": time_ps}
            run.marks[rest[0]].update({rest[k]: int(rest[k + 1]) for k in range(1, len(rest) - 1, 2)})
        elif kind == "poll_done":
            pass
        elif kind == "error":
            run.errors.append(f"{' '.join(rest)} at {time_ps} ps")
        elif kind == "sdram":
            run.sdram = {rest[k]: int(rest[k + 1]) for k in range(0, len(rest), 2)}
        elif kind == "readout":
            run.readout = {rest[k]: int(rest[k + 1]) for k in range(0, len(rest), 2)}
        elif kind == "end":
            run.end = rest[0]
        elif kind in ("pin", "reset_pin"):
            pass
        else:
            run.unparsed.append(f"line {number}: {line}")
    for command in pending:
        run.errors.append(f"command {command['opcode']}/{command['tag']:02x}/{command['word1']:04x} "
                          f"of step {command['step']} never answered")
    return run


def registers_after(run, mark_time):
    """Last OK read of each register after a time, by register name."""
    values = {}
    for read in run.reads:
        if read["time"] >= mark_time and read["status"] == STATUS_OK:
            values[NAME.get(read["address"], f"0x{read['address']:04x}")] = read["value"]
    return values


def decode_entries(words):
    """Set entries of whole groups of three words: phases (int) and symbol bytes."""
    words = np.asarray(words, dtype=np.uint64).reshape(-1, 3)
    mask = np.uint64(0xFFFFFF)
    e0 = words[:, 0] & mask
    e1 = ((words[:, 0] >> np.uint64(24)) | (words[:, 1] << np.uint64(8))) & mask
    e2 = ((words[:, 1] >> np.uint64(16)) | (words[:, 2] << np.uint64(16))) & mask
    e3 = (words[:, 2] >> np.uint64(8)) & mask
    entries = np.stack([e0, e1, e2, e3], axis=1).reshape(-1)
    phase = (entries >> np.uint64(8)).astype(np.int64)
    phase = np.where(phase >= 1 << 15, phase - (1 << 16), phase)
    return phase, (entries & np.uint64(0xFF)).astype(np.int64)


def slot_counts(phase, next_phase, ui_samples):
    """Slot count of every set from its phase and the next one, and the distance to the
    nearest whole count. The last set needs next_phase (None leaves it out)."""
    following = phase[1:] if next_phase is None else np.append(phase[1:], next_phase)
    steps = (following - phase[:len(following)]) / float(1 << PHASE_FRAC) + formats.SAMPLES_PER_CYCLE
    exact = steps / ui_samples
    counts = np.rint(exact).astype(np.int64)
    return counts, np.abs(exact - counts)


def valid_symbols(symbols, counts):
    """Symbols of the valid slots, in time order."""
    slots = np.arange(formats.SLOTS)
    valid = slots[None, :] < counts[:, None]
    values = (symbols[:len(counts), None] >> (2 * slots[None, :])) & 3
    return values[valid]


class Checks:
    def __init__(self):
        self.results = []
        self.figures = {}

    def add(self, name, ok, detail=""):
        self.results.append({"name": name, "ok": bool(ok), "detail": detail})

    @property
    def passed(self):
        return bool(self.results) and all(result["ok"] for result in self.results)


def check_blocks(checks, data, blocks, ui_samples, table_symbols, end_phase, slips_allowed):
    """Every block's 48 words: slot counts from the phases, empty slots, phase range and the
    symbol stream against the table."""
    block_words = data[:blocks * BLOCK_WORDS]
    phase, symbols = decode_entries(block_words)
    counts, error = slot_counts(phase, end_phase, ui_samples)
    sets = len(phase)
    checked = len(counts)
    checks.figures["sets"] = sets
    checks.figures["slot_count_checked_sets"] = int(checked)
    checks.figures["slot_count_worst_error_ui"] = round(float(error.max()), 4) if checked else None

    bad_margin = np.nonzero(error >= SLOT_COUNT_MARGIN)[0]
    checks.add("slot count margin", len(bad_margin) == 0,
               f"worst {error.max():.3f} UI" if len(bad_margin) == 0 else
               f"{len(bad_margin)} sets at or beyond {SLOT_COUNT_MARGIN} UI, first set {bad_margin[0]} "
               f"(block {bad_margin[0] // SETS_PER_BLOCK}), {error[bad_margin[0]]:.3f} UI")
    top = 5 if slips_allowed else 4
    bad_count = np.nonzero((counts < 0) | (counts > top))[0]
    histogram = {int(value): int(number) for value, number in zip(*np.unique(counts, return_counts=True))}
    checks.figures["slot_counts"] = histogram
    checks.add("slot count range", len(bad_count) == 0,
               f"counts {histogram}" if len(bad_count) == 0 else
               f"set {bad_count[0]} (block {bad_count[0] // SETS_PER_BLOCK}) has {counts[bad_count[0]]} slots")
    counts = np.minimum(np.maximum(counts, 0), 4)

    empty = symbols[:checked] >> (2 * counts)
    bad_empty = np.nonzero(empty)[0]
    checks.add("empty slots zero", len(bad_empty) == 0,
               "" if len(bad_empty) == 0 else
               f"{len(bad_empty)} sets, first set {bad_empty[0]} (block {bad_empty[0] // SETS_PER_BLOCK}) "
               f"symbols 0x{symbols[bad_empty[0]]:02x} with {counts[bad_empty[0]]} slots")

    bad_phase = np.nonzero((phase < PHASE_MIN) | (phase >= PHASE_LIMIT))[0]
    checks.figures["phase_range"] = [int(phase.min()), int(phase.max())] if sets else None
    checks.add("phase range", len(bad_phase) == 0,
               "" if len(bad_phase) == 0 else f"set {bad_phase[0]} phase {phase[bad_phase[0]]}")

    # Every block spans the same 1,024 samples of the table, so its symbol count can only
    # differ from the table's by one boundary at either end.
    per_table = len(table_symbols)
    block_counts = np.add.reduceat(counts, np.arange(0, checked, SETS_PER_BLOCK)) if checked else np.array([])
    whole = block_counts[:checked // SETS_PER_BLOCK]
    bad_block = np.nonzero(np.abs(whole - per_table) > 1)[0]
    drift = np.cumsum(whole - per_table)
    bad_drift = np.nonzero(np.abs(drift) > 1)[0]
    checks.figures["block_symbols"] = [int(whole.min()), int(whole.max())] if len(whole) else None
    checks.add("symbols per block", len(bad_block) == 0 and len(bad_drift) == 0,
               f"{per_table} +-1 in every block, total off by at most 1" if len(bad_block) == 0 and len(bad_drift) == 0 else
               f"block {bad_block[0] if len(bad_block) else bad_drift[0]} breaks the count")

    stream = valid_symbols(symbols, counts)
    table = np.asarray(table_symbols, dtype=np.int64)
    if len(stream) < 2 * per_table:
        checks.add("symbol stream", False, f"only {len(stream)} symbols")
        return
    offsets = [offset for offset in range(per_table)
               if np.array_equal(stream[:per_table], np.roll(table, -offset))]
    if len(offsets) != 1:
        checks.add("symbol stream", False, f"first {per_table} symbols match the table at {len(offsets)} offsets")
        return
    expected = table[(np.arange(len(stream)) + offsets[0]) % per_table]
    wrong = np.nonzero(stream != expected)[0]
    checks.figures["symbols"] = int(len(stream))
    if len(wrong):
        first_set = int(np.searchsorted(np.cumsum(counts), wrong[0], side="right"))
        checks.add("symbol stream", False,
                   f"{len(wrong)} of {len(stream)} symbols differ from the table, first in set "
                   f"{first_set} (block {first_set // SETS_PER_BLOCK})")
    else:
        checks.add("symbol stream", True, f"{len(stream)} symbols follow the table")


def check_traffic(checks, run, marks):
    """Host traffic, the script's marks and the loop before the record; False when a mark
    is missing."""
    checks.add("log parsed", not run.unparsed, "; ".join(run.unparsed[:3]))
    checks.add("bench finished", run.end == "done", f"end {run.end}")
    checks.add("host traffic", not run.errors, "; ".join(run.errors[:3]))
    failed = [read for read in run.reads if read["status"] != STATUS_OK]
    checks.add("register reads", not failed,
               "" if not failed else f"{len(failed)} reads not OK, first 0x{failed[0]['address']:04x} "
               f"status {failed[0]['status']}")
    writes = [response for response in run.responses
              if response.get("command", {}).get("opcode") == 2 and (response["words"][0] >> 8) & 0xF]
    checks.add("register writes", not writes,
               "" if not writes else f"{len(writes)} writes not OK, first 0x{writes[0]['words'][1]:04x}")
    for name in marks:
        if name not in run.marks:
            checks.add("script", False, f"mark {name} missing")
            return False

    locked = registers_after(run, run.marks["locked"]["time"])
    checks.add("loop locked", locked.get("MISS_COUNT") == 0 and locked.get("SLIP_COUNT") == 0
               and locked.get("NCO_STATUS", 0) & 1 == 1,
               f"MISS_COUNT {locked.get('MISS_COUNT')} SLIP_COUNT {locked.get('SLIP_COUNT')} "
               f"NCO_STATUS {locked.get('NCO_STATUS')}")
    return True


def evaluate(run, data, expect):
    """All checks on a parsed run and the readout words; returns a Checks."""
    checks = Checks()
    full = expect["blocks"] == 0

    if not check_traffic(checks, run, ("locked", "running", "ended", "readout", "read")):
        return checks

    # Registers after the end
    final = registers_after(run, run.marks["ended"]["time"])
    missing = [name for name in FINAL_READS if name not in final]
    if missing:
        checks.add("final registers", False, f"not read: {', '.join(missing)}")
        return checks
    reason = END_REASONS["FULL" if full else "STOP"]
    status = final["RECORD_STATUS"]
    checks.add("record status", status & 3 == STATE_ENDED and (status >> 8) & 0xF == reason,
               f"RECORD_STATUS 0x{status:08x}, expected state 3 and reason {reason}")
    checks.add("BSN monitor", final["BSN_MONITOR"] == 0, f"BSN_MONITOR 0x{final['BSN_MONITOR']:08x}")
    sdram_status = final["SDRAM_STATUS"]
    checks.add("SDRAM status", sdram_status == 1, f"SDRAM_STATUS 0x{sdram_status:08x} "
               "(initialized, not writing, not reading, no spacing error)")
    checks.add("no slip", final["SLIP_COUNT"] == 0 and not final["FLAGS"] & 2,
               f"SLIP_COUNT {final['SLIP_COUNT']} FLAGS 0x{final['FLAGS']:x}")
    checks.add("no clock loss", not final["FLAGS"] & 1 and final["STATUS"] & 2,
               f"FLAGS 0x{final['FLAGS']:x} STATUS 0x{final['STATUS']:x}")
    closing = registers_after(run, run.marks["read"]["time"])
    checks.add("closing registers", closing.get("BSN_MONITOR") == 0
               and closing.get("RECORD_STATUS") == status and closing.get("SDRAM_STATUS") == 1,
               f"after the readout RECORD_STATUS {closing.get('RECORD_STATUS')} BSN_MONITOR "
               f"{closing.get('BSN_MONITOR')} SDRAM_STATUS {closing.get('SDRAM_STATUS')}")

    # Readout response
    pages = expect["pages"]
    header_ok = run.header is not None and (run.header["words"][0] >> 8) & 0xF == STATUS_OK \
        and run.header["words"][1] == pages - 1
    checks.add("readout header", header_ok, f"{run.header['words'] if run.header else None}")
    trailer = run.trailer["words"] if run.trailer else None
    intact = (trailer[2] | (trailer[3] & 0x1FF) << 16) if trailer else -1
    checks.add("readout trailer", trailer is not None and (trailer[0] >> 8) & 0xF == STATUS_OK
               and intact == pages * PAGE_WORDS,
               f"{trailer}, {intact} intact words of {pages * PAGE_WORDS}")
    checks.add("readout length", len(data) == pages * PAGE_WORDS,
               f"{len(data)} words dumped, {pages * PAGE_WORDS} expected")
    if len(data) < DESCRIPTOR_WORDS:
        return checks

    # Descriptor in the SDRAM and as registers
    descriptor = [int(word) for word in data[:DESCRIPTOR_WORDS]]
    checks.figures["descriptor"] = {name: f"0x{word:08x}" for name, word in zip(DESCRIPTOR_NAMES, descriptor)}
    registers = [final.get(f"RECORD_DESCRIPTOR[{word}]") for word in range(DESCRIPTOR_WORDS)]
    checks.add("descriptor registers", registers == descriptor,
               "" if registers == descriptor else
               f"word {next(k for k in range(16) if registers[k] != descriptor[k])} differs")
    field = dict(zip(DESCRIPTOR_NAMES, descriptor))
    checks.add("descriptor magic", field["magic"] == MAGIC and field["version"] == VERSION,
               f"0x{field['magic']:08x} 0x{field['version']:08x}")
    checks.add("descriptor end reason", field["end_reason"] == reason, f"{field['end_reason']}, expected {reason}")
    blocks = field["blocks"]
    checks.figures["blocks"] = blocks
    if full:
        checks.add("descriptor blocks", blocks == MAX_BLOCKS and field["words"] == MAX_BLOCKS * BLOCK_WORDS,
                   f"{blocks} blocks, {field['words']} words")
    else:
        checks.add("descriptor blocks", blocks >= expect["blocks"] and field["words"] == blocks * BLOCK_WORDS,
                   f"{blocks} blocks, {field['words']} words, at least {expect['blocks']} blocks expected")
    checks.add("record words", final["RECORD_WORDS"] == field["words"],
               f"RECORD_WORDS {final['RECORD_WORDS']}, descriptor {field['words']}")
    checks.add("record blocks", final["RECORD_BLOCKS"] == blocks,
               f"RECORD_BLOCKS {final['RECORD_BLOCKS']}, descriptor {blocks}")

    # Block numbers
    start_bsn = field["start_bsn_low"] | field["start_bsn_high"] << 32
    register_start = final["RECORD_START_BSN_LOW"] | final["RECORD_START_BSN_HIGH"] << 32
    end_bsn = final["RECORD_END_BSN_LOW"] | final["RECORD_END_BSN_HIGH"] << 32
    checks.figures["start_bsn"] = f"0x{start_bsn:016x}"
    checks.figures["end_bsn"] = f"0x{end_bsn:016x}"
    since_init = start_bsn - expect["bsn_init"]
    checks.add("start BSN", start_bsn == register_start and since_init >= 0
               and since_init % expect["sync_period"] == 0,
               f"descriptor 0x{start_bsn:x}, register 0x{register_start:x}, "
               f"{since_init} blocks after BSN_INIT")
    checks.add("end BSN", end_bsn - start_bsn == blocks,
               f"end BSN - start BSN = {end_bsn - start_bsn}, {blocks} blocks in the SDRAM")
    if not full:
        trailer_end = field["end_bsn_low"] | field["end_bsn_high"] << 32
        checks.add("trailer", field["bsn_monitor"] == 0 and trailer_end == end_bsn,
                   f"bsn_monitor 0x{field['bsn_monitor']:08x}, end BSN 0x{trailer_end:x}")

    # Record time against the bench's own ADC clock. The record runs from the sync after the
    # start and the end is seen by a poll, so the count may be short by the polling period.
    edges = run.marks["ended"]["adc_edges"] - run.marks["running"]["adc_edges"]
    edge_blocks = edges / (2 * SETS_PER_BLOCK)
    late = expect.get("end_poll_us", 1) / BLOCK_US + POLL_SLACK_BLOCKS
    checks.figures["adc_clock_blocks_between_polls"] = round(edge_blocks, 1)
    checks.add("record time", blocks - POLL_SLACK_BLOCKS <= edge_blocks <= blocks + late,
               f"{edge_blocks:.1f} blocks of ADC clock between the polls that saw the record "
               f"run and end, {blocks} blocks recorded")

    # Every block
    start_p = field["start_p"] / float(1 << P_FRAC)
    checks.figures["start_p_samples"] = round(start_p, 6)
    nominal = 1.28e9 / expect["baud"]
    checks.add("start P", abs(start_p / nominal - 1) < 0.005, f"{start_p:.5f} samples, nominal {nominal:.5f}")
    data_area = np.asarray(data[DESCRIPTOR_WORDS:], dtype=np.uint64)
    if len(data_area) < blocks * BLOCK_WORDS:
        checks.add("blocks present", False, f"{len(data_area)} data words read for {blocks} blocks")
        return checks
    end_phase = None
    if not full and field["end_phase"] != 0xFFFFFFFF:
        end_phase = field["end_phase"] - (1 << 32) if field["end_phase"] >> 31 else field["end_phase"]
    check_blocks(checks, data_area, blocks, start_p, expect["table_symbols"], end_phase,
                 slips_allowed=False)

    # SDRAM model
    checks.add("SDRAM timing", run.sdram.get("errors") == 0, f"{run.sdram.get('errors')} violations")
    if run.sdram:
        checks.figures["sdram"] = run.sdram
    if run.readout:
        checks.figures["readout"] = run.readout
        taken, first, last = run.readout.get("halves_taken", 0), run.readout.get("first_edge", -1), \
            run.readout.get("last_edge", -1)
        if first >= 0 and last > first:
            checks.figures["readout_halves_per_usb_cycle"] = round(taken / (last - first), 4)
    running, ended = run.marks["running"], run.marks["ended"]
    checks.figures["record_sim_us"] = round((ended["time"] - running["time"]) / 1e6, 1)
    if "sdram_busy" in running and "sdram_busy" in ended:
        edges = ended["sdram_edges"] - running["sdram_edges"]
        checks.figures["record_sdram_busy_share"] = round((ended["sdram_busy"] - running["sdram_busy"]) / edges, 4)
        checks.figures["record_write_beats_per_sdram_cycle"] = round(
            (ended["write_beats"] - running["write_beats"]) / edges, 4)
    return checks


def check_run(run_dir, expect, evaluator=None):
    """Check a run folder with ``evaluator`` (evaluate by default); returns the report as a
    dict."""
    run_dir = pathlib.Path(run_dir)
    log = run_dir / "events.log"
    dump = run_dir / "readout.bin"
    if not log.exists():
        return {"passed": False, "checks": [{"name": "events log", "ok": False, "detail": "missing"}],
                "figures": {}}
    run = parse_log(log)
    data = np.fromfile(dump, dtype="<u4") if dump.exists() else np.zeros(0, dtype=np.uint32)
    checks = (evaluator or evaluate)(run, data, expect)
    return {"passed": checks.passed, "checks": checks.results, "figures": checks.figures}


def print_report(report):
    for result in report["checks"]:
        print(f"{'PASS' if result['ok'] else 'FAIL'} {result['name']}: {result['detail']}")
    print(json.dumps(report["figures"], indent=1))
    print("full-length check " + ("passed" if report["passed"] else "FAILED"))


if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    result = check_run(folder, json.loads((folder / "expect.json").read_text()))
    print_report(result)
    sys.exit(0 if result["passed"] else 1)
