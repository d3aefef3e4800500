#!/usr/bin/env python3
"""Loop acquisition in the bit-exact model from every start phase and after retrain-length holds."""

import argparse
import dataclasses
import importlib
import json
import multiprocessing
import pathlib
import sys
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent

SAMPLE_RATE = 1.28e9
SAMPLES = 16
SSC_DEPTH = 0.005
STEPS_PER_SAMPLE = 64

# A point starts at least this many cycles after the reference loop, so the reference has
# settled; a multiple of both pattern periods (64 and 256 cycles)
WARM_CYCLES = 2048
START_SETS = 2560
START_CYCLES = WARM_CYCLES + 512 + START_SETS + 2
LOCK_CYCLES = 4000
HOLDS = range(16800, 17311)
HOLD_CYCLES = LOCK_CYCLES + HOLDS.stop + START_SETS + 2

# Outcome, as in the stop run. The error is the recovered boundary against that of a loop on
# the same input that started in phase, so the static offset and the tracking error of the
# spread cancel. Where a boundary meets the cycle edge one loop can take it a set before the
# other, and the median of nine sets removes that.
ERROR_LIMIT_UI = 0.01
ERROR_MEDIAN_SETS = 9
P_MARGIN = 0.001
REFERENCE_LIMIT_UI = 0.1

# Table and lane errors of the table input, and its B_INIT for the holds
TABLE_FILE = HERE.parent / "tests" / "fixtures" / "acquire_table.txt"
TABLE_LANE_OFFSET = (0, 2, -2, 2, 0, -4, 1, 0, 0, -3, 2, -4, 1, 1, 4, -1)
TABLE_LANE_GAIN = (0x3B6C, 0x3B28, 0x479B, 0x4152, 0x4121, 0x3D16, 0x4359, 0x425B,
                   0x426C, 0x3ABA, 0x3A4E, 0x408F, 0x45FB, 0x4729, 0x40C7, 0x38D4)
TABLE_UI = 4.0
TABLE_B_INIT = 0x7D200000
TABLE_RUN_OUT_B = (0x7D200000, 0x1C000000, 0x3C000000, 0x5C000000, 0x7C000000)

# Steady transmitters at the top and the bottom of the spread, then modulation phases at the
# start (0 is the top of the triangle, 0.5 its bottom)
SPREADS = ((0.0, 0.0, 0.0), (0.0, -SSC_DEPTH * 1e6, 0.0)) + tuple(
    (freq, 0.0, phase) for freq in (25e3, 40e3) for phase in (0.0, 0.25, 0.5, 0.75))
SCALES = (1.0, 0.8)
POINTS_PER_TASK = 64

model = None


def load_model(root):
    """Import lawu from ``root``. The runs of this folder import it again, and take the
    package that is already loaded."""
    global model
    sys.path.insert(0, str(root))
    names = ("datapath", "formats", "loop_design", "signal", "tie")
    modules = {name: importlib.import_module(f"lawu.{name}") for name in names}
    modules["tie_run"] = importlib.import_module("tie_run")
    modules["stop_run"] = importlib.import_module("stop_run")
    model = argparse.Namespace(**modules)
    model.p_one = float(1 << model.formats.FORMATS["nco_p"]["frac"])
    model.b_one = float(1 << model.formats.FORMATS["nco_b"]["frac"])


@dataclasses.dataclass(frozen=True)
class Source:
    """One input. ``phase`` is the modulation phase at ``anchor`` (an input cycle)."""

    kind: str
    baud: float
    ssc_freq: float
    ppm: float
    phase: float
    anchor: int
    seed: int


@dataclasses.dataclass
class Task:
    group: str
    event: str
    source: Source
    scale: float
    p_init: int
    points: list


def table_codes():
    lines = TABLE_FILE.read_text().splitlines()
    codes = [int(code) for line in lines if not line.startswith("#") for code in line.split()]
    if len(codes) != model.formats.TABLE_DEPTH:
        raise ValueError(f"{TABLE_FILE} holds {len(codes)} codes")
    return codes


