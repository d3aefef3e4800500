#!/usr/bin/env python3
"""Jitter transfer of the bit-exact loop at each baud rate against the linear loop design."""

import argparse
import cmath
import json
import math
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lawu import datapath, formats, loop_design, signal, tie  # noqa: E402
from tie_run import CYCLE_RATE, TRANSFER_UI, signal_config  # noqa: E402

FREQUENCIES = (50e3, 200e3, 300e3, 400e3, 500e3, 600e3, 700e3, 800e3, 900e3, 1.2e6, 1.8e6,
               3e6)
SETTLE_SETS = 4000
POINT_TOLERANCE_DB = 0.5
PEAK_TOLERANCE_DB = 0.3


def predicted_curve(baud, scale, frequencies, register_baud=None):
    words = loop_design.register_values(register_baud or baud, scale=scale)
    gains = loop_design.effective_gains(words["PHASE_GAIN"], words["FREQ_GAIN"],
                                        words["RAMP_GAIN"], baud)
    loop = loop_design.open_loop(np.asarray(frequencies, dtype=float), gains)
    return words, gains, loop / (1 + loop)


def predicted_peak(baud, scale, register_baud=None):
    """Peaking (dB) and its frequency (Hz) of the linear loop at the rounded register values."""
    frequency = np.linspace(20e3, 4e6, 39801)
    _, gains, transfer = predicted_curve(baud, scale, frequency, register_baud)
    index = int(np.argmax(np.abs(transfer)))
    return {"peaking_db": float(20 * np.log10(abs(transfer[index]))),
            "peak_frequency": float(frequency[index]),
            **loop_design.margins(gains)}


def measure(case):
    baud, frequency, scale, seed, sets, amplitude, register_baud = case
    depth = amplitude * math.pi ** 3 * frequency / (2 * baud)
    periods = max(4, (SETTLE_SETS + sets) * frequency / CYCLE_RATE)
    config = signal_config(baud, frequency, periods, seed, depth)
    generated = signal.generate(config)

    registers = loop_design.register_values(register_baud or baud, scale=scale)
    registers["P_INIT"] = signal.p_word(config.sample_rate, baud)
    model_config = datapath.Config.from_registers(registers)
    cond, valid = datapath.condition(generated.codes, True, False, model_config)
    result = datapath.run(cond, valid, model_config, run_start=1)
    measured = tie.transfer(result, generated, 1, SETTLE_SETS)
    return {"baud": baud, "frequency": frequency, "scale": scale, "seed": seed,
            "cycles": config.n_cycles, "slips": int(result.slip_count[-1]),
            "real": measured.real, "imag": measured.imag}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--baud", type=float, nargs="+", default=[320e6, 160e6, 80e6])
    parser.add_argument("--scale", type=float, nargs="+", default=[1.0, 0.8])
    parser.add_argument("--frequency", type=float, nargs="+", default=list(FREQUENCIES))
    parser.add_argument("--seeds", type=int, default=4, help="runs per point, averaged")
    parser.add_argument("--seed", type=int, default=211)
    parser.add_argument("--sets", type=int, default=40000, help="measured sets per run")
    parser.add_argument("--amplitude", type=float, default=TRANSFER_UI,
                        help="jitter at the fundamental in UI")
    parser.add_argument("--register-baud", type=float,
                        help="use the register values tabulated for this baud rate")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="results JSON")
    args = parser.parse_args()

    cases = [(baud, frequency, scale, args.seed + index * args.seeds + repeat, args.sets,
              args.amplitude, args.register_baud)
             for baud in args.baud for scale in args.scale
             for index, frequency in enumerate(args.frequency)
             for repeat in range(args.seeds)]
    with multiprocessing.Pool(args.jobs) as pool:
        runs = pool.map(measure, cases)

    # Average the complex response over the seeds of a point
    points = {}
    for run in runs:
        key = (run["baud"], run["scale"], run["frequency"])
        points.setdefault(key, []).append(complex(run["real"], run["imag"]))
    failed = 0
    rows = []
    peaks = []
    print(f"{'MBd':>4} {'gain':>4} {'kHz':>5} {'measured dB':>11} {'spread dB':>9} "
          f"{'linear dB':>9} {'measured deg':>12} {'linear deg':>10}  result")
    for baud in args.baud:
        for scale in args.scale:
            frequencies = list(args.frequency)
            _, _, linear = predicted_curve(baud, scale, frequencies, args.register_baud)
            measured_db = []
            for frequency, predicted in zip(frequencies, linear):
                values = points[(baud, scale, frequency)]
                mean = sum(values) / len(values)
                spread = 20 * np.log10(np.abs(values))
                row = {"baud": baud, "scale": scale, "frequency": frequency,
                       "measured_db": 20 * math.log10(abs(mean)),
                       "spread_db": float(spread.max() - spread.min()),
                       "predicted_db": 20 * math.log10(abs(predicted)),
                       "measured_deg": math.degrees(cmath.phase(mean)),
                       "predicted_deg": math.degrees(cmath.phase(predicted))}
                row["pass"] = abs(row["measured_db"] - row["predicted_db"]) < POINT_TOLERANCE_DB
                failed += not row["pass"]
                rows.append(row)
                measured_db.append(row["measured_db"])
                print(f"{baud / 1e6:4.0f} {scale:4.1f} {frequency / 1e3:5.0f} "
                      f"{row['measured_db']:11.2f} {row['spread_db']:9.2f} "
                      f"{row['predicted_db']:9.2f} {row['measured_deg']:12.1f} "
                      f"{row['predicted_deg']:10.1f}  {'pass' if row['pass'] else 'FAIL'}")

            design = predicted_peak(baud, scale)
            best = int(np.argmax(measured_db))
            _, _, at_best = predicted_curve(baud, scale, [frequencies[best]])
            peak = {"baud": baud, "scale": scale,
                    "measured_peak_db": measured_db[best],
                    "measured_peak_frequency": frequencies[best],
                    "linear_at_measured_peak_db": float(20 * np.log10(abs(at_best[0]))),
                    **{f"linear_{name}": value for name, value in design.items()}}
            peak["pass"] = (abs(peak["measured_peak_db"] - design["peaking_db"])
                            < PEAK_TOLERANCE_DB
                            and design["peaking_db"] - peak["linear_at_measured_peak_db"]
                            < PEAK_TOLERANCE_DB)
            failed += not peak["pass"]
            peaks.append(peak)

    print(f"\n{'MBd':>4} {'gain':>4} {'linear peak':>16} {'measured peak':>18} "
          f"{'crossover':>9} {'margin':>6}  result")
    for peak in peaks:
        print(f"{peak['baud'] / 1e6:4.0f} {peak['scale']:4.1f} "
              f"{peak['linear_peaking_db']:5.2f} dB "
              f"{peak['linear_peak_frequency'] / 1e3:4.0f} kHz "
              f"{peak['measured_peak_db']:5.2f} dB "
              f"{peak['measured_peak_frequency'] / 1e3:5.0f} kHz "
              f"{peak['linear_crossover'] / 1e3:5.0f} kHz {peak['linear_phase_margin']:5.1f}  "
              f"{'pass' if peak['pass'] else 'FAIL'}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({"loop_delay": formats.LOOP_DELAY,
                                    "amplitude_ui": args.amplitude,
                                    "register_baud": args.register_baud,
                                    "settle_sets": SETTLE_SETS, "sets": args.sets,
                                    "seeds": args.seeds, "points": rows, "peaks": peaks,
                                    "runs": runs}, indent=1) + "\n")
    total = len(rows) + len(peaks)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
