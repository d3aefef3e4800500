#!/usr/bin/env python3
"""Smoke cases of tb_top on the synthesized netlist, judged by the checks that need no trace."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "tb" / "netlist"))

import netlist_cases  # noqa: E402
import run_cases  # noqa: E402
from run_cases import REG, formats  # noqa: E402

CASE_NAMES = ["smoke", "gate_record"]
HERE = ROOT / "tb" / "netlist"

# Checks of the top-level testbench that read the trace, and so cannot run on a netlist
# without hierarchy. They are switched off here by name and listed in every report.
TRACE_CHECKS = {
    "capture": "needs the capture output from the trace",
    "conditioning": "needs cond_sample and cond_valid from the trace",
    "broadcast": "needs the loop's bnd_* signals from the trace",
    "lanes": "needs the slot outputs from the trace",
    "phase_detector": "needs pd_* from the trace",
    "nco_status": "needs nco_p, nco_b, nco_r per cycle from the trace",
    "latency": "needs the per-cycle trace",
    "lock": "the residual rule needs the model run aligned by the trace",
    "block_numbers": "needs cond_bsn and set_bsn from the trace",
    "model_register_reads": "SLIP_COUNT, DEFER_COUNT and NCO_STATUS.over_rate against the model need the "
                            "set broadcast times from the trace",
}
NOT_EXERCISED = {
    "smoke": {
        "snapshot": "the smoke case does not arm the snapshot",
        "histograms": "the smoke case opens no histogram gate",
        "record": "the smoke case makes no record",
        "ssc_profile": "the smoke case leaves the estimator off",
        "readout": "the smoke case makes no readout",
        "flash": "the smoke case makes no flash access",
        "domain_resets": "the smoke case resets no domain alone",
    },
    "gate_record": {
        "snapshot": "the case does not arm the snapshot",
        "ssc_profile": "the case leaves the estimator off",
        "flash": "the case makes no flash access",
        "domain_resets": "the case resets no domain alone",
    },
}
APPLIED = {
    "smoke": ["host", "case_power_up_train", "smoke_registers", "sdram_and_flash", "sdram_in_use", "flag_pins",
              "testbench_end", "netlist_output_constants"],
    "gate_record": ["host", "case_power_up_train", "sdram_and_flash", "sdram_in_use", "flag_pins",
                    "testbench_end", "netlist_output_constants"],
}
# With a trace (the RTL run) the second case is judged against the model, and with a
# reference run every answer, readout word and model count must equal the reference's.
MODEL_CHECKS = ["loop_bit_exact", "latency", "lock", "block_numbers", "histogram_bins", "pdj_bins",
                "record_descriptor_and_data", "record_readout"]
NOT_LOGGED = ["sample_valid", "domain reg"]

BENCH = ["drift_clock.sv", "adc_model.sv", "host_model.sv", "sdram_model.sv", "flash_model.sv"]

# Warnings that the Yosys cell files and the flat netlist raise, each looked at (tb/netlist/README.md)
WAIVERS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-Wno-MODDUP",
           "-Wno-SPECIFYIGN", "-Wno-INITIALDLY", "-Wno-UNOPTFLAT"]


def yosys_cells():
    """Cell models that Yosys installs, where they lie."""
    found = shutil.which("yosys-config")
    if found is None:
        raise RuntimeError("yosys-config not on PATH, cannot find the ECP5 cell models")
    share = pathlib.Path(subprocess.run([found, "--datdir"], capture_output=True, text=True,
                                        check=True).stdout.strip())
    cells = [share / "ecp5" / "cells_sim.v", share / "simcells.v"]
    for path in cells:
        if not path.exists():
            raise RuntimeError(f"{path} missing")
    return cells


def sources(mode, netlist):
    """Verilator arguments for the sources of one build."""
    packages = [ROOT / "rtl" / "pkg" / "lawu_pkg.sv"]
    bench = [ROOT / "tb" / name for name in BENCH]
    if mode == "rtl":
        return [str(p) for p in run_cases.rtl_sources()], []
    cells = yosys_cells()
    # Verilator takes a module from a file ahead of one from a -v library, so the project's
    # I/O, clock, block RAM and multiplier models replace the Yosys cells of the same name.
    models = sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    models += [HERE / name for name in ("dp16kd.sv", "mult18x18d.sv", "trellis_io.sv")]
    wrapper = [HERE / name for name in ("lawu_cdr_top.sv", "netlist_probes.sv", "trace_monitor.sv")]
    files = packages + models + [netlist] + wrapper + bench + [ROOT / "tb" / "tb_top.sv"]
    # The tristate buffers of the bridge bus stay generic Yosys cells ($_TBUF_).
    libraries = [argument for path in cells for argument in ("-v", str(path))]
    return [str(p) for p in files] + libraries, ["-I" + str(cells[0].parent)]


def rename_netlist(netlist, folder):
    """Copy of the netlist whose top is renamed, so that the wrapper can take its name."""
    text = pathlib.Path(netlist).read_text()
    renamed, count = re.subn(r"^module lawu_cdr_top\(", "module lawu_cdr_top_netlist(", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"{netlist} has {count} modules named lawu_cdr_top, expected one")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "lawu_cdr_top_netlist.v"
    copy.write_text(renamed)
    return copy


def build(mode, netlist, folder, jobs, optimize):
    """Verilate tb_top into folder/obj; returns (error or None, seconds)."""
    started = time.time()
    if shutil.which("verilator") is None:
        return "verilator not on PATH", 0.0
    folder.mkdir(parents=True, exist_ok=True)
    if mode == "netlist":
        if not pathlib.Path(netlist).exists():
            return f"no netlist at {netlist}, run flow/synth.sh first", 0.0
        try:
            netlist = rename_netlist(netlist, folder)
        except RuntimeError as error:
            return str(error), 0.0
    try:
        files, includes = sources(mode, netlist)
    except (RuntimeError, subprocess.CalledProcessError) as error:
        return str(error), 0.0
    # Without output groups the large evaluation files of the netlist compile side by side
    # instead of in one concatenated file, which alone took 16 minutes.
    groups = ["--output-groups", "0"] if mode == "netlist" else []
    command = ["verilator", "--binary", "--timing", optimize, "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ps/1ps"] + groups + WAIVERS + includes + \
              ["--top-module", "tb_top", "-I" + str(ROOT / "tb"), "-Mdir", str(folder / "obj"),
               "-o", "tb_top", "--build-jobs", str(jobs)] + files
    (folder / "build_command.txt").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    seconds = time.time() - started
    if done.returncode != 0 or not (folder / "obj" / "tb_top").exists():
        errors = [line for line in (folder / "build.log").read_text().splitlines() if "%Error" in line]
        return "build failed: " + (errors[0] if errors else f"see {folder / 'build.log'}"), seconds
    return None, seconds


def pin_problems(events):
    """Both flag pins reported and low at the end."""
    last = {}
    for _, fields in events:
        if fields[0] == "pin":
            last[fields[1]] = fields[2]
    problems = []
    for pin in ("flag_clock_loss", "flag_over_rate"):
        if pin not in last:
            problems.append(f"pins: {pin} never reported")
        elif last[pin] != "0":
            problems.append(f"pins: {pin} ends at {last[pin]}")
    return problems


def smoke_problems(recorded, figures):
    """Loop figures that the host can see: the UI length near 4 samples and few misses."""
    problems = []
    p = recorded.get("nco_p")
    cross = recorded.get("cross_count")
    miss = recorded.get("miss_count")
    if p is None or cross is None or miss is None:
        return ["smoke: NCO_P, CROSS_COUNT or MISS_COUNT not read"]
    samples_per_ui = p / 2 ** 27
    figures["samples_per_ui"] = round(samples_per_ui, 6)
    if abs(samples_per_ui - 4.0) > 0.002:
        problems.append(f"smoke: NCO_P {p:#x} is {samples_per_ui:.5f} samples per UI, not within 0.05% of 4")
    if cross < 1000:
        problems.append(f"smoke: CROSS_COUNT {cross} after the loop run")
    if miss > cross // 100:
        problems.append(f"smoke: MISS_COUNT {miss} is more than 1% of CROSS_COUNT {cross}")
    return problems


def sdram_use_problems(figures):
    """The SDRAM model must have seen the power-up sequence and refreshes, or its checks saw nothing."""
    counts = figures.get("sdram", {})
    if counts.get("initializations", 0) < 1 or counts.get("refreshes", 0) < 1:
        return [f"sdram model: {counts.get('initializations', 0)} initializations and "
                f"{counts.get('refreshes', 0)} refreshes seen, the controller never reached the part"]
    return []


def output_constant_problems(netlist):
    """Output ports that the netlist drives with an undefined constant."""
    text = pathlib.Path(netlist).read_text()
    outputs = set(re.findall(r"^\s*(?:output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+);", text, re.M))
    if not outputs:
        return ["netlist: no output ports found, the constant check cannot run"]
    problems = []
    for target, value in re.findall(r"^\s*assign (\S+)(?: \[[^\]]*\])? = ([^;]*);", text, re.M):
        if target in outputs and re.search(r"'[hb]x", value):
            problems.append(f"netlist: output {target} is driven by an undefined constant ({value.strip()})")
    return problems


def judge(name, mode, folder, script, case, stimulus, reference, wrong_expect):
    """Problems and figures of one run from its event log, and its trace in the RTL run."""
    problems, figures, recorded = [], {}, {}
    try:
        commands, responses, events = run_cases.read_log(folder / "events.log")
    except (OSError, ValueError, IndexError) as error:
        return [f"event log: {error}"], figures
    ends = [f for _, f in events if f[0] == "end"]
    if not ends or ends[-1][1] != "done":
        problems.append(f"testbench ended with {ends[-1][1] if ends else 'no end line'}")
    problems += [f"testbench {' '.join(f)} at {t / 1e6:.3f} us" for t, f in events if f[0] == "error"]
    model_reads = []
    run_cases.check_host(commands, responses, script.expect, problems, recorded, model_reads)
    if model_reads:
        problems.append(f"{name}: {len(model_reads)} reads wait for a model that cannot run here")
    if name == "smoke":
        problems += smoke_problems(recorded, figures)
    problems += run_cases.model_problems(events, figures)
    problems += sdram_use_problems(figures)
    problems += pin_problems(events)
    if name == "gate_record" and mode == "rtl":
        problems += netlist_cases.gate_record_problems(folder, case, stimulus, script, commands, responses, events,
                                               recorded, figures)
    if reference is not None:
        problems += compare_problems(folder, reference, wrong_expect and name == "gate_record")
    trained = [t for t, f in events if f[:2] == ["poll_done", f"{REG['STATUS']:04x}"]]
    stream = [t for t, f in events if f[0] == "stream_on"]
    figures["trained_us"] = round(trained[0] / 1e6, 1) if trained else None
    figures["stream_on_us"] = round(stream[0] / 1e6, 1) if stream else None
    figures["sim_us"] = round(max((t for t, _ in events), default=0) / 1e6, 1)
    figures["commands"] = len(commands)
    figures["responses"] = len(responses)
    figures.update({key: value for key, value in recorded.items() if ":" not in key})
    return problems, figures


def host_view(folder):
    """Every answer and readout of a run, in the order the host saw them."""
    commands, responses, _ = run_cases.read_log(folder / "events.log")
    answers = []
    pending = 0
    for response in responses:
        words = response["words"]
        key = (words[0] >> 12, words[0] & 0xFF, words[1])
        match = next((i for i in range(pending, min(pending + 8, len(commands)))
                      if (commands[i]["opcode"], commands[i]["tag"], commands[i]["address"]) == key), None)
        step = None
        if match is not None:
            pending = match + 1
            step = commands[match]["step"]
        answers.append((step, key[0], key[2], (words[0] >> 8) & 0xF, words[2] | words[3] << 16))
    return answers, run_cases.read_readouts(folder / "events.log")


def model_counts(folder):
    """Closing lines of the SDRAM and flash models without their time stamps."""
    counts = []
    for line in (folder / "events.log").read_text().splitlines():
        fields = line.split()
        if len(fields) > 1 and fields[1] in ("sdram", "flash"):
            counts.append(" ".join(fields[1:]))
    return counts


def plant_wrong_bin(answers):
    """Reference answers with the first nonzero PDJ_SUM one higher, which the comparison must catch."""
    planted = list(answers)
    for index, (step, opcode, address, status, value) in enumerate(planted):
        if opcode == 1 and address == REG["PDJ_SUM"] and value:
            planted[index] = (step, opcode, address, status, (value + 1) & 0xFFFFFFFF)
            break
    return planted


def compare_problems(folder, reference, wrong_expect=False):
    """Every answer, readout word and model count equal to those of the reference run of the script.

    The reference need not have passed its own checks, which its own report gives, so that a
    netlist is still compared with an RTL run that the model judges wrong."""
    if not (reference / "events.log").exists() or not (reference / "script.txt").exists():
        return [f"reference: no run in {reference}"]
    if (reference / "script.txt").read_text() != (folder / "script.txt").read_text():
        return [f"reference: {reference} ran another script"]
    answers, readouts = host_view(folder)
    expected, expected_readouts = host_view(reference)
    if wrong_expect:
        expected = plant_wrong_bin(expected)
    problems = []
    if len(answers) != len(expected):
        problems.append(f"reference: {len(answers)} answers, the reference run had {len(expected)}")
    for index, (got, want) in enumerate(zip(answers, expected)):
        if got != want:
            problems.append(f"reference: answer {index} (step {want[0]}, opcode {want[1]}, address "
                            f"{want[2]:#06x}) status {got[3]} data {got[4]:#x}, the reference run gave "
                            f"status {want[3]} data {want[4]:#x}")
            break
    if len(readouts) != len(expected_readouts):
        problems.append(f"reference: {len(readouts)} readouts, the reference run had {len(expected_readouts)}")
    for index, (got, want) in enumerate(zip(readouts, expected_readouts)):
        for part in ("header", "data", "trailer"):
            if got[part] == want[part]:
                continue
            where = ""
            if part == "data":
                first = next((i for i, (a, b) in enumerate(zip(got[part], want[part])) if a != b),
                             min(len(got[part]), len(want[part])))
                where = f" from 16-bit word {first}"
            problems.append(f"reference: readout {index} {part} differs{where}")
    mine, theirs = model_counts(folder), model_counts(reference)
    if mine != theirs:
        problems.append(f"reference: model closing lines {mine}, the reference run {theirs}")
    return problems


def plant_reset(netlist, net, folder):
    """Copy of the netlist in which the flop driving ``net`` powers up and resets to the other value."""
    text = pathlib.Path(netlist).read_text()
    name = net.lstrip("\\").strip()
    driver = re.compile(r"\.Q\((?:" + re.escape(name) + r"|\\" + re.escape(name) + r" )\)")
    for match in re.finditer(r"^  TRELLIS_FF #\(.*?^  \);\n", text, re.M | re.S):
        cell = match.group(0)
        if not driver.search(cell):
            continue
        if '.REGSET("SET")' in cell:
            flipped = cell.replace('.REGSET("SET")', '.REGSET("RESET")')
        elif '.REGSET("RESET")' in cell:
            flipped = cell.replace('.REGSET("RESET")', '.REGSET("SET")')
        else:
            raise SystemExit(f"the flop driving {net} has no REGSET to flip")
        folder.mkdir(parents=True, exist_ok=True)
        planted = folder / "lawu_cdr_top.v"
        planted.write_text(text[:match.start()] + flipped + text[match.end():])
        instance = re.search(r"^  \) (\S+)\s+\($", cell, re.M)
        return planted, instance.group(1) if instance else name
    raise SystemExit(f"no TRELLIS_FF drives {net} in {netlist}")


def run_case(name, mode, binary, folder, netlist, args):
    """Simulate one case on the binary, or judge its last run again; returns its report."""
    case_dir = run_cases.CASES / netlist_cases.CASE
    case = json.loads((case_dir / "case.json").read_text())
    stimulus = run_cases.check_trace.read_hex_lines(case_dir / "stimulus.hex")
    run = folder / name
    problems, figures, run_seconds = [], {}, 0.0
    try:
        script = netlist_cases.smoke_script(case, args.wrong_expect) if name == "smoke" else \
            netlist_cases.gate_record_script(case)
    except KeyError as error:
        script = None
        problems.append(f"script: no register {error} in the register map")
    report = {"mode": mode, "case": name, "stimulus": netlist_cases.CASE,
              "netlist": str(netlist) if mode == "netlist" else None,
              "checks_applied": [check for check in APPLIED[name]
                                 if mode == "netlist" or check != "netlist_output_constants"]
              + (["reference"] if args.reference else [])
              + (MODEL_CHECKS if name == "gate_record" and mode == "rtl" else []),
              "checks_not_applied": {} if name == "gate_record" and mode == "rtl" else TRACE_CHECKS,
              "not_exercised": NOT_EXERCISED[name],
              "events_not_logged": NOT_LOGGED if mode == "netlist" else [],
              "reference": str(args.reference / name) if args.reference else None}
    if args.plant_reset:
        report["planted"] = f"reset value of the flop driving {args.plant_reset} flipped"
    if args.wrong_expect:
        report["planted"] = ("TABLE[0x3FF] read-back expected as 0x3C instead of 0xC3" if name == "smoke" else
                             "the first nonzero PDJ_SUM answer of the reference run taken one higher")

    if args.wrong_expect and name == "gate_record" and args.reference is None:
        problems.append("the planted bin of gate_record needs --reference")
    if not args.judge and not problems:
        if run.exists():
            shutil.rmtree(run)
        run.mkdir(parents=True)
        (run / "script.txt").write_text(script.text())
        (run / "expect.json").write_text(json.dumps(script.expect, indent=1))
        command = [str(binary), f"+script={run / 'script.txt'}", f"+log={run / 'events.log'}",
                   f"+stimulus={case_dir / 'stimulus.hex'}", f"+length={len(stimulus)}", "+timeout_us=3000"]
        if mode == "rtl" and name == "gate_record":
            command.append(f"+trace={run / 'trace.txt'}")
        started = time.time()
        try:
            with open(run / "sim.log", "w") as log:
                done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=run,
                                      timeout=args.timeout)
            if done.returncode != 0:
                problems.append(f"simulator exit code {done.returncode}, see {run / 'sim.log'}")
        except subprocess.TimeoutExpired:
            problems.append(f"time-out after {args.timeout} s of wall time")
        run_seconds = time.time() - started
    if not problems:
        reference = args.reference.resolve() / name if args.reference else None
        found, figures = judge(name, mode, run, script, case, stimulus, reference,
                               args.wrong_expect)
        problems += found
    if mode == "netlist":
        problems += output_constant_problems(netlist)
    report["run_seconds"] = round(run_seconds, 1)
    if args.judge and (run / "report.json").exists():
        report["run_seconds"] = json.loads((run / "report.json").read_text()).get("run_seconds", 0.0)
    report["problems"] = problems
    report["figures"] = figures
    report["pass"] = not problems
    run.mkdir(parents=True, exist_ok=True)
    (run / "report.json").write_text(json.dumps(report, indent=1, default=str))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, default=ROOT / "build" / "synth" / "lawu_cdr_top.v")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "netlist")
    parser.add_argument("--rtl", action="store_true", help="run the same cases on the RTL instead")
    parser.add_argument("--case", choices=CASE_NAMES + ["both"], default="both",
                        help="one case, or both side by side on the same binary")
    parser.add_argument("--reference", type=pathlib.Path, metavar="FOLDER",
                        help="build folder of a passed run of the same cases, whose answers must be repeated")
    parser.add_argument("--no-build", action="store_true", help="use the binary already built")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--optimize", default="-O1", choices=["-O0", "-O1", "-O2", "-O3"])
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit of each run in seconds")
    parser.add_argument("--plant-reset", metavar="NET", help="flip the reset value of the flop driving NET")
    parser.add_argument("--wrong-expect", action="store_true",
                        help="expect a wrong table read-back (smoke) or a wrong jitter bin (gate_record)")
    parser.add_argument("--judge", action="store_true", help="judge the last runs in the build folder again")
    args = parser.parse_args()

    mode = "rtl" if args.rtl else "netlist"
    folder = args.build.resolve()
    netlist = args.netlist.resolve()
    names = CASE_NAMES if args.case == "both" else [args.case]
    if args.plant_reset:
        netlist, _ = plant_reset(netlist, args.plant_reset, folder / "planted")

    error, build_seconds = (None, 0.0) if args.no_build or args.judge else \
        build(mode, netlist, folder, args.jobs, args.optimize)
    if args.judge and (folder / "report.json").exists():
        build_seconds = json.loads((folder / "report.json").read_text()).get("build_seconds", 0.0)
    binary = folder / "obj" / "tb_top"
    if error is None and not args.judge and not binary.exists():
        error = "no testbench binary, build it first"
    if error is None and not args.judge and mode == "netlist" and binary.stat().st_mtime < netlist.stat().st_mtime:
        error = "the netlist is newer than the testbench binary, rebuild"

    if error:
        reports = [{"case": name, "pass": False, "problems": [error], "run_seconds": 0.0} for name in names]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(names)) as pool:
            reports = list(pool.map(lambda name: run_case(name, mode, binary, folder, netlist, args), names))
    summary = {"mode": mode, "build_seconds": round(build_seconds, 1),
               "cases": {report["case"]: report["pass"] for report in reports}}
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(summary, indent=1))

    print(f"{mode} build {build_seconds:.0f} s" + ("  (judged again)" if args.judge else ""))
    for report in reports:
        problems = report["problems"]
        print(f"{mode} {report['case']}: {'PASS' if report['pass'] else 'FAIL'}  run {report['run_seconds']:.0f} s")
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  and {len(problems) - 10} more in {folder / report['case'] / 'report.json'}")
    if mode == "netlist":
        print(f"checks not applied (no trace): {', '.join(TRACE_CHECKS)}")
    return 0 if all(report["pass"] for report in reports) else 1


if __name__ == "__main__":
    sys.exit(main())
