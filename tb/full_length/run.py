#!/usr/bin/env python3
"""Full-length record run of lawu_cdr_top in Verilator, checked block by block."""

import argparse
import hashlib
import json
import math
import pathlib
import shutil
import subprocess
import sys
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

from lawu import formats, loop_design, signal  # noqa: E402
from lawu.signal import SignalConfig  # noqa: E402

import check_record  # noqa: E402

REG = {name: reg["addr"] for name, reg in formats.REGISTERS.items()}

# Signal in the table: 200 symbols in 1,024 samples, so the table repeats seamlessly and
# sets keep three or four boundaries
BAUD = 250e6
TABLE_SEED = 7
SYMBOLS_PER_TABLE = 200

# The low BSN word carries 65,536 blocks into the record.
BSN_INIT = 0x0000_0001_FFFF_0000
SYNC_PERIOD = 16

LOCK_US = 200
FULL_RECORD_US = 300_000
END_POLL_US = 100


def table_signal():
    """Table codes and their symbols."""
    raw = np.random.PCG64(np.random.SeedSequence([TABLE_SEED, 20])).random_raw(SYMBOLS_PER_TABLE)
    symbols = tuple(int(symbol) for symbol in raw >> np.uint64(62))
    config = SignalConfig(baud=BAUD, n_cycles=2 * formats.CYCLES_PER_BLOCK, seed=TABLE_SEED,
                          rise_ui=0.5, start_phase_ui=0.25, symbols=symbols)
    codes = signal.generate(config).codes
    depth = formats.TABLE_DEPTH
    if not np.array_equal(codes[:depth], codes[depth:]):
        raise ValueError("table signal does not repeat after 1,024 samples")
    return [int(code) for code in codes[:depth]], symbols


def loop_registers():
    values = dict(loop_design.register_values(BAUD))
    values["P_INIT"] = int(round(1.28e9 / BAUD * (1 << formats.FORMATS["nco_p"]["frac"])))
    values["B_INIT"] = 0
    return values


def rtl_sources(replace):
    packages = [ROOT / "rtl" / "pkg" / "lawu_pkg.sv"]
    packages += sorted(p for p in (ROOT / "rtl").rglob("*_pkg.sv") if p not in packages)
    others = sorted(p for p in (ROOT / "rtl").rglob("*.sv")
                    if p not in packages and p.name != "ecp5_blackbox.sv")
    others = [replace.get(p.name, p) for p in others]
    models = sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    bench = [ROOT / "tb" / "drift_clock.sv", ROOT / "tb" / "sdram_model.sv",
             HERE / "stream_host.sv", HERE / "tb_full_length.sv"]
    return packages + others + models + bench


def build(build_dir, jobs, threads, replace, opt_fast=None):
    """Verilate the bench; returns the binary or raises."""
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator not on PATH")
    obj = build_dir / "obj"
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast",
               "--x-initial", "fast", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "-Wno-MULTIDRIVEN", "--top-module", "tb_full_length", "-Mdir", str(obj),
               "-o", "tb_full_length", "--build-jobs", str(jobs)]
    if opt_fast:
        command += ["-MAKEFLAGS", f"OPT_FAST={opt_fast}"]
    if threads > 1:
        command += ["--threads", str(threads)]
    command += [str(p) for p in rtl_sources(replace)]
    build_dir.mkdir(parents=True, exist_ok=True)
    digests = [f"{hashlib.sha1(path.read_bytes()).hexdigest()[:12]} {path}" for path in rtl_sources(replace)]
    (build_dir / "sources.txt").write_text("\n".join(digests) + "\n")
    with open(build_dir / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=build_dir)
    binary = obj / "tb_full_length"
    if done.returncode != 0 or not binary.exists():
        errors = [line for line in (build_dir / "build.log").read_text().splitlines()
                  if "%Error" in line]
        raise RuntimeError("build failed: " + (errors[0] if errors else "see build.log"))
    return binary


def setup_lines():
    """Bench script up to a locked loop and an initialized SDRAM."""
    lines = [
        "drift ref 2000 1000 300",
        "drift usb -3000 2000 400",
        "drift adc 1500 1500 250",
        "stall 30 80",
        "reset_pin 2000",
    ]
    status = formats.REGISTERS["STATUS"]["fields"]
    locked = (1 << status["pll_locked"][0]) | (1 << status["usb_pll_locked"][0])
    ready = locked | 1 << status["clock_present"][0]
    busy = 1 << status["training_busy"][0]
    # A power-up training fails on the idle pairs. It is not repeated once auto_retrain is
    # clear, so after it clk_sample never stops again.
    lines.append(f"poll {REG['STATUS']:04x} {locked:08x} {locked:08x} 3000 5")
    lines.append(f"write {REG['CONTROL']:04x} 00000000")
    lines.append(f"poll {REG['STATUS']:04x} {ready | busy:08x} {ready:08x} 3000 20")

    codes, _ = table_signal()
    for index, code in enumerate(codes):
        lines.append(f"write {REG['TABLE'] + index:04x} {code:08x}")
    for name, value in loop_registers().items():
        lines.append(f"write {REG[name]:04x} {value & 0xFFFFFFFF:08x}")
    lines += [
        f"write {REG['BSN_INIT_LOW']:04x} {BSN_INIT & 0xFFFFFFFF:08x}",
        f"write {REG['BSN_INIT_HIGH']:04x} {BSN_INIT >> 32:08x}",
        f"write {REG['BSN_SYNC_PERIOD']:04x} {SYNC_PERIOD:08x}",
        "sync 5000",
        f"write {REG['TABLE_CONTROL']:04x} 00000001",
        f"write {REG['LOOP_CONTROL']:04x} 00000001",
        f"write {REG['BSN_CONTROL']:04x} 00000001",
        "sync 100",
        f"delay_us {LOCK_US}",
        "mark locked",
    ]
    lines += [f"read {REG[name]:04x}" for name in check_record.LOCK_READS]
    lines.append(f"poll {REG['SDRAM_STATUS']:04x} 00000001 00000001 1000 5")
    return lines


