"""Scripts of the two netlist cases, and the model checks of the second one on the RTL run."""

import numpy as np

import run_cases
from run_cases import REG, check_trace, datapath, formats

CASE = "power_up_train"
RECORD_PAGES = 2
HIST_BINS = (240, 272)
HIST_BLOCKS = 8
# The block numbers cross bit 32 inside the ring record.
BSN_INIT = 0x7_FFFF_FFD5
EVENTS = [
    {"cycle": 150, "action": "bsn_enable", "bsn_init": BSN_INIT, "sync_period": 1},
    {"cycle": 300, "action": "hist_gate", "blocks": HIST_BLOCKS},
    {"cycle": 1000, "action": "record_start"},
    {"cycle": 1400, "action": "record_stop"},
]

# Lock windows of 32 sets (128 UI at 320 MBd). A locked window of this stimulus holds 86 to
# 106 crossings and an error sum below 9,000. On the idle ADC word that follows the stimulus
# the lanes freeze on a pattern of symbols 1 and 2 with 2 crossings in every set, so
# LOCK_MIN_CROSS lies between 64 and 86 to make that input a loss without the outer symbols.
LOCK_SETTINGS = {
    "LOCK_WINDOW": 32,
    "LOCK_MIN_CROSS": 76,
    "LOCK_MAX_ERROR": 16000,
    "LOCK_MAX_MISS": 4,
    "LOCK_MAX_KEPT": 136,
    "LOCK_COUNTS": 16 | 2 << 8,
}
RING_LINE = 2000
RING_MODE = 0x11
RING_POST_BLOCKS = 3
RING_PAGES = 3
LOCKED = run_cases.status_mask("locked")
LOCK_LOST = 1 << formats.REGISTERS["FLAGS"]["fields"]["lock_lost"][0]
RELEASE = 1
TRIGGER, SOURCE_LOCK_LOSS = 10, 1


def power_up(case, settings=None):
    """The case's own script up to the loop start: power-up, training and its reads, with
    ``settings`` written ahead of the start."""
    full = run_cases.make_script(CASE, case)
    start = full.lines.index("arm_stream") - 1
    cut = full.lines.index("mark loop_started") + 1
    script = run_cases.Script()
    for index in range(cut):
        if index == start:
            for name, value in (settings or {}).items():
                script.write(name, value)
                script.read(name, value=value)
        script.add(full.lines[index], **full.expect.get(index + 1, {}))
    return script


def closing_reads(script, sync_us):
    """Closing reads of every case, then the end of the run."""
    script.read("SDRAM_STATUS", mask=0x1, value=1)
    script.read(0x2FFF, status=[run_cases.NO_UNIT], value=0)
    script.add(f"op 7 {REG['ID']:04x} 00000000", status=[run_cases.BAD_OPCODE], value=0)
    script.read("ID", value=formats.REGISTERS["ID"]["reset"][0])
    script.add(f"sync {sync_us}")
    script.add("delay 1000")
    script.add("finish")
    return script


def smoke_script(case, wrong_expect=False):
    """Power-up and training as in the case, then a loop run, register writes and status reads."""
    script = power_up(case)

    # Loop run over the whole stimulus
    n_cycles = case["n_cycles"]
    script.add(f"wait_stream {n_cycles // 2} 4000")
    script.read("NCO_STATUS", mask=0x7, value=0x1)
    script.add(f"wait_stream {n_cycles} 4000")
    script.add("mark stream_end")
    script.read("NCO_STATUS", mask=0x7, value=0x1)
    script.read("NCO_P", record="nco_p")
    script.read("NCO_R", record="nco_r")
    script.read("CROSS_COUNT", record="cross_count")
    script.read("MISS_COUNT", record="miss_count")
    script.read("SLIP_COUNT", value=0)
    script.read("LOOP_CONTROL", value=1)
    script.read("FLAGS", value=0)
    script.read("STATUS", mask=run_cases.status_mask("capture_valid", "clock_present", "training_busy",
                                                     "training_failed"),
                value=run_cases.status_mask("capture_valid", "clock_present"))

    # Writes read back, in clk_sample registers and in the table memory
    script.write("SUM_INTERVAL", 0x1234)
    script.read("SUM_INTERVAL", value=0x1234)
    for address, code in ((0x000, 0x5A), (0x3FF, 0xC3)):
        script.write(REG["TABLE"] + address, code)
    script.read(REG["TABLE"] + 0x000, value=0x5A)
    script.read(REG["TABLE"] + 0x3FF, value=0xC3 if not wrong_expect else 0x3C)
    script.write("CONTROL", 0x2)
    script.read("CONTROL", value=0x2)

    return closing_reads(script, 200)