def pattern_config(baud, cycles):
    """The repeating pattern with lane errors that ran off on release 1.4."""
    draw = np.random.default_rng(101)
    lane_offset = tuple(float(x) for x in draw.integers(-4, 5, 16))
    lane_gain = tuple(float(x) for x in draw.uniform(0.875, 1.125, 16))
    symbols = tuple(int(x) for x in np.random.default_rng(1).integers(0, 4, 256))
    return model.signal.SignalConfig(
        baud=baud, n_cycles=cycles, seed=7, rise_ui=0.35, levels=(-90.0, -30.0, 30.0, 90.0),
        lane_offset=lane_offset, lane_gain=lane_gain, start_phase_ui=0.5, symbols=symbols)


def signal_config(source, cycles):
    if source.kind == "pattern":
        config = pattern_config(source.baud, cycles)
    else:
        config = model.tie_run.signal_config(source.baud, source.ssc_freq or 25e3, 1,
                                             source.seed)
    spread = {"ssc_depth": 0.0}
    if source.ssc_freq:
        start = source.phase - source.anchor * SAMPLES * source.ssc_freq / SAMPLE_RATE
        spread = {"ssc_depth": SSC_DEPTH, "ssc_freq": source.ssc_freq, "ssc_phase": start % 1.0}
    return dataclasses.replace(config, n_cycles=cycles, ppm=source.ppm, **spread)


