#!/usr/bin/env python3
"""Open-loop characteristic of the phase detector in the bit-exact data path."""

import argparse
import dataclasses
import json
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lawu import datapath, formats, signal  # noqa: E402
from tie_run import signal_config  # noqa: E402

SAMPLE_RATE = 1.28e9
P_ONE = 1 << formats.FORMATS["nco_p"]["frac"]
ERROR_ONE = 1 << formats.FORMATS["pd_error"]["frac"]
STEPS = 64
SETS = 1500
SETTLE = 200
# linear where the mean error is within LINEAR_UI of the offset and its spread below
# SPREAD_UI
LINEAR_UI = 0.02
SPREAD_UI = 0.1


def pattern_config(baud, cycles):
    """A repeated 256-symbol pattern with fast edges and the ADC's lane errors."""
    rng = np.random.default_rng(101)
    lane_offset = tuple(float(x) for x in rng.integers(-4, 5, 16))
    lane_gain = tuple(float(x) for x in rng.uniform(0.875, 1.125, 16))
    symbols = tuple(int(x) for x in np.random.default_rng(1).integers(0, 4, 256))
    return signal.SignalConfig(baud=baud, n_cycles=cycles, seed=7, rise_ui=0.35,
                               levels=(-90.0, -30.0, 30.0, 90.0), lane_offset=lane_offset,
                               lane_gain=lane_gain, start_phase_ui=0.5, symbols=symbols)


def random_config(baud, cycles):
    """Random PAM4 with the ISI, noise, jitter and lane offsets of the TIE run."""
    return dataclasses.replace(signal_config(baud, 33e3, 1, 11), n_cycles=cycles,
                               ssc_depth=0.0)


INPUTS = {"pattern": pattern_config, "random": random_config}


def one_point(job):
    """Mean and spread of pd_error in UI with the NCO held ``offset`` UI early."""
    name, baud, offset = job
    # The loop's gains are 0 and its run starts with a restart, so the signal runs at the
    # restart's UI and the NCO keeps the offset for the whole run.
    p_init = signal.p_word(SAMPLE_RATE, baud)
    p_run = datapath.restart_p(p_init)
    ui = p_run / P_ONE
    config = dataclasses.replace(INPUTS[name](baud, SETS + 4), baud=SAMPLE_RATE / ui)
    first = config.start_phase_ui * ui
    registers = {"PHASE_GAIN": 0, "FREQ_GAIN": 0, "RAMP_GAIN": 0, "P_INIT": p_init,
                 "B_INIT": signal.b_word((first - offset * ui) % 16)}
    model = datapath.Config.from_registers(registers)
    cond, valid = datapath.condition(signal.generate(config).cycles(), True, False, model)
    result = datapath.run(cond, valid, model, run_start=1, n_sets=SETS)
    crossed = result.pd_weight[SETTLE:] > 0
    error = result.pd_error[SETTLE:][crossed] / ERROR_ONE / ui
    return {"offset_ui": offset, "mean_ui": float(error.mean()), "spread_ui": float(error.std())}


def linear_range(points):
    """Largest offset either side up to which every point is linear, around the static
    offset that the input's ISI leaves at an offset of 0."""
    static = next(p["mean_ui"] for p in points if p["offset_ui"] == 0)
    edge = []
    for sign in (1, -1):
        reach = 0.0
        for point in sorted((p for p in points if sign * p["offset_ui"] >= 0),
                            key=lambda p: abs(p["offset_ui"])):
            if abs(point["mean_ui"] - static - point["offset_ui"]) > LINEAR_UI or \
                    point["spread_ui"] > SPREAD_UI:
                break
            reach = abs(point["offset_ui"])
        edge.append(reach)
    return min(edge)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    offsets = [(k - STEPS // 2) / STEPS for k in range(STEPS)]
    jobs = [(name, baud, offset) for name in INPUTS for baud in (320e6, 80e6)
            for offset in offsets]
    with multiprocessing.Pool(args.jobs) as pool:
        points = pool.map(one_point, jobs)

    groups = []
    for name in INPUTS:
        for baud in (320e6, 80e6):
            group = [p for (n, b, _), p in zip(jobs, points) if n == name and b == baud]
            static = next(p["mean_ui"] for p in group if p["offset_ui"] == 0)
            groups.append({"input": name, "baud": baud, "static_ui": static,
                           "linear_ui": linear_range(group),
                           "points": group})
            print(f"{name} at {baud / 1e6:.0f} MBd: static offset {static:+.3f} UI, linear "
                  f"within {groups[-1]['linear_ui']:.3f} UI either side")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps({"sets": SETS, "settle": SETTLE, "groups": groups}, indent=1) + "\n")


if __name__ == "__main__":
    main()