def gate_record_script(case):
    """Power-up and training as in the case, then the gate, the linear record and the ring
    record that the loss of lock ends, with their reads."""
    script = power_up(case, LOCK_SETTINGS)

    # Block numbers, gate and linear record in the stream
    for event in EVENTS:
        run_cases.unit_step(script, event)
    script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
    script.read("RECORD_STATUS", mask=0xF03, value=(run_cases.RECORD_STOP << 8) | 3)
    run_cases.read_record_registers(script, "record")
    script.read("RECORD_WORDS", record="record_words")

    # The readout goes ahead of later records, which reuse the data area
    script.add("mark record_readout")
    run_cases.readout(script, RECORD_PAGES, 0, "record")
    script.add("sync 2000")
    script.read("SDRAM_STATUS", mask=0xF, value=0x1, record="sdram_status")

    # Ring record while locked, ended by the loss when the stimulus runs out
    script.add(f"wait_stream {RING_LINE} 2000")
    script.add("mark ring_start")
    script.read("STATUS", mask=LOCKED, value=LOCKED)
    script.read("LOCK_STATUS", mask=0x1, value=0x1)
    script.read("LOCK_BSN_LOW", record="lock_bsn_low")
    script.read("LOCK_BSN_HIGH", record="lock_bsn_high")
    script.write("RECORD_MODE", RING_MODE)
    script.write("RECORD_POST_BLOCKS", RING_POST_BLOCKS)
    script.write("RECORD_CONTROL", 1)
    script.read("RECORD_STATUS", mask=0x3, values=[1, 2])
    script.read("RECORD_MODE", value=RING_MODE)
    script.read("RECORD_POST_BLOCKS", value=RING_POST_BLOCKS)

    n_cycles = case["n_cycles"]
    script.add(f"wait_stream {n_cycles} 4000")
    script.add("mark stream_end")
    script.add(f"poll {REG['HIST_STATUS']:04x} 3 2 200")
    for name in ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH", "HIST_LAST_BSN_LOW", "HIST_LAST_BSN_HIGH"):
        script.read(name, record=name.lower())
    script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
    script.add("mark ring_ended")
    script.read("RECORD_STATUS", mask=0xF03, value=TRIGGER << 8 | 3)
    script.read("RECORD_TRIGGER", value=SOURCE_LOCK_LOSS | 1 << 8)
    for name in ("RECORD_TRIGGER_BLOCK", "RECORD_TRIGGER_BSN_LOW", "RECORD_TRIGGER_BSN_HIGH"):
        script.read(name, record=name.lower())
    run_cases.read_record_registers(script, "ring")
    script.read("LOCK_STATUS", mask=0x31, value=RELEASE << 4)
    script.read("LOSS_BSN_LOW", record="loss_bsn_low")
    script.read("LOSS_BSN_HIGH", record="loss_bsn_high")
    script.read("STATUS", mask=LOCKED, value=0)
    script.read("FLAGS", value=LOCK_LOST)
    script.read("LOCK_LOSS_COUNT", value=1)
    script.read("SLIP_COUNT", value=0)
    script.add("sync 200")
    script.add("trace_stop")

    # Bins and the ring after the stream
    run_cases.after_step(script, {"action": "hist_read", "bins": list(HIST_BINS)})
    run_cases.after_step(script, {"action": "pdj_read"})
    run_cases.readout(script, RING_PAGES, 0, "ring")
    script.add("sync 2000")

    return closing_reads(script, 2000)


