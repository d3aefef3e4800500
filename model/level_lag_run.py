#!/usr/bin/env python3
"""Decisions and residuals of the bit-exact data path around a lane offset step, per LEVEL_LAG."""

import argparse
import json
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lawu import datapath, formats, loop_design, signal, tie  # noqa: E402

# The ADC lane offsets of testbench case lane_offsets, in codes
LANE_OFFSETS = (3, -2, 5, -4, 1, -3, 4, -1, 2, -5, 3, 0, -2, 4, -3, 1)
RESID_ONE = float(1 << formats.FORMATS["resid_ui"]["frac"])
ERROR_ONE = float(1 << formats.FORMATS["pd_error"]["frac"])
STEP_SET = 8000
SETS = 16000
TRANSIENT = 3000
LEVEL_EVERY = 10
LAGS = (2, 4, 6, 8)
# Lag 6 may differ from lag 4 by no more than these
MISDECISION_LIMIT = 2
RESIDUAL_LIMIT_UI = 0.002
TIE_LIMIT_UI = 0.002


def stimulus(baud, offsets_before, offsets_after, seed, sets=SETS, step_set=STEP_SET):
    """ADC codes of PAM4 with ISI, noise, jitter and 0.5% spread whose lane offsets change
    from one set to the other at ``step_set``, as an ADC offset step or a LANE_OFFSET write
    would."""
    config = signal.SignalConfig(
        baud=baud, n_cycles=sets + 3, seed=seed, ssc_depth=0.005, ssc_freq=40e3,
        rj_rms_ui=0.02, noise_rms=1.5, channel=(0.85, 0.15), rise_ui=0.5,
        lane_offset=tuple(offsets_before), start_phase_ui=0.3)
    generated = signal.generate(config)
    codes = generated.cycles().astype(np.int64)
    step = np.asarray(offsets_after) - np.asarray(offsets_before)
    codes[1 + step_set:] += step[None, :]
    generated.codes = np.clip(codes, 0, signal.CODE_MAX).reshape(-1)
    return generated


