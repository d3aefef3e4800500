#!/usr/bin/env python3
"""Build the top-level testbench once and run its cases, one line of result per case."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time
import tomllib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import check_trace  # noqa: E402
from check_trace import SLOTS, datapath, formats  # noqa: E402
from lawu import hist, lock, pdj, profile, ring  # noqa: E402

# LAWU_TB_BUILD moves the build and case folders, so that two runs can share a tree
BUILD = pathlib.Path(os.environ.get("LAWU_TB_BUILD", ROOT / "build" / "tb")).resolve()
BINARY = BUILD / "obj" / "tb_top"
COVERAGE = False
CASES = ROOT / "tests" / "cases"

# Longest first, so that the last cases to start are short ones
CASE_NAMES = ["reset_phase_sweep_0", "reset_phase_sweep_1", "reset_phase_sweep_2", "reset_phase_sweep_3",
              "right_phase_sweep", "reset_each_domain", "clock_stop", "record_readout", "reset_record_readout",
              "profile_ssc", "pdj_p4_ssc", "pdj_baud80_ssc", "power_up_train", "p4_ssc", "tx_fast_100ppm",
              "baud80_ssc", "lane_offsets", "levels_b3p4", "levels_bm0p6", "levels_p16", "register_sweep",
              "p_clamp", "train_fail", "record_clock_loss", "record_slips", "ring_host_trigger",
              "ring_lock_loss", "table_toggle", "acquire_offset", "pair_skew_wrap", "lock_clock_stop",
              "lock_clock_stop_table", "lock_p4", "lock_baud80", "lock_half_rate", "lock_flat"]
# The interface-outcome cases run about a minute each, the closing bin window about 40 s
_position = CASE_NAMES.index("reset_each_domain")
CASE_NAMES[_position:_position] = ["retrain_outcomes", "interface_outcomes"]
CASE_NAMES.insert(CASE_NAMES.index("pdj_p4_ssc"), "pdj_clock_full")
# The training-race cases run one to three minutes each
_position = CASE_NAMES.index("right_phase_sweep")
CASE_NAMES[_position:_position] = ["train_reset_sweep", "train_stop_sweep", "train_stop_marker",
                                   "train_late_patterns"]
# The clock-stop request sweep and the block-number restarts run about a minute each
_position = CASE_NAMES.index("retrain_outcomes")
CASE_NAMES[_position:_position] = ["clock_stop_requests", "bsn_restart_monitor"]
QUICK = ["power_up_train"]

REG = {name: entry["addr"] for name, entry in formats.REGISTERS.items()}
STATUS_BITS = formats.REGISTERS["STATUS"]["fields"]
OK, RESET, CLOCK_ABSENT, NO_UNIT, BAD_OPCODE = range(5)

# Sample-domain registers written before the loop starts, in this order
LOOP_REGISTERS = ["P_INIT", "B_INIT", "PHASE_GAIN", "FREQ_GAIN", "RAMP_GAIN", "LEVEL_SHIFT",
                  "LEVEL_INIT", "CLASS_WEIGHT", "LANE_OFFSET", "LANE_GAIN", "SUM_INTERVAL",
                  *lock.REGISTER_NAMES]
# Ring mode settings, written ahead of the loop registers by the cases that move them from
# their reset values
RING_REGISTERS = ["RECORD_MODE", "RECORD_POST_BLOCKS"]
BRIDGE_DELAY_PS = 900
LEVEL_CASES = ("lane_offsets", "levels_b3p4", "levels_bm0p6", "levels_p16")
RESET_CASES = ("reset_each_domain", "reset_phase_sweep_0", "reset_phase_sweep_1", "reset_phase_sweep_2",
               "reset_phase_sweep_3")
# The flat input has no transition, so the loop has nothing to lock to.
FLAT_CASES = ("lock_flat",)
# B stands at or above 16 in one set of every few hundred at 80 MBd, so the reads are many.
NCO_B_READS = 512
TRAIN_TIMEOUT_US = 1500
RETRAIN_LIMIT_US = 1000


def rtl_sources():
    """Simulation sources, packages first, the synthesis-only primitive stubs left out."""
    packages = [ROOT / "rtl" / "pkg" / "lawu_pkg.sv"]
    packages += sorted(p for p in (ROOT / "rtl").rglob("*_pkg.sv") if p not in packages)
    others = sorted(p for p in (ROOT / "rtl").rglob("*.sv")
                    if p not in packages and p.name != "ecp5_blackbox.sv")
    models = sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    bench = [ROOT / "tb" / name for name in ("drift_clock.sv", "adc_model.sv", "host_model.sv",
                                             "sdram_model.sv", "flash_model.sv", "trace_monitor.sv",
                                             "tb_top.sv")]
    return packages + others + models + bench


def use_coverage():
    """Move the build and case folders to build/tb/coverage for the line-coverage binary."""
    global BUILD, BINARY, COVERAGE
    BUILD = BUILD / "coverage"
    BINARY = BUILD / "obj" / "tb_top"
    COVERAGE = True


def build(jobs):
    """Verilate the testbench into build/tb/obj; returns an error text or None."""
    if shutil.which("verilator") is None:
        return "verilator not on PATH"
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-O2", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
               "--top-module", "tb_top", "-I" + str(ROOT / "tb"), "-Mdir", str(BUILD / "obj"),
               "-o", "tb_top", "--build-jobs", str(jobs)] + [str(p) for p in rtl_sources()]
    if COVERAGE:
        command.insert(2, "--coverage-line")
    with open(BUILD / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=BUILD)
    if done.returncode != 0 or not BINARY.exists():
        errors = [line for line in (BUILD / "build.log").read_text().splitlines() if "%Error" in line]
        return "build failed: " + (errors[0] if errors else f"see {BUILD / 'build.log'}")
    return None


class Script:
    """Case script for tb_top, with what each host command must be answered with."""

    def __init__(self):
        self.lines = []
        self.expect = {}

    def add(self, line, **expect):
        self.lines.append(line)
        if expect:
            self.expect[len(self.lines)] = expect
        return len(self.lines)

    def write(self, name, value, **expect):
        expect.setdefault("status", [OK])
        return self.add(f"write {REG[name] if isinstance(name, str) else name:04x} {value & 0xFFFFFFFF:08x}",
                        **expect)

    def read(self, address, **expect):
        expect.setdefault("status", [OK])
        address = REG[address] if isinstance(address, str) else address
        return self.add(f"read {address:04x}", **expect)

    def registers(self, settings):
        for name in LOOP_REGISTERS:
            if name not in settings:
                continue
            values = settings[name] if isinstance(settings[name], list) else [settings[name]]
            for index, value in enumerate(values):
                self.write(REG[name] + index, value)

    def text(self):
        return "\n".join(self.lines) + "\n"


def status_mask(*names):
    return sum(1 << STATUS_BITS[name][0] for name in names)


def wait_trained(script, limit_us=TRAIN_TIMEOUT_US):
    mask = status_mask("capture_valid")
    script.add(f"poll {REG['STATUS']:04x} {mask:x} {mask:x} {limit_us}")


def start_loop(script, settings):
    script.registers(settings)
    script.add("sync 400")
    script.add("arm_stream")
    script.write("LOOP_CONTROL", 1)
    script.add("sync 100")


# New units: BSN source, snapshot, histograms, profile, record, readout and flash

RECORD_STOP, RECORD_RESET = 1, 9
RECORD_MAGIC, RECORD_VERSION = 0x4C524543, 0x00000100
PAGE_WORDS = 256
FLASH_READ, FLASH_PROGRAM, FLASH_SECTOR_ERASE = 0x03, 0x02, 0x20
# PDJ_ADDR covers 256 addresses, of which bins 192 to 255 read zero. A crossing reaches its bin
# once the history has run through three kept boundaries, so in a gate well inside a run
# without invalid sets or slips every crossing does.
PDJ_ADDRESSES = 256
PDJ_SHARE_MIN = 0.95


def flash_pattern(address):
    """Byte that the testbench preloads at a flash address (tb_top.flash_pattern)."""
    return ((address * 0x9E3779B1) & 0xFFFFFFFF) >> 24


def flash_control(select, count):
    return select | (count - 1) << formats.REGISTERS["FLASH_CONTROL"]["fields"]["bytes"][0]


def wait_sdram_ready(script, limit_us=400):
    script.add(f"poll {REG['SDRAM_STATUS']:04x} 1 1 {limit_us}")


def read_record_registers(script, label):
    script.read("RECORD_STATUS", record=f"{label}_record_status")
    for name in ("RECORD_START_BSN_LOW", "RECORD_START_BSN_HIGH", "RECORD_END_BSN_LOW",
                 "RECORD_END_BSN_HIGH", "BSN_MONITOR", "RECORD_BLOCKS"):
        script.read(name, record=f"{label}_{name.lower()}")


def unit_step(script, event):
    """In-stream step of a new unit, issued once the ADC has sent line ``cycle``."""
    action = event["action"]
    script.add(f"wait_stream {event['cycle']} 2000")
    script.add(f"mark {action}")
    if action == "bsn_enable":
        script.write("BSN_INIT_LOW", event["bsn_init"] & 0xFFFFFFFF)
        script.write("BSN_INIT_HIGH", event["bsn_init"] >> 32)
        script.write("BSN_SYNC_PERIOD", event["sync_period"])
        script.write("BSN_CONTROL", 1)
        script.read("BSN_CONTROL", value=1)
        script.read("BSN_SYNC_PERIOD", value=event["sync_period"])
    elif action == "profile_enable":
        if "periods" in event:
            script.write("PROFILE_PERIODS", event["periods"])
            script.write("PROFILE_HYST", event["hyst"])
        script.write("PROFILE_CONTROL", 1)
        script.read("PROFILE_CONTROL", mask=1, value=1)
    elif action == "snapshot_arm":
        script.write("SNAPSHOT_CONTROL", 1)
        script.read("SNAPSHOT_STATUS", mask=0xF, value=0x8)
    elif action == "hist_gate":
        script.write("HIST_CONTROL", 2)
        script.add(f"poll {REG['HIST_STATUS']:04x} 3 0 100")
        script.write("HIST_BLOCKS", event["blocks"])
        if event.get("cross_count"):
            script.read("CROSS_COUNT", record="cross_before_gate")
            script.read("MISS_COUNT", record="miss_before_gate")
        script.write("HIST_CONTROL", 1)
        script.read("HIST_STATUS", mask=0x3, value=0x1)
        script.read("HIST_BLOCKS", value=event["blocks"])
    elif action == "record_start":
        script.write("RECORD_CONTROL", 1)
        script.read("RECORD_STATUS", mask=0x3, values=[1, 2])
    elif action == "record_stop":
        script.write("RECORD_CONTROL", 2)
    elif action == "lane_sums":
        done = 1 << formats.REGISTERS["SUM_CONTROL"]["fields"]["done"][0]
        script.write("SUM_INTERVAL", event["interval"])
        script.write("SUM_CONTROL", 1)
        script.add(f"poll {REG['SUM_CONTROL']:04x} {done:x} {done:x} 100")
        for lane in range(16):
            script.read(REG["MEAN_SUM"] + lane, record=f"mean_sum:{lane}")
            script.read(REG["POWER_SUM_LOW"] + lane, record=f"power_low:{lane}")
            script.read(REG["POWER_SUM_HIGH"] + lane, record=f"power_high:{lane}")
        script.write("SUM_INTERVAL", 0)
        script.write("SUM_CONTROL", 1)
        script.add(f"poll {REG['SUM_CONTROL']:04x} {done:x} {done:x} 20")
        script.read("MEAN_SUM", value=0)
        script.read(REG["POWER_SUM_HIGH"] + 15, value=0)
        script.read("SUM_INTERVAL", value=0)
    elif action == "adc_spi":
        # The second frame waits in the bus master until the first has left.
        busy = 1 << formats.REGISTERS["ADC_SPI"]["fields"]["busy"][0]
        script.write("ADC_SPI", 0x2000 | event["value"])
        script.write("ADC_SPI", 0xA000)
        script.read("ADC_SPI", mask=busy, value=busy)
        script.add(f"poll {REG['ADC_SPI']:04x} {busy:x} 0 20")
        script.read("ADC_SPI", mask=0xFF, value=event["value"])
    elif action == "record_cancel":
        script.write("RECORD_CONTROL", 1)
        script.read("RECORD_STATUS", mask=0x3, value=1)
        script.write("RECORD_CONTROL", 2)
        script.read("RECORD_STATUS", mask=0x3, value=0)
        script.read("NCO_P", model="nco_p")
        script.read("NCO_R", model="nco_r")
        script.read("CROSS_COUNT", model="cross_count")
        script.read("MISS_COUNT", model="miss_count")
    elif action == "record_trigger":
        script.write("RECORD_CONTROL", 1 << formats.REGISTERS["RECORD_CONTROL"]["fields"]["trigger"][0])
    elif action == "ring_ended":
        # A short ring never wraps, so descriptor word 2 has bit 17 clear
        script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
        script.read("RECORD_STATUS", mask=0xF03, value=(event["reason"] << 8) | 3)
        script.read("RECORD_TRIGGER", value=event["source"] | 1 << 8)
        script.read(REG["RECORD_DESCRIPTOR"] + 2,
                    value=ring.end_reason_word(event["reason"], event["source"], False))
        read_record_registers(script, "ring")
        for name in ("RECORD_TRIGGER_BLOCK", "RECORD_TRIGGER_BSN_LOW", "RECORD_TRIGGER_BSN_HIGH"):
            script.read(name, record=name.lower())
    elif action == "lock_read":
        label = event["label"]
        script.read("STATUS", mask=status_mask("locked"), lock="status_locked", record=f"status_locked:{label}")
        for register in ("LOCK_STATUS", "LOCK_BSN_LOW", "LOCK_BSN_HIGH", "LOSS_BSN_LOW", "LOSS_BSN_HIGH",
                         "LOCK_LAST_ERROR", "LOCK_LAST_COUNTS", "LOCK_PEAK_ERROR"):
            script.read(register, lock=register, record=f"{register.lower()}:{label}")
        script.read("FLAGS", record=f"flags:{label}")
        script.read("LOCK_LOSS_COUNT", record=f"lock_loss_count:{label}")
        if event.get("clear_flag"):
            script.write("FLAGS", 1 << formats.REGISTERS["FLAGS"]["fields"]["lock_lost"][0])
            script.read("FLAGS", mask=1 << formats.REGISTERS["FLAGS"]["fields"]["lock_lost"][0], value=0)
    elif action in OUTCOME_STEPS:
        OUTCOME_STEPS[action](script, event)
    elif action == "record_ended":
        script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
        script.read("RECORD_STATUS", mask=0xF03, value=(event["reason"] << 8) | 3)
        script.read(REG["RECORD_DESCRIPTOR"] + 2, value=event["reason"])
        script.read(REG["RECORD_DESCRIPTOR"], value=RECORD_MAGIC)
    else:
        raise ValueError(f"unknown action {action}")
    script.add("sync 100")


UNMAPPED = (0x000D, 0x0FFF, 0x1007, 0x12FF, 0x1300, 0x1FFF, 0x2002, 0x2FFE, 0x3000, 0xFFFF)
# The table is left to table_toggle, which writes and reads it.
SWEEP_SKIP = ("TABLE",)


def register_sweep(script):
    """Every register read once, read-only registers written, unmapped addresses and opcodes."""
    for name, entry in formats.REGISTERS.items():
        if name in SWEEP_SKIP:
            continue
        for index in sorted({0, entry.get("count", 1) - 1}):
            if entry["access"] == "wo":
                script.read(entry["addr"] + index, value=0)
            elif name in ("ID", "VERSION"):
                script.read(entry["addr"], value=entry["reset"][0])
            else:
                script.read(entry["addr"] + index)
    for name, entry in formats.REGISTERS.items():
        if entry["access"] == "ro" and name not in SWEEP_SKIP:
            script.write(entry["addr"] + entry.get("count", 1) - 1, 0xFFFFFFFF)
    for name in ("ID", "VERSION", "NCO_STATUS", "SDRAM_STATUS"):
        script.read(name, **({"value": formats.REGISTERS[name]["reset"][0]} if name in ("ID", "VERSION") else {}))
    for address in UNMAPPED:
        script.read(address, status=[NO_UNIT], value=0)
        script.write(address, 0x5A5A5A5A, status=[NO_UNIT])
    for opcode in (0, 5, 15):
        script.add(f"op {opcode:x} {REG['ID']:04x} 00000000", status=[BAD_OPCODE], value=0)
    for name in ("HIST_ADDR", "SNAPSHOT_ADDR", "PROFILE_ADDR"):
        script.write(name, 0x155)
        script.read(name, value=0x155)

    # PDJ_ADDR keeps bits 7:0, and the PDJ_COUNT read wraps it from 0xFF to 0
    script.write("PDJ_ADDR", 0x1FF)
    script.read("PDJ_ADDR", value=0xFF)
    script.read("PDJ_SUM", value=0)
    script.read("PDJ_COUNT", value=0)
    script.read("PDJ_ADDR", value=0)


def closing_unit_reads(script, events):
    """Results of the in-stream steps, read while the trace still runs."""
    actions = {event["action"] for event in events}
    if "snapshot_arm" in actions:
        invalid = any(event.get("invalid") for event in events)
        script.add(f"poll {REG['SNAPSHOT_STATUS']:04x} 1 1 200")
        script.read("SNAPSHOT_STATUS", mask=0xF, value=0x5 if invalid else 0x1)
        script.read("SNAPSHOT_BSN_LOW", record="snapshot_bsn_low")
        script.read("SNAPSHOT_BSN_HIGH", record="snapshot_bsn_high")
    if "hist_gate" in actions:
        script.add(f"poll {REG['HIST_STATUS']:04x} 3 2 200")
        for name in ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH", "HIST_LAST_BSN_LOW",
                     "HIST_LAST_BSN_HIGH"):
            script.read(name, record=name.lower())
        if any(event.get("cross_count") for event in events):
            script.read("CROSS_COUNT", record="cross_after_gate")
            script.read("MISS_COUNT", record="miss_after_gate")
    if "record_start" in actions and "record_stop" in actions:
        script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
        script.read("RECORD_STATUS", mask=0xF03, value=(RECORD_STOP << 8) | 3)
        read_record_registers(script, "record")
        script.read("SDRAM_STATUS", mask=0xF, value=0x1, record="sdram_status")
        script.read("RECORD_WORDS", record="record_words")
    if "profile_enable" in actions:
        if any("periods" in event for event in events):
            script.add(f"poll {REG['PROFILE_STATUS']:04x} 2 2 100")
        for name in ("PROFILE_CONTROL", "PROFILE_STATUS", "PROFILE_PERIOD", "PROFILE_CENTER",
                     "PROFILE_DEPTH", "PROFILE_EXTREMES", "PROFILE_RESIDUAL_POWER",
                     "PROFILE_RESIDUAL_PEAK"):
            script.read(name, record=name.lower())
    if "bsn_enable" in actions:
        script.read("BSN_LOW", record="bsn_low")
        script.read("BSN_HIGH", record="bsn_high")


def readout(script, pages, start, label, status=(OK,)):
    script.add(f"op 4 {pages - 1:04x} {start & 0xFFFFFF:08x}", status=list(status), readout=label,
               pages=pages, start=start)


def flash_command(script, byte_values, expect=None):
    """One FLASH_DATA write of up to four bytes, then a FLASH_DATA read when ``expect`` is given."""
    word = 0
    for index, value in enumerate(byte_values):
        word |= value << (24 - 8 * index)
    script.write("FLASH_DATA", word)
    if expect is not None:
        script.read("FLASH_DATA", value=expect)


def flash_status(script, busy):
    script.write("FLASH_CONTROL", flash_control(1, 2))
    flash_command(script, [0x05, 0x00])
    script.read("FLASH_DATA", mask=0x1, value=1 if busy else 0)
    script.write("FLASH_CONTROL", flash_control(0, 1))


def flash_write_enable(script):
    script.write("FLASH_CONTROL", flash_control(1, 1))
    flash_command(script, [0x06])
    script.write("FLASH_CONTROL", flash_control(0, 1))


def flash_read(script, address, expected):
    script.write("FLASH_CONTROL", flash_control(1, 4))
    flash_command(script, [FLASH_READ, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF])
    for index in range(0, len(expected), 4):
        value = 0
        for byte in expected[index:index + 4]:
            value = value << 8 | byte
        flash_command(script, [0, 0, 0, 0], expect=value)
    script.write("FLASH_CONTROL", flash_control(0, 1))


def after_step(script, step):
    """Host step after the stream, with the trace stopped."""
    action = step["action"]
    script.add(f"mark after_{action}")
    if action == "snapshot_read":
        for first, count in step["words"]:
            script.write("SNAPSHOT_ADDR", first)
            for word in range(first, first + count):
                script.read("SNAPSHOT_DATA", record=f"snapshot:{word}")
        script.read("SNAPSHOT_STATUS", mask=0x3, value=0x1)
        script.read("SNAPSHOT_PARITY_ADDR", value=0)
    elif action == "hist_read":
        low, high = step["bins"]
        for klass in range(formats.CLASSES):
            script.write("HIST_ADDR", klass << 9 | low)
            for index in range(low, high):
                script.read("HIST_COUNT_LOW", record=f"hist:{klass}:{index}:low")
                script.read("HIST_COUNT_HIGH", record=f"hist:{klass}:{index}:high")
        script.read("HIST_ADDR", value=(formats.CLASSES - 1) << 9 | high)
    elif action == "pdj_read":
        script.read("PDJ_STATUS", record="pdj_status")
        script.read("PDJ_SETS", record="pdj_sets")
        script.write("PDJ_ADDR", 0)
        for address in range(PDJ_ADDRESSES):
            script.read("PDJ_SUM", record=f"pdj:{address}:sum")
            script.read("PDJ_COUNT", record=f"pdj:{address}:count")
        script.read("PDJ_ADDR", value=0)
    elif action == "readout":
        readout(script, step["pages"], step["start"], step["label"])
        script.add("sync 2000")
    elif action == "readout_after_reset":
        script.add("mark reset_sdram")
        script.write("RESET_CONTROL", 1 << formats.REGISTERS["RESET_CONTROL"]["fields"]["sdram"][0])
        readout(script, step["pages"], 0, "behind_sdram_reset", status=(OK, RESET))
        script.read("SDRAM_STATUS", status=[OK, RESET])
        script.add("sync 2000")
        wait_sdram_ready(script)
    elif action == "reset_after_readout":
        domain = step["domain"]
        readout(script, step["pages"], 0, f"before_{domain}_reset")
        script.add(f"mark reset_{domain}")
        script.write("RESET_CONTROL", 1 << formats.REGISTERS["RESET_CONTROL"]["fields"][domain][0])
        if domain == "usb":
            script.read("ID", value=formats.REGISTERS["ID"]["reset"][0])
            script.read("SDRAM_STATUS", mask=0x1, value=1)
        else:
            script.read("SDRAM_STATUS", status=[OK, RESET])
        script.add("sync 2000")
        script.add(f"mark reset_{domain}_done")
        wait_sdram_ready(script)
    elif action == "record":
        script.write("RECORD_CONTROL", 1)
        script.add(f"delay {int(step['blocks'] * formats.CYCLES_PER_BLOCK * 12.5)}")
        script.write("RECORD_CONTROL", 2)
        script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
        script.read("RECORD_STATUS", mask=0xF03, value=(RECORD_STOP << 8) | 3)
        read_record_registers(script, "idle")
        script.read("SDRAM_STATUS", mask=0xF, value=0x1)
    elif action == "register_sweep":
        register_sweep(script)
    elif action in OUTCOME_AFTER_STEPS:
        OUTCOME_AFTER_STEPS[action](script, step)
    elif action == "record_sample_reset":
        # The writer must end the record itself when clk_sample is reset under it
        script.write("RECORD_CONTROL", 1)
        script.add(f"delay {int(step['blocks'] * formats.CYCLES_PER_BLOCK * 12.5)}")
        script.add("mark reset_sample")
        script.write("RESET_CONTROL", 1 << formats.REGISTERS["RESET_CONTROL"]["fields"]["sample"][0])
        script.add("sync 200")
        script.add("delay 2000")
        script.read(REG["RECORD_DESCRIPTOR"] + 2, value=RECORD_RESET)
        script.read("SDRAM_STATUS", mask=0x1, value=1)
        script.add("mark reset_sample_done")
    elif action == "flash":
        address, count, other = step["address"], step["bytes"], step["other"]
        sector = address & ~0xFFF
        script.add(f"flash_fill {sector:x} 8192")
        original = [flash_pattern(address + i) for i in range(count)]
        flash_read(script, address, original)
        flash_status(script, busy=False)
        flash_write_enable(script)
        script.write("FLASH_CONTROL", flash_control(1, 4))
        flash_command(script, [FLASH_SECTOR_ERASE, sector >> 16 & 0xFF, sector >> 8 & 0xFF, 0])
        script.write("FLASH_CONTROL", flash_control(0, 1))
        flash_status(script, busy=True)
        script.add("sync 100")
        script.add("delay 25000")
        flash_status(script, busy=False)
        flash_read(script, address, [0xFF] * count)
        data = [(0x5A + 37 * i) & 0xFF for i in range(count)]
        flash_write_enable(script)
        script.write("FLASH_CONTROL", flash_control(1, 4))
        flash_command(script, [FLASH_PROGRAM, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF])
        for index in range(0, count, 4):
            flash_command(script, data[index:index + 4])
        script.write("FLASH_CONTROL", flash_control(0, 1))
        flash_status(script, busy=True)
        script.add("sync 100")
        script.add("delay 12000")
        flash_status(script, busy=False)
        flash_read(script, address, data)
        flash_read(script, other, [flash_pattern(other + i) for i in range(8)])
        script.add("sync 200")
    else:
        raise ValueError(f"unknown step {action}")


# Interface outcomes

RECORD_INVALID, RECORD_BSN_ERROR, RECORD_CLOCK_LOSS = 3, 5, 8
BSN_MONITOR_MAX = 0xFFFF
# Writes of SUM_INTERVAL sent as the ADC clock stops, and the line at which they start. The
# register feeds no loop input, so an applied write leaves the model comparison alone.
STOP_WRITES = [0x101, 0x102, 0x103, 0x104, 0x105, 0x106]
STOP_WRITES_LEAD = 30
RESET_BOUND_NS = 500
HOLD_CLEAR_PS = 300_000


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def initial_state(script, step, settings):
    """Values outside the legal ranges and the loop's initial state, read while run is clear."""
    script.add("mark initial_state")
    written = {"P_INIT": 0x10000000, "B_INIT": 0xF0000000, "PHASE_GAIN": 0xFFFF}
    for name, value in written.items():
        script.write(name, value)
    script.write(REG["LEVEL_INIT"] + 1, 0x00018000)
    script.write(REG["LANE_OFFSET"], 0x00008000)
    script.write("LEVEL_SHIFT", 0x1F)
    script.write("CLASS_WEIGHT", 0x1F)
    script.add("sync 50")
    script.add("delay 200")
    for name, value in written.items():
        script.read(name, value=value)
    script.read(REG["LEVEL_INIT"] + 1, value=0xFFFF8000)
    script.read(REG["LANE_OFFSET"], value=0)
    script.read("LEVEL_SHIFT", value=0xF)
    script.read("CLASS_WEIGHT", value=0xF)

    # nothing clamps, and the loop's initial state shows the values written
    script.read("NCO_P", value=0x10000000)
    script.read("NCO_B", value=(sign_extend(0xF0000000, 32) >> 2) & 0xFFFFFFFF)
    script.read("NCO_R", value=0)
    level_init = formats.REGISTERS["LEVEL_INIT"]["reset"]
    for lane in (0, 7, 15):
        script.read(REG["LEVEL"] + 4 * lane + 1, value=0xFFFF8000)
        script.read(REG["LEVEL"] + 4 * lane + 3, value=sign_extend(level_init[3], 16) & 0xFFFFFFFF)
    script.read("NCO_STATUS", mask=0x5, value=0)
    script.read("FLAGS", mask=0x7, value=0)
    script.read("SLIP_COUNT", value=0)
    script.read("DEFER_COUNT", value=0)

    # a legal P_INIT shows in NCO_P a few cycles after its write
    script.write("P_INIT", settings["P_INIT"])
    script.add("sync 50")
    script.read("NCO_P", value=settings["P_INIT"])


