#!/usr/bin/env python3
"""ADC clock stops under down-spread in the bit-exact model, each followed by its retrain."""

import argparse
import dataclasses
import json
import multiprocessing
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lawu import datapath, formats, lock, signal, tie  # noqa: E402
from lock_run import defaults, loop_registers  # noqa: E402
from tie_run import signal_config  # noqa: E402

SAMPLE_RATE = 1.28e9
CYCLE_RATE = 80e6
CYCLES_PER_US = CYCLE_RATE / 1e6
SAMPLES = formats.SAMPLES_PER_CYCLE
P_ONE = float(1 << formats.FORMATS["nco_p"]["frac"])
RUN_START = 1
SSC_DEPTH = 0.005

BAUDS = (320e6, 80e6)
SCALES = (1.0, 0.8)
SHAPES = ("triangle", "sine")
SSC_FREQS = (25e3, 30e3, 35e3, 40e3)
PHASES = 16

# Stop and retrain, from ADC capture (Clock loss and restart, Timing budget of a retrain). The
# sample clock runs for four 10 MHz beat edges after its return before the training run
# restarts the dividers, which stops it again for three steps of 9 clk_reg cycles.
LOCK_US = (60.0, 90.0)
STOP_US = (2.0, 8.0)
RETRAIN_US = (179.6, 233.6)
PRESENT_US = 0.4
RESTART_US = 0.54
REQUEST_SETS = 16

# Outcome after the return, from the specification (Loop and NCO) and Operation (Starting
# the loop, Lock and over-rate). The error is the recovered boundary against that of the same
# loop on the same input without the stop, so the tracking error that the modulation leaves
# on both cancels. The acquisition time is OVER_RATE_GRACE.
SETTLE_UPDATES = formats.OVER_RATE_GRACE
ERROR_LIMIT_UI = 0.01
# Where a boundary meets the cycle edge, one run can take it a set before the other, and the
# two loops then part for a few sets by up to 0.01 UI at 80 MBd. The median removes that.
ERROR_MEDIAN_SETS = 9
LOCK_LIMIT_US = 100.0
AFTER_SETS = 12000
# P is in the spread give or take the loop's noise, which the loop without the stop must
# also keep within
P_MARGIN = 0.001


@dataclasses.dataclass
class Stop:
    """One clock stop. ``phase`` is the modulation phase at the last cycle before the stop."""

    baud: float
    scale: float
    shape: str
    ssc_freq: float
    phase: float
    lock_us: float
    stop_us: float
    retrain_us: float
    seed: int


def segments(stop):
    """``(first signal cycle, cycles, valid)`` of each stretch that reaches the model."""
    lock_cycles = round(stop.lock_us * CYCLES_PER_US)
    gap = round(stop.stop_us * CYCLES_PER_US)
    present = round(PRESENT_US * CYCLES_PER_US)
    restart = round(RESTART_US * CYCLES_PER_US)
    training = round(stop.retrain_us * CYCLES_PER_US) - present - restart
    first_return = lock_cycles + gap
    first_training = first_return + present + restart
    return [(0, lock_cycles, True), (first_return, present, False),
            (first_training, training, False), (first_training + training, AFTER_SETS, True)]


def schedule(parts):
    """Signal cycle and capture valid bit of every input cycle."""
    source = np.concatenate([first + np.arange(count) for first, count, _ in parts])
    valid = np.concatenate([np.full(count, valid) for _, count, valid in parts])
    return source, valid


def stop_config(stop, cycles):
    lock_cycles = round(stop.lock_us * CYCLES_PER_US)
    start = (stop.phase - (lock_cycles - 1) * stop.ssc_freq / CYCLE_RATE) % 1.0
    return dataclasses.replace(signal_config(stop.baud, stop.ssc_freq, 1, stop.seed),
                               n_cycles=cycles, ssc_shape=stop.shape, ssc_phase=start,
                               ssc_depth=SSC_DEPTH)


def next_boundaries(result, source):
    """Time of the NCO's next boundary ``B`` in every set, in samples of the signal. At 80 MBd
    ``B`` can lie past sample 16, where the set keeps no boundary."""
    return SAMPLES * source[RUN_START:RUN_START + len(result.B)] + result.B / P_ONE


def running_median(values, width):
    """Centred running median, the ends padded with their nearest value."""
    half = width // 2
    padded = np.concatenate([np.full(half, values[0]), values, np.full(half, values[-1])])
    return np.median(np.lib.stride_tricks.sliding_window_view(padded, width), axis=1)