def measure(case):
    """Run one lag over one stimulus and return its per-window figures."""
    baud, lag, before, after, seed = case
    generated = stimulus(baud, before, after, seed)
    registers = loop_design.register_values(baud)
    registers["P_INIT"] = signal.p_word(generated.config.sample_rate, baud)
    config = datapath.Config.from_registers(registers)
    cond, valid = datapath.condition(generated.codes, True, False, config)

    saved = formats.LEVEL_LAG
    formats.LEVEL_LAG = lag
    try:
        result = datapath.run(cond, valid, config, run_start=1, level_every=LEVEL_EVERY)
    finally:
        formats.LEVEL_LAG = saved

    # Every kept boundary against the transmitter's
    times, sets = tie.nco_boundaries(result, 1)
    error, matched = tie.time_error(times, generated.boundary_times)
    keep = result.keep
    assert len(sets) == int(keep.sum())
    slot_valid = result.slot_valid[keep]
    decided = result.symbol[keep]
    truth_after = generated.symbols[matched]
    truth_before = generated.symbols[matched - 1]
    judged = slot_valid & (np.abs(error) < 0.3)
    wrong_symbol = judged & (decided != truth_after)
    transition = result.transition[keep]
    wrong_class = judged & (transition != (truth_before != truth_after))
    klass = result["class"][keep]
    cross = result.cross[keep]
    resid = result.resid_ui[keep] / RESID_ONE
    lock = tie.lock_set(error, sets)
    lane = np.where(cross, result.interval[keep] % formats.LANES, -1)

    # Time for each level to make 63% of its move after the step
    snapshots = np.asarray(result.level_snapshots, dtype=float)
    level_sets = np.asarray(result.level_sets)
    start = snapshots[np.searchsorted(level_sets, STEP_SET) - 1]
    final = snapshots[-1]
    move = final - start
    moving = np.abs(move) >= 4 << formats.FORMATS["level"]["frac"] >> 1
    reached = np.abs(snapshots - start[None]) >= 0.63 * np.abs(move)[None]
    reached &= level_sets[:, None, None] >= STEP_SET
    first = np.where(reached.any(axis=0), level_sets[np.argmax(reached, axis=0)] - STEP_SET, -1)
    settle_sets = first[moving]

    windows = {"settled": (STEP_SET - TRANSIENT, STEP_SET),
               "first 200 sets": (STEP_SET, STEP_SET + 200),
               "transient": (STEP_SET, STEP_SET + TRANSIENT),
               "after": (STEP_SET + TRANSIENT, len(result.m))}
    figures = {"baud": baud, "lag": lag, "seed": seed, "lock_set": lock,
               "level_settle_sets": [int(np.median(settle_sets)), int(settle_sets.max())]
               if len(settle_sets) else [0, 0],
               "misses": int(result.miss_count[-1]), "slips": int(result.slip_count[-1])}
    for name, (first, last) in windows.items():
        inside = (sets >= first) & (sets < last)
        per_class = []
        for c in range(12):
            chosen = inside & cross & (klass == c)
            per_class.append(float(resid[chosen].mean()) if chosen.any() else float("nan"))
        per_lane = []
        for index in range(formats.LANES):
            chosen = inside & (lane == index)
            per_lane.append(float(resid[chosen].mean()) if chosen.any() else float("nan"))
        set_range = slice(first, last)
        figures[name] = {
            "wrong_symbols": int(wrong_symbol[inside].sum()),
            "wrong_transitions": int(wrong_class[inside].sum()),
            "judged": int(judged[inside].sum()),
            "class_residual": per_class,
            "lane_residual": per_lane,
            "pd_error_mean": float(result.pd_error[set_range][~result.pd_hold[set_range]].mean()
                                   / ERROR_ONE),
            "tie_mean": float(error[inside].mean()),
        }
    figures["tie"] = error.tolist()
    figures["sets"] = sets.tolist()
    return figures


def compare(runs, reference_lag=4, lag=6):
    """Largest differences of ``lag`` against ``reference_lag`` over the windows."""
    one = next(r for r in runs if r["lag"] == reference_lag)
    other = next(r for r in runs if r["lag"] == lag)
    difference = {}
    for name in ("settled", "first 200 sets", "transient", "after"):
        residual = np.nanmax(np.abs(np.subtract(one[name]["class_residual"],
                                                other[name]["class_residual"])))
        lane_residual = np.nanmax(np.abs(np.subtract(one[name]["lane_residual"],
                                                     other[name]["lane_residual"])))
        difference[name] = {
            "wrong_symbols": other[name]["wrong_symbols"] - one[name]["wrong_symbols"],
            "class_residual_ui": float(residual),
            "lane_residual_ui": float(lane_residual),
            "pd_error_samples": other[name]["pd_error_mean"] - one[name]["pd_error_mean"],
        }
    # Boundaries may differ in number after a deferral, so the TIE is compared per set
    per_set_one = np.bincount(one["sets"], one["tie"]) / np.maximum(np.bincount(one["sets"]), 1)
    per_set_other = (np.bincount(other["sets"], other["tie"])
                     / np.maximum(np.bincount(other["sets"]), 1))
    span = slice(STEP_SET, min(len(per_set_one), len(per_set_other)))
    kernel = np.ones(64) / 64
    smooth = np.convolve(per_set_other[span] - per_set_one[span], kernel, mode="valid")
    difference["tie_ui"] = float(np.abs(smooth).max())
    return difference