def zero_writes(script, event):
    """Zero written to every write-only control register while all three units are armed."""
    for name in ("SNAPSHOT_CONTROL", "HIST_CONTROL", "RECORD_CONTROL", "RESET_CONTROL"):
        script.write(name, 0)
    script.read("SNAPSHOT_STATUS", mask=0xF, value=0x8)
    script.read("HIST_STATUS", mask=0x3, value=0x1)
    script.read("RECORD_STATUS", mask=0x3, value=0x1)
    in_reset = status_mask("sample_in_reset", "capture_right_in_reset", "sdram_in_reset")
    script.read("STATUS", mask=in_reset, value=0)
    script.read("LOOP_CONTROL", value=1)


def train_start(script, event):
    """A host training run under a fill, a gate and a record. With the table off the capture
    output turns invalid, with it on only the pause at the start of the run is seen."""
    valid = status_mask("capture_valid")
    script.write("CONTROL", 0x3)
    script.add(f"poll {REG['STATUS']:04x} {valid:x} 0 20")
    wait_trained(script, RETRAIN_LIMIT_US + 100)
    script.add("mark train_start_done")
    if event.get("table"):
        script.read("SNAPSHOT_STATUS", mask=0x4, value=0)
        script.read("RECORD_STATUS", mask=0xF03, value=RECORD_STOP << 8 | 3)
        return
    script.read("SNAPSHOT_STATUS", mask=0xF, value=0x5)
    script.read("HIST_STATUS", mask=0x3, value=0x2)
    script.read("RECORD_STATUS", mask=0xF03, value=RECORD_INVALID << 8 | 3)


def reg_reset_record(script, step):
    """Opcode 3 under a running record: clock_present falls with the capture's restart, which
    ends the record with CLOCK_LOSS, and no loss is counted."""
    script.add("sync 1000")
    script.write("RECORD_CONTROL", 1)
    script.add(f"poll {REG['RECORD_STATUS']:04x} 3 2 50")
    script.add("mark reg_reset")
    script.add("op 3 0000 00000000", status=[OK])
    script.read("FLAGS", mask=0x7, value=0)
    script.read("LOSS_COUNT", value=0)
    script.read("TRAIN_COUNT", value=0)
    script.read("CONTROL", value=0x2)
    script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
    script.read("RECORD_STATUS", mask=0xF03, value=RECORD_CLOCK_LOSS << 8 | 3)
    script.read(REG["RECORD_DESCRIPTOR"] + 2, value=RECORD_CLOCK_LOSS)
    script.add("delay 2000")
    script.read("STATUS", mask=status_mask("clock_present"), value=status_mask("clock_present"))
    script.read("LOSS_COUNT", value=0)
    script.read("FLAGS", mask=0x1, value=0)


def stop_requests(script, line):
    """Writes sent just ahead of a clock stop, answered OK or CLOCK_ABSENT."""
    script.add(f"wait_stream {line - STOP_WRITES_LEAD} 2000")
    script.add("mark stop_writes")
    for value in STOP_WRITES:
        script.write("SUM_INTERVAL", value, status=[OK, CLOCK_ABSENT])


def requests_while_absent(script):
    """FLAGS.clock_loss cleared, the snapshot registers and a record start during the stop."""
    script.write("FLAGS", 0x1)
    script.read("FLAGS", mask=0x1, value=0)
    script.read("LOSS_COUNT", value=1)
    for name in ("SNAPSHOT_STATUS", "SNAPSHOT_ADDR", "SNAPSHOT_BSN_LOW", "SNAPSHOT_BSN_HIGH",
                 "SNAPSHOT_PARITY_ADDR", "SNAPSHOT_DATA"):
        script.read(name, status=[OK])
    script.write("RECORD_CONTROL", 1, status=[CLOCK_ABSENT])
    script.read("RECORD_STATUS", status=[CLOCK_ABSENT], value=0)


def requests_after_return(script):
    script.read("FLAGS", mask=0x1, value=0)
    script.read("RECORD_STATUS", mask=0xF03, value=RECORD_INVALID << 8 | 3)
    script.read("SUM_INTERVAL", record="sum_interval_after_stop")


def bsn_restart_record(script, step):
    """A record cut by a restart of the block numbers far ahead of the running count."""
    script.add("sync 1000")
    script.write("BSN_INIT_LOW", 0x90000000)
    script.write("BSN_INIT_HIGH", 0)
    script.write("RECORD_CONTROL", 1)
    script.add(f"poll {REG['RECORD_STATUS']:04x} 3 2 50")
    script.add("delay 3000")
    script.add("mark bsn_restart")
    script.write("BSN_CONTROL", 1)
    script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
    script.read("RECORD_STATUS", mask=0xF03, value=RECORD_BSN_ERROR << 8 | 3)
    script.read("BSN_MONITOR", values=[0, BSN_MONITOR_MAX], record="bsn_restart_monitor")
    script.read(REG["RECORD_DESCRIPTOR"] + 2, value=RECORD_BSN_ERROR)
    script.read(REG["RECORD_DESCRIPTOR"] + 12, values=[0, BSN_MONITOR_MAX], record="bsn_restart_descriptor")
    script.read("BSN_HIGH", value=0)
    script.read("BSN_LOW", minimum=0x90000000)


def unmapped_ranges():
    """Address ranges of the three register regions that the register map does not name."""
    named = set()
    for entry in formats.REGISTERS.values():
        named.update(range(entry["addr"], entry["addr"] + entry.get("count", 1)))
    ranges = []
    for low, high in ((0x0000, 0x0FFF), (0x1000, 0x1FFF), (0x2000, 0x2FFF)):
        address = low
        while address <= high:
            if address in named:
                address += 1
                continue
            end = address
            while end + 1 <= high and end + 1 not in named:
                end += 1
            ranges.append((address, end))
            address = end + 1
    return ranges + [(0x3000, 0xFFFF)]


def address_sweep(script, step):
    """Every named address answered without NO_UNIT, each end of every gap with NO_UNIT."""
    for name, entry in formats.REGISTERS.items():
        count = entry.get("count", 1)
        indices = sorted({0, count - 1}) if name == "TABLE" else range(count)
        for index in indices:
            # NO_UNIT here is judged last, by sweep_problems
            if entry["access"] == "wo":
                script.read(entry["addr"] + index, value=0, status=[OK, NO_UNIT], sweep=name)
            else:
                script.read(entry["addr"] + index, status=[OK, NO_UNIT], sweep=name)
    for low, high in unmapped_ranges():
        for address in sorted({low, high}):
            script.read(address, status=[NO_UNIT], value=0)
            script.write(address, 0xA5A5A5A5, status=[NO_UNIT])
    script.add("sync 1000")


def reset_bounds(script, step):
    """A command right behind a reset write gets RESET, one sent 0.5 us after its answer OK."""
    for domain, probe in (("sdram", "SDRAM_STATUS"), ("sample", "P_INIT")):
        bit = 1 << formats.REGISTERS["RESET_CONTROL"]["fields"][domain][0]
        script.add(f"mark bound_{domain}")
        script.write("RESET_CONTROL", bit)
        script.read(probe, status=[RESET])
        script.read("STATUS", mask=status_mask(f"{domain}_in_reset"), value=status_mask(f"{domain}_in_reset"))
        script.add("sync 50")
        script.write("RESET_CONTROL", bit)
        script.add("sync 50")
        script.add(f"delay {RESET_BOUND_NS}")
        script.read(probe, status=[OK], record=f"bound_{domain}")
        script.add("sync 50")
        script.add(f"mark bound_{domain}_done")


OUTCOME_BEFORE_STEPS = {"initial_state": initial_state}
OUTCOME_STEPS = {"zero_writes": zero_writes, "train_start": train_start}
OUTCOME_AFTER_STEPS = {"bsn_restart_record": bsn_restart_record, "address_sweep": address_sweep,
                       "reset_bounds": reset_bounds, "reg_reset_record": reg_reset_record}


# Training runs with late test patterns, and runs abandoned in mid-step

PATTERN_CODES = {"normal": 0x00, "deskew": 0x01, "marker": 0x02, "ramp": 0x03}
# Capture (Training): a run takes at most 235.3 us, and one that follows an abandoned run 436.5 us
RUN_LIMIT_US = 235.3
ABANDONED_RUN_LIMIT_US = 436.5
RUN_LIMIT_CYCLES = {RUN_LIMIT_US: 11_766, ABANDONED_RUN_LIMIT_US: 21_825}
# The sweep alone takes 11,651 sample cycles (145.64 us). The ADC clock of the testbench runs at
# most 35 ppm fast, which leaves it above 145.6 us.
SWEEP_MIN_US = 145.6


def training_point(script, point, host_start):
    """One training run with the point's pattern delays, started by the host or at power-up,
    and, when the point asks for it, a clock stop or a capture-domain reset at a set time after
    one of its pattern frames. The run that follows must pass within the limit of its kind."""
    label = point["label"]
    delays = point.get("pattern_delay_ns", {})
    for pattern, code in PATTERN_CODES.items():
        script.add(f"pattern_delay {code:x} {delays.get(pattern, -1)}")
    script.add("pattern_base")
    script.add(f"mark point_{label}")
    if host_start:
        script.write("FLAGS", 0x4)
        script.write("CONTROL", 0x3)
    disturb = point.get("disturb")
    limit_us = ABANDONED_RUN_LIMIT_US if disturb else RUN_LIMIT_US
    if disturb:
        after_ns = round(disturb["after_us"] * 1000)
        script.add(f"after_pattern {PATTERN_CODES[disturb['pattern']]:x} {after_ns} {TRAIN_TIMEOUT_US}")
        script.add(f"mark disturb_{label}")
        if disturb["kind"] == "clock_stop":
            script.add("adc_stop")
            script.read("PAIR_LOCK", value=0)
            script.read("STATUS", mask=status_mask("capture_valid"), value=0)
            script.add(f"delay {round(disturb['length_us'] * 1000)}")
            script.add("adc_start 0")
            script.add(f"mark return_{label}")
        else:
            bit = 1 << formats.REGISTERS["RESET_CONTROL"]["fields"][disturb["domain"]][0]
            script.write("RESET_CONTROL", bit)
            script.read("PAIR_LOCK", value=0)
            script.read("STATUS", mask=status_mask("capture_valid"), value=0)
    wait_trained(script, round(limit_us) + 100)
    script.add(f"mark trained_{label}")
    settled = ("capture_valid", "clock_present", "training_busy", "training_failed", "sample_in_reset",
               "capture_right_in_reset", "pll_locked", "usb_pll_locked")
    script.read("STATUS", mask=status_mask(*settled),
                value=status_mask("capture_valid", "clock_present", "pll_locked", "usb_pll_locked"))
    script.read("FLAGS", mask=0x5, value=0x1 if point["loss_count"] else 0)
    script.read("LOSS_COUNT", value=point["loss_count"])
    script.read("PAIR_LOCK", value=0xFFFFFFFF)
    script.read("TRAIN_CYCLES", maximum=RUN_LIMIT_CYCLES[limit_us], record=f"train_cycles_{label}")
    script.read("FIFO_OFFSET", minimum=1, maximum=11, record=f"fifo_offset_{label}")
    script.add("sync 50")


def adc_normal_mode(script, step, settings):
    """An ADC_SPI frame that selects the normal pattern, so that the stream reaches the loop
    even when the last run failed and left the ADC on a test pattern."""
    busy = 1 << formats.REGISTERS["ADC_SPI"]["fields"]["busy"][0]
    for code in PATTERN_CODES.values():
        script.add(f"pattern_delay {code:x} -1")
    script.write("ADC_SPI", 0x0D00 | PATTERN_CODES["normal"])
    script.read("ADC_SPI", mask=busy, value=busy)
    script.add(f"poll {REG['ADC_SPI']:04x} {busy:x} 0 20")


OUTCOME_BEFORE_STEPS["training_point"] = lambda script, step, settings: training_point(script, step, True)
OUTCOME_BEFORE_STEPS["adc_normal_mode"] = adc_normal_mode