def outcome(config, parts, registers, lock_registers):
    """Run the stop and the same input without it, and judge the return."""
    generated = signal.generate(config)
    cycles = generated.cycles()
    model = datapath.Config.from_registers(registers)

    source, valid = schedule(parts)
    cond, cond_valid = datapath.condition(cycles[source], valid, False, model)
    result = datapath.run(cond, cond_valid, model, run_start=RUN_START)
    through = np.arange(source[-1] + 1)
    cond, cond_valid = datapath.condition(cycles[through], True, False, model)
    reference = datapath.run(cond, cond_valid, model, run_start=RUN_START)

    # sets of the return
    sets = len(result.B)
    centre = source[RUN_START:RUN_START + sets]
    lock_cycles = parts[0][1]
    first_hold = lock_cycles - RUN_START - 1
    first_valid = int(np.nonzero(result.set_valid[first_hold:])[0][0]) + first_hold
    first_update = first_valid + formats.LOOP_DELAY - 1
    settled_from = first_update + SETTLE_UPDATES
    unlock = np.zeros(sets, dtype=bool)
    request = first_hold + 2
    unlock[request:request + REQUEST_SETS] = True

    # error against the loop that never stopped
    stop_tie = tie.time_error(next_boundaries(result, source), generated.boundary_times)[0]
    same_tie = tie.time_error(next_boundaries(reference, through), generated.boundary_times)[0]
    error = stop_tie - same_tie[centre - RUN_START]
    error = running_median((error + 0.5) % 1.0 - 0.5, ERROR_MEDIAN_SETS)
    after = slice(first_update, sets)
    late = np.nonzero(~(np.abs(error[after]) < ERROR_LIMIT_UI))[0]
    settle = int(late[-1] + 1) if len(late) else 0
    error_after = np.abs(error[settled_from:])

    # UI length against the spread
    p_low = registers["P_INIT"] * (1 - P_MARGIN)
    p_high = registers["P_INIT"] / (1 - SSC_DEPTH) * (1 + P_MARGIN)
    p_after = result.P[settled_from:]
    p_outside = np.nonzero((p_after < p_low) | (p_after > p_high))[0]
    p_same = reference.P[centre[settled_from] - RUN_START:]

    # lock detector, with the clock-loss request as the sample side takes it
    detection = lock.detect(lock.set_inputs(result), lock_registers, unlock=unlock)
    before = [n for n in detection.locks() if n < first_hold]
    relocked = [n for n in detection.locks() if n >= first_valid]
    lost_after = [n for n, _ in detection.losses() if relocked and n > relocked[0]]
    reference_detection = lock.detect(lock.set_inputs(reference), lock_registers)

    slips_after = int(result.slip_count[-1] - result.slip_count[settled_from - 1])
    record = {
        "sets": sets,
        "first_valid_set": first_valid,
        "held_p": float(result.P[first_valid] / P_ONE),
        "held_r": int(result.R[first_valid]),
        "tx_ui_at_return": float(signal.ui_length(config, SAMPLES * centre[first_valid])),
        "settle_updates": settle,
        "error_max_after_ui": float(error_after.max()),
        "p_min": float(p_after.min() / P_ONE),
        "p_max": float(p_after.max() / P_ONE),
        "p_end": float(result.P[-1] / P_ONE),
        "r_end": int(result.R[-1]),
        "p_outside_sets": int(len(p_outside)),
        "p_first_outside_update": int(p_outside[0] + SETTLE_UPDATES) if len(p_outside) else None,
        "slips_return": int(result.slip_count[settled_from - 1]
                            - result.slip_count[first_hold]),
        "slips_after": slips_after,
        "start_slips": int(result.slip_count[first_hold]),
        "start_over_rate": bool(result.over_rate[first_hold]),
        "over_rate_after_stop": bool(result.over_rate[-1] and not result.over_rate[first_hold]),
        "locked_before": bool(before),
        "relock_us": (relocked[0] - first_valid) / CYCLES_PER_US if relocked else None,
        "losses_after_relock": len(lost_after),
        "locked_at_end": bool(detection.locked[-1]),
        "reference_locked": bool(reference_detection.locked[-1]),
        "reference_losses": len(reference_detection.losses()),
        "reference_slips_after": int(reference.slip_count[-1]
                                     - reference.slip_count[centre[settled_from] - RUN_START]),
        "reference_p_min": float(p_same.min() / P_ONE),
        "reference_p_max": float(p_same.max() / P_ONE),
        "reference_p_outside_sets": int(np.sum((p_same < p_low) | (p_same > p_high))),
    }
    record["failures"] = failures(record)
    record["passed"] = not record["failures"]
    return record, result, error


def failures(record):
    """Every way in which a stop fails; an empty list passes."""
    found = []
    if not record["reference_locked"] or record["reference_losses"] or \
            record["reference_slips_after"] or record["reference_p_outside_sets"]:
        found.append("no lock without the stop")
    if not record["locked_before"]:
        found.append("no lock before the stop")
    if record["settle_updates"] > SETTLE_UPDATES:
        found.append("error")
    if record["p_outside_sets"]:
        found.append("P")
    if record["slips_after"] or record["over_rate_after_stop"]:
        found.append("slip")
    if record["relock_us"] is None or record["relock_us"] > LOCK_LIMIT_US \
            or record["losses_after_relock"] or not record["locked_at_end"]:
        found.append("lock")
    return found


