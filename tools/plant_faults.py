#!/usr/bin/env python3
"""Plant every fault of faults/table.toml in its own copy of the tree and run the project's
checks on it, cheapest first. Passes only when every fault is caught by some check."""

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "faults" / "table.toml"

# Checks in order of cost, per kind of file; the first one that fails has caught the fault.
# A constraint fault is checked against the netlist of the unmodified design, because the
# LPF does not change what synthesis makes.
RTL_CHECKS = [
    ("lint", ["make", "lint"]),
    ("own unit", None),
    ("unit", ["make", "-j4", "unit"]),
    ("tb-quick", ["make", "tb-quick"]),
]
# The unit testbenches of each RTL folder, tried before all of them
OWN_UNIT = {
    "rtl/cond/": ["unit-py-cond"],
    "rtl/loop/": ["unit-py-loop"],
    "rtl/lanes/": ["unit-py-lanes"],
    "rtl/bsn/": ["unit-py-bsn"],
    "rtl/hist/": ["unit-py-hist"],
    "rtl/snapshot/": ["unit-py-snapshot"],
    "rtl/flash/": ["unit-py-flash"],
    "rtl/profile/": ["unit-py-profile"],
    "rtl/host/": ["unit-host", "unit-py-host"],
    "rtl/capture/": ["unit-capture"],
    "rtl/record/": ["unit-record", "unit-py-record"],
    "rtl/sdram/": ["unit-record", "unit-py-record"],
    "rtl/readout/": ["unit-readout"],
    "rtl/lock/": ["unit-py-lock"],
}


# The baseline skips this step, because every one of these targets is a prerequisite of
# make unit, which the baseline runs in full.
def own_unit_targets(path):
    for folder, targets in OWN_UNIT.items():
        if path.startswith(folder):
            return targets
    return []
LPF_CHECKS = [
    ("ports", ["{python}", "tools/check_ports.py", "--netlist", "{netlist}",
               "constraints/adc.lpf", "constraints/board.lpf"]),
    ("pack", ["flow/pack.sh", "build/pack", "{netlist}"]),
]
CHECK_TIMEOUT = 1500


def make_copy(target, fault):
    # the committed tree, so that edits in progress never decide a fault
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "--format=tar", "HEAD"], cwd=ROOT,
                             capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(target)], input=archive.stdout, check=True)
    if fault.get("baseline"):
        return None
    path = target / fault["file"]
    if not path.exists():
        return f"file {fault['file']} no longer exists"
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.rstrip("\n") == fault["line"]]
    if not hits:
        return f"line not found in {fault['file']}: {fault['line']!r}; update the row to follow it"
    index = min(hits, key=lambda hit: abs(hit + 1 - fault["line_number_at_draw"]))
    newline = "\n" if lines[index].endswith("\n") else ""
    lines[index] = fault["mutated"] + newline if fault["mutated"] else ""
    path.write_text("".join(lines))
    return None


def run_fault(fault, build, python, netlist):
    copy = build / f"fault{fault['id']}" / "tree"
    problem = make_copy(copy, fault)
    if problem:
        return fault, None, problem, 0.0
    (copy / "build").mkdir(exist_ok=True)
    checks = LPF_CHECKS if fault["file"].endswith(".lpf") else RTL_CHECKS
    environment = dict(os.environ, PYTHON=python)
    start = time.time()
    log_path = build / f"fault{fault['id']}" / "checks.log"
    with open(log_path, "w") as log:
        for name, command in checks:
            if command is None:
                targets = own_unit_targets(fault["file"])
                if not targets:
                    continue
                command = ["make", "-j4"] + targets
            if command[0] == "make":
                command = command + [f"PYTHON={python}", "JOBS=2"]
            command = [part.format(python=python, netlist=netlist)
                       for part in command]
            log.write(f"== {name}: {' '.join(command)}\n")
            log.flush()
            try:
                result = subprocess.run(command, cwd=copy, env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=CHECK_TIMEOUT)
            except subprocess.TimeoutExpired:
                return fault, None, f"check {name} timed out", time.time() - start
            if result.returncode != 0:
                return fault, name, None, time.time() - start
    return fault, None, "no check failed", time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "faults")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", type=int, nargs="*", help="fault ids to run")
    parser.add_argument("--kind", choices=("rtl", "lpf"), help="plant only the RTL or only the constraint faults")
    parser.add_argument("--netlist", type=pathlib.Path, default=ROOT / "build" / "synth" / "lawu_cdr_top.json",
                        help="synthesized netlist of the unmodified design")
    args = parser.parse_args()

    if not TABLE.exists():
        print("FAIL: no fault table")
        return 1
    with open(TABLE, "rb") as handle:
        faults = tomllib.load(handle).get("fault", [])
    if args.only:
        faults = [fault for fault in faults if fault["id"] in args.only]
    # A retired row no longer builds or lost its logic; an equivalent one was shown to
    # change nothing observable. Both stay listed and are not planted.
    active = [fault for fault in faults if not fault.get("retired") and not fault.get("equivalent")]
    kinds = {"lpf" if fault["file"].endswith(".lpf") else "rtl" for fault in active}
    if len(active) < 3 or "lpf" not in kinds:
        print(f"FAIL: {len(active)} active faults; at least three with one in the constraints are needed")
        return 1
    if args.kind:
        active = [fault for fault in active
                  if ("lpf" if fault["file"].endswith(".lpf") else "rtl") == args.kind]
        kinds = {args.kind}
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    python = os.environ.get("PYTHON", sys.executable)
    netlist = args.netlist.resolve()
    if "lpf" in kinds and not netlist.exists():
        print(f"FAIL: missing netlist {netlist}; run make synth first")
        return 1

    # Baselines: the unmodified tree must pass every check that is to catch a fault, or a
    # catch would mean nothing.
    baselines = [{"id": f"0{kind}", "file": "constraints/adc.lpf" if kind == "lpf" else "rtl/",
                  "baseline": True} for kind in sorted(kinds)]
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda fault: run_fault(fault, args.build, python, netlist),
                                baselines + active))
        base_results, results = results[:len(baselines)], results[len(baselines):]
        for fault, check, problem, seconds in base_results:
            if check or problem != "no check failed":
                print(f"FAIL: baseline for {fault['file']} did not pass: {check or problem}")
                missed += 1
            else:
                print(f"baseline for {fault['file']}: every check passed ({seconds:.0f} s)")
        for fault, check, problem, seconds in results:
            label = f"fault {fault['id']} {fault['operator']} in {fault['file']}:{fault['line_number_at_draw']}"
            if check:
                caught += 1
                print(f"caught: {label} by {check} ({seconds:.0f} s)")
            else:
                missed += 1
                print(f"MISSED: {label}: {problem}")
    for fault in faults:
        if args.kind and ("lpf" if fault["file"].endswith(".lpf") else "rtl") != args.kind:
            continue
        if fault.get("retired"):
            print(f"retired: fault {fault['id']}: {fault['retired']}")
        elif fault.get("equivalent"):
            print(f"equivalent: fault {fault['id']}: {fault['equivalent']}")
    print(f"faults: {caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