def training_point_problems(case, report, events, responses):
    """Pattern delays as the case set them, the disturbance where it was placed, a sweep of
    full length in every run, and the time from a reset to the capture output."""
    points = case.get("power_up", []) + [step for step in case.get("before_loop", [])
                                         if step["action"] == "training_point"]
    if not points:
        return []
    problems = []
    marks = {f[1]: t for t, f in events if f[0] == "mark"}
    frames = [(t, int(f[1], 16)) for t, f in events if f[0] == "adc_frame"]
    applied = {(t, int(f[1], 16)) for t, f in events if f[0] == "adc_pattern"}
    placed = [(t, int(f[1], 16), int(f[2])) for t, f in events if f[0] == "after_pattern"]
    rises = [t for t, f in events if f[0] == "sample_valid" and f[1] == "1"]
    figures = report.figures
    for point in points:
        label = point["label"]
        start, end = marks.get(f"point_{label}"), marks.get(f"trained_{label}")
        if start is None or end is None:
            problems.append(f"training point {label}: the script did not reach its end")
            continue
        for pattern, delay_ns in point.get("pattern_delay_ns", {}).items():
            code = PATTERN_CODES[pattern]
            for time_ps in (t for t, value in frames if start <= t <= end and value == code):
                if (time_ps + delay_ns * 1000, code) not in applied:
                    problems.append(f"training point {label}: the {pattern} frame at {time_ps / 1e6:.3f} us was "
                                    f"not applied {delay_ns} ns after adc_spi_cs_n rose")
        disturb = point.get("disturb")
        if not disturb:
            continue
        where = [after for t, value, after in placed if start <= t <= end]
        if where[:1] != [round(disturb["after_us"] * 1e6)]:
            problems.append(f"training point {label}: {disturb['kind']} placed {where[:1]} ps after the "
                            f"{disturb['pattern']} frame, expected {disturb['after_us']} us")
        if disturb["kind"] == "clock_stop":
            back = marks.get(f"return_{label}", end)
        else:
            written = marks.get(f"disturb_{label}", end)
            back = next((r["time"] for r in responses
                         if r["time"] > written and r["words"][1] == REG["RESET_CONTROL"]), end)
        rise = next((t for t in rises if back < t <= end), None)
        if rise is None:
            problems.append(f"training point {label}: the capture output never became valid again")
            continue
        figures[f"valid_after_{label}_us"] = round((rise - back) / 1e6, 1)
        if disturb["kind"] == "reset" and rise - back > round(ABANDONED_RUN_LIMIT_US * 1_000_000):
            problems.append(f"training point {label}: sample_valid rose {(rise - back) / 1e6:.1f} us after the "
                            f"{disturb['domain']} reset was answered, beyond {ABANDONED_RUN_LIMIT_US} us")

    # every marker frame follows a whole sweep on the deskew pattern
    deskew, gaps = None, []
    for time_ps, value in frames:
        if value == PATTERN_CODES["deskew"]:
            deskew = time_ps
        elif value == PATTERN_CODES["marker"] and deskew is not None:
            gaps.append(round((time_ps - deskew) / 1e6, 1))
            if time_ps - deskew < SWEEP_MIN_US * 1e6:
                problems.append(f"training: marker frame at {time_ps / 1e6:.3f} us only {gaps[-1]} us after the "
                                f"deskew frame, shorter than the sweep ({SWEEP_MIN_US} us)")
            deskew = None
    figures["deskew_to_marker_us"] = gaps
    return problems


# Timed sweeps across a race
# The host stalls are turned off during a sweep and every step is placed by a fixed delay
# from the last, so that the steps keep their spacing in time and the sweep is the same in
# every run.

BLOCK_NS = 800
SNAPSHOT_FIELDS = formats.REGISTERS["SNAPSHOT_STATUS"]["fields"]
SNAPSHOT_ARMED = 1 << SNAPSHOT_FIELDS["armed"][0]
SNAPSHOT_DONE = 1 << SNAPSHOT_FIELDS["done"][0]
# A fill of 2,048 cycles ends 25.6 to 26.5 us after the arm with a sync in every block. The
# reads start ahead of that and run on for a little more than a block.
SNAPSHOT_TRAIN_BLOCKS = 36
SNAPSHOT_READ_LEAD_NS = 25_400
SNAPSHOT_READ_PAIRS = 10
OVER_RATE_BIT = 1 << formats.REGISTERS["FLAGS"]["fields"]["over_rate"][0]
OVER_RATE_SLIP_SET = 1193
OVER_RATE_TRIAL_NS = 17_000
OVER_RATE_CLEAR_NS = 14_925


def snapshot_status_sweep(script, event):
    """Trains of SNAPSHOT_STATUS and SNAPSHOT_BSN_LOW reads across the end of a fill, each
    train's reads a step later against its arm than the last."""
    script.add("stall 0 0")
    script.add(f"delay {event['first_arm_ns']}")
    for train in range(event["trains"]):
        lead = SNAPSHOT_READ_LEAD_NS + train * event["step_ns"]
        script.add(f"mark snapshot_train_{train}")
        script.write("SNAPSHOT_CONTROL", 1, race={"train": train, "step": "arm"})
        script.add(f"delay {lead}")
        for _ in range(SNAPSHOT_READ_PAIRS):
            script.read("SNAPSHOT_STATUS", values=[SNAPSHOT_ARMED, SNAPSHOT_DONE],
                        race={"train": train, "step": "status"})
            script.read("SNAPSHOT_BSN_LOW", race={"train": train, "step": "bsn_low"})
        script.read("SNAPSHOT_BSN_HIGH", race={"train": train, "step": "bsn_high"})
        script.add(f"delay {SNAPSHOT_TRAIN_BLOCKS * BLOCK_NS - lead}")
    script.add("sync 100")
    script.add("stall 30 80")


def over_rate_run_clear(script, event):
    """Loop runs cleared around their over-rate slip, with OVER_RATE_BSN, FLAGS and NCO_STATUS
    read after each and FLAGS.over_rate cleared for the next."""
    script.write("LOOP_CONTROL", 0)
    script.add("sync 100")
    script.add("stall 0 0")
    for trial, (phase, clear) in enumerate(event["trials"]):
        race = {"trial": trial, "phase": phase, "clear": clear}
        script.add(f"delay {phase}")
        script.add(f"mark over_rate_trial_{trial}")
        script.write("LOOP_CONTROL", 1, race={**race, "step": "run"})
        script.add(f"delay {OVER_RATE_CLEAR_NS + clear}")
        script.write("LOOP_CONTROL", 0, race={**race, "step": "clear"})
        script.add("delay 400")
        script.read("OVER_RATE_BSN_LOW", race={**race, "step": "bsn_low"})
        script.read("OVER_RATE_BSN_HIGH", race={**race, "step": "bsn_high"})
        script.read("FLAGS", race={**race, "step": "flags"})
        script.read("NCO_STATUS", value=0)
        script.write("FLAGS", OVER_RATE_BIT)
        script.read("FLAGS", mask=OVER_RATE_BIT, value=0)
        script.add(f"delay {OVER_RATE_TRIAL_NS - OVER_RATE_CLEAR_NS - 400 - phase - clear}")
    script.add("sync 100")
    script.add("stall 30 80")
    script.write("LOOP_CONTROL", 1)


OUTCOME_STEPS.update({"snapshot_status_sweep": snapshot_status_sweep,
                      "over_rate_run_clear": over_rate_run_clear})
SWEEP_CASES = ("snapshot_status_sweep", "over_rate_run_clear")
FLAT_CASES += SWEEP_CASES
CASE_NAMES[CASE_NAMES.index("reset_each_domain"):CASE_NAMES.index("reset_each_domain")] = list(SWEEP_CASES)


# Requests that meet an ADC clock stop, and restarts of the block numbers under a record

# clock_present is back about 0.25 us after the return
STOP_RETURN_NS = 700
RESTART_SETTLE_NS = 1000
# kinds of BSN_INIT in the restart trials, one block of trials each, and the least number of
# different sets from 1 to 10 at which each kind must land
RESTART_VARIANTS = 4
RESTART_INSIDE_MIN = 5


def stop_request(kind, index):
    """Set-up, request and check read of one point of a clock-stop sweep, with the value that
    the check read returns when the request acted and when it left no trace."""
    if kind == "hist_count_high":
        base = (0x40 + 37 * index) & 0x1FFF
        setup = [("write", "HIST_ADDR", base), ("read", "HIST_COUNT_LOW", None)]
        return setup, ("read", "HIST_COUNT_HIGH", None), ("HIST_ADDR", 0x1FFF), (base + 1) & 0x1FFF, base
    if kind == "pdj_count":
        base = (3 + 5 * index) & 0xFF
        setup = [("write", "PDJ_ADDR", base), ("read", "PDJ_SUM", None)]
        return setup, ("read", "PDJ_COUNT", None), ("PDJ_ADDR", 0xFF), (base + 1) & 0xFF, base
    if kind == "profile_data_high":
        base = (0x10 + 9 * index) & 0x7FF
        setup = [("write", "PROFILE_ADDR", base), ("read", "PROFILE_DATA_LOW", None)]
        return setup, ("read", "PROFILE_DATA_HIGH", None), ("PROFILE_ADDR", 0x7FF), (base + 1) & 0x7FF, base
    if kind == "record_start":
        setup = [("write", "RECORD_CONTROL", 2), ("read", "RECORD_STATUS", 0)]
        return setup, ("write", "RECORD_CONTROL", 1), ("RECORD_STATUS", 0x3), 1, 0
    if kind == "hist_arm":
        setup = [("read", "HIST_STATUS", 0)]
        return setup, ("write", "HIST_CONTROL", 1), ("HIST_STATUS", 0x1), 1, 0
    if kind == "bsn_init_low":
        before, after = 0x1C0000A5 ^ index << 8, 0x5A3326D7 ^ index << 12
        return [("write", "BSN_INIT_LOW", before)], ("write", "BSN_INIT_LOW", after), \
            ("BSN_INIT_LOW", 0xFFFFFFFF), after, before
    if kind == "phase_gain":
        before, after = 0x400 + index, 0xC00 + index
        return [("write", "PHASE_GAIN", before)], ("write", "PHASE_GAIN", after), \
            ("PHASE_GAIN", 0xFFFF), after, before
    raise ValueError(f"unknown request {kind}")


def stop_sweep(script, step):
    """One kind of sample-domain request, each time met by a clock stop ``delay`` ns later."""
    kind = step["request"]
    script.write("CONTROL", 0)
    script.write("TABLE_CONTROL", 1)
    script.write("BSN_CONTROL", 0)
    if kind == "hist_arm":
        script.write("HIST_BLOCKS", 1)
    for index, delay in enumerate(step["delays_ns"]):
        setup, request, (check, mask), acted, untouched = stop_request(kind, index)
        point = {"kind": kind, "index": index, "delay": delay, "mask": mask, "acted": acted,
                 "untouched": untouched}
        for access, name, value in setup:
            if access == "write":
                script.write(name, value)
            else:
                script.read(name, **({} if value is None else {"mask": mask, "value": value}))
        script.add("sync 100")
        access, name, value = request
        if access == "write":
            script.write(name, value, status=[OK, CLOCK_ABSENT], stop_request=point)
        else:
            script.read(name, status=[OK, CLOCK_ABSENT], stop_request=point)
        script.add(f"delay {delay}")
        script.add("adc_stop")
        script.add(f"delay {step['stop_ns']}")
        script.add("adc_start 0")
        script.add(f"delay {STOP_RETURN_NS}")
        script.read(check, mask=mask, stop_check=point)

        # a gate armed by the request runs its one block and ends
        if kind == "hist_arm":
            script.write("BSN_CONTROL", 1)
            script.add("sync 100")
            script.add("delay 1500")
            script.write("BSN_CONTROL", 0)
        script.add("sync 100")
    if kind == "record_start":
        script.write("RECORD_CONTROL", 2)
    script.add("sync 100")


def answers_by_step(commands, responses):
    """Status and data of each script step's response, paired as check_host pairs them."""
    answers, pending = {}, 0
    for response in responses:
        words = response["words"]
        key = (words[0] >> 12, words[0] & 0xFF, words[1])
        match = next((i for i in range(pending, min(pending + 8, len(commands)))
                      if (commands[i]["opcode"], commands[i]["tag"], commands[i]["address"]) == key), None)
        if match is None:
            continue
        answers[commands[match]["step"]] = ((words[0] >> 8) & 0xF, words[2] | words[3] << 16)
        pending = match + 1
    return answers


def stop_sweep_problems(case, commands, responses, expect, figures):
    """A request answered CLOCK_ABSENT left no trace, and one answered OK acted."""
    answers = answers_by_step(commands, responses)
    points = {}
    for step, rule in expect.items():
        for role in ("stop_request", "stop_check"):
            if role in rule:
                point = rule[role]
                points.setdefault((point["kind"], point["index"]), dict(point))[role] = answers.get(step)
    problems, counts = [], {}
    for (kind, index), point in sorted(points.items()):
        count = counts.setdefault(kind, {"ok": 0, "absent": 0, "absent_acted": 0, "ok_idle": 0})
        where = f"clock stop {point['delay']} ns after a {kind} request (point {index})"
        request, check = point.get("stop_request"), point.get("stop_check")
        if request is None or check is None:
            problems.append(f"{where}: the request or its check read was not answered")
            continue
        if request[0] not in (OK, CLOCK_ABSENT) or check[0] != OK:
            continue
        value = check[1] & point["mask"]
        if request[0] == OK:
            count["ok"] += 1
            if value != point["acted"]:
                count["ok_idle"] += 1
                problems.append(f"{where}: answered OK, then read {value:#x}, expected {point['acted']:#x}")
        else:
            count["absent"] += 1
            if value != point["untouched"]:
                count["absent_acted"] += 1
                problems.append(f"{where}: answered CLOCK_ABSENT, then read {value:#x}, expected "
                                f"{point['untouched']:#x} as before the request")
    for kind in (step["request"] for step in case["after_stream"] if step["action"] == "stop_sweep"):
        count = counts.get(kind)
        if count is None:
            problems.append(f"clock stop: no {kind} request was judged")
        elif not count["ok"] or not count["absent"]:
            problems.append(f"clock stop: every {kind} request got the same answer, so the sweep misses the "
                            f"stretch in which the sample side holds it")
    figures["stop_sweep"] = counts
    return problems


def bsn_restarts(script, event):
    """Records from a fresh source start, each cut by a restart ``delay`` ns after that start."""
    script.write("BSN_SYNC_PERIOD", 1)
    for index, (first, restart, delay) in enumerate(event["trials"]):
        script.write("BSN_CONTROL", 0)
        script.write("BSN_INIT_LOW", first & 0xFFFFFFFF)
        script.write("BSN_INIT_HIGH", first >> 32)
        script.write("RECORD_CONTROL", 1)
        script.read("RECORD_STATUS", mask=0x3, value=1)
        script.add("sync 100")
        script.write("BSN_CONTROL", 1)
        script.write("BSN_INIT_LOW", restart & 0xFFFFFFFF)
        script.write("BSN_INIT_HIGH", restart >> 32)
        script.add(f"delay {delay}")
        script.write("BSN_CONTROL", 1)
        script.add("sync 100")
        script.add(f"delay {RESTART_SETTLE_NS}")
        script.read("RECORD_STATUS", mask=0xF03, value=RECORD_BSN_ERROR << 8 | 3)
        script.read("BSN_MONITOR", record=f"restart:{index}:monitor")
        script.read(REG["RECORD_DESCRIPTOR"] + 2, value=RECORD_BSN_ERROR)
        script.read(REG["RECORD_DESCRIPTOR"] + 12, record=f"restart:{index}:descriptor")


def monitor_count(step):
    """BSN_MONITOR for a block start 64 sets after the last with a step of ``step`` numbers."""
    if step <= 0:
        return 1 << 16
    return min(step - 1, BSN_MONITOR_MAX)


def bsn_restart_problems(case, trace, recorded, figures):
    """Where each restart landed in the trace, and BSN_MONITOR for it."""
    event = next(e for e in case["events"] if e["action"] == "bsn_restarts")
    starts = np.flatnonzero(trace["cond_block_start"] == 1)
    bsn = trace["cond_bsn"]
    problems, landed = [], []
    if (trace["cond_sync"] != trace["cond_block_start"]).any():
        problems.append("bsn: a sync without a block start or a block start without one, at period 1")
    position = 0
    for index, (first, restart, delay) in enumerate(event["trials"]):
        # the fresh start, then regular blocks up to the restart's block start
        while position < len(starts) and int(bsn[starts[position]]) != first:
            position += 1
        if position >= len(starts):
            problems.append(f"bsn restart {index}: no block {first:#x} from the fresh start in the trace")
            break
        last = position
        while (last + 1 < len(starts) and starts[last + 1] - starts[last] == formats.CYCLES_PER_BLOCK
               and int(bsn[starts[last + 1]]) == int(bsn[starts[last]]) + 1):
            last += 1
        if last + 1 >= len(starts) or int(bsn[starts[last + 1]]) != restart:
            problems.append(f"bsn restart {index}: the block after {int(bsn[starts[last]]):#x} is not the "
                            f"restart's {restart:#x}")
            position = last + 1
            continue
        offset = int(starts[last + 1] - starts[last])
        previous = int(bsn[starts[last]])
        expected = monitor_count(restart - previous) if offset == formats.CYCLES_PER_BLOCK else 0
        landed.append(offset)
        position = last + 1
        for name in ("monitor", "descriptor"):
            value = recorded.get(f"restart:{index}:{name}")
            if value != expected:
                shown = "not read" if value is None else f"{value:#010x}"
                register = "BSN_MONITOR" if name == "monitor" else "descriptor word 12"
                problems.append(f"bsn restart {index}: block start {offset} sets after block {previous:#x} with "
                                f"BSN {restart:#x}, {register} {shown}, expected {expected:#010x}")
    # each kind of BSN_INIT needs a restart exactly at the block's end and misplaced ones, and
    # together they must land at every set from 1 to 10
    figures["restart_sets_after_block_start"] = landed
    if len(landed) < len(event["trials"]):
        return problems
    per_variant = len(landed) // RESTART_VARIANTS
    for variant in range(RESTART_VARIANTS):
        offsets = landed[variant * per_variant:(variant + 1) * per_variant]
        inside = {offset for offset in offsets if 1 <= offset <= 10}
        if formats.CYCLES_PER_BLOCK not in offsets or len(inside) < RESTART_INSIDE_MIN:
            problems.append(f"bsn restart: trials {variant * per_variant} to {(variant + 1) * per_variant - 1} "
                            f"landed at {sorted(set(offsets))} sets after a block start, which needs 64 and "
                            f"{RESTART_INSIDE_MIN} of 1 to 10")
    inside = sorted({offset for offset in landed if 1 <= offset <= 10})
    if inside != list(range(1, 11)):
        problems.append(f"bsn restart: restarts landed at {inside} sets into a block, not at every one of 1 to 10")
    return problems


OUTCOME_STEPS["bsn_restarts"] = bsn_restarts
OUTCOME_AFTER_STEPS["stop_sweep"] = stop_sweep