def lock_settings(case):
    """Lock registers as the run leaves them at the loop start: the case's, then the case's own."""
    settings = {name: value for name, value in case["registers"].items() if name.startswith("LOCK_")}
    settings.update(LOCK_SETTINGS)
    return settings


def gate_record_problems(folder, case, stimulus, script, commands, responses, events, recorded, figures):
    """The RTL run against the bit-exact model through its trace."""
    try:
        trace = check_trace.read_trace(folder / "trace.txt")
        config = datapath.Config.from_registers(case["registers"])
        report = check_trace.check(trace, stimulus, config, lock_settings=[lock_settings(case)])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"trace: {error}"]
    report.trace_cycles = trace["cycle"]
    problems = [] if report.ok else [report.first()]
    if not report.results:
        return problems + ["model: no loop run in the trace"]
    figures["latency"] = [report.figures.get("latency_min"), report.figures.get("latency_max")]
    figures["sets"] = report.figures.get("sets")
    gate_case = dict(case, events=EVENTS)
    problems += run_cases.lock_problems(report, CASE)
    problems += run_cases.bsn_problems(gate_case, trace, figures)
    problems += run_cases.hist_problems(gate_case, trace, report, recorded, commands, responses, figures)
    problems += run_cases.pdj_problems(gate_case, trace, report, recorded, figures)

    readouts = run_cases.read_readouts(folder / "events.log")
    by_label = run_cases.readouts_by_label(commands, script.expect, readouts)
    rule, first = by_label.get("record", (None, None))
    if first is None:
        return problems + ["record: no readout"]
    problems += run_cases.readout_problems(first, rule["pages"], "record readout")
    words = run_cases.sdram_words(first)
    if len(words) < 16:
        return problems + [f"record readout: {len(words)} words"]
    problems += run_cases.record_problems(trace, report, recorded, words, "record", stopped=True)
    blocks = recorded.get("record_record_blocks", -1)
    if recorded.get("record_words") != 48 * blocks:
        problems.append(f"record: RECORD_WORDS {recorded.get('record_words')} for {blocks} blocks")
    figures["record_blocks"] = blocks
    rule, ring_readout = by_label.get("ring", (None, None))
    if ring_readout is None:
        return problems + ["ring: no readout"]
    problems += run_cases.readout_problems(ring_readout, rule["pages"], "ring readout")
    problems += ring_problems(case, trace, report, recorded, run_cases.sdram_words(ring_readout), figures)
    return problems


