"""Scripts of the two netlist cases, and the model checks of the second one on the RTL run."""

import run_cases
from run_cases import REG, check_trace, datapath, formats

CASE = "power_up_train"
RECORD_PAGES = 2
HIST_BINS = (240, 272)
HIST_BLOCKS = 8
# The block numbers cross bit 32 a few blocks after the record has stopped.
BSN_INIT = 0x7_FFFF_FFE4
EVENTS = [
    {"cycle": 150, "action": "bsn_enable", "bsn_init": BSN_INIT, "sync_period": 1},
    {"cycle": 300, "action": "hist_gate", "blocks": HIST_BLOCKS},
    {"cycle": 1000, "action": "record_start"},
    {"cycle": 1400, "action": "record_stop"},
]


def power_up(case):
    """The case's own script up to the loop start: power-up, training and its reads."""
    full = run_cases.make_script(CASE, case)
    cut = full.lines.index("mark loop_started") + 1
    script = run_cases.Script()
    script.lines = full.lines[:cut]
    script.expect = {line: rule for line, rule in full.expect.items() if line <= cut}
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
    """Power-up and training as in the case, then the gate, the record and their reads."""
    script = power_up(case)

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

    n_cycles = case["n_cycles"]
    script.add(f"wait_stream {n_cycles} 4000")
    script.add("mark stream_end")
    script.add(f"poll {REG['HIST_STATUS']:04x} 3 2 200")
    for name in ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH", "HIST_LAST_BSN_LOW", "HIST_LAST_BSN_HIGH"):
        script.read(name, record=name.lower())
    script.read("SLIP_COUNT", value=0)
    script.read("FLAGS", value=0)
    script.add("sync 200")
    script.add("trace_stop")

    # Bins after the stream
    run_cases.after_step(script, {"action": "hist_read", "bins": list(HIST_BINS)})
    run_cases.after_step(script, {"action": "pdj_read"})

    return closing_reads(script, 2000)


def gate_record_problems(folder, case, stimulus, script, commands, responses, events, recorded, figures):
    """The RTL run against the bit-exact model through its trace."""
    try:
        trace = check_trace.read_trace(folder / "trace.txt")
        config = datapath.Config.from_registers(case["registers"])
        report = check_trace.check(trace, stimulus, config)
    except (OSError, ValueError, KeyError) as error:
        return [f"trace: {error}"]
    report.trace_cycles = trace["cycle"]
    problems = [] if report.ok else [report.first()]
    if not report.results:
        return problems + ["model: no loop run in the trace"]
    figures["latency"] = report.figures.get("latency")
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
    return problems