def make_script(name, case):
    """Script lines for one case from its case.json."""
    script = Script()
    skews = [int(round(s)) for s in case["pair_skew_ps"]]
    events = case.get("events", [])
    n_cycles = case["n_cycles"]

    # Clocks, pins and host stalls
    script.add("drift ref 2000 1500 250")
    script.add("drift usb -3000 1000 170")
    script.add("drift adc 1500 2000 310")
    train_fail = case.get("train_fail")
    script.add(f"jitter {train_fail['jitter_ps'] if train_fail else 10}")
    script.add(f"clock_delay {max(0, -min(skews))}")
    for pair, skew in enumerate(skews):
        script.add(f"skew {pair} {skew}")
    script.add("stall 30 80")
    script.add("load_stimulus")
    first = events[0] if events and events[0]["action"] == "right_phase" and events[0]["cycle"] == 0 else None
    if first:
        script.add(f"bridge {BRIDGE_DELAY_PS + int(round(first['phase_ps']))}")
        events = events[1:]
    script.add("adc_start 0")
    script.add("reset_pin 1000")
    for point in case.get("power_up", []):
        training_point(script, point, host_start=False)

    # Power-up training, after a failed one when the case asks for it
    if train_fail:
        failed = status_mask("training_failed")
        script.add(f"poll {REG['STATUS']:04x} {failed:x} {failed:x} {TRAIN_TIMEOUT_US}")
        script.add("mark training_failed")
        script.read("STATUS", mask=status_mask("capture_valid", "training_busy"), value=0)
        script.read("FLAGS", mask=0x4, value=0x4)
        script.read("PAIR_LOCK", record="failed_pair_lock")
        script.add("jitter 10")
        script.write("FLAGS", 0x4)
        script.write("CONTROL", 0x3)
        script.read("CONTROL", value=0x2)
    wait_trained(script)
    script.read("ID", value=formats.REGISTERS["ID"]["reset"][0])
    script.read("PAIR_LOCK", value=0xFFFFFFFF)
    script.read("FLAGS", mask=0x4, value=0)
    script.read("TRAIN_COUNT", minimum=1)
    script.read("FIFO_OFFSET", record="fifo_offset")
    if name == "pair_skew_wrap":
        for pair in range(34):
            script.read(REG["PAIR_TAP"] + pair, record=f"pair_tap{pair}")
    if case.get("table"):
        codes = check_trace.read_codes(CASES / name / case["table"]["file"])
        for address, code in enumerate(codes):
            script.write(REG["TABLE"] + address, code)
        script.add("sync 2000")
        for address in (0, 1, 511, 1023):
            script.read(REG["TABLE"] + address, value=codes[address])
    settings = case["registers"]
    for register in RING_REGISTERS:
        if register in settings and settings[register] != formats.REGISTERS[register]["reset"][0]:
            script.write(register, settings[register])
    for step in case.get("before_loop", []):
        OUTCOME_BEFORE_STEPS[step["action"]](script, step, settings)
    start_loop(script, settings)
    script.add("mark loop_started")

    # Scenario steps
    parts = {index + 1: part for index, part in enumerate(case.get("parts", []))}
    for event in events:
        line = event["cycle"]
        action = event["action"]
        if action == "clock_stop":
            length_ns = int(event["length_us"] * 1000)
            script.add(f"stop_at {line} {length_ns} {event['resume_cycle']}")
            if event.get("requests"):
                stop_requests(script, line)
            script.add(f"wait_stream {line} 2000")
            script.add("mark clock_stopped")
            script.add("delay 3000")
            script.read("P_INIT", status=[CLOCK_ABSENT], value=0)
            script.write("PHASE_GAIN", settings["PHASE_GAIN"] + 1, status=[CLOCK_ABSENT])
            script.read("STATUS", mask=status_mask("clock_present", "capture_valid", "locked"), value=0)
            script.read("FLAGS", mask=0x1, value=1)
            script.read("FLAGS", record="flags_stopped")
            script.read("LOCK_LOSS_COUNT", record="lock_loss_count_stopped")
            if event.get("requests"):
                requests_while_absent(script)
            script.add("sync 50")
            script.add(f"delay {length_ns}")
            wait_trained(script, RETRAIN_LIMIT_US + 100)
            script.add("mark retrained")
            script.read("TRAIN_CYCLES", maximum=RETRAIN_LIMIT_US * 50, record="train_cycles")
            script.read("LOSS_COUNT", value=1)
            script.read("P_INIT", value=settings["P_INIT"])
            script.read("PHASE_GAIN", value=settings["PHASE_GAIN"])
            script.read("LOOP_CONTROL", value=1)
            if event.get("requests"):
                requests_after_return(script)
        elif action == "right_phase":
            script.add(f"pause_at {line}")
            script.add(f"wait_stream {line} 2000")
            script.write("LOOP_CONTROL", 0)
            script.add("sync 100")
            script.add("adc_stop")
            script.add("delay 3000")
            script.add(f"bridge {BRIDGE_DELAY_PS + int(round(event['phase_ps']))}")
            script.add("adc_start 0")
            script.add("delay 3000")
            wait_trained(script, RETRAIN_LIMIT_US + 100)
            script.add(f"mark phase_{int(round(event['phase_ps']))}")
            script.read("PAIR_LOCK", value=0xFFFFFFFF)
            script.read("FIFO_OFFSET", record=f"fifo_offset_{int(round(event['phase_ps']))}")
            restart = dict(settings)
            restart["B_INIT"] = event["b_init"]
            start_loop(script, {"B_INIT": restart["B_INIT"]})
        elif action == "reset":
            domain = event["domain"]
            script.add(f"wait_stream {line} 2000")
            script.add(f"mark reset_{domain}")
            if domain == "reg":
                script.add(f"op 3 0000 00000000", status=[OK])
                for _ in range(4):
                    script.read("ID", value=formats.REGISTERS["ID"]["reset"][0])
                script.read("CONTROL", value=formats.REGISTERS["CONTROL"]["reset"][0])
            else:
                bit = 1 << formats.REGISTERS["RESET_CONTROL"]["fields"][domain][0]
                script.write("RESET_CONTROL", bit)
                if domain == "sample":
                    for _ in range(8):
                        script.read("P_INIT", status=[OK, RESET],
                                    values=[settings["P_INIT"], formats.REGISTERS["P_INIT"]["reset"][0]])
                elif domain == "capture_right":
                    for _ in range(6):
                        script.read("STATUS")
                    script.read("LOOP_CONTROL", value=1)
                elif domain == "sdram":
                    for _ in range(3):
                        script.read("SDRAM_STATUS", status=[RESET, OK])
                    script.read("ID", value=formats.REGISTERS["ID"]["reset"][0])
                    if name == "reset_record_readout":
                        script.read("RECORD_STATUS", record="record_status_at_reset")
                        script.add(f"poll {REG['RECORD_STATUS']:04x} 3 3 200")
                        script.read("RECORD_STATUS", mask=0xF03, value=(RECORD_RESET << 8) | 3)
                        read_record_registers(script, "cut")
                        wait_sdram_ready(script)
                else:
                    for _ in range(3):
                        script.read("ID", value=formats.REGISTERS["ID"]["reset"][0])
            script.add("sync 200")
            if domain in ("sample", "capture_right"):
                wait_trained(script, RETRAIN_LIMIT_US + 100)
            if domain == "sample":
                script.read("LOOP_CONTROL", value=0)
                start_loop(script, settings)
            script.add(f"mark reset_{domain}_done")
        elif action == "table":
            script.add(f"wait_stream {line} 2000")
            script.write("TABLE_CONTROL", 1 if event["enable"] else 0)
            script.add(f"mark table_{int(event['enable'])}")
        elif action == "loop_restart":
            part = parts[event["part"]]
            script.add(f"pause_at {line}")
            script.add(f"wait_stream {line} 2000")
            script.write("LOOP_CONTROL", 0)
            script.add("sync 100")
            start_loop(script, part["registers"])
            script.add(f"mark part_{event['part']}")
        else:
            unit_step(script, event)

    # End of the stream and the closing reads
    if name in LEVEL_CASES:
        script.add(f"wait_stream {n_cycles - 600} 4000")
        for lane in range(16):
            for symbol in range(4):
                script.read(REG["LEVEL"] + 4 * lane + symbol, model=f"level:{lane}:{symbol}",
                            record=f"level:{lane}:{symbol}")
    if name == "baud80_ssc":
        script.add("wait_stream 600 4000")
        for index in range(NCO_B_READS):
            script.read("NCO_B", model="nco_b", record=f"nco_b:{index}")
            if index % 16 == 15:
                script.add("sync 100")
    script.add(f"wait_stream {n_cycles} 4000")
    script.add("mark stream_end")
    script.read("SLIP_COUNT", model="slip_count")
    script.read("DEFER_COUNT", model="defer_count")
    script.read("NCO_STATUS", mask=0x4, model="over_rate_bit")
    script.read("FLAGS", record="flags")
    script.read("SDRAM_STATUS", mask=0x1, value=1)
    script.read(0x2FFF, status=[NO_UNIT], value=0)
    script.add(f"op 7 {REG['ID']:04x} 00000000", status=[BAD_OPCODE], value=0)
    script.read("ID", value=formats.REGISTERS["ID"]["reset"][0])
    script.add("sync 200")
    closing_unit_reads(script, case.get("events", []))
    script.add("sync 200")
    steps = case.get("after_stream", [])
    if steps:
        script.add("trace_stop")
        for step in steps:
            after_step(script, step)
        script.add("sync 2000")
    script.add("delay 1000")
    script.add("finish")
    return script


# Logs

def read_log(path):
    commands, responses, events = [], [], []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 2:
            continue
        time_ps = int(fields[0])
        if fields[1] == "cmd":
            commands.append({"time": time_ps, "opcode": int(fields[2], 16), "tag": int(fields[3], 16),
                             "address": int(fields[4], 16), "data": int(fields[5], 16), "step": int(fields[6])})
        elif fields[1] == "rsp":
            words = [int(w, 16) for w in fields[2:6]]
            responses.append({"time": time_ps, "words": words})
        else:
            events.append((time_ps, fields[1:]))
    return commands, responses, events


def read_readouts(path):
    """Readout responses in order: header, 16-bit data words and trailer (None when cut)."""
    readouts = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            continue
        if fields[1] == "rsp" and int(fields[2], 16) >> 12 == 4:
            readouts.append({"time": int(fields[0]), "header": [int(w, 16) for w in fields[2:6]],
                             "data": [], "trailer": None, "trailer_time": None})
        elif fields[1] == "rdd" and readouts:
            readouts[-1]["data"] += [int(w, 16) for w in fields[2:]]
        elif fields[1] == "rdt" and readouts:
            readouts[-1]["trailer"] = [int(w, 16) for w in fields[2:6]]
            readouts[-1]["trailer_time"] = int(fields[0])
    return readouts


def check_host(commands, responses, expect, problems, recorded, model_reads):
    """Every response answers its own command, in order, with the status and data expected.

    A response is matched to the oldest unanswered command with its opcode, tag and address;
    commands passed over are reported as dropped, a response that matches none as not its own.
    """
    pending = 0
    for number, response in enumerate(responses):
        words = response["words"]
        status = (words[0] >> 8) & 0xF
        key = (words[0] >> 12, words[0] & 0xFF, words[1])
        match = next((i for i in range(pending, min(pending + 8, len(commands)))
                      if (commands[i]["opcode"], commands[i]["tag"], commands[i]["address"]) == key), None)
        if match is None:
            problems.append(f"host: response {number} at {response['time'] / 1e6:.3f} us "
                            f"(words {' '.join(f'{w:04x}' for w in words)}) answers no pending command")
            continue
        for dropped in commands[pending:match]:
            problems.append(f"host: command at step {dropped['step']} (opcode {dropped['opcode']}, tag "
                            f"{dropped['tag']:#04x}, address {dropped['address']:#06x}) issued at "
                            f"{dropped['time'] / 1e6:.3f} us was dropped, a later one was answered")
        pending = match + 1
        command = commands[match]
        value = words[2] | (words[3] << 16)
        where = (f"response at {response['time'] / 1e6:.3f} us to step {command['step']} "
                 f"(opcode {command['opcode']}, tag {command['tag']:#04x}, address {command['address']:#06x})")
        rule = expect.get(command["step"], {})
        if "sweep" in rule:
            recorded.setdefault("sweep:answers", []).append((command["address"], status))
        if "status" in rule and status not in rule["status"]:
            problems.append(f"host: {where} status expected {rule['status']} got {status} (data {value:#x})")
            continue
        if (command["opcode"] != 1 or status != OK) and value != 0:
            problems.append(f"host: {where} data expected 0 for a write or an error, got {value:#x}")
            continue
        if status != OK or command["opcode"] != 1:
            continue
        masked = value & rule.get("mask", 0xFFFFFFFF)
        if "value" in rule and masked != rule["value"]:
            problems.append(f"host: {where} data expected {rule['value']:#x} got {masked:#x}")
        if "values" in rule and masked not in rule["values"]:
            problems.append(f"host: {where} data expected one of {[hex(v) for v in rule['values']]} got {masked:#x}")
        if "minimum" in rule and value < rule["minimum"]:
            problems.append(f"host: {where} data expected at least {rule['minimum']} got {value}")
        if "maximum" in rule and value > rule["maximum"]:
            problems.append(f"host: {where} data expected at most {rule['maximum']} got {value}")
        if "record" in rule:
            recorded[rule["record"]] = value
        if "model" in rule:
            model_reads.append((rule["model"], command["time"], response["time"], masked, where))
        if "lock" in rule:
            model_reads.append(("lock:" + rule["lock"], command["time"], response["time"], masked, where))
    for lost in commands[pending:]:
        problems.append(f"host: command at step {lost['step']} (opcode {lost['opcode']}, tag {lost['tag']:#04x}, "
                        f"address {lost['address']:#06x}) issued at {lost['time'] / 1e6:.3f} us was never answered")


def model_value(report, trace, name, start_ps, stop_ps):
    """Values the model gives for ``name`` over the sets broadcast between two times."""
    values = set()
    times = trace["time"]
    if name.startswith("lock:"):
        return lock_value(report, trace, name[len("lock:"):], start_ps, stop_ps)
    for t0, result in report.results:
        sets = len(result.P)
        rows = np.arange(t0, t0 + sets)
        inside = np.flatnonzero((times[rows] >= start_ps - 200_000) & (times[rows] <= stop_ps + 200_000))
        for n in inside:
            if name == "slip_count":
                values.add(int(result.slip_count[n]))
            elif name == "defer_count":
                values.add(int(result.defer_count[n]))
            elif name == "over_rate_bit":
                values.add(4 if result.over_rate[n] else 0)
            elif name == "nco_b":
                values.add((int(result.B[n]) >> 2) & 0xFFFFFFFF)
            elif name == "nco_p":
                values.add(int(result.P[n]) & 0xFFFFFFFF)
            elif name == "nco_r":
                values.add(int(result.R[n]) & 0xFFFFFFFF)
            elif name == "cross_count":
                values.add(int(result.cross_count[n]) & 0xFFFFFFFF)
            elif name == "miss_count":
                values.add(int(result.miss_count[n]) & 0xFFFFFFFF)
            elif name.startswith("level:"):
                _, lane, symbol = name.split(":")
                snapshot = result.level_snapshots[n] if len(result.level_snapshots) > n else result.levels
                values.add(int(snapshot[int(lane)][int(symbol)]) & 0xFFFFFFFF)
    return values


# STATUS.locked follows the detector through two clk_reg synchronizer stages and its own
# register, up to 4 clk_reg cycles (16 clk_sample cycles at the drifting clocks).
STATUS_LOCKED_ROWS = 16


def lock_value(report, trace, name, start_ps, stop_ps):
    """Register values of the lock detector model while a command was in flight."""
    view = report.lock
    if view is None:
        return set()
    times = trace["time"]
    first = trace_row(trace, start_ps - 200_000)
    last = min(trace_row(trace, stop_ps + 200_000), len(times) - 1)
    if name == "status_locked":
        first = max(0, first - STATUS_LOCKED_ROWS)
    values = set()
    for row in range(first, last + 1):
        registers = view.view(row)
        if registers is None:
            continue
        if name == "status_locked":
            values.add(registers["locked"] << STATUS_BITS["locked"][0])
        elif name.endswith("_LOW"):
            values.add(registers[name[:-len("_LOW")]] & 0xFFFFFFFF)
        elif name.endswith("_HIGH"):
            values.add(registers[name[:-len("_HIGH")]] >> 32)
        else:
            values.add(registers[name])
    return values
def set_order_problems(report, trace, model_reads):
    """NCO_B reads sent one after the other come from later and later sets, never from one
    set twice. B moves in every set, so its value names the set a read came from."""
    if not report.results:
        return []
    times = trace["time"]
    t0, result = report.results[-1]
    rows = np.arange(t0, t0 + len(result.P))
    words = (np.asarray(result.B, dtype=np.int64) >> 2) & 0xFFFFFFFF
    last = -1
    reads = 0
    for field, start_ps, stop_ps, value, where in model_reads:
        if field != "nco_b":
            continue
        inside = np.flatnonzero((times[rows] >= start_ps - 200_000) & (times[rows] <= stop_ps + 200_000)
                                & (words == value))
        later = inside[inside > last]
        if len(inside) and not len(later):
            return [f"host: {where} NCO_B {value:#x} comes from set {int(inside[-1])}, no later than the read "
                    f"before it (set {last})"]
        if len(later):
            last = int(later[0])
            reads += 1
    report.figures["nco_b_reads_in_set_order"] = reads
    return []


# Case expectations beyond bit-exactness