def ring_problems(case, trace, report, recorded, words, figures):
    """The ring record, its trigger and the lock and loss that the model declares."""
    try:
        from lawu import lock, ring
    except ImportError as error:
        return [f"ring: the model has no lock detector or ring record ({error})"]
    if len(words) < 16:
        return [f"ring readout: {len(words)} words"]
    start_bsn = words[3] | words[4] << 32
    rows = np.flatnonzero((trace["set_block_start"] == 1) & (trace["set_bsn"] == start_bsn))
    if len(rows) == 0:
        return [f"ring: start BSN {start_bsn:#x} is no block in the trace"]
    result, n = run_cases.set_of_row(report, trace, int(rows[0]))
    if result is None:
        return ["ring: the first set is in no loop run of the model"]
    t0 = int(rows[0]) - formats.SLOT_LATENCY - n
    set_rows = np.arange(len(result.P)) + t0 + formats.SLOT_LATENCY
    bsn = trace["set_bsn"][np.minimum(set_rows, len(trace["cycle"]) - 1)].astype(np.int64)

    # Lock and loss of the model's detector over the same sets
    detection = lock.detect(lock.set_inputs(result), lock_settings(case))
    events = [(kind, cause) for _, kind, cause in detection.events]
    figures["lock_events"] = [(int(m), kind) for m, kind, _ in detection.events]
    if events != [("lock", lock.NONE), ("loss", lock.RELEASE)]:
        return [f"ring: the model declares {events}, a lock and one loss with cause RELEASE expected"]
    (lock_set, _, _), (loss_set, _, _) = detection.events
    problems = []
    if not lock_set < n <= loss_set:
        problems.append(f"ring: the record starts at set {n}, not between the lock at {lock_set} and the "
                        f"loss at {loss_set}")
    for name, closing in (("lock_bsn", lock_set), ("loss_bsn", loss_set)):
        read = recorded.get(f"{name}_low", 0) | recorded.get(f"{name}_high", 0) << 32
        if read != int(bsn[closing]):
            problems.append(f"ring: {name.upper()} {read:#x}, the model's set {closing} is in block "
                            f"{int(bsn[closing]):#x}")

    # Trigger, extent and descriptor
    trigger_set = ring.lock_trigger_set(loss_set)
    trigger_block = int(bsn[trigger_set]) - start_bsn
    blocks = ring.record_blocks(trigger_block, RING_POST_BLOCKS)
    written = ring.BLOCK_WORDS * blocks
    end = n + formats.CYCLES_PER_BLOCK * blocks
    if end + 4 >= len(result.P):
        return problems + ["ring: the model run ends inside the record"]
    slips = int(result.slip_count[end - 1] - result.slip_count[n - 1])
    defers = int(result.defer_count[end - 1] - result.defer_count[n - 1])
    expected = {0: run_cases.RECORD_MAGIC, 5: blocks, 7: int(result.B[end]) >> 17, 8: slips, 9: defers,
                12: 0, 13: int(result.P[n]), 14: start_bsn + blocks, 15: (start_bsn + blocks) >> 32}
    expected.update(ring.descriptor_words(ring.TRIGGER, ring.SOURCE_LOCK_LOSS, written, trigger_block))
    for word, value in sorted(expected.items()):
        if words[word] != value & 0xFFFFFFFF:
            problems.append(f"ring: descriptor word {word} is {words[word]:#x}, expected {value & 0xFFFFFFFF:#x}")
    registers = {"record_trigger_block": trigger_block, "ring_record_blocks": blocks,
                 "record_trigger_bsn_low": start_bsn + trigger_block,
                 "record_trigger_bsn_high": (start_bsn + trigger_block) >> 32,
                 "ring_record_start_bsn_low": start_bsn, "ring_record_start_bsn_high": start_bsn >> 32,
                 "ring_record_end_bsn_low": start_bsn + blocks, "ring_record_end_bsn_high": (start_bsn + blocks) >> 32,
                 "ring_bsn_monitor": 0}
    for name, value in registers.items():
        if recorded.get(name) != value & 0xFFFFFFFF:
            problems.append(f"ring: {name.upper()} reads {recorded.get(name)}, expected {value & 0xFFFFFFFF}")

    # Data from the oldest block, which is the first block of a ring that has not wrapped
    kept = ring.extent(written).kept
    sets = -(-kept // 3) * 4
    data = words[ring.DATA_ORIGIN:ring.DATA_ORIGIN + kept]
    model = run_cases.record_entries(result, n, sets)[:kept]
    if len(data) < kept:
        problems.append(f"ring: the readout holds {len(data)} of the {kept} words kept")
    bad = [i for i, (got, want) in enumerate(zip(data, model)) if got != want]
    if bad:
        i = bad[0]
        problems.append(f"ring: {len(bad)} of {len(data)} data words differ from the model, first word {i} "
                        f"(set {n + 4 * (i // 3)}) {data[i]:#010x} expected {model[i]:#010x}")
    figures.update({"ring_first_set": n, "lock_set": lock_set, "loss_set": loss_set, "trigger_block": trigger_block,
                    "ring_blocks": blocks, "ring_words": kept})
    return problems