def stops(seed, phases):
    """The sweep: every rate, gain, shape, frequency and profile phase, with the lock time,
    stop length and retrain time drawn per stop."""
    plan = []
    count = len(BAUDS) * len(SCALES) * len(SHAPES) * len(SSC_FREQS) * phases
    draws = np.random.PCG64(np.random.SeedSequence([seed, 40])).random_raw(4 * count)
    uniform = ((draws >> np.uint64(11)).astype(np.float64) * 2.0 ** -53).reshape(-1, 4)
    index = 0
    for baud in BAUDS:
        for scale in SCALES:
            for shape in SHAPES:
                for ssc_freq in SSC_FREQS:
                    for step in range(phases):
                        lock_us, stop_us, retrain_us = (
                            low + (high - low) * uniform[index, part]
                            for part, (low, high) in enumerate((LOCK_US, STOP_US, RETRAIN_US)))
                        plan.append(Stop(baud, scale, shape, ssc_freq,
                                         float((step + uniform[index, 3]) / phases),
                                         round(float(lock_us), 2), round(float(stop_us), 2),
                                         round(float(retrain_us), 2), seed + index))
                        index += 1
    return plan


def one_stop(stop):
    started = time.time()
    parts = segments(stop)
    config = stop_config(stop, parts[-1][0] + parts[-1][1] + 2)
    record, _, _ = outcome(config, parts, loop_registers(stop.baud, stop.scale),
                           defaults(stop.baud))
    record.update(dataclasses.asdict(stop))
    record["seconds"] = time.time() - started
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phases", type=int, default=PHASES,
                        help="profile phases per rate, gain, shape and frequency")
    parser.add_argument("--seed", type=int, default=2101)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="results JSON")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must lie between 1 and 4")

    plan = stops(args.seed, args.phases)
    started = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(one_stop, plan, chunksize=1)
    elapsed = time.time() - started

    print(f"{'MBd':>4} {'gain':>4} {'shape':>8} {'kHz':>4} {'phase':>5} {'lock':>5} "
          f"{'stop':>4} {'retr':>5} {'held P':>7} {'tx UI':>7} {'settle':>6} {'P min':>7} "
          f"{'P max':>7} {'slips':>5} {'relock':>6}  result")
    for row in results:
        relock = "-" if row["relock_us"] is None else f"{row['relock_us']:.1f}"
        print(f"{row['baud'] / 1e6:4.0f} {row['scale']:4.1f} {row['shape']:>8} "
              f"{row['ssc_freq'] / 1e3:4.0f} {row['phase']:5.3f} {row['lock_us']:5.1f} "
              f"{row['stop_us']:4.1f} {row['retrain_us']:5.1f} {row['held_p']:7.4f} "
              f"{row['tx_ui_at_return']:7.4f} {row['settle_updates']:6d} {row['p_min']:7.4f} "
              f"{row['p_max']:7.4f} {row['slips_return'] + row['slips_after']:5d} {relock:>6}  "
              + ("pass" if row["passed"] else "FAIL " + ", ".join(row["failures"])))
    failed = sum(not row["passed"] for row in results)
    unjudged = sum(not row["locked_before"] or "no lock without the stop" in row["failures"]
                   for row in results)
    print(f"\n{unjudged} stops could not be judged, because the loop had not locked from its "
          "start")

    # settling of the stops that re-acquired
    print(f"{'MBd':>4} {'gain':>4} {'stops':>5} {'latest settling':>15} {'error after':>11} "
          f"{'relock us':>11}")
    for baud in BAUDS:
        for scale in SCALES:
            group = [row for row in results
                     if row["baud"] == baud and row["scale"] == scale and row["passed"]]
            if not group:
                continue
            relock = [row["relock_us"] for row in group]
            print(f"{baud / 1e6:4.0f} {scale:4.1f} {len(group):5d} "
                  f"{max(row['settle_updates'] for row in group):15d} "
                  f"{max(row['error_max_after_ui'] for row in group):11.4f} "
                  f"{min(relock):5.1f}-{max(relock):5.1f}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({
        "settle_updates": SETTLE_UPDATES, "error_limit_ui": ERROR_LIMIT_UI,
        "lock_limit_us": LOCK_LIMIT_US, "p_margin": P_MARGIN, "jobs": args.jobs,
        "seconds": elapsed, "stops": results}, indent=1) + "\n")
    print(f"{len(results) - failed} of {len(results)} stops re-acquired, {failed} failed, "
          f"{elapsed:.0f} s with {args.jobs} processes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