def lock_problems(report, name):
    """After the first half of every loop run, no transition is missed and the residual is centered."""
    problems = []
    for t0, result in report.results:
        sets = len(result.P)
        if sets < 400:
            continue
        late = slice(sets // 2, sets)
        valid = result.slot_valid[late]
        cross = result.cross[late] & valid
        misses = int((result.miss[late] & valid).sum())
        if misses:
            problems.append(f"lock: {misses} missed transitions in the second half of the run from cycle "
                            f"{int(report.trace_cycles[t0])}")
        if cross.sum() == 0:
            problems.append(f"lock: no crossings in the second half of the run from cycle "
                            f"{int(report.trace_cycles[t0])}")
            continue
        mean = result.resid_ui[late][cross].mean() / 2 ** 14
        if abs(mean) > 0.05:
            problems.append(f"lock: mean residual {mean:.3f} UI in the second half of the run from cycle "
                            f"{int(report.trace_cycles[t0])}")
    return problems


def lock_case_problems(name, case, report, recorded, events):
    """Lock, loss and relock of the lock cases, as the detector model, the host and led[1] see them."""
    view = report.lock
    if view is None:
        return [f"{name}: the lock detector model did not run"]
    problems = []
    found = [(kind, lock.CAUSES[cause]) for _, kind, cause, _, _ in view.events]
    report.figures["lock_sequence"] = found
    lock_bit = STATUS_BITS["locked"][0]
    lost_bit = formats.REGISTERS["FLAGS"]["fields"]["lock_lost"][0]
    reads = [t for t, f in events if f[:2] == ["mark", "lock_read"]]
    # led[1] as a list of changes from low, the first line being its value after power-up
    led, level = [], "0"
    for time_ps, fields in events:
        if fields[:2] == ["pin", "led1"] and fields[2] != level:
            level = fields[2]
            led.append((time_ps, level))

    def expect(key, wanted, mask=0xFFFFFFFF, shift=0):
        got = recorded.get(key)
        if got is None:
            problems.append(f"{name}: {key} was not read")
        elif (got & mask) >> shift != wanted:
            problems.append(f"{name}: {key} reads {(got & mask) >> shift:#x}, expected {wanted:#x}")

    if name == "lock_flat":
        if found:
            problems.append(f"{name}: the model declares {found} on a flat input")
        expect("status_locked:flat", 0, mask=1 << lock_bit)
        expect("lock_status:flat", 0, mask=1)
        expect("lock_last_counts:flat", 0, mask=0x3FFFF)
        expect("lock_loss_count:flat", 0)
        if any(value == "1" for _, value in led):
            problems.append(f"{name}: led[1] rose on a flat input")
        return problems

    if name == "lock_half_rate":
        paired_bit = formats.REGISTERS["LOCK_STATUS"]["fields"]["paired"][0]
        if found:
            problems.append(f"{name}: the model declares {found} at half the rate")
        if not any(flags[5] for _, _, flags, _ in view.windows):
            problems.append(f"{name}: no window of the model fails the adjacent-crossing test")
        expect("status_locked:half", 0, mask=1 << lock_bit)
        expect("lock_status:half", 1 << paired_bit, mask=1 << paired_bit | 1)
        expect("lock_loss_count:half", 0)
        if any(value == "1" for _, value in led):
            problems.append(f"{name}: led[1] rose at half the rate")
        return problems

    clock = name.startswith("lock_clock_stop")
    cause = "CLOCK" if clock else "RELEASE"
    if found[:3] != [("lock", "none"), ("loss", cause), ("lock", "none")]:
        problems.append(f"{name}: the model declares {found[:3]}, not a lock, a loss with cause {cause} "
                        "and a lock")
    expect("status_locked:locked", 1, mask=1 << lock_bit, shift=lock_bit)
    expect("lock_status:locked", 1, mask=1)
    expect("status_locked:relocked", 1, mask=1 << lock_bit, shift=lock_bit)
    expect("lock_status:relocked", 1, mask=1)
    expect("lock_status:relocked", lock.CLOCK if clock else lock.RELEASE, mask=0x30, shift=4)
    expect("lock_loss_count:locked", 0)
    expect("lock_loss_count:relocked", 1)
    if clock:
        expect("flags_stopped", 1, mask=1 << lost_bit, shift=lost_bit)
        expect("lock_loss_count_stopped", 1)
        expect("flags:relocked", 1, mask=1 << lost_bit, shift=lost_bit)
    else:
        expect("status_locked:lost", 0, mask=1 << lock_bit)
        expect("lock_status:lost", lock.RELEASE << 4, mask=0x31)
        expect("flags:lost", 1, mask=1 << lost_bit, shift=lost_bit)
        expect("lock_loss_count:lost", 1)
        expect("flags:relocked", 0, mask=1 << lost_bit, shift=lost_bit)
    if len(reads) < 2:
        problems.append(f"{name}: {len(reads)} lock reads marked in the event log")
    else:
        edges = [value for time_ps, value in led if time_ps < reads[-1]]
        if edges != ["1", "0", "1"]:
            problems.append(f"{name}: led[1] went {' '.join(edges) or 'nowhere'} before the last lock read, "
                            "expected 1 0 1")
        if clock:
            stop = next((e for e in case["events"] if e["action"] == "clock_stop"), None)
            stopped = [t for t, f in events if f[:2] == ["mark", "clock_stopped"]]
            falls = [t for t, value in led if value == "0"]
            if stop and stopped and falls and falls[0] > stopped[0] + stop["length_us"] * 1e6:
                problems.append(f"{name}: led[1] fell at {falls[0] / 1e6:.3f} us, after the clock returned")
    return problems


def case_problems(name, case, report, recorded, events, responses):
    problems = []
    pins = {}
    for time_ps, fields in events:
        if fields[0] == "pin":
            pins[fields[1]] = fields[2]
    if name not in RESET_CASES + FLAT_CASES:
        problems += lock_problems(report, name)
    if name.startswith("lock_"):
        problems += lock_case_problems(name, case, report, recorded, events)
    if name == "tx_fast_100ppm":
        if report.figures.get("slips", 0) == 0:
            problems.append("tx_fast_100ppm: the model run shows no slip, the case does not reach over-rate")
        if not recorded.get("flags", 0) & 0x2:
            problems.append("tx_fast_100ppm: FLAGS.over_rate not set")
        if pins.get("flag_over_rate") != "1":
            problems.append("tx_fast_100ppm: flag_over_rate pin not set")
    else:
        if name not in ("baud80_ssc", "record_slips") and recorded.get("flags", 0) & 0x2:
            problems.append(f"{name}: FLAGS.over_rate set")
    if name == "clock_stop":
        if not recorded.get("flags", 0) & 0x1:
            problems.append("clock_stop: FLAGS.clock_loss not set")
        if pins.get("flag_clock_loss") != "1":
            problems.append("clock_stop: flag_clock_loss pin not set")
        valid_rise = [t for t, f in events if f[0] == "sample_valid" and f[1] == "1"]
        stop_marks = [t for t, f in events if f[0] == "mark" and f[1] == "clock_stopped"]
        if stop_marks:
            back = stop_marks[0] + int(case["events"][0]["length_us"] * 1e6)
            later = [t for t in valid_rise if t > back]
            if not later:
                problems.append("clock_stop: sample_valid never rose after the clock returned")
            else:
                report.figures["retrain_us"] = round((later[0] - back) / 1e6, 1)
                if later[0] - back > RETRAIN_LIMIT_US * 1_000_000:
                    problems.append(f"clock_stop: retrain took {(later[0] - back) / 1e6:.1f} us")
    if name in RESET_CASES + ("reset_record_readout",):
        # How soon after each reset ends the next command was answered
        gaps = []
        for index, (time_ps, fields) in enumerate(events):
            if fields[0] != "mark" or not fields[1].startswith("reset_") or fields[1].endswith("_done"):
                continue
            domain = fields[1][len("reset_"):]
            release = next((t for t, f in events[index:] if f[:3] == ["domain", domain, "1"]), None)
            if release is None:
                if domain != "sdram":
                    problems.append(f"{name}: no release of the {domain} reset after {time_ps / 1e6:.3f} us")
                continue
            answered = [r["time"] for r in responses if r["time"] > release]
            if answered:
                gaps.append(round((answered[0] - release) / 1000.0))
        report.figures["first_answer_after_release_ns"] = gaps
    if name == "pdj_clock_full":
        problems += clock_full_problems(case, recorded, report)
    if name == "retrain_outcomes":
        problems += retrain_problems(case, report, recorded, events, responses)
    problems += training_point_problems(case, report, events, responses)
    if name in LEVEL_CASES:
        init = formats.REGISTERS["LEVEL_INIT"]["reset"]
        if report.results:
            levels = report.results[-1][1].levels
            stuck = [f"lane {lane} symbol {symbol}" for lane in range(16) for symbol in range(4)
                     if levels[lane][symbol] == init[symbol]]
            if stuck:
                problems.append(f"{name}: levels never updated in the model run: {', '.join(stuck[:6])}"
                                + (f" and {len(stuck) - 6} more" if len(stuck) > 6 else ""))
        read = {key: value for key, value in recorded.items() if key.startswith("level:")}
        stuck = [key for key, value in read.items()
                 if value == init[int(key.split(":")[2])] & 0xFFFFFFFF]
        if len(read) != 64:
            problems.append(f"{name}: {len(read)} of the 64 LEVEL reads answered")
        elif stuck:
            problems.append(f"{name}: LEVEL read at LEVEL_INIT for {', '.join(stuck[:6])}")
    if name == "baud80_ssc":
        # a read at or above 16.0 in Q.25 is the one that a 32-bit Q.27 register would wrap
        high = [value for key, value in recorded.items() if key.startswith("nco_b:")
                and value < 0x80000000 and value >= 16 << 25]
        report.figures["nco_b_reads_at_16"] = len(high)
        if not high:
            problems.append("baud80_ssc: no NCO_B read caught B at or above 16")
    return problems


SDRAM_CHECKS = ["tRCD", "tRP", "tRAS", "tRC", "tRFC", "tWR", "tMRD", "tRRD", "mode", "CAS latency",
                "burst", "refresh interval", "retention", "power-up wait", "init order", "bank state",
                "unsupported"]


def clock_full_problems(case, recorded, report):
    """The window closes at the 4,095th gate set, and the gate counts 256 per block."""
    gate = next(e for e in case["events"] if e["action"] == "hist_gate")
    problems = []
    if not recorded.get("pdj_status", 0) & 1:
        problems.append("pdj_clock_full: PDJ_STATUS.full is clear, the window did not close")
    if recorded.get("pdj_sets") != formats.PDJ_COUNT_MAX:
        problems.append(f"pdj_clock_full: PDJ_SETS {recorded.get('pdj_sets')}, expected {formats.PDJ_COUNT_MAX}")
    total = sum(value for key, value in recorded.items()
                if key.startswith("hist:") and key.endswith(":low"))
    expected = formats.CYCLES_PER_BLOCK * formats.SLOTS * gate["blocks"]
    report.figures["hist_total_read"] = total
    if abs(total - expected) > 2:
        problems.append(f"pdj_clock_full: the histograms hold {total} crossings, expected {expected} within one "
                        f"at either end")
    try:
        crossings = (recorded["cross_after_gate"] - recorded["cross_before_gate"]) & 0xFFFFFFFF
        misses = (recorded["miss_after_gate"] - recorded["miss_before_gate"]) & 0xFFFFFFFF
    except KeyError as missing:
        return problems + [f"pdj_clock_full: {missing} was not read"]
    report.figures["cross_count_over_gate"] = crossings
    if misses:
        problems.append(f"pdj_clock_full: MISS_COUNT grew by {misses} over the gate")
    if total > crossings:
        problems.append(f"pdj_clock_full: the histograms hold {total} crossings, CROSS_COUNT grew by only {crossings}")
    return problems


def retrain_problems(case, report, recorded, events, responses):
    """Writes that met the clock stop, and the hold after each retrain."""
    problems = []
    stop = next(e for e in case["events"] if e["action"] == "clock_stop")
    marks = {f[1]: t for t, f in events if f[0] == "mark"}
    if "stop_writes" not in marks:
        return ["clock stop: the writes ahead of the stop were never sent"]
    address = REG["SUM_INTERVAL"]
    answers = [(r["words"][0] >> 8) & 0xF for r in responses
               if r["time"] > marks["stop_writes"] and r["words"][0] >> 12 == 2 and r["words"][1] == address]
    answers = answers[:len(STOP_WRITES)]
    if len(answers) != len(STOP_WRITES):
        problems.append(f"clock stop: {len(answers)} of the {len(STOP_WRITES)} writes ahead of the stop answered")
    ok = [STOP_WRITES[i] for i, status in enumerate(answers) if status == OK]
    report.figures["stop_writes_ok"] = len(ok)
    report.figures["stop_writes_absent"] = len(answers) - len(ok)
    expected = ok[-1] if ok else case["registers"]["SUM_INTERVAL"]
    if recorded.get("sum_interval_after_stop") != expected:
        problems.append(f"clock stop: SUM_INTERVAL reads {recorded.get('sum_interval_after_stop')} after the return, "
                        f"expected {expected:#x}, the last write answered OK")

    # NCO_STATUS.hold after capture_valid rises again
    trace_rises = [t for t, f in events if f[0] == "sample_valid" and f[1] == "1"]
    if "clock_stopped" not in marks:
        return problems + ["clock stop: the stop never came"]
    back = marks["clock_stopped"] + int(stop["length_us"] * 1e6)
    rise = next((t for t in trace_rises if t > back), None)
    if rise is None:
        return problems + ["clock stop: capture_valid never rose after the return"]
    cleared = {}
    problems += [f"clock stop: {problem}" for problem in hold_problems(report, rise, "clock_return", cleared)]

    # the other two retrains are measured, and judged by the same rule
    for mark in ("train_start_done",):
        if mark not in marks:
            problems.append(f"retrain: the step before {mark} did not end")
            continue
        earlier = [t for t in trace_rises if t < marks[mark]]
        if earlier:
            problems += [f"{mark}: {problem}" for problem in hold_problems(report, earlier[-1], mark, cleared)]
    report.figures["hold_clear_ns"] = cleared
    return problems


def sweep_problems(recorded):
    """Named addresses answered NO_UNIT in the address sweep. They are judged after every
    other check, so that a unit not yet built hides no other problem of the case."""
    answers = recorded.get("sweep:answers")
    if answers is None:
        return []
    missing = [address for address, status in answers if status != OK]
    if missing:
        names = {entry["addr"] + i: name for name, entry in formats.REGISTERS.items()
                 for i in range(entry.get("count", 1))}
        return [f"address sweep: {len(missing)} of {len(answers)} named addresses answered NO_UNIT, first "
                f"{missing[0]:#06x} ({names.get(missing[0])})"]
    return []


def hold_problems(report, rise_ps, label, figures):
    trace = report.trace
    row = int(np.searchsorted(trace["time"], rise_ps))
    clear = np.flatnonzero((trace["holding"][row:] == 0) & (trace["run"][row:] == 1))
    if len(clear) == 0:
        return [f"NCO_STATUS.hold never cleared after capture_valid rose at {rise_ps / 1e6:.3f} us"]
    delay = int(trace["time"][row + int(clear[0])]) - rise_ps
    figures[label] = round(delay / 1000)
    if delay > HOLD_CLEAR_PS:
        return [f"NCO_STATUS.hold cleared {delay / 1000:.0f} ns after capture_valid rose, "
                f"beyond {HOLD_CLEAR_PS / 1000:.0f} ns"]
    return []


def model_problems(events, figures):
    """SDRAM command timing and flash protocol, from the models' closing lines."""
    problems = []
    sdram = [f for _, f in events if f[0] == "sdram"]
    flash = [f for _, f in events if f[0] == "flash"]
    if not sdram:
        problems.append("sdram model: no closing line in the event log")
    else:
        fields = sdram[-1]
        counts = [int(v) for v in fields[4:4 + len(SDRAM_CHECKS)]]
        named = dict(zip(fields[4 + len(SDRAM_CHECKS)::2], fields[5 + len(SDRAM_CHECKS)::2]))
        figures["sdram"] = {key: int(value) for key, value in named.items()}
        if int(fields[2]) != 0 or any(counts):
            broken = [f"{check} {count}" for check, count in zip(SDRAM_CHECKS, counts) if count]
            problems.append(f"sdram model: {fields[2]} timing errors ({', '.join(broken)})")
        # A part that never saw its power-up sequence or a refresh checked nothing
        seen = figures["sdram"]
        if seen.get("initializations", 0) < 1 or seen.get("refreshes", 0) < 1:
            problems.append(f"sdram model: {seen.get('initializations', 0)} initializations and "
                            f"{seen.get('refreshes', 0)} refreshes, the controller never reached the part")
    if not flash:
        problems.append("flash model: no closing line in the event log")
    else:
        fields = flash[-1]
        figures["flash"] = {"programs": int(fields[4]), "erases": int(fields[6])}
        if int(fields[2]) != 0:
            problems.append(f"flash model: {fields[2]} protocol errors, see sim.log")
    return problems


def record_entries(result, first_set, n_sets):
    """Record words of sets ``first_set`` on, packed four entries to three words."""
    words = []
    for group in range(first_set, first_set + n_sets, 4):
        value = 0
        for index in range(4):
            n = group + index
            entry = (int(result.B[n]) >> 17) & 0xFFFF
            entry <<= 8
            for slot in range(SLOTS):
                if result.slot_valid[n][slot]:
                    entry |= int(result.symbol[n][slot]) << (2 * slot)
            value |= entry << (24 * index)
        words += [(value >> (32 * k)) & 0xFFFFFFFF for k in range(3)]
    return words


def sdram_words(readout):
    data = readout["data"]
    return [data[2 * i] | data[2 * i + 1] << 16 for i in range(len(data) // 2)]


def trace_row(trace, time_ps):
    return int(np.searchsorted(trace["time"], time_ps))


def set_of_row(report, trace, row):
    """Loop run result and set number of the slot outputs in ``row``, or (None, None)."""
    for t0, result in report.results:
        n = row - formats.SLOT_LATENCY - t0
        if 0 <= n < len(result.P) and trace["set_strobe"][row] == 1 and trace["set_tag"][row] == n & 0xFFFF:
            return result, n
    return None, None


def bsn_problems(case, trace, figures):
    """Block numbers at the conditioning output and at the slot outputs."""
    enable = next((e for e in case["events"] if e["action"] == "bsn_enable"), None)
    starts = np.flatnonzero(trace["cond_block_start"] == 1)
    if enable is None:
        return [] if len(starts) == 0 else ["bsn: block starts without an enable"]
    if len(starts) == 0:
        return ["bsn: no block start at the conditioning output"]
    first = int(starts[0])
    rows = np.arange(first, len(trace["cycle"]))
    offset = rows - first
    block = offset // formats.CYCLES_PER_BLOCK
    expected = {
        "cond_block_start": (offset % formats.CYCLES_PER_BLOCK == 0).astype(np.int64),
        "cond_bsn": enable["bsn_init"] + block,
    }
    expected["cond_sync"] = expected["cond_block_start"] * (block % enable["sync_period"] == 0)
    problems = []
    if int(trace["cond_bsn"][first]) != enable["bsn_init"]:
        problems.append(f"bsn: first block {int(trace['cond_bsn'][first]):#x}, BSN_INIT {enable['bsn_init']:#x}")
    for name, values in expected.items():
        bad = np.flatnonzero(trace[name][rows] != values)
        if len(bad):
            row = int(rows[bad[0]])
            problems.append(f"bsn: {name} at cycle {int(trace['cycle'][row])} is {int(trace[name][row]):#x}, "
                            f"expected {int(values[bad[0]]):#x}")
    delay = formats.SLOT_LATENCY + 1
    for name in ("block_start", "sync", "bsn"):
        later = trace[f"set_{name}"][delay:]
        earlier = trace[f"cond_{name}"][:-delay]
        bad = np.flatnonzero(later != earlier)
        if len(bad):
            row = int(bad[0]) + delay
            problems.append(f"bsn: set_{name} at cycle {int(trace['cycle'][row])} is not cond_{name} "
                            f"{delay} cycles earlier")
    figures["blocks_traced"] = int(block[-1]) + 1
    return problems[:4]


def first_sync_after(trace, name, time_ps):
    rows = np.flatnonzero((trace[name] == 1) & (trace["time"] >= time_ps))
    return int(rows[0]) if len(rows) else None


def step_times(commands, responses, address, value=None):
    """Issue and answer times of the writes to ``address`` (with ``value``), in order."""
    times = []
    for command in commands:
        if command["opcode"] == 2 and command["address"] == address and (value is None or command["data"] == value):
            answer = next((r["time"] for r in responses if r["time"] > command["time"]
                           and (r["words"][0] & 0xFF, r["words"][1]) == (command["tag"], address)), None)
            times.append((command["time"], answer))
    return times


def table_override(trace, table):
    """Codes at the conditioning input: the capture output, or the table entry while the table
    generator runs (entry 16 j + i in the j-th cycle after the enable rose)."""
    codes = np.array(trace["sample_code"], dtype=np.int64)
    enable = trace["table_enable"] == 1
    if table is None or not enable.any():
        return codes, enable
    pointer = np.zeros(len(enable), dtype=np.int64)
    for row in range(1, len(enable)):
        pointer[row] = pointer[row - 1] + 1 if enable[row - 1] else 0
    index = (formats.SAMPLES_PER_CYCLE * pointer[:, None] + np.arange(formats.SAMPLES_PER_CYCLE)[None, :]) \
        % formats.TABLE_DEPTH
    codes = np.where(enable[:, None], np.asarray(table, dtype=np.int64)[index], codes)
    return codes, enable


def snapshot_problems(case, trace, recorded, commands, responses, figures, table=None):
    bsn = recorded.get("snapshot_bsn_low", 0) | recorded.get("snapshot_bsn_high", 0) << 32
    rows = np.flatnonzero((trace["cond_sync"] == 1) & (trace["cond_bsn"] == bsn))
    if len(rows) == 0:
        return [f"snapshot: SNAPSHOT_BSN {bsn:#x} is no sync block in the trace"]
    start = int(rows[0])
    figures["snapshot_bsn"] = hex(bsn)
    problems = []
    arms = step_times(commands, responses, REG["SNAPSHOT_CONTROL"], 1)
    if not arms or arms[0][1] is None:
        problems.append("snapshot: no answered arm")
    else:
        earliest = first_sync_after(trace, "cond_sync", arms[0][0])
        latest = first_sync_after(trace, "cond_sync", arms[0][1] + 80_000)
        if earliest is None or latest is None or not earliest <= start <= latest:
            problems.append(f"snapshot: fill starts at cycle {int(trace['cycle'][start])}, not the first sync "
                            f"after the arm")
    base = start - formats.COND_LATENCY
    if base + 2048 > len(trace["cycle"]) or base < 0:
        return problems + ["snapshot: the trace does not cover the fill"]
    codes_in, enable = table_override(trace, table)
    invalid_expected = any(event.get("invalid") for event in case["events"] if event["action"] == "snapshot_arm")
    invalid = (~(trace["sample_valid"][base:base + 2048] == 1) & ~enable[base:base + 2048]).any()
    figures["snapshot_invalid_cycles"] = int((~(trace["sample_valid"][base:base + 2048] == 1)
                                              & ~enable[base:base + 2048]).sum())
    if invalid and not invalid_expected:
        problems.append("snapshot: the stream was not valid through the fill, the case cannot judge it")
    if invalid_expected and not invalid:
        problems.append("snapshot: the fill held no invalid cycle, so SNAPSHOT_STATUS.invalid goes unjudged")
    words = sorted(int(key.split(":")[1]) for key in recorded if key.startswith("snapshot:"))
    if not words:
        problems.append("snapshot: no words read")
    table_words = [word for word in words if enable[base + word // 4]]
    figures["snapshot_table_words"] = len(table_words)
    if table is not None and not table_words:
        problems.append("snapshot: no word read from a cycle with the table on")
    wrong = []
    for word in words:
        cycle, quarter = word // 4, word % 4
        codes = codes_in[base + cycle][4 * quarter:4 * quarter + 4]
        expected = sum(int(code) << (8 * i) for i, code in enumerate(codes))
        if recorded[f"snapshot:{word}"] != expected:
            wrong.append(f"word {word} read {recorded[f'snapshot:{word}']:#010x} expected {expected:#010x}")
    figures["snapshot_words_checked"] = len(words)
    if wrong:
        problems.append(f"snapshot: {len(wrong)} of {len(words)} words differ from the samples, first {wrong[0]}")
    return problems


def set_block_starts(trace, result, row, n):
    """set_block_start of every set of a model run, from the trace row that holds set ``n``."""
    sets = len(result.P)
    block_start = np.zeros(sets, dtype=bool)
    t0 = row - formats.SLOT_LATENCY - n
    inside = np.arange(sets) + t0 + formats.SLOT_LATENCY
    inside = inside[inside < len(trace["cycle"])]
    block_start[:len(inside)] = trace["set_block_start"][inside] == 1
    return block_start


def hist_problems(case, trace, report, recorded, commands, responses, figures):
    gate = next(e for e in case["events"] if e["action"] == "hist_gate")
    first = recorded.get("hist_first_bsn_low", 0) | recorded.get("hist_first_bsn_high", 0) << 32
    last = recorded.get("hist_last_bsn_low", 0) | recorded.get("hist_last_bsn_high", 0) << 32
    problems = []
    if last != first + gate["blocks"] - 1:
        problems.append(f"hist: HIST_LAST_BSN {last:#x} for a gate of {gate['blocks']} blocks from {first:#x}")
    rows = np.flatnonzero((trace["set_sync"] == 1) & (trace["set_bsn"] == first))
    if len(rows) == 0:
        return problems + [f"hist: HIST_FIRST_BSN {first:#x} is no sync set in the trace"]
    row = int(rows[0])
    arms = step_times(commands, responses, REG["HIST_CONTROL"], 1)
    if not arms or arms[0][1] is None:
        problems.append("hist: no answered arm")
    else:
        earliest = first_sync_after(trace, "set_sync", arms[0][0])
        latest = first_sync_after(trace, "set_sync", arms[0][1])
        if earliest is None or latest is None or not earliest <= row <= latest:
            problems.append(f"hist: gate starts at cycle {int(trace['cycle'][row])}, not the first sync after the arm")
    result, n = set_of_row(report, trace, row)
    if result is None:
        return problems + ["hist: the gate's first set is in no loop run of the model"]
    sets = len(result.P)
    block_start = set_block_starts(trace, result, row, n)
    stop, _, ended = hist.gate_range(sets, n, gate["blocks"], block_start)
    if not ended:
        return problems + ["hist: the model run ends inside the gate"]
    counts = hist.readout(hist.histogram(result, n, gate["blocks"], block_start))
    total = int(counts.sum())
    seen, wrong = 0, []
    for key, low in recorded.items():
        if not key.startswith("hist:") or not key.endswith(":low"):
            continue
        _, klass, index, _ = key.split(":")
        value = low | recorded.get(key[:-4] + ":high", 0) << 32
        expected = int(counts[int(klass), int(index)])
        seen += expected
        if value != expected:
            wrong.append(f"class {klass} bin {index} read {value} expected {expected}")
    figures["hist_counts"] = total
    figures["hist_sets"] = stop - n
    figures["hist_covered"] = round(seen / total, 3) if total else 0
    if wrong:
        problems.append(f"hist: {len(wrong)} bins differ from the model, first {wrong[0]}")
    if total == 0 or seen < 0.75 * total:
        problems.append(f"hist: the bins read hold {seen} of the model's {total} counts, too few to judge the gate")
    return problems


def pdj_bin_name(address):
    return f"bin {address} (class {address >> 4}, third {address >> 2 & 3}, second {address & 3})"


def pdj_problems(case, trace, report, recorded, figures):
    """Pattern-dependent jitter bins, PDJ_SETS and PDJ_STATUS.full against ``pdj`` over the
    histogram gate that HIST_FIRST_BSN names."""
    gate = next((e for e in case["events"] if e["action"] == "hist_gate"), None)
    if gate is None:
        return ["pdj: the case has no histogram gate"]
    if "hist_first_bsn_low" not in recorded or "hist_first_bsn_high" not in recorded:
        return ["pdj: HIST_FIRST_BSN was not read, so the gate is unknown"]
    first = recorded["hist_first_bsn_low"] | recorded["hist_first_bsn_high"] << 32
    rows = np.flatnonzero((trace["set_sync"] == 1) & (trace["set_bsn"] == first))
    if len(rows) == 0:
        return [f"pdj: HIST_FIRST_BSN {first:#x} is no sync set in the trace"]
    row = int(rows[0])
    result, n = set_of_row(report, trace, row)
    if result is None:
        return ["pdj: the gate's first set is in no loop run of the model"]
    block_start = set_block_starts(trace, result, row, n)
    stop, _, ended = hist.gate_range(len(result.P), n, gate["blocks"], block_start)
    if not ended:
        return ["pdj: the model run ends inside the gate"]
    figures["pdj_first_set"] = n
    figures["pdj_gate_sets"] = stop - n

    # The model's own gate must be the histogram gate
    mask = np.asarray(pdj.gate_mask(result, n, gate["blocks"], block_start), dtype=bool)
    inside = np.zeros(len(result.P), dtype=bool)
    inside[n:stop] = True
    if not np.array_equal(mask, inside):
        return [f"pdj: pdj.gate_mask holds {int(mask.sum())} sets, the histogram gate sets {n} to {stop - 1}"]
    state = pdj.accumulate(result, mask)

    missing = [address for address in range(PDJ_ADDRESSES)
               if f"pdj:{address}:sum" not in recorded or f"pdj:{address}:count" not in recorded]
    if missing:
        return [f"pdj: {len(missing)} of the {PDJ_ADDRESSES} bin reads went unanswered, first "
                f"{pdj_bin_name(missing[0])}"]
    if "pdj_sets" not in recorded or "pdj_status" not in recorded:
        return ["pdj: PDJ_SETS or PDJ_STATUS was not read"]

    # Bins against the model, and zero above the last bin
    problems = []
    bins, complete = pdj.history(result)
    wrong = []
    read_counts = 0
    for address in range(PDJ_ADDRESSES):
        got = (recorded[f"pdj:{address}:sum"], recorded[f"pdj:{address}:count"])
        expected = tuple(int(v) for v in pdj.registers(state, address)) if address < formats.PDJ_BINS \
            else (0, 0)
        if address < formats.PDJ_BINS:
            read_counts += got[1]
        if got == expected:
            continue
        hits = np.flatnonzero((mask[:, None] & result.cross & complete & (bins == address)).any(axis=1))
        sets = f"sets {hits[0]} to {hits[-1]} of the run ({len(hits)} with a hit)" if len(hits) else "no set"
        wrong.append(f"{pdj_bin_name(address)} read sum {check_trace.to_signed(got[0], 32)} count {got[1]}, "
                     f"expected sum {check_trace.to_signed(expected[0], 32)} count {expected[1]}, "
                     f"model hits in {sets}")
    if wrong:
        problems.append(f"pdj: {len(wrong)} of {PDJ_ADDRESSES} bins differ from the model, first {wrong[0]}")
    if recorded["pdj_sets"] != int(state.sets) & 0xFFFFFFFF:
        problems.append(f"pdj: PDJ_SETS {recorded['pdj_sets']}, model {int(state.sets)}")
    if bool(recorded["pdj_status"] & 1) != bool(state.full):
        problems.append(f"pdj: PDJ_STATUS.full {recorded['pdj_status'] & 1}, model {int(bool(state.full))}")

    # Share of the window's crossings that reached a bin
    window = np.flatnonzero(mask)[:int(state.sets)]
    crossings = int((result.cross[window] & result.set_valid[window, None]).sum())
    share = read_counts / crossings if crossings else 0.0
    figures["pdj_crossings"] = crossings
    figures["pdj_counts"] = read_counts
    figures["pdj_share"] = round(share, 4)
    figures["pdj_sets_without_boundary"] = int((result.m[window] == 0).sum())
    if share < PDJ_SHARE_MIN:
        problems.append(f"pdj: the bins hold {read_counts} of the window's {crossings} crossings "
                        f"({share:.3f}), below {PDJ_SHARE_MIN}")

    # Mean of class 0 per second symbol, in UI
    means = []
    for second in range(4):
        addresses = [4 * third + second for third in range(4)]
        total = sum(check_trace.to_signed(recorded[f"pdj:{a}:sum"], 32) for a in addresses)
        count = sum(recorded[f"pdj:{a}:count"] for a in addresses)
        means.append(round(total / (1024 * count), 4) if count else None)
    figures["pdj_class0_mean_ui"] = means
    return problems


def profile_problems(case, trace, report, recorded, figures):
    """Results of the first frozen buffer against the model on the loop's own sets."""
    event = next(e for e in case["events"] if e["action"] == "profile_enable")
    enabled = np.flatnonzero(trace["profile_enable"] == 1)
    if len(enabled) == 0:
        return ["profile: the estimator was never enabled"]
    run = next(((t0, result) for t0, result in report.results if t0 <= enabled[0] < t0 + len(result.P)), None)
    if run is None:
        return ["profile: the enable falls in no loop run of the model"]
    t0, result = run
    rows = np.arange(t0, t0 + len(result.P))
    rows = rows[rows < len(trace["cycle"])]
    active = np.zeros(len(result.P), dtype=bool)
    active[:len(rows)] = trace["profile_enable"][rows] == 1
    p, e, hold = profile.loop_inputs(result)
    frozen, _ = profile.run(p, e, hold, profile.Config(periods=event["periods"], hyst=event["hyst"]),
                            active=active)
    if not frozen:
        return ["profile: the model froze no buffer during the traced sets, the case cannot judge the estimator"]
    expected = frozen[0].results
    values = {
        "profile_period": expected["period"],
        "profile_center": expected["center"],
        "profile_depth": expected["depth"],
        "profile_extremes": expected["max_bin"] | expected["min_bin"] << 16,
        "profile_residual_power": expected["residual_power"],
        "profile_residual_peak": expected["residual_peak"],
    }
    problems = []
    if not recorded.get("profile_status", 0) & 0x2:
        problems.append("profile: PROFILE_STATUS.ready not set")
    for name, value in values.items():
        if recorded.get(name) != value & 0xFFFFFFFF:
            problems.append(f"profile: {name.upper()} reads {recorded.get(name, 0):#x}, model {value & 0xFFFFFFFF:#x}")
    figures["profile_freeze_set"] = frozen[0].set
    figures["profile_depth"] = expected["depth"]
    figures["profile_period"] = expected["period"]
    return problems


def descriptor_problems(descriptor, label, **expected):
    problems = []
    names = ["magic", "version", "end_reason", "start_bsn_low", "start_bsn_high", "blocks", "words",
             "end_phase", "slip_count", "defer_count", "slip_bsn_low", "slip_bsn_high", "bsn_monitor",
             "start_p", "end_bsn_low", "end_bsn_high"]
    for name, value in expected.items():
        index = names.index(name)
        if descriptor[index] != value & 0xFFFFFFFF:
            problems.append(f"{label}: descriptor {name} is {descriptor[index]:#x}, expected {value & 0xFFFFFFFF:#x}")
    return problems


def readout_problems(readout, pages, label):
    """Header, data length and trailer of one readout with status OK throughout."""
    problems = []
    header, trailer = readout["header"], readout["trailer"]
    if (header[0] >> 8) & 0xF != OK:
        return [f"{label}: header status {(header[0] >> 8) & 0xF}"]
    if trailer is None:
        return [f"{label}: no trailer"]
    count = trailer[2] | (trailer[3] & 0x1FF) << 16
    if trailer[0] != header[0] or trailer[1] != pages - 1 or trailer[3] >> 9 or count != PAGE_WORDS * pages:
        problems.append(f"{label}: trailer {' '.join(f'{w:04x}' for w in trailer)} for {pages} pages")
    if len(readout["data"]) != 2 * PAGE_WORDS * pages:
        problems.append(f"{label}: {len(readout['data'])} data words for {pages} pages")
    return problems


def readouts_by_label(commands, expect, readouts):
    labelled = [expect.get(c["step"], {}) for c in commands if c["opcode"] == 4]
    return {rule.get("readout"): (rule, readout) for rule, readout in zip(labelled, readouts)}


def record_problems(trace, report, recorded, words, label, stopped):
    """Descriptor and set entries of a record that ran while the trace did."""
    problems = []
    start_bsn = words[3] | words[4] << 32
    rows = np.flatnonzero((trace["set_block_start"] == 1) & (trace["set_bsn"] == start_bsn))
    if len(rows) == 0:
        return [f"{label}: start BSN {start_bsn:#x} is no block in the trace"]
    result, n = set_of_row(report, trace, int(rows[0]))
    if result is None:
        return [f"{label}: the first set is in no loop run of the model"]
    if trace["set_sync"][rows[0]] != 1:
        problems.append(f"{label}: the record starts at block {start_bsn:#x}, which carries no sync")
    prefix = f"{label}_record"
    if start_bsn != recorded.get(f"{prefix}_start_bsn_low", 0) | recorded.get(f"{prefix}_start_bsn_high", 0) << 32:
        problems.append(f"{label}: RECORD_START_BSN differs from the descriptor")
    if stopped:
        blocks = recorded.get(f"{prefix}_blocks", -1)
        n_words = 48 * blocks
        end = n + 64 * blocks
        if end >= len(result.P):
            return problems + [f"{label}: the model run ends inside the record"]
        slips = int(result.slip_count[end - 1] - (result.slip_count[n - 1] if n else 0))
        defers = int(result.defer_count[end - 1] - (result.defer_count[n - 1] if n else 0))
        end_bsn = start_bsn + blocks
        problems += descriptor_problems(
            words, label, magic=RECORD_MAGIC, version=RECORD_VERSION, end_reason=RECORD_STOP,
            blocks=blocks, words=n_words, end_phase=int(result.B[end]) >> 17, slip_count=slips,
            defer_count=defers, bsn_monitor=0, start_p=int(result.P[n]),
            end_bsn_low=end_bsn, end_bsn_high=end_bsn >> 32)
        if not slips:
            problems += descriptor_problems(words, label, slip_bsn_low=-1, slip_bsn_high=-1)
        else:
            first_slip = n + int(np.flatnonzero(np.diff(result.slip_count[n - 1:end]) > 0)[0]) if n else \
                int(np.flatnonzero(np.diff(result.slip_count[:end], prepend=0) > 0)[0])
            slip_bsn = start_bsn + (first_slip - n) // formats.CYCLES_PER_BLOCK
            problems += descriptor_problems(words, label, slip_bsn_low=slip_bsn & 0xFFFFFFFF,
                                            slip_bsn_high=slip_bsn >> 32)
        recorded[f"{label}_slips"] = slips
        end_register = recorded.get(f"{prefix}_end_bsn_low", 0) | recorded.get(f"{prefix}_end_bsn_high", 0) << 32
        if end_register != end_bsn:
            problems.append(f"{label}: RECORD_END_BSN {end_register:#x}, expected {end_bsn:#x}")
    else:
        n_words = words[6]
        blocks = recorded.get(f"{prefix}_blocks", 0)
        problems += descriptor_problems(words, label, magic=RECORD_MAGIC, version=RECORD_VERSION,
                                        end_reason=0, blocks=n_words // 48, start_p=int(result.P[n]))
        for index in (7, 8, 9, 10, 11, 12, 14, 15):
            if words[index] != 0xFFFFFFFF:
                problems.append(f"{label}: descriptor word {index} is {words[index]:#x} without a trailer")
        # the descriptor is updated when the writer leaves a row, and data word w lies at 16 + w
        if (16 + n_words) % 512 or not n_words <= 48 * blocks < n_words + 512 + 48:
            problems.append(f"{label}: descriptor counts {n_words} words, the packer sent {blocks} blocks")
    sets = -(-n_words // 3) * 4
    if n + sets >= len(result.P):
        return problems + [f"{label}: the model run ends inside the record"]
    expected = record_entries(result, n, sets)[:n_words]
    data = words[16:16 + n_words]
    if len(data) < n_words:
        problems.append(f"{label}: the readout holds {len(data)} of the record's {n_words} words")
    bad = [i for i, (got, want) in enumerate(zip(data, expected)) if got != want]
    if bad:
        i = bad[0]
        problems.append(f"{label}: {len(bad)} of {len(data)} data words differ from the model, first word {i} "
                        f"(set {n + 4 * (i // 3)}) {data[i]:#010x} expected {expected[i]:#010x}")
    return problems


def sums_problems(case, trace, recorded, events, figures):
    """MEAN_SUM and POWER_SUM of every lane equal datapath.sums over an interval that starts
    within 400 cycles of the SUM_CONTROL write."""
    interval = next(event["interval"] for event in case["events"] if event["action"] == "lane_sums")
    marks = [t for t, f in events if f[:2] == ["mark", "lane_sums"]]
    if not marks:
        return ["sums: the lane_sums step never ran"]
    try:
        mean = [recorded[f"mean_sum:{lane}"] for lane in range(16)]
        power = [recorded[f"power_low:{lane}"] | (recorded[f"power_high:{lane}"] & 0xFFFF) << 32
                 for lane in range(16)]
    except KeyError as missing:
        return [f"sums: no answer to the read of {missing}"]
    mean = [value - (1 << 32) if value >> 31 else value for value in mean]
    cond = trace["cond_sample"]
    valid = trace["cond_valid"] == 1
    first = trace_row(trace, marks[0])
    length = interval * formats.CYCLES_PER_BLOCK
    for start in range(first, min(first + 400, len(cond) - length)):
        if datapath.sums(cond, valid, start, interval) == (mean, power):
            figures["sums_start_after_mark"] = start - first
            return []
    return [f"sums: no interval of {interval} blocks within 400 cycles of the start gives the "
            f"MEAN_SUM and POWER_SUM read (lane 0 read {mean[0]}, {power[0]})"]


def unit_problems(name, case, report, trace, recorded, events, commands, responses, readouts, expect,
                  figures):
    """Checks of the new units for the cases that reach them."""
    actions = {event["action"] for event in case["events"]}
    if "bsn_restarts" in actions:
        problems = bsn_restart_problems(case, trace, recorded, figures)
    else:
        problems = bsn_problems(case, trace, figures)
    if "lane_sums" in actions:
        problems += sums_problems(case, trace, recorded, events, figures)
    if any(event["action"] == "profile_enable" and "periods" in event for event in case["events"]):
        problems += profile_problems(case, trace, report, recorded, figures)
    if not case.get("after_stream"):
        return problems
    by_label = readouts_by_label(commands, expect, readouts)
    figures["readouts"] = len(readouts)
    if "snapshot_arm" in actions:
        table = check_trace.read_codes(CASES / name / case["table"]["file"]) if case.get("table") else None
        problems += snapshot_problems(case, trace, recorded, commands, responses, figures, table)
    if "hist_gate" in actions:
        problems += hist_problems(case, trace, report, recorded, commands, responses, figures)
    if any(step["action"] == "pdj_read" for step in case["after_stream"]):
        problems += pdj_problems(case, trace, report, recorded, figures)
    if any(step["action"] == "stop_sweep" for step in case["after_stream"]):
        problems += stop_sweep_problems(case, commands, responses, expect, figures)
    if name in ("record_readout", "record_slips", "interface_outcomes"):
        rule, first = by_label.get("record", (None, None))
        if first is None:
            return problems + ["record: no readout from word 0"]
        problems += readout_problems(first, rule["pages"], "readout from 0")
        words = sdram_words(first)
        if len(words) >= 16:
            problems += record_problems(trace, report, recorded, words, "record", stopped=True)
        rule, second = by_label.get("offset", (None, None))
        if second is None:
            problems.append("readout: no readout from word 260")
        else:
            problems += readout_problems(second, rule["pages"], "readout from 260")
            if sdram_words(second) != words[256:512]:
                problems.append("readout from 260: words differ from words 256 to 511 of the first readout")
        sdram_status = recorded.get("sdram_status", 0)
        if recorded.get("record_words") != 48 * recorded.get("record_record_blocks", -1):
            problems.append(f"record: RECORD_WORDS {recorded.get('record_words')} for "
                            f"{recorded.get('record_record_blocks')} blocks")
        figures["record_blocks"] = recorded.get("record_record_blocks")
        figures["record_slips"] = recorded.get("record_slips")
        figures["sdram_status"] = sdram_status
        if name == "record_slips" and not recorded.get("record_slips"):
            problems.append("record_slips: the model makes no slip during the record")
    if name == "reset_record_readout":
        problems += reset_readout_problems(trace, report, recorded, events, by_label, figures)
    if name == "interface_outcomes":
        problems += same_sync_problems(case, recorded, figures)
        rule, first = by_label.get("record", (None, None))
        if first is not None:
            problems += loop_delay_problems(name, case, trace, report, sdram_words(first), figures)
    if name in RING_CASES:
        problems += ring_problems(case, trace, report, recorded, commands, responses, by_label, figures)
    return problems


RING_CASES = ("ring_host_trigger", "ring_lock_loss")


def ring_trigger_block(case, trace, report, recorded, commands, responses, result, n, source):
    """Block of the ring's trigger as the model and the host commands give it, with a
    problem when it cannot be found."""
    if source == ring.SOURCE_LOCK_LOSS:
        # A loss for a clock loss raises no lock_loss, the writer has ended the ring by then
        detection = lock.detect(lock.set_inputs(result), case["registers"])
        taken = [ring.lock_trigger_set(loss) for loss, cause in detection.losses()
                 if cause in (lock.RELEASE, lock.RUN_CLEARED) and ring.lock_trigger_set(loss) >= n]
        if not taken:
            return None, "ring: the model declares no loss of lock during the record"
        return (taken[0] - n) // ring.SETS_PER_BLOCK, None
    # A host trigger lands in some set seen while its write was in flight, so the block read
    # back must hold one of those sets.
    trigger = 1 << formats.REGISTERS["RECORD_CONTROL"]["fields"]["trigger"][0]
    writes = step_times(commands, responses, REG["RECORD_CONTROL"], trigger)
    if not writes or writes[0][1] is None:
        return None, "ring: the first trigger write was not answered"
    issued, answered = writes[0]
    rows = np.flatnonzero((trace["time"] >= issued) & (trace["time"] <= answered)
                          & (trace["set_strobe"] == 1))
    blocks = set()
    for row in rows:
        row_result, set_number = set_of_row(report, trace, int(row))
        if row_result is result and set_number >= n:
            blocks.add((set_number - n) // ring.SETS_PER_BLOCK)
    block = recorded.get("record_trigger_block")
    if block not in blocks:
        return None, (f"ring: RECORD_TRIGGER_BLOCK {block} is not a block that the first trigger "
                      f"write could reach, {sorted(blocks)}")
    return block, None


def ring_problems(case, trace, report, recorded, commands, responses, by_label, figures):
    """Ring descriptor, trigger registers and the data read back from the oldest block."""
    ended = next(event for event in case["events"] if event["action"] == "ring_ended")
    source = ended["source"]
    post = ring.stored_post_blocks(case["registers"]["RECORD_POST_BLOCKS"])
    rule, first = by_label.get("descriptor", (None, None))
    if first is None:
        return ["ring: no readout of the descriptor"]
    problems = readout_problems(first, rule["pages"], "descriptor readout")
    descriptor = sdram_words(first)[:16]
    if len(descriptor) < 16:
        return problems + ["ring: the descriptor readout holds fewer than 16 words"]
    start_bsn = descriptor[3] | descriptor[4] << 32
    rows = np.flatnonzero((trace["set_block_start"] == 1) & (trace["set_bsn"] == start_bsn))
    if len(rows) == 0:
        return problems + [f"ring: start BSN {start_bsn:#x} is no block in the trace"]
    result, n = set_of_row(report, trace, int(rows[0]))
    if result is None:
        return problems + ["ring: the first set is in no loop run of the model"]

    block, problem = ring_trigger_block(case, trace, report, recorded, commands, responses, result, n,
                                        source)
    if problem:
        return problems + [problem]
    blocks = ring.record_blocks(block, post)
    written = ring.BLOCK_WORDS * blocks
    extent = ring.extent(written)
    end = n + ring.SETS_PER_BLOCK * blocks
    if end >= len(result.P):
        return problems + ["ring: the model run ends inside the record"]
    figures["ring_trigger_block"] = block
    figures["ring_blocks"] = blocks

    # Descriptor, with the ring's own words
    slips = int(result.slip_count[end - 1] - (result.slip_count[n - 1] if n else 0))
    defers = int(result.defer_count[end - 1] - (result.defer_count[n - 1] if n else 0))
    end_bsn = start_bsn + blocks
    expected = ring.descriptor_words(ring.TRIGGER, source, written, block)
    problems += descriptor_problems(
        descriptor, "ring", magic=RECORD_MAGIC, version=expected[1], end_reason=expected[2],
        blocks=blocks, words=expected[6], end_phase=int(result.B[end]) >> 17, slip_count=slips,
        defer_count=defers, bsn_monitor=0, start_p=int(result.P[n]), end_bsn_low=end_bsn,
        end_bsn_high=end_bsn >> 32)
    for word in (10, 11):
        if descriptor[word] != expected[word]:
            problems.append(f"ring: descriptor word {word} is {descriptor[word]:#x}, expected {expected[word]:#x}")

    # Registers of the packer
    registers = {
        "ring_record_start_bsn_low": start_bsn & 0xFFFFFFFF, "ring_record_start_bsn_high": start_bsn >> 32,
        "ring_record_end_bsn_low": end_bsn & 0xFFFFFFFF, "ring_record_end_bsn_high": end_bsn >> 32,
        "ring_bsn_monitor": 0, "ring_record_blocks": blocks, "record_trigger_block": block,
        "record_trigger_bsn_low": (start_bsn + block) & 0xFFFFFFFF,
        "record_trigger_bsn_high": (start_bsn + block) >> 32,
    }
    for key, value in registers.items():
        if recorded.get(key) != value:
            problems.append(f"ring: {key} reads {recorded.get(key)}, expected {value}")

    # Data from the oldest block, in the order that the host reads it
    rule, data = by_label.get("ring", (None, None))
    if data is None:
        return problems + ["ring: no readout from the oldest block"]
    if rule["start"] != extent.oldest_address or ring.PAGE_WORDS * rule["pages"] < extent.kept:
        problems.append(f"ring: the case reads {rule['pages']} pages from {rule['start']}, the ring keeps "
                        f"{extent.kept} words from {extent.oldest_address}")
    problems += readout_problems(data, rule["pages"], "ring readout")
    words = sdram_words(data)[:extent.kept]
    sets = -(-extent.kept // 3) * 4
    first_set = n + ring.SETS_PER_BLOCK * extent.oldest_block
    if first_set + sets >= len(result.P):
        return problems + ["ring: the model run ends inside the record"]
    model_words = record_entries(result, first_set, sets)[:extent.kept]
    bad = [i for i, (got, want) in enumerate(zip(words, model_words)) if got != want]
    if len(words) < extent.kept:
        problems.append(f"ring: the readout holds {len(words)} of the ring's {extent.kept} words")
    if bad:
        i = bad[0]
        problems.append(f"ring: {len(bad)} of {len(words)} data words differ from the model, first word {i} "
                        f"(set {first_set + 4 * (i // 3)}) {words[i]:#010x} expected {model_words[i]:#010x}")
    return problems


def same_sync_problems(case, recorded, figures):
    """Snapshot, gate and record armed while the source was off all start at BSN_INIT."""
    bsn_init = next(e["bsn_init"] for e in case["events"] if e["action"] == "bsn_enable")
    starts = {
        "SNAPSHOT_BSN": ("snapshot_bsn_low", "snapshot_bsn_high"),
        "HIST_FIRST_BSN": ("hist_first_bsn_low", "hist_first_bsn_high"),
        "RECORD_START_BSN": ("record_record_start_bsn_low", "record_record_start_bsn_high"),
    }
    problems = []
    for register, (low, high) in starts.items():
        if low not in recorded or high not in recorded:
            problems.append(f"same sync: {register} was not read")
            continue
        value = recorded[low] | recorded[high] << 32
        figures[f"start_{register.lower()}"] = hex(value)
        if value != bsn_init:
            problems.append(f"same sync: {register} {value:#x}, expected BSN_INIT {bsn_init:#x}")
    if recorded.get("bsn_restart_monitor") != recorded.get("bsn_restart_descriptor"):
        problems.append(f"bsn restart: BSN_MONITOR {recorded.get('bsn_restart_monitor')} differs from the "
                        f"descriptor's {recorded.get('bsn_restart_descriptor')}")
    figures["bsn_restart_monitor"] = recorded.get("bsn_restart_monitor")
    return problems


def loop_delay_problems(name, case, trace, report, words, figures):
    """The record alone fixes the loop delay: its entries equal the model at LOOP_DELAY and
    differ at one set more or less."""
    if len(words) < 16 or not report.results:
        return ["loop delay: no record to judge"]
    start_bsn = words[3] | words[4] << 32
    rows = np.flatnonzero((trace["set_block_start"] == 1) & (trace["set_bsn"] == start_bsn))
    if len(rows) == 0:
        return [f"loop delay: record start {start_bsn:#x} is no block in the trace"]
    t0, _ = report.results[0]
    result, n = set_of_row(report, trace, int(rows[0]))
    if result is None or result is not report.results[0][1]:
        return ["loop delay: the record is not in the first loop run"]
    n_words = words[6]
    data = words[16:16 + n_words]
    sets = -(-n_words // 3) * 4
    config = datapath.Config.from_registers(_config_registers(case, CASES / name))
    cond, valid = check_trace.condition_rows(trace, config)
    latency = formats.COND_LATENCY
    at_lanes = np.zeros_like(cond)
    at_lanes[latency:] = cond[:len(cond) - latency]
    at_lanes_valid = np.zeros(len(valid), dtype=bool)
    at_lanes_valid[latency:] = valid[:len(valid) - latency]
    count = n + sets + 1
    matching = []
    design = formats.LOOP_DELAY
    try:
        for delay in range(design - 1, design + 2):
            formats.LOOP_DELAY = delay
            model = datapath.run(at_lanes[t0 - 2:t0 + count], at_lanes_valid[t0 - 2:t0 + count], config,
                                 run_start=1, n_sets=count, level_every=1)
            if record_entries(model, n, sets)[:n_words] == data:
                matching.append(delay)
    finally:
        formats.LOOP_DELAY = design
    figures["record_loop_delay"] = matching
    if matching != [design]:
        return [f"loop delay: the record matches the model at LOOP_DELAY {matching}, expected only {design}"]
    return []


def reset_readout_problems(trace, report, recorded, events, by_label, figures):
    """Outcomes of the clk_sdram reset in a record and of the resets that meet readouts."""
    rule, cut = by_label.get("cut_record", (None, None))
    if cut is None:
        return ["reset: no readout of the record cut by the reset"]
    problems = readout_problems(cut, rule["pages"], "cut record readout")
    reference = sdram_words(cut)
    if len(reference) >= 16:
        problems += record_problems(trace, report, recorded, reference, "cut", stopped=False)
        figures["cut_record_words"] = reference[6]
    marks = [t for t, f in events if f[:2] == ["mark", "reset_sdram"]]
    resets = [t for t, f in events if f[:3] == ["domain", "sdram", "0"] and marks and t > marks[0]]
    if not resets:
        problems.append("reset: clk_sdram was never reset during the record")
    else:
        row = min(trace_row(trace, resets[0]), len(trace["cycle"]) - 1)
        at_reset = int(trace["set_bsn"][row])
        end = recorded.get("cut_record_end_bsn_low", 0) | recorded.get("cut_record_end_bsn_high", 0) << 32
        if end not in (at_reset, at_reset + 1):
            problems.append(f"reset: RECORD_END_BSN {end:#x} of the cut record, the reset came in block {at_reset:#x}")

    rule, behind = by_label.get("behind_sdram_reset", (None, None))
    if behind is None:
        problems.append("reset: no readout behind the clk_sdram reset")
    else:
        status = (behind["header"][0] >> 8) & 0xF
        figures["readout_behind_sdram_reset"] = {OK: "OK", RESET: "RESET header"}.get(status, status)
        if status == RESET:
            if behind["data"] or behind["trailer"] is not None:
                problems.append("readout behind the clk_sdram reset: data after a RESET header")
        else:
            problems += readout_problems(behind, rule["pages"], "readout behind the clk_sdram reset")
            if sdram_words(behind) != reference[:PAGE_WORDS * rule["pages"]]:
                problems.append("readout behind the clk_sdram reset: words differ from the first readout")

    rule, before = by_label.get("before_sdram_reset", (None, None))
    if before is None or before["trailer"] is None:
        problems.append("reset: no complete readout ahead of the clk_sdram reset")
    else:
        trailer = before["trailer"]
        count = trailer[2] | (trailer[3] & 0x1FF) << 16
        words = sdram_words(before)
        figures["words_before_sdram_reset"] = count
        label = "readout ahead of the clk_sdram reset"
        if (before["header"][0] >> 8) & 0xF != OK or (trailer[0] >> 8) & 0xF != RESET:
            problems.append(f"{label}: header {before['header'][0]:04x}, trailer {trailer[0]:04x}, "
                            f"expected OK then RESET")
        if len(words) != PAGE_WORDS * rule["pages"] or count > len(words):
            problems.append(f"{label}: {len(words)} words with a count of {count}")
        elif words[:count] != reference[:count] or any(words[count:]):
            problems.append(f"{label}: the {count} words before the reset differ from the first readout "
                            f"or the rest is not zero")

    rule, usb = by_label.get("before_usb_reset", (None, None))
    if usb is None:
        problems.append("reset: no readout ahead of the clk_usb reset")
    else:
        problems += readout_problems(usb, rule["pages"], "readout ahead of the clk_usb reset")
        if sdram_words(usb) != reference[:PAGE_WORDS * rule["pages"]]:
            problems.append("readout ahead of the clk_usb reset: words differ from the first readout")
        resets = [t for t, f in events if f[:3] == ["domain", "usb", "0"] and t > usb["time"]]
        if not resets:
            problems.append("reset: clk_usb was never reset behind the readout")
        elif usb["trailer_time"] is None or resets[0] < usb["trailer_time"]:
            problems.append("reset: clk_usb was reset before the readout's trailer had left")

    rule, idle = by_label.get("idle_record", (None, None))
    if idle is None:
        problems.append("reset: no readout of the record after the resets")
    else:
        problems += readout_problems(idle, rule["pages"], "record after the resets")
        words = sdram_words(idle)
        blocks = recorded.get("idle_record_blocks", 0)
        start = recorded.get("idle_record_start_bsn_low", 0) | recorded.get("idle_record_start_bsn_high", 0) << 32
        if blocks < 1:
            problems.append("record after the resets: no block recorded")
        if len(words) >= 16:
            problems += descriptor_problems(words, "record after the resets", magic=RECORD_MAGIC,
                                            version=RECORD_VERSION, end_reason=RECORD_STOP, blocks=blocks,
                                            words=48 * blocks, bsn_monitor=0, start_bsn_low=start,
                                            start_bsn_high=start >> 32)
        figures["idle_record_blocks"] = blocks
    return problems


# Outcomes of the timed sweeps

def race_answers(commands, responses, expect):
    """(rule, command, response) of every answered command that a sweep marked, in order."""
    answers, pending = [], 0
    for response in responses:
        words = response["words"]
        key = (words[0] >> 12, words[0] & 0xFF, words[1])
        match = next((i for i in range(pending, min(pending + 8, len(commands)))
                      if (commands[i]["opcode"], commands[i]["tag"], commands[i]["address"]) == key), None)
        if match is None:
            continue
        pending = match + 1
        rule = expect.get(commands[match]["step"], {})
        if "race" in rule:
            answers.append((rule["race"], commands[match], response))
    return answers


def answer_value(response):
    return response["words"][2] | response["words"][3] << 16


def snapshot_sweep_problems(trace, answers, figures):
    """Every status read is armed or done, armed never after done, and SNAPSHOT_BSN_LOW is 0
    before armed reads and the fill's block after done reads. The status reads of all trains,
    placed against the last cycle of their fill, must leave no clk_reg cycle unread around the
    end."""
    trains = {}
    for race, command, response in answers:
        trains.setdefault(race["train"], []).append((race["step"], command, response))
    problems = []
    offsets = []
    for train, steps in sorted(trains.items()):
        arm = next(((c, r) for step, c, r in steps if step == "arm"), None)
        statuses = [(c, r, answer_value(r)) for step, c, r in steps if step == "status"]
        lows = [(c, r, answer_value(r)) for step, c, r in steps if step == "bsn_low"]
        high = next((answer_value(r) for step, c, r in steps if step == "bsn_high"), None)
        if arm is None or not statuses or high is None:
            problems.append(f"snapshot sweep: train {train} lacks its arm or reads")
            continue
        earliest = first_sync_after(trace, "cond_sync", arm[0]["time"])
        latest = first_sync_after(trace, "cond_sync", arm[1]["time"] + 80_000)
        if earliest is None or latest is None:
            problems.append(f"snapshot sweep: train {train} has no sync after its arm in the trace")
            continue
        syncs = [row for row in range(earliest, latest + 1) if trace["cond_sync"][row] == 1]
        blocks = {int(trace["cond_bsn"][row]): row for row in syncs}
        # A train's commands are all queued at once, so the answers give the order.
        done_reads = [r["time"] for c, r, value in statuses if value == SNAPSHOT_DONE]
        armed_reads = [r["time"] for c, r, value in statuses if value == SNAPSHOT_ARMED]
        wrong = [(r, value) for c, r, value in statuses if value not in (SNAPSHOT_ARMED, SNAPSHOT_DONE)]
        for r, value in wrong:
            problems.append(f"snapshot sweep: train {train} SNAPSHOT_STATUS {value:#x} at "
                            f"{r['time'] / 1e6:.3f} us, {(r['time'] - arm[0]['time']) / 1e6:.2f} us after "
                            f"the arm, between armed and done")
        if not done_reads or not armed_reads:
            problems.append(f"snapshot sweep: train {train} reads {'no done' if not done_reads else 'no armed'}, "
                            "so it does not span the end of the fill")
            continue
        if min(done_reads) < max(armed_reads):
            problems.append(f"snapshot sweep: train {train} reads armed after done")
        bsn = next((value for c, r, value in lows if value), 0) | high << 32
        if bsn not in blocks:
            problems.append(f"snapshot sweep: train {train} SNAPSHOT_BSN {bsn:#x} is not the first sync "
                            f"after the arm {[hex(b) for b in blocks]}")
            continue
        for command, response, value in lows:
            before = [t for t in done_reads if t < response["time"]]
            after = [t for t in armed_reads if t > response["time"]]
            if before and value != bsn & 0xFFFFFFFF:
                problems.append(f"snapshot sweep: train {train} SNAPSHOT_BSN_LOW {value:#x} at "
                                f"{response['time'] / 1e6:.3f} us after a read of done")
            if after and value != 0:
                problems.append(f"snapshot sweep: train {train} SNAPSHOT_BSN_LOW {value:#x} at "
                                f"{response['time'] / 1e6:.3f} us before a read of armed")
        last = blocks[bsn] + 2047
        if last >= len(trace["time"]):
            problems.append(f"snapshot sweep: the trace ends inside the fill of train {train}")
            continue
        end = int(trace["time"][last])
        offsets += [(r["time"] - end, value) for c, r, value in statuses]
    if not offsets:
        return problems or ["snapshot sweep: no train was judged"]
    armed = [t for t, value in offsets if value == SNAPSHOT_ARMED]
    done = [t for t, value in offsets if value == SNAPSHOT_DONE]
    edges = (max(armed), min(done))
    low, high = min(edges) - 60_000, max(edges) + 60_000
    inside = sorted(t for t, _ in offsets if low <= t <= high)
    gap = max(np.diff([low] + inside + [high]))
    figures["snapshot_sweep_ns"] = [round(low / 1000), round(high / 1000)]
    figures["snapshot_sweep_largest_gap_ns"] = round(gap / 1000, 1)
    figures["snapshot_sweep_reads"] = len(offsets)
    # Reads land on clk_reg edges, so neighbouring cycles show up about 20 ns apart and a
    # cycle that no read hit leaves a gap of about 40 ns.
    if gap >= 30_000:
        problems.append(f"snapshot sweep: the status reads leave a gap of {gap / 1000:.1f} ns between "
                        f"{low / 1000:.0f} and {high / 1000:.0f} ns from the fills' last cycles, so a "
                        "clk_reg cycle went unread")
    return problems


def over_rate_sweep_problems(trace, report, events, answers, figures):
    """OVER_RATE_BSN moves to the slip's block exactly in the trials where FLAGS.over_rate and
    flag_over_rate set, and the sweep reaches both sides of the slip."""
    trials = {}
    for race, command, response in answers:
        trials.setdefault(race["trial"], {})[race["step"]] = (race, command, response)
    runs = report.results
    if len(runs) != len(trials) + 2:
        return [f"over-rate sweep: {len(runs)} loop runs in the model, {len(trials) + 2} expected"]
    rises = [t for t, f in events if f[:3] == ["pin", "flag_over_rate", "1"]]
    problems = []
    previous = 0
    before = after = moved_count = edge = 0
    for trial, steps in sorted(trials.items()):
        if set(steps) != {"run", "clear", "bsn_low", "bsn_high", "flags"}:
            problems.append(f"over-rate sweep: trial {trial} lacks an answer")
            continue
        race = steps["run"][0]
        where = f"trial {trial} (run phase {race['phase']} ns, clear {race['clear']:+d} ns)"
        t0, result = runs[trial + 1]
        sets = len(result.P)
        flagged = np.flatnonzero(result.over_rate)
        if len(flagged) and int(flagged[0]) != OVER_RATE_SLIP_SET:
            problems.append(f"over-rate sweep: {where} the model sets over-rate in set {int(flagged[0])}")
        bsn = answer_value(steps["bsn_low"][2]) | answer_value(steps["bsn_high"][2]) << 32
        flags = answer_value(steps["flags"][2])
        moved = bsn != previous
        previous = bsn
        start, stop = steps["run"][1]["time"], steps["flags"][2]["time"]
        rose = any(start <= t <= stop for t in rises)
        if sets >= OVER_RATE_SLIP_SET + 3:
            after += 1
            if not moved:
                problems.append(f"over-rate sweep: {where} ran {sets} sets, past the slip, and "
                                "OVER_RATE_BSN did not move")
        elif sets <= OVER_RATE_SLIP_SET - 3:
            before += 1
            if moved:
                problems.append(f"over-rate sweep: {where} ran {sets} sets, short of the slip, and "
                                f"OVER_RATE_BSN moved to {bsn:#x}")
        else:
            edge += 1
        if moved:
            moved_count += 1
            row = t0 + OVER_RATE_SLIP_SET + formats.SLOT_LATENCY
            block = int(trace["set_bsn"][row]) if row < len(trace["time"]) else None
            if bsn != block:
                problems.append(f"over-rate sweep: {where} OVER_RATE_BSN {bsn:#x} is not the block "
                                f"of the slip of set {OVER_RATE_SLIP_SET} ({block:#x})" if block is not None
                                else f"over-rate sweep: {where} the trace does not reach the slip")
            if not flags & OVER_RATE_BIT or not rose:
                problems.append(f"over-rate sweep: {where} OVER_RATE_BSN moved to {bsn:#x} after "
                                f"{sets} sets, but FLAGS reads {flags:#x} and "
                                f"flag_over_rate {'rose' if rose else 'did not rise'}")
        elif flags & OVER_RATE_BIT or rose:
            problems.append(f"over-rate sweep: {where} FLAGS reads {flags:#x} and flag_over_rate "
                            f"{'rose' if rose else 'did not rise'}, but OVER_RATE_BSN stayed at {bsn:#x}")
    figures["over_rate_trials"] = len(trials)
    figures["over_rate_trials_before_after_edge"] = [before, after, edge]
    figures["over_rate_trials_moved"] = moved_count
    if not before or not after:
        problems.append(f"over-rate sweep: {before} trials cleared before the slip and {after} after it, "
                        "so the sweep does not straddle the slip")
    return problems


def sweep_problems_of(name, trace, report, events, commands, responses, expect, figures):
    answers = race_answers(commands, responses, expect)
    if name == "snapshot_status_sweep":
        return snapshot_sweep_problems(trace, answers, figures)
    if name == "over_rate_run_clear":
        return over_rate_sweep_problems(trace, report, events, answers, figures)
    return []


# Acquisition sweep: loop runs started a step later against the table each time, each read
# once Interface (Lock, tracking and latency) takes the loop as locked

ACQUIRE_LOCKED_US = 13.0
# Set 0 of the sweep's runs must meet 7/8 of the table cycles and leave no two neighbours out,
# so that every window of two or more start cycles is met
ACQUIRE_COVERAGE = 7 / 8


def acquire_sweep(script, event):
    """Loop runs each started a step later after a restart of the table pointer, with STATUS,
    LOCK_STATUS and NCO_P read ``read_ns`` after each run write.

    Both writes cross from clk_usb through clk_reg into clk_sample, so where each lands moves by
    a cycle or so from trial to trial. The restart is moved over three clk_reg cycles as well as
    the run stepped, and the table cycle that set 0 met is taken from the trace."""
    script.write("LOOP_CONTROL", 0)
    script.add("sync 100")
    script.add("stall 0 0")
    for trial in range(event["trials"]):
        race = {"acquire": trial}
        switch = event["switch_ns"] * (trial % event["switches"])
        start = event["run_ns"] + event["step_ns"] * (trial // event["switches"])
        script.add(f"mark acquire_trial_{trial}")
        script.add(f"delay {switch}")
        script.write("TABLE_CONTROL", 0)
        script.write("TABLE_CONTROL", 1)
        script.add(f"delay {start - switch}")
        script.write("LOOP_CONTROL", 1, race={**race, "step": "run"})
        script.add(f"delay {event['read_ns']}")
        script.read("STATUS", mask=status_mask("locked"), lock="status_locked",
                    race={**race, "step": "status"})
        script.read("LOCK_STATUS", lock="LOCK_STATUS", race={**race, "step": "lock_status"})
        script.read("NCO_P", model="nco_p", race={**race, "step": "nco_p"})
        script.write("LOOP_CONTROL", 0)
        script.add(f"delay {event['trial_ns'] - start - event['read_ns']}")
    script.add("sync 100")
    script.add("stall 30 80")
    script.write("LOOP_CONTROL", 1)


OUTCOME_STEPS["acquire_sweep"] = acquire_sweep
# The acquisition sweep runs about two minutes
CASE_NAMES.insert(CASE_NAMES.index("clock_stop_requests"), "acquire_start_sweep")


def table_cycles(trace):
    """Table cycle at the conditioning input in every row, -1 while the table is off."""
    enable = trace["table_enable"] == 1
    cycles = np.full(len(enable), -1, dtype=np.int64)
    count = formats.TABLE_DEPTH // formats.SAMPLES_PER_CYCLE
    pointer = 0
    for row in range(len(enable)):
        pointer = pointer + 1 if row and enable[row - 1] else 0
        if enable[row]:
            cycles[row] = pointer % count
    return cycles


def acquire_sweep_problems(case, trace, commands, responses, expect, figures):
    """In every run of the sweep STATUS.locked reads 1 and NCO_P lies at the UI, read at least
    13 us after set 0, and set 0 of the runs meets enough of the table cycles."""
    event = next((e for e in case.get("events", []) if e["action"] == "acquire_sweep"), None)
    if event is None:
        return []
    trials = {}
    for race, command, response in race_answers(commands, responses, expect):
        if "acquire" in race:
            trials.setdefault(race["acquire"], {})[race["step"]] = (command, response)
    running = (trace["bnd_run"] == 1) & (trace["rst_n"] == 1)
    starts = [int(start) for start, _ in check_trace.spans(running)]
    if len(starts) != event["trials"] + 2:
        return [f"acquire sweep: {len(starts)} loop runs in the trace, {event['trials'] + 2} expected"]

    # Set 0 reads its own cycle one row before its broadcast at the lanes
    cycles = table_cycles(trace)
    lock_bit = STATUS_BITS["locked"][0]
    problems, met, failed, read_us = [], set(), [], []
    for trial in range(event["trials"]):
        steps = trials.get(trial, {})
        if set(steps) != {"run", "status", "lock_status", "nco_p"}:
            problems.append(f"acquire sweep: trial {trial} lacks an answer")
            continue
        if any((response["words"][0] >> 8) & 0xF != OK for _, response in steps.values()):
            problems.append(f"acquire sweep: trial {trial} has an answer other than OK")
            continue
        t0 = starts[trial + 1]
        cycle = int(cycles[t0 - 1 - formats.COND_LATENCY])
        if cycle < 0:
            problems.append(f"acquire sweep: trial {trial} starts with the table off")
            continue
        met.add(cycle)
        after_us = (steps["status"][0]["time"] - int(trace["time"][t0])) / 1e6
        read_us.append(after_us)
        locked = answer_value(steps["status"][1]) >> lock_bit & 1
        p_word = answer_value(steps["nco_p"][1])
        p_samples = p_word / 2 ** formats.FORMATS["nco_p"]["frac"]
        where = f"acquire sweep: trial {trial} (set 0 on table cycle {cycle})"
        if after_us < ACQUIRE_LOCKED_US:
            problems.append(f"{where} read STATUS only {after_us:.2f} us after set 0")
        if not locked or abs(p_word - event["p_expected"]) > event["p_tolerance"]:
            failed.append([trial, cycle])
            problems.append(f"{where}: STATUS.locked {locked}, NCO_P {p_word:#010x} "
                            f"({p_samples:.4f} samples) {after_us:.2f} us after set 0")
    count = formats.TABLE_DEPTH // formats.SAMPLES_PER_CYCLE
    missing = sorted(set(range(count)) - met)
    neighbours = [cycle for cycle in missing if (cycle + 1) % count in missing]
    if len(met) < count * ACQUIRE_COVERAGE or neighbours:
        problems.append(f"acquire sweep: set 0 met {len(met)} of the {count} table cycles, none of "
                        f"{missing}, so a window of two start cycles can be missed")
    figures["acquire_trials"] = len(trials)
    figures["acquire_failed_trial_cycle"] = failed
    figures["acquire_table_cycles_met"] = len(met)
    figures["acquire_table_cycles_unmet"] = missing
    if read_us:
        figures["acquire_read_us"] = [round(min(read_us), 2), round(max(read_us), 2)]
    return problems


def run_case(name, timeout_s, folder=None):
    """Simulate one case and judge it; with ``folder`` given, judge the outputs already there."""
    started = time.time()
    judge_only = folder is not None
    folder = folder or BUILD / "cases" / name
    if not judge_only:
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
    case_dir = CASES / name
    try:
        case = json.loads((case_dir / "case.json").read_text())
        stimulus = check_trace.read_hex_lines(case_dir / "stimulus.hex")
    except (OSError, ValueError) as error:
        return name, False, f"case files: {error}", {}, time.time() - started
    script = make_script(name, case)
    if not judge_only:
        (folder / "script.txt").write_text(script.text())
        (folder / "expect.json").write_text(json.dumps(script.expect, indent=1))
        command = [str(BINARY), f"+script={folder / 'script.txt'}", f"+trace={folder / 'trace.txt'}",
                   f"+log={folder / 'events.log'}", f"+stimulus={case_dir / 'stimulus.hex'}",
                   f"+length={len(stimulus)}", "+timeout_us=6000"]
        if COVERAGE:
            command.append(f"+verilator+coverage+file+{folder / 'coverage.dat'}")
        try:
            with open(folder / "sim.log", "w") as log:
                done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                      timeout=timeout_s)
        except subprocess.TimeoutExpired:
            return name, False, f"time-out after {timeout_s} s of wall time", {}, time.time() - started
        if done.returncode != 0:
            return name, False, f"simulator exit code {done.returncode}, see {folder / 'sim.log'}", {}, \
                time.time() - started
    problems = []
    try:
        commands, responses, events = read_log(folder / "events.log")
    except (OSError, ValueError, IndexError) as error:
        return name, False, f"event log: {error}", {}, time.time() - started
    ends = [f for _, f in events if f[0] == "end"]
    bench = []
    if not ends or ends[-1][1] != "done":
        bench.append(f"testbench ended with {ends[-1][1] if ends else 'no end line'}")
    bench += [f"testbench {' '.join(f)} at {t / 1e6:.3f} us" for t, f in events if f[0] == "error"]
    try:
        trace = check_trace.read_trace(folder / "trace.txt")
        config = datapath.Config.from_registers(_config_registers(case, case_dir))
        report = check_trace.check(trace, stimulus, config, configs=_part_configs(case, case_dir),
                                   lock_settings=_part_lock_settings(case), flat=name in FLAT_CASES)
    except (OSError, ValueError, KeyError) as error:
        return name, False, f"trace: {error}", {}, time.time() - started
    report.trace_cycles = trace["cycle"]
    report.trace = trace
    if not report.ok:
        problems.insert(0, report.first())
    recorded, model_reads = {}, []
    check_host(commands, responses, script.expect, problems, recorded, model_reads)
    # Register reads are judged against the model only where the loop itself matched it.
    for field, start_ps, stop_ps, value, where in model_reads if report.ok else []:
        allowed = model_value(report, trace, field, start_ps, stop_ps)
        if value not in allowed:
            shown = sorted(allowed)[:4]
            problems.append(f"host: {where} data {value:#x} is not the model's {field} at that time {shown}")
    if report.ok:
        problems += set_order_problems(report, trace, model_reads)
    problems += case_problems(name, case, report, recorded, events, responses)
    unit_figures = {}
    if name in SWEEP_CASES and report.ok:
        problems += sweep_problems_of(name, trace, report, events, commands, responses, script.expect,
                                      unit_figures)
    problems += acquire_sweep_problems(case, trace, commands, responses, script.expect, unit_figures)
    problems += model_problems(events, unit_figures)
    if report.results:
        try:
            readouts = read_readouts(folder / "events.log")
            problems += unit_problems(name, case, report, trace, recorded, events, commands, responses,
                                      readouts, script.expect, unit_figures)
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"unit checks could not run: {error!r}")
    elif case.get("after_stream"):
        problems.append("unit checks could not run: no loop run in the model")
    problems += bench
    problems += sweep_problems(recorded)
    figures = {k: v for k, v in report.figures.items() if k != "capture_runs"}
    figures.update(unit_figures)
    figures.update({key: value for key, value in recorded.items() if ":" not in key})
    figures["commands"] = len(commands)
    figures["sim_us"] = round(int(trace["time"][-1]) / 1e6, 1) if len(trace["time"]) else 0
    (folder / "report.json").write_text(json.dumps({"problems": problems, "figures": figures,
                                                    "counts": report.counts}, indent=1, default=str))
    if problems:
        return name, False, problems[0] + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""), \
            figures, time.time() - started
    return name, True, "", figures, time.time() - started


def _config_registers(case, case_dir):
    registers = dict(case["registers"])
    if case.get("table"):
        registers["TABLE"] = check_trace.read_codes(case_dir / case["table"]["file"])
    return registers


def _part_lock_settings(case):
    """Lock detector registers of every loop run in order, as _part_configs orders the runs."""
    def pick(registers):
        return {name: registers[name] for name in lock.REGISTER_NAMES if name in registers}

    base = pick(case["registers"])
    settings = [base]
    parts = case.get("parts", [])
    for event in case.get("events", []):
        if event["action"] == "loop_restart":
            settings.append({**base, **pick(parts[event["part"] - 1]["registers"])})
        elif (event["action"] == "right_phase" and event["cycle"] > 0) or \
                (event["action"] == "reset" and event["domain"] == "sample"):
            settings.append(base)
        settings += [base] * event.get("loop_runs", 0)
    return settings


def _part_configs(case, case_dir):
    """Config of every loop run in order: the first part, then each later part or restart."""
    base = _config_registers(case, case_dir)
    configs = [datapath.Config.from_registers(base)]
    parts = case.get("parts", [])
    for event in case.get("events", []):
        if event["action"] == "loop_restart":
            registers = dict(base)
            registers.update(parts[event["part"] - 1]["registers"])
            configs.append(datapath.Config.from_registers(registers))
        elif event["action"] == "right_phase" and event["cycle"] > 0:
            registers = dict(base)
            registers["B_INIT"] = event["b_init"]
            configs.append(datapath.Config.from_registers(registers))
        elif event["action"] == "reset" and event["domain"] == "sample":
            configs.append(datapath.Config.from_registers(base))
        configs += [datapath.Config.from_registers(base)] * event.get("loop_runs", 0)
    return configs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="cases run at once, at most 8")
    parser.add_argument("--quick", action="store_true", help=f"run only {', '.join(QUICK)}")
    parser.add_argument("--no-build", action="store_true", help="use the binary already built")
    parser.add_argument("--timeout", type=int, help="wall-clock limit per case in seconds (900, or 2400 "
                        "with --coverage)")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage into build/tb/coverage and write coverage.dat per case")
    parser.add_argument("--judge", type=pathlib.Path, metavar="FOLDER",
                        help="judge the outputs of one case in FOLDER again without simulating")
    args = parser.parse_args()
    if args.coverage:
        use_coverage()
    if args.timeout is None:
        args.timeout = 2400 if args.coverage else 900
    if args.judge:
        if len(args.cases) != 1:
            print("--judge takes exactly one case name")
            return 2
        name, ok, reason, figures, _ = run_case(args.cases[0], args.timeout, folder=args.judge)
        print(f"{name:18s} {'PASS' if ok else 'FAIL'}  {reason}")
        return 0 if ok else 1
    names = args.cases or (QUICK if args.quick else CASE_NAMES)
    unknown = [n for n in names if n not in CASE_NAMES]
    if unknown:
        print(f"unknown case {', '.join(unknown)}")
        return 2
    jobs = max(1, min(args.jobs, 8))

    started = time.time()
    error = None if args.no_build else build(jobs)
    if error is None and not BINARY.exists():
        error = "no testbench binary, build it first"
    elif error is None:
        newer = [p for p in rtl_sources() + [ROOT / "model" / "lawu" / "formats.py"]
                 if p.stat().st_mtime > BINARY.stat().st_mtime]
        if newer:
            error = f"{newer[0].relative_to(ROOT)} is newer than the testbench binary, rebuild"
    results = []
    if error:
        results = [(name, False, error, {}, 0.0) for name in names]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(run_case, name, args.timeout) for name in names]
            for future in futures:
                try:
                    results.append(future.result())
                except Exception as crash:  # noqa: BLE001 - a crash of one case is its FAIL
                    results.append((names[len(results)], False, f"runner crash: {crash!r}", {}, 0.0))

    # Listed misses fail as usual but do not fail the run, as long as they fail for their
    # listed reason; one that passes must come off the list.
    misses = load_misses()
    unexpected = 0
    for name, ok, reason, figures, seconds in results:
        line = f"{name:18s} {'PASS' if ok else 'FAIL'}  {seconds:6.1f} s"
        listed = misses.get(name)
        if ok and listed:
            line += "  listed as a miss but passed: take it off tb/known_misses.toml"
            unexpected += 1
        elif not ok and listed and listed["match"] in reason:
            line += f"  listed miss: {listed['reason']}. First problem: {reason}"
        elif not ok:
            line += f"  {reason}"
            unexpected += 1
        print(line)
    passed = sum(1 for r in results if r[1])
    failed = len(results) - passed
    summary = {name: {"pass": ok, "reason": reason, "figures": figures, "seconds": round(seconds, 1)}
               for name, ok, reason, figures, seconds in results}
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "results.json").write_text(json.dumps(summary, indent=1, default=str))
    print(f"total wall time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if unexpected == 0 else 1


def load_misses():
    with open(ROOT / "tb" / "known_misses.toml", "rb") as handle:
        table = tomllib.load(handle)
    for name, entry in table.items():
        if name not in CASE_NAMES or not entry.get("reason") or not entry.get("match"):
            raise SystemExit(f"tb/known_misses.toml: bad entry {name}")
    return table


if __name__ == "__main__":
    os.environ.setdefault("PYTHONHASHSEED", "0")
    sys.exit(main())
