#!/usr/bin/env python3
"""Whole-size ring record of lawu_cdr_top in Verilator, read back from its oldest block."""

import argparse
import json
import math
import pathlib
import shutil
import sys
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

from lawu import formats, ring, signal  # noqa: E402
from lawu.signal import SignalConfig  # noqa: E402

import check_record  # noqa: E402
import check_ring  # noqa: E402
import run as full_length  # noqa: E402

REG = full_length.REG
RING_HOST = 0x81
POST_BLOCKS = 1000
# The trigger comes this many blocks after the ring has first filled the record space
WRAP_MARGIN_BLOCKS = 12_000


def table_codes(symbols):
    config = SignalConfig(baud=full_length.BAUD, n_cycles=2 * formats.CYCLES_PER_BLOCK,
                          seed=full_length.TABLE_SEED, rise_ui=0.5, start_phase_ui=0.25,
                          symbols=tuple(symbols))
    codes = np.asarray(signal.generate(config).codes)
    depth = formats.TABLE_DEPTH
    if not np.array_equal(codes[:depth], codes[depth:]):
        raise ValueError("table signal does not repeat after 1,024 samples")
    return codes[:depth]


def digit_patches():
    """Table samples that each digit moves, with their codes for the digit's four values.

    Every digit changes one symbol of the table. The samples it moves must lie in the first
    half of the table, where the bench writes, and no two digits may move the same sample,
    so that any period number is a sum of independent patches."""
    base, symbols = full_length.table_signal()
    base = np.asarray(base)
    patches = []
    taken = set()
    for position in check_ring.DIGIT_POSITIONS:
        variants = []
        for value in range(4):
            moved = list(symbols)
            moved[position] = value
            variants.append(table_codes(moved))
        samples = sorted(set(np.flatnonzero(np.any(np.asarray(variants) != base, axis=0)).tolist()))
        if not samples or samples[-1] >= formats.TABLE_DEPTH // 2 or taken & set(samples):
            raise ValueError(f"digit at symbol {position} moves samples {samples}")
        taken |= set(samples)
        patches.append((samples, [[int(v[s]) for s in samples] for v in variants]))
    return patches


def patched_table(patches, number):
    """Table codes of a period that carries ``number``."""
    codes, _ = full_length.table_signal()
    codes = list(codes)
    for digit, (samples, values) in enumerate(patches):
        value = (number >> (2 * digit)) & 3
        for sample, code in zip(samples, values[value]):
            codes[sample] = code
    return codes


def digit_file_text(patches):
    lines = []
    for digit, (samples, values) in enumerate(patches):
        for index, sample in enumerate(samples):
            for value in range(4):
                lines.append(f"{digit} {value} {sample} {values[value][index]:02x}")
    return "\n".join(lines) + "\n"


def script(trigger_us, post_blocks, pages, plant_offset):
    lines = full_length.setup_lines()
    lines += [
        f"write {REG['RECORD_MODE']:04x} {RING_HOST:08x}",
        f"write {REG['RECORD_POST_BLOCKS']:04x} {post_blocks:08x}",
        "mark armed",
        f"write {REG['RECORD_CONTROL']:04x} 00000001",
        f"poll {REG['RECORD_STATUS']:04x} 00000003 00000002 200 1",
        "mark running",
        f"delay_us {trigger_us}",
        "mark trigger",
        f"write {REG['RECORD_CONTROL']:04x} 00000004",
        f"poll {REG['RECORD_STATUS']:04x} 00000003 00000003 {math.ceil(post_blocks * 0.8) + 200} 1",
        "mark ended",
        f"poll {REG['SDRAM_STATUS']:04x} 00000002 00000000 1000 2",
    ]
    reads = check_record.FINAL_READS + check_ring.TRIGGER_READS
    lines += [f"read {REG[name]:04x}" for name in reads]
    lines += [f"read {REG['RECORD_DESCRIPTOR'] + word:04x}" for word in range(16)]
    lines += ["sync 100", "mark readout",
              f"readout_from {REG['RECORD_DESCRIPTOR'] + 11:04x} {plant_offset} {pages}",
              "sync 600000", "mark read"]
    lines += [f"read {REG[name]:04x}" for name in check_record.CLOSING_READS]
    lines += ["sync 100", "finish"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "ring_run"), help="build and run folder")
    parser.add_argument("--blocks", type=int, default=0,
                        help="trigger after about this many blocks, no wrap (0: after the ring has wrapped)")
    parser.add_argument("--post", type=int, default=POST_BLOCKS, help="RECORD_POST_BLOCKS")
    parser.add_argument("--plant-oldest", type=int, default=0, metavar="WORDS",
                        help="read back from the oldest block's address plus WORDS, a planted fault")
    parser.add_argument("--jobs", type=int, default=8, help="compile jobs")
    parser.add_argument("--no-build", action="store_true", help="run the existing binary")
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build).resolve()
    name = "full" if args.blocks == 0 else f"blocks{args.blocks}"
    if args.plant_oldest:
        name += f"_plant{args.plant_oldest}"
    run_dir = build_dir / name

    start = time.time()
    try:
        patches = digit_patches()
        binary = build_dir / "obj" / "tb_full_length"
        if not args.no_build:
            binary = full_length.build(build_dir, args.jobs, 1, {})
        elif not binary.exists():
            raise RuntimeError(f"no binary at {binary}")
    except (RuntimeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    build_seconds = time.time() - start

    post = ring.stored_post_blocks(args.post)
    if args.blocks:
        trigger_us = math.ceil(args.blocks * 0.8)
        pages = ring.pages_for(ring.BLOCK_WORDS * (args.blocks + post + 8))
    else:
        trigger_us = math.ceil((ring.RING_BLOCKS + WRAP_MARGIN_BLOCKS) * 0.8)
        pages = ring.pages_for(ring.RING_WORDS)
    _, symbols = full_length.table_signal()
    expect = {"pages": pages, "post_blocks": post, "mode": RING_HOST, "wrap": args.blocks == 0,
              "table_symbols": list(symbols), "plant_oldest": args.plant_oldest}

    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    (run_dir / "digits.txt").write_text(digit_file_text(patches))
    (run_dir / "script.txt").write_text(script(trigger_us, post, pages, args.plant_oldest))
    (run_dir / "expect.json").write_text(json.dumps(expect, indent=1) + "\n")

    timeout_ms = 2000 if args.blocks == 0 else 60 + math.ceil((args.blocks + post) * 0.004)
    report = full_length.simulate(binary, run_dir, ["+ring_digits=digits.txt", f"+timeout_ms={timeout_ms}"],
                                  build_seconds, lambda: check_ring.check_run(run_dir, expect))
    for result in report["checks"]:
        print(f"{'PASS' if result['ok'] else 'FAIL'} {result['name']}: {result['detail']}")
    print(json.dumps({key: value for key, value in report["figures"].items() if key != "descriptor"}, indent=1))
    passed = sum(result["ok"] for result in report["checks"])
    print(f"ring run: {passed} of {len(report['checks'])} checks passed")
    print(f"wall time: build {build_seconds:.0f} s, run {report['run_seconds']:.0f} s, output in {run_dir}")
    return 0 if report["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