def cases(seed):
    zero = (0,) * formats.LANES
    negative = tuple(-value for value in LANE_OFFSETS)
    return {
        "static offsets": (LANE_OFFSETS, LANE_OFFSETS, seed),
        "step 0 to offsets": (zero, LANE_OFFSETS, seed + 1),
        "step -offsets to +offsets": (negative, LANE_OFFSETS, seed + 2),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--baud", type=float, nargs="+", default=[320e6, 80e6])
    parser.add_argument("--lag", type=int, nargs="+", default=list(LAGS))
    parser.add_argument("--against", type=int, default=formats.LEVEL_LAG,
                        help="lag compared with lag 4")
    parser.add_argument("--seed", type=int, default=501)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="results JSON")
    args = parser.parse_args()
    if 4 not in args.lag or args.against not in args.lag:
        parser.error(f"the comparison needs lags 4 and {args.against}")

    plan = [(baud, name, lag, before, after, seed)
            for baud in args.baud
            for name, (before, after, seed) in cases(args.seed).items()
            for lag in args.lag]
    with multiprocessing.Pool(args.jobs) as pool:
        runs = pool.map(measure, [(baud, lag, before, after, seed)
                                  for baud, _, lag, before, after, seed in plan])

    failed = 0
    summary = []
    print(f"{'MBd':>4} {'case':<26} {'lag':>3} {'lock':>5} {'wrong settled':>13} "
          f"{'wrong 200':>9} {'wrong transient':>15} {'wrong after':>11} "
          f"{'lane shift 200 (UI)':>19} {'level 63% (sets)':>16} {'misses':>6}")
    for (baud, name, lag, *_), run in zip(plan, runs):
        run["case"] = name
        settled = np.array(run["after"]["lane_residual"])
        early = np.array(run["first 200 sets"]["lane_residual"])
        shift = float(np.nanmax(np.abs(early - settled)))
        run["lane_shift_first_200"] = shift
        print(f"{baud / 1e6:4.0f} {name:<26} {lag:3d} {run['lock_set']:5d} "
              f"{run['settled']['wrong_symbols']:13d} {run['first 200 sets']['wrong_symbols']:9d} "
              f"{run['transient']['wrong_symbols']:15d} {run['after']['wrong_symbols']:11d} "
              f"{shift:19.4f} {run['level_settle_sets'][0]:7d} {run['level_settle_sets'][1]:8d} "
              f"{run['misses']:6d}")
        failed += run["slips"] != 0

    print(f"\n{'MBd':>4} {'case':<26} {'window':<15} {'extra wrong':>11} "
          f"{'class residual':>14} {'lane residual':>13} {'pd_error':>9}  result")
    for baud in args.baud:
        for name in cases(args.seed):
            group = [run for (b, n, *_), run in zip(plan, runs) if b == baud and n == name]
            difference = compare(group, lag=args.against)
            difference.update({"baud": baud, "case": name})
            passed = difference["tie_ui"] < TIE_LIMIT_UI
            for window in ("settled", "first 200 sets", "transient", "after"):
                row = difference[window]
                ok = (abs(row["wrong_symbols"]) <= MISDECISION_LIMIT
                      and row["class_residual_ui"] < RESIDUAL_LIMIT_UI
                      and row["lane_residual_ui"] < RESIDUAL_LIMIT_UI)
                passed = passed and ok
                print(f"{baud / 1e6:4.0f} {name:<26} {window:<15} {row['wrong_symbols']:11d} "
                      f"{row['class_residual_ui']:14.4f} {row['lane_residual_ui']:13.4f} "
                      f"{row['pd_error_samples']:9.5f}  "
                      f"{'pass' if ok else 'FAIL'}")
            print(f"{baud / 1e6:4.0f} {name:<26} {'TIE, smoothed':<15} {'':>11} "
                  f"{difference['tie_ui']:14.4f} {'':>13} {'':>9}  "
                  f"{'pass' if difference['tie_ui'] < TIE_LIMIT_UI else 'FAIL'}")
            difference["pass"] = passed
            failed += not passed
            summary.append(difference)

    for run in runs:
        del run["tie"], run["sets"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({"step_set": STEP_SET, "sets": SETS, "transient": TRANSIENT,
                                    "runs": runs, "against": args.against,
                                    "against_lag4": summary},
                                   indent=1) + "\n")
    print(f"{len(summary) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