class Target:
    """The input of one task, conditioned, and the reference loop on it."""

    def __init__(self, source, scale, p_init, cycles):
        registers = model.loop_design.register_values(source.baud, scale=scale)
        registers["P_INIT"] = p_init
        self.registers = registers

        # input and boundaries
        if source.kind == "table":
            registers.update(TABLE=table_codes(), LANE_OFFSET=list(TABLE_LANE_OFFSET),
                             LANE_GAIN=list(TABLE_LANE_GAIN))
            config = model.datapath.Config.from_registers(registers)
            self.cond, _ = model.datapath.condition(np.zeros((cycles, SAMPLES), np.int64),
                                                    True, True, config)
            first = table_boundary(registers["TABLE"])
            self.boundaries = first + TABLE_UI * np.arange(-2, SAMPLES * cycles // 4 + 2)
            self.ui_low = self.ui_high = TABLE_UI
            self.ui = lambda t: np.full(np.shape(t), TABLE_UI)
        else:
            generated = model.signal.generate(signal_config(source, cycles))
            config = model.datapath.Config.from_registers(registers)
            self.cond, _ = model.datapath.condition(generated.codes, True, False, config)
            self.boundaries = generated.boundary_times
            nominal = generated.config.nominal_ui
            self.ui_low = nominal
            self.ui_high = nominal / (1 - SSC_DEPTH) if source.ssc_freq else nominal
            self.ui = lambda t: model.signal.ui_length(generated.config, t)

        # reference loop from cycle 1, started in phase
        reference = dict(registers)
        reference["B_INIT"] = model.signal.b_word(self.next_boundary(1))
        result = self.run(np.ones(cycles, bool), reference, 1, cycles - 2)
        self.reference_tie = np.full(cycles, np.nan)
        self.reference_tie[1:cycles - 1] = self.tie(result, 1)
        self.reference = self.check_reference(result)

    def next_boundary(self, cycle):
        """First boundary at or after sample -1 of ``cycle``, from sample 0 of that cycle."""
        origin = SAMPLES * cycle
        index = np.searchsorted(self.boundaries, origin - 1.0, side="left")
        return float(self.boundaries[index] - origin)

    def run(self, valid, registers, run_start, sets):
        config = model.datapath.Config.from_registers(registers)
        return model.datapath.run(self.cond, valid, config, run_start=run_start, n_sets=sets)

    def tie(self, result, run_start):
        """TIE in UI of the NCO's next boundary ``B`` in every set."""
        times = SAMPLES * (run_start + np.arange(len(result.B))) + result.B / model.b_one
        return model.tie.time_error(times, self.boundaries)[0]

    def check_reference(self, result):
        first = model.formats.LOOP_DELAY - 1 + model.formats.OVER_RATE_GRACE
        tie = model.stop_run.running_median(self.tie(result, 1), ERROR_MEDIAN_SETS)[first:]
        centre = float(np.median(tie))
        p = result.P[first:] / model.p_one
        return {
            "tie_mean_ui": centre,
            "tie_swing_ui": float(np.abs(tie - centre).max()),
            "p_outside_sets": int(np.sum((p < self.ui_low * (1 - P_MARGIN))
                                         | (p > self.ui_high * (1 + P_MARGIN)))),
            "slips": int(result.slip_count[-1] - result.slip_count[first - 1]),
        }

    @property
    def reference_locked(self):
        return (self.reference["tie_swing_ui"] < REFERENCE_LIMIT_UI
                and not self.reference["p_outside_sets"] and not self.reference["slips"])

    def judge(self, result, run_start, first_update):
        """Settling after ``first_update`` and the state from OVER_RATE_GRACE updates on."""
        sets = len(result.B)
        cycles = run_start + np.arange(sets)
        error = self.tie(result, run_start) - self.reference_tie[cycles]
        error = model.stop_run.running_median((error + 0.5) % 1.0 - 0.5, ERROR_MEDIAN_SETS)
        late = np.nonzero(~(np.abs(error[first_update:]) < ERROR_LIMIT_UI))[0]
        settle = int(late[-1] + 1) if len(late) else 0
        settled = first_update + model.formats.OVER_RATE_GRACE
        p = result.P[settled:] / model.p_one
        outside = (p < self.ui_low * (1 - P_MARGIN)) | (p > self.ui_high * (1 + P_MARGIN))
        ui_start = float(self.ui(SAMPLES * cycles[first_update]))
        record = {
            "settle_updates": settle,
            "error_end_ui": float(error[-1]),
            "error_after_ui": float(np.abs(error[settled:]).max()),
            "p_first": float(result.P[first_update] / model.p_one),
            "p_end": float(result.P[-1] / model.p_one),
            "p_max_off": float(np.abs(result.P[first_update:] / model.p_one / ui_start - 1).max()),
            "tx_ui_start": ui_start,
            "p_outside_sets": int(outside.sum()),
            "slips_settled": int(result.slip_count[-1] - result.slip_count[settled - 1]),
            "slips": int(result.slip_count[-1] - result.slip_count[max(first_update - 1, 0)]),
        }
        found = []
        if settle > model.formats.OVER_RATE_GRACE:
            found.append("error")
        if record["p_outside_sets"]:
            found.append("P")
        if record["slips_settled"]:
            found.append("slip")
        record["failures"] = found
        return record


def table_boundary(codes):
    """Sample phase of the table's boundaries: the sample mid-way through an edge is where the
    difference of its neighbours peaks."""
    values = np.asarray(codes, dtype=float)
    step = np.abs(np.roll(values, -1) - np.roll(values, 1))
    phases = int(TABLE_UI)
    return float(np.argmax([step[phase::phases].mean() for phase in range(phases)]))


def start_points(task, target):
    records = []
    for b_init, run_start in task.points:
        registers = dict(target.registers, B_INIT=b_init)
        result = target.run(np.ones(len(target.cond), bool), registers, run_start, START_SETS)
        record = target.judge(result, run_start, model.formats.LOOP_DELAY - 1)
        record.update(b_init=b_init, b_init_samples=b_init / model.b_one,
                      run_start=run_start)
        records.append(record)
    return records


def hold_points(task, target):
    records = []
    for hold in task.points:
        valid = np.ones(len(target.cond), bool)
        valid[LOCK_CYCLES:LOCK_CYCLES + hold] = False
        b_init = TABLE_B_INIT if task.source.kind == "table" else \
            model.signal.b_word(target.next_boundary(1))
        registers = dict(target.registers, B_INIT=b_init)
        sets = LOCK_CYCLES + hold + START_SETS
        result = target.run(valid, registers, 1, sets)
        first_hold = LOCK_CYCLES - 2
        first_valid = int(np.nonzero(result.set_valid[first_hold:])[0][0]) + first_hold
        record = target.judge(result, 1, first_valid + model.formats.LOOP_DELAY - 1)

        # lock before the hold
        before = range(first_hold - 1000, first_hold)
        error = target.tie(result, 1)[before] - target.reference_tie[1 + np.array(before)]
        error = model.stop_run.running_median((error + 0.5) % 1.0 - 0.5, ERROR_MEDIAN_SETS)
        record["error_before_ui"] = float(np.abs(error).max())
        if not record["error_before_ui"] < ERROR_LIMIT_UI:
            record["failures"].insert(0, "no lock before the hold")
        record.update(hold=hold, b_init=b_init, p_held=float(result.P[first_hold] / model.p_one))
        records.append(record)
    return records


def one_task(task):
    started = time.time()
    cycles = START_CYCLES if task.event == "start" else HOLD_CYCLES
    target = Target(task.source, task.scale, task.p_init, cycles)
    if target.reference_locked:
        records = (start_points if task.event == "start" else hold_points)(task, target)
    else:
        records = [{"failures": ["no lock of the reference"], "point": point}
                   for point in task.points]
    return {"group": task.group, "event": task.event,
            "source": dataclasses.asdict(task.source), "scale": task.scale,
            "p_init": task.p_init, "reference": target.reference,
            "points": records, "seconds": time.time() - started}


# The matrix

def b_steps(baud, every):
    ui = SAMPLE_RATE / baud
    return [model.signal.b_word(step / STEPS_PER_SAMPLE)
            for step in range(0, round(ui * STEPS_PER_SAMPLE), every)]


def chunks(items, size):
    return [items[first:first + size] for first in range(0, len(items), size)]


def group_name(event, kind, baud, scale, extra):
    return f"{event} {kind} {baud / 1e6:.0f} x{scale:.1f} {extra}".strip()


def spread_name(ssc_freq, ppm, phase):
    if not ssc_freq:
        return "steady bottom" if ppm else "steady top"
    return f"{ssc_freq / 1e3:.0f} kHz at {phase:.2f}"


def plan(every):
    tasks = []
    table_p = {4.0: model.signal.p_word(SAMPLE_RATE, 320e6),
               3.98: round(TABLE_UI * (1 - SSC_DEPTH) * model.p_one)}

    # table, every start phase over one UI and run starts within its 64-cycle period
    for scale in SCALES:
        for p_name, p_init in table_p.items():
            offsets = range(64) if (scale, p_name) == (1.0, 4.0) else range(1, 64, 4)
            source = Source("table", 320e6, 0.0, 0.0, 0.0, 0, 0)
            points = [(b, WARM_CYCLES + offset) for offset in offsets
                      for b in b_steps(320e6, every)]
            name = group_name("start", "table", 320e6, scale, f"P_INIT {p_name:.2f}")
            tasks += [Task(name, "start", source, scale, p_init, part)
                      for part in chunks(points, POINTS_PER_TASK)]

    # the B_INIT values that ran off on release 1.4, at every run start of the period
    source = Source("table", 320e6, 0.0, 0.0, 0.0, 0, 0)
    points = [(b, WARM_CYCLES + offset) for offset in range(64) for b in TABLE_RUN_OUT_B]
    tasks += [Task("start table 320 x1.0 release 1.4 run-offs", "start", source, 1.0,
                   table_p[4.0], part) for part in chunks(points, POINTS_PER_TASK)]

    # generated pattern and random data
    seed = 501
    for kind in ("pattern", "random"):
        for baud in (320e6, 80e6):
            period = 64 if baud == 320e6 else 256
            offsets = (1, period // 2 + 1) if kind == "pattern" and baud == 320e6 else (1,)
            for scale in SCALES:
                for index, (ssc_freq, ppm, phase) in enumerate(SPREADS):
                    shift = 0 if len(offsets) > 1 or kind == "random" else 32 * index
                    anchor = WARM_CYCLES + offsets[0] + shift
                    source = Source(kind, baud, ssc_freq, ppm, phase, anchor, seed)
                    seed += 1
                    points = [(b, WARM_CYCLES + offset + shift) for offset in offsets
                              for b in b_steps(baud, every)]
                    name = group_name("start", kind, baud, scale, "")
                    tasks += [Task(name, "start", source, scale,
                                   model.signal.p_word(SAMPLE_RATE, baud), part)
                              for part in chunks(points, POINTS_PER_TASK)]

    # the pattern of release 1.4's run-off, from B_INIT 11.625 at run start 1
    source = Source("pattern", 320e6, 0.0, 0.0, 0.0, 0, 0)
    tasks.append(Task("start pattern 320 x1.0 release 1.4 run-off", "start", source, 1.0,
                      model.signal.p_word(SAMPLE_RATE, 320e6),
                      [(model.signal.b_word(11.625), 1)]))

    # holds of a retrain's length after lock
    holds = list(HOLDS)[::every]
    return_cycle = LOCK_CYCLES + (HOLDS.start + HOLDS.stop) // 2
    for kind, baud, scale, p_name, spread in (
            ("table", 320e6, 1.0, 4.0, (0.0, 0.0, 0.0)),
            ("table", 320e6, 0.8, 3.98, (0.0, 0.0, 0.0)),
            ("pattern", 320e6, 1.0, None, (0.0, 0.0, 0.0)),
            ("pattern", 320e6, 0.8, None, (40e3, 0.0, 0.25)),
            ("pattern", 80e6, 0.8, None, (0.0, -SSC_DEPTH * 1e6, 0.0)),
            ("random", 320e6, 0.8, None, (25e3, 0.0, 0.0)),
            ("random", 80e6, 1.0, None, (40e3, 0.0, 0.5)),
            ("random", 80e6, 0.8, None, (0.0, 0.0, 0.0))):
        ssc_freq, ppm, phase = spread
        source = Source(kind, baud, ssc_freq, ppm, phase, return_cycle, seed)
        seed += 1
        p_init = table_p[p_name] if kind == "table" else model.signal.p_word(SAMPLE_RATE, baud)
        extra = f"P_INIT {p_name:.2f}" if kind == "table" else spread_name(*spread)
        name = group_name("hold", kind, baud, scale, extra)
        tasks += [Task(name, "hold", source, scale, p_init, part)
                  for part in chunks(holds, POINTS_PER_TASK // 4)]
    return tasks


# Summary

def describe(group_results):
    """Per-point rows of a group, each with its task's input."""
    rows = []
    for result in group_results:
        for record in result["points"]:
            row = dict(record)
            row.update(scale=result["scale"], p_init=result["p_init"], **{
                key: result["source"][key] for key in ("kind", "baud", "ssc_freq", "ppm")})
            row["ssc_phase_at_anchor"] = result["source"]["phase"]
            rows.append(row)
    return rows


def summarize(results, every):
    groups = {}
    for result in results:
        groups.setdefault(result["group"], []).append(result)
    summary = []
    for name, members in groups.items():
        rows = describe(members)
        passed = [row for row in rows if not row["failures"]]
        failed = [row for row in rows if row["failures"]]
        settle = np.array([row["settle_updates"] for row in passed]) if passed else None
        summary.append(({
            "group": name,
            "points": len(rows),
            "failed": len(failed),
            "not_judged": sum(row["failures"][0].startswith("no lock") for row in failed),
            "settle_worst": int(settle.max()) if passed else None,
            "settle_median": float(np.median(settle)) if passed else None,
            "error_after_worst_ui": max((row["error_after_ui"] for row in passed), default=None),
            "reference_swing_worst_ui": max(member["reference"]["tie_swing_ui"]
                                            for member in members),
            "failures": failure_cases(failed, every),
            "seconds": sum(member["seconds"] for member in members),
        }, failed))
    return summary


def ranges(values, step):
    """Sorted values as ``[first, last]`` runs of ``step``."""
    runs = []
    for value in sorted(values):
        if runs and abs(value - runs[-1][1] - step) < step / 2:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return runs


def failure_cases(failed, every):
    """Failed points gathered by input and run start, with the start phases or hold lengths
    as runs."""
    cases = {}
    for row in failed:
        key = (row["kind"], row["ssc_freq"], row["ppm"], row["ssc_phase_at_anchor"],
               row["p_init"], row.get("run_start"))
        cases.setdefault(key, []).append(row)
    listed = []
    for (kind, ssc_freq, ppm, phase, p_init, run_start), rows in cases.items():
        judged = [row for row in rows if "settle_updates" in row]
        case = {"input": spread_name(ssc_freq, ppm, phase), "p_init": p_init / model.p_one,
                "run_start": run_start, "points": len(rows),
                "failures": sorted({kind for row in rows for kind in row["failures"]})}
        if "hold" in rows[0]:
            case["holds"] = ranges([row["hold"] for row in rows], every)
        elif judged:
            case["b_init_samples"] = ranges([row["b_init_samples"] for row in rows],
                                            every / STEPS_PER_SAMPLE)
        if judged:
            for name in ("settle_updates", "p_end", "slips", "error_end_ui"):
                values = [row[name] for row in judged]
                case[name] = [min(values), max(values)]
        listed.append(case)
    return listed


def span(first, last, form="g"):
    return f"{first:{form}}" if first == last else f"{first:{form}}-{last:{form}}"


def case_line(case):
    where = "holds" if "holds" in case else "B_INIT"
    spans = case.get("holds", case.get("b_init_samples", []))
    text = ", ".join(span(*pair) for pair in spans[:6]) + (" ..." if len(spans) > 6 else "")
    start = "" if case["run_start"] is None else f", run start {case['run_start']}"
    line = (f"    {case['input']}, P_INIT {case['p_init']:.4f}{start}: {case['points']} points, "
            f"{where} {text}")
    if "settle_updates" in case:
        line += (f", settle {span(*case['settle_updates'])}, P at the end "
                 f"{span(*case['p_end'], '.4f')}, slips {span(*case['slips'])}")
    return line + "  " + ", ".join(case["failures"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model-root", type=pathlib.Path, default=HERE,
                        help="folder that holds the lawu package to run (another commit's model)")
    parser.add_argument("--every", type=int, default=1,
                        help="take every n-th start phase and hold length, for a trial run")
    parser.add_argument("--jobs", type=int, default=10)
    parser.add_argument("--listed", type=int, default=20,
                        help="failed cases printed per group (all are in the JSON)")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="results JSON")
    parser.add_argument("--failures", type=pathlib.Path,
                        help="JSON of every failed point with its figures")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 10:
        parser.error("--jobs must lie between 1 and 10")
    if not (args.model_root / "lawu" / "datapath.py").is_file():
        parser.error(f"no lawu package in {args.model_root}")
    load_model(args.model_root.resolve())
    if not TABLE_FILE.is_file():
        parser.error(f"{TABLE_FILE} is missing")

    tasks = plan(args.every)
    started = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(one_task, tasks, chunksize=1)
    elapsed = time.time() - started
    summary, failed_points = zip(*summarize(results, args.every))

    acquire_updates = getattr(model.formats, "ACQUIRE_UPDATES", None)
    print(f"model {args.model_root}, ACQUIRE_UPDATES {acquire_updates}")
    print(f"{'group':<48} {'points':>6} {'failed':>6} {'unjudged':>8} {'worst':>6} "
          f"{'median':>7} {'error after':>11}")
    for group in summary:
        worst = "-" if group["settle_worst"] is None else str(group["settle_worst"])
        median = "-" if group["settle_median"] is None else f"{group['settle_median']:.0f}"
        error = "-" if group["error_after_worst_ui"] is None else \
            f"{group['error_after_worst_ui']:.4f}"
        print(f"{group['group']:<48} {group['points']:6d} {group['failed']:6d} "
              f"{group['not_judged']:8d} {worst:>6} {median:>7} {error:>11}")
        for case in group["failures"][:args.listed]:
            print(case_line(case))
        if len(group["failures"]) > args.listed:
            print(f"    and {len(group['failures']) - args.listed} more")

    points = sum(group["points"] for group in summary)
    failed = sum(group["failed"] for group in summary)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({
        "model_root": str(args.model_root), "acquire_updates": acquire_updates,
        "over_rate_grace": model.formats.OVER_RATE_GRACE, "error_limit_ui": ERROR_LIMIT_UI,
        "p_margin": P_MARGIN, "start_sets": START_SETS, "every": args.every,
        "jobs": args.jobs, "seconds": elapsed, "points": points, "failed": failed,
        "groups": list(summary)}, indent=1) + "\n")
    if args.failures:
        args.failures.parent.mkdir(parents=True, exist_ok=True)
        args.failures.write_text(json.dumps(
            {group["group"]: rows for group, rows in zip(summary, failed_points)}) + "\n")
    print(f"{points - failed} of {points} points acquired, {failed} failed, "
          f"{elapsed:.0f} s with {args.jobs} processes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