def script(blocks, pages):
    """Bench script: set up, lock, record, read out. blocks = 0 records until FULL."""
    lines = setup_lines()
    lines += [
        "mark armed",
        f"write {REG['RECORD_CONTROL']:04x} 00000001",
        f"poll {REG['RECORD_STATUS']:04x} 00000003 00000002 200 1",
        "mark running",
    ]
    if blocks:
        lines += [f"delay_us {math.ceil(blocks * 0.8)}",
                  f"write {REG['RECORD_CONTROL']:04x} 00000002",
                  f"poll {REG['RECORD_STATUS']:04x} 00000003 00000003 200 1"]
    else:
        lines.append(f"poll {REG['RECORD_STATUS']:04x} 00000003 00000003 {FULL_RECORD_US} {END_POLL_US}")
    lines += [
        "mark ended",
        f"poll {REG['SDRAM_STATUS']:04x} 00000002 00000000 1000 2",
    ]
    lines += [f"read {REG[name]:04x}" for name in check_record.FINAL_READS]
    lines += [f"read {REG['RECORD_DESCRIPTOR'] + word:04x}" for word in range(16)]
    lines += ["sync 100", "mark readout", f"readout 000000 {pages}", "sync 600000", "mark read"]
    lines += [f"read {REG[name]:04x}" for name in check_record.CLOSING_READS]
    lines += ["sync 100", "finish"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "full_length"),
                        help="build and run folder")
    parser.add_argument("--blocks", type=int, default=0,
                        help="stop the record after about this many blocks (0: record until FULL)")
    parser.add_argument("--jobs", type=int, default=8, help="compile jobs")
    parser.add_argument("--threads", type=int, default=1, help="Verilator threads")
    parser.add_argument("--opt-fast", default=None, help="C++ optimization of the model, e.g. -O2")
    parser.add_argument("--no-build", action="store_true", help="run the existing binary")
    parser.add_argument("--replace", action="append", default=[],
                        help="NAME=PATH: simulate PATH in place of the RTL file NAME")
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build).resolve()
    run_dir = build_dir / ("full" if args.blocks == 0 else f"blocks{args.blocks}")
    replace = {}
    for item in args.replace:
        name, path = item.split("=", 1)
        replace[name] = pathlib.Path(path).resolve()

    start = time.time()
    try:
        binary = build_dir / "obj" / "tb_full_length"
        if not args.no_build:
            binary = build(build_dir, args.jobs, args.threads, replace, args.opt_fast)
        elif not binary.exists():
            raise RuntimeError(f"no binary at {binary}")
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1
    build_seconds = time.time() - start

    if args.blocks:
        words = check_record.DESCRIPTOR_WORDS + (args.blocks + 4) * formats.RECORD_BLOCK_WORDS
        pages = math.ceil(words / check_record.PAGE_WORDS)
    else:
        pages = check_record.SDRAM_WORDS // check_record.PAGE_WORDS
    _, symbols = table_signal()
    expect = {
        "blocks": args.blocks,
        "pages": pages,
        "baud": BAUD,
        "table_symbols": list(symbols),
        "bsn_init": BSN_INIT,
        "sync_period": SYNC_PERIOD,
        "end_poll_us": END_POLL_US if args.blocks == 0 else 1,
    }

    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    (run_dir / "script.txt").write_text(script(args.blocks, pages))
    (run_dir / "expect.json").write_text(json.dumps(expect, indent=1) + "\n")

    timeout_ms = 2000 if args.blocks == 0 else 50 + math.ceil(args.blocks * 0.004)
    report = simulate(binary, run_dir, [f"+timeout_ms={timeout_ms}"], build_seconds,
                      lambda: check_record.check_run(run_dir, expect))
    check_record.print_report(report)
    print(f"wall time: build {build_seconds:.0f} s, run {report['run_seconds']:.0f} s")
    return 0 if report["passed"] else 1


def simulate(binary, run_dir, arguments, build_seconds, check):
    """Run the bench in run_dir with its script, then check it and write report.json."""
    command = [str(binary), "+script=script.txt", "+log=events.log", "+dump=readout.bin",
               "+progress_us=1000"] + arguments
    start = time.time()
    with open(run_dir / "progress.log", "w") as progress:
        process = subprocess.Popen(command, cwd=run_dir, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            progress.write(f"{time.time() - start:10.1f} {line}")
            progress.flush()
        returncode = process.wait()
    run_seconds = time.time() - start

    report = check()
    report["build_seconds"] = round(build_seconds, 1)
    report["run_seconds"] = round(run_seconds, 1)
    report["returncode"] = returncode
    if returncode != 0:
        report["checks"].append({"name": "simulator", "ok": False,
                                 "detail": f"exit code {returncode}"})
        report["passed"] = False
    (run_dir / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    return report


if __name__ == "__main__":
    sys.exit(main())
