#!/usr/bin/env python3
"""Lock detector of the bit-exact model on generated PAM4: lock time, margins and losses."""

import argparse
import dataclasses
import json
import math
import multiprocessing
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lawu import datapath, formats, lock, loop_design, signal  # noqa: E402
from tie_run import signal_config  # noqa: E402

SAMPLE_RATE = 1.28e9
CYCLE_RATE = 80e6
SET_US = 1e6 / CYCLE_RATE
ERROR_ONE = 1 << formats.FORMATS["pd_error"]["frac"]
RUN_START = 1
PHASE_BINS = 16

BAUDS = (320e6, 160e6, 80e6)
SSC_FREQS = (25e3, 40e3)
SHAPES = ("triangle", "sine")
SCALES = (1.0, 0.8)

LOCK_LIMIT_US = 50.0
PERIODS_AFTER_LOCK = 20
LOSSES_PER_DAY = 1.0
SETS_PER_DAY = 86400 * CYCLE_RATE

# Defaults. A window holds 512 sets (6.4 us), so that three good windows after the first one
# still declare lock within 50 us, and four bad ones declare a loss within 32 us.
WINDOW = 512
ACQUIRE = 3
RELEASE = 4
MIN_DENSITY = 0.55
HALF_RATE_DENSITY = 0.375
SSC_DEPTH = 0.005
PATTERN_PERIODS = 22
PATTERNS = ("jp03a", "jp03b", "staircase", "no_repeat")
OUTER_SHARES = (0.14, 0.20)
REMOVALS = tuple(start + 97 * step for start in (4800, 8000) for step in range(6))


def boundaries(baud):
    """NCO boundaries in a window at the nominal UI, the top of a down-spread triangle."""
    return round(WINDOW * formats.SAMPLES_PER_CYCLE * baud / SAMPLE_RATE)


def cross_limit(baud):
    """LOCK_MIN_CROSS and its distance in binomial spreads from either side.

    A signal with the least specified transition density, at the bottom of a down-spread
    triangle, must pass, and one at half the rate (three eighths of the boundaries for
    random PAM4) must not. The limit sits where both are the same number of spreads away.
    """
    low_count = boundaries(baud) * (1 - SSC_DEPTH)
    low_mean = MIN_DENSITY * low_count
    low_spread = math.sqrt(low_count * MIN_DENSITY * (1 - MIN_DENSITY))
    high_mean = HALF_RATE_DENSITY * boundaries(baud)
    high_spread = math.sqrt(boundaries(baud) * HALF_RATE_DENSITY * (1 - HALF_RATE_DENSITY))
    limit = math.floor((low_mean * high_spread + high_mean * low_spread)
                       / (low_spread + high_spread))
    return limit, (low_mean - limit) / low_spread, (limit - high_mean) / high_spread


def defaults(baud):
    """Lock detector registers for a baud rate.

    LOCK_MIN_CROSS is that of ``cross_limit``, the kept-boundary bound 1/16 above the
    nominal count, the miss bound 1/64 of the boundaries and the error bound a mean |e| of
    3/64 UI per set.
    """
    count = boundaries(baud)
    ui_lsb = SAMPLE_RATE / baud * ERROR_ONE
    return {
        "LOCK_WINDOW": WINDOW,
        "LOCK_MIN_CROSS": cross_limit(baud)[0],
        "LOCK_MAX_ERROR": round(WINDOW * ui_lsb * 3 / 64),
        "LOCK_MAX_MISS": count // 64,
        "LOCK_MAX_KEPT": count * 17 // 16,
        "LOCK_COUNTS": ACQUIRE | RELEASE << 8,
    }


def loop_registers(baud, scale=1.0):
    registers = loop_design.register_values(baud, scale=scale)
    registers["P_INIT"] = signal.p_word(SAMPLE_RATE, baud)
    return registers


# Statistics

def log10_q(z):
    """log10 of the Gaussian upper tail Q(z)."""
    if z < 30:
        return math.log10(max(0.5 * math.erfc(z / math.sqrt(2)), 1e-300))
    density = -z * z / 2 - math.log(z * math.sqrt(2 * math.pi))
    return density / math.log(10)


def log10_sum(*logs):
    """log10 of a sum of terms given as log10."""
    peak = max(logs)
    return peak + math.log10(sum(10.0 ** (value - peak) for value in logs))


def poisson_upper(events, confidence=0.95):
    """Upper confidence limit of a Poisson mean after ``events`` counts."""
    def cdf(mean):
        term = total = math.exp(-mean)
        for k in range(1, events + 1):
            term *= mean / k
            total += term
        return total

    low, high = 0.0, events + 10.0 + 10 * math.sqrt(events + 1)
    for _ in range(200):
        middle = (low + high) / 2
        if cdf(middle) > 1 - confidence:
            low = middle
        else:
            high = middle
    return high


def log10_poisson_above(mean, limit):
    """log10 P(X > limit) for X Poisson with ``mean``, summed from its first terms."""
    if mean <= 0:
        return -math.inf
    logs = [-mean + k * math.log(mean) - math.lgamma(k + 1) for k in range(limit + 1, limit + 60)]
    peak = max(logs)
    return (peak + math.log(sum(math.exp(v - peak) for v in logs))) / math.log(10)


def spreads(margin, spread):
    """Distance of a mean from its limit in spreads; a sum without spread is either always
    inside or always outside."""
    if spread > 0:
        return margin / spread
    return math.inf if margin > 0 else -math.inf


def window_fit(windows, registers, first, ssc_freq):
    """Gaussian fits of the windows from index ``first`` on, and the margin of each sum.

    The error sum follows the modulation phase, so it is fitted twice: once over all windows,
    and once as a mean per phase bin plus one spread of the residuals, where the bin with the
    highest mean counts. The larger of the two tail probabilities is used.
    """
    keep = slice(first, None)
    error = windows["E"][keep].astype(float)
    cross = windows["C"][keep].astype(float)
    miss = windows["M"][keep]
    kept = windows["K"][keep]
    max_error = registers["LOCK_MAX_ERROR"]
    min_cross = registers["LOCK_MIN_CROSS"]
    error_mean, error_sd = error.mean(), error.std(ddof=1)
    cross_mean, cross_sd = cross.mean(), cross.std(ddof=1)
    transitions = float(cross.sum() + miss.sum())
    miss_rate = poisson_upper(int(miss.sum())) / transitions
    z_error = spreads(max_error - error_mean, error_sd)
    z_cross = spreads(cross_mean - min_cross, cross_sd)

    # The outer-symbol and adjacent-crossing tests as margins 8 O - C and 8 A - C
    outer_margin = 8 * windows["O"][keep].astype(float) - cross
    adjacent_margin = 8 * windows["A"][keep].astype(float) - cross
    outer_sd = outer_margin.std(ddof=1)
    adjacent_sd = adjacent_margin.std(ddof=1)
    z_outer = spreads(outer_margin.mean(), outer_sd)
    z_adjacent = spreads(adjacent_margin.mean(), adjacent_sd)

    # per modulation phase
    middle = (windows["first"][keep] + windows["last"][keep]) / 2 + RUN_START + 0.5
    phase = np.mod(middle * ssc_freq / CYCLE_RATE, 1.0)
    bins = np.minimum((phase * PHASE_BINS).astype(int), PHASE_BINS - 1)
    count = np.bincount(bins, minlength=PHASE_BINS)
    if np.any(count < 2):
        raise ValueError("a modulation phase bin has fewer than two windows, run longer")
    bin_mean = np.bincount(bins, weights=error, minlength=PHASE_BINS) / count
    residual = error - bin_mean[bins]
    residual_sd = math.sqrt(np.dot(residual, residual) / (len(error) - PHASE_BINS))
    z_phase = spreads(max_error - bin_mean.max(), residual_sd)

    log_error = max(log10_q(z_error), log10_q(z_phase))
    log_cross = log10_q(z_cross)
    log_outer = log10_q(z_outer)
    log_adjacent = log10_q(z_adjacent)
    log_data = log10_sum(log_cross, log_outer, log_adjacent)
    log_miss = log10_poisson_above(miss_rate * (cross_mean + miss.mean()),
                                   registers["LOCK_MAX_MISS"])
    log_bad = log10_sum(log_error, log_data, log_miss)
    log_windows = math.log10(SETS_PER_DAY / WINDOW)
    centred = error - error_mean
    return {
        "windows": int(len(error)),
        "error_mean": error_mean, "error_sd": error_sd, "error_max": int(error.max()),
        "error_mean_ui": error_mean / (WINDOW * registers["ui_lsb"]),
        "error_max_ui": error.max() / (WINDOW * registers["ui_lsb"]),
        "z_error": z_error, "z_error_worst": spreads(max_error - error.max(), error_sd),
        "error_lag1": float(np.dot(centred[1:], centred[:-1]) / np.dot(centred, centred)),
        "error_bin_max": float(bin_mean.max()), "error_residual_sd": residual_sd,
        "z_error_phase": z_phase,
        "residual_lag1": float(np.dot(residual[1:], residual[:-1]) / np.dot(residual, residual)),
        "cross_mean": cross_mean, "cross_sd": cross_sd, "cross_min": int(cross.min()),
        "z_cross": z_cross, "z_cross_worst": spreads(cross.min() - min_cross, cross_sd),
        "outer_ratio_min": float((8 * windows["O"][keep] / np.maximum(cross, 1)).min()),
        "z_outer": z_outer, "z_outer_worst": spreads(outer_margin.min(), outer_sd),
        "adjacent_ratio_min": float((8 * windows["A"][keep] / np.maximum(cross, 1)).min()),
        "z_adjacent": z_adjacent, "z_adjacent_worst": spreads(adjacent_margin.min(), adjacent_sd),
        "miss_total": int(miss.sum()), "miss_max": int(miss.max()),
        "miss_rate_upper": miss_rate,
        "kept_max": int(kept.max()), "kept_min": int(kept.min()),
        "slips": int(windows["S"][keep].sum()), "holds": int(windows["H"][keep].sum()),
        "log10_p_error": log_error, "log10_p_cross": log_cross, "log10_p_miss": log_miss,
        "log10_p_outer": log_outer, "log10_p_adjacent": log_adjacent, "log10_p_bad": log_bad,
        # The error and the misses follow the modulation, so one bad window of theirs is taken
        # to bring LOCK_RELEASE - 1 more. The crossing, outer-symbol and adjacent-crossing
        # counts are set by the data, which are independent from window to window.
        "log10_losses_per_day": log_windows + log10_sum(log_error, log_miss,
                                                        RELEASE * log_data),
        "log10_losses_per_day_independent": log_windows + RELEASE * log_bad,
        "log10_losses_per_day_correlated": log_windows + log_bad,
    }


def conditions(windows, registers):
    """Each condition of a good window, per window."""
    return {
        "error": windows["E"] <= registers["LOCK_MAX_ERROR"],
        "cross": windows["C"] >= registers["LOCK_MIN_CROSS"],
        "miss": windows["M"] <= registers["LOCK_MAX_MISS"],
        "kept": windows["K"] <= registers["LOCK_MAX_KEPT"],
        "outer": 8 * windows["O"] >= windows["C"],
        "paired": 8 * windows["A"] >= windows["C"],
        "slip": windows["S"] == 0,
        "hold": ~windows["H"],
        "clamp": ~windows["X"],
    }


def failures(windows, registers):
    """Share of windows that fail each condition."""
    total = max(len(windows["E"]), 1)
    return {name: int(np.sum(~passed)) / total
            for name, passed in conditions(windows, registers).items()}


def good_without(windows, registers, left_out):
    """Verdicts with one condition left out, to show what that condition catches."""
    verdict = np.ones(len(windows["E"]), dtype=bool)
    for name, passed in conditions(windows, registers).items():
        if name != left_out:
            verdict &= passed
    return verdict


def longest_good(windows):
    best = run = 0
    for good in windows["good"]:
        run = run + 1 if good else 0
        best = max(best, run)
    return best


def earlier_window(windows, registers):
    """Verdicts of the window before the adjacent-crossing test, whose outer-symbol test was
    4 O >= C."""
    verdict = 4 * windows["O"] >= windows["C"]
    for name, passed in conditions(windows, registers).items():
        if name not in ("outer", "paired"):
            verdict &= passed
    return verdict


# Cases

def sparse_symbols(density, seed, count=1 << 16):
    """Random PAM4 that changes symbol at ``density`` of its boundaries, repeated by the
    generator. Raw PCG64 output keeps the sequence independent of numpy's sampling code."""
    def stream(number):
        return np.random.PCG64(np.random.SeedSequence([seed, number])).random_raw(count)

    change = (stream(10) >> np.uint64(11)).astype(np.float64) * 2.0 ** -53 < density
    step = 1 + (stream(11) % np.uint64(3)).astype(np.int64)
    symbols = np.zeros(count, dtype=np.int64)
    for index in range(1, count):
        symbols[index] = (symbols[index - 1] + step[index] * change[index]) % 4
    return tuple(symbols.tolist())


def outer_symbols(share, seed, count=1 << 16):
    """Independent PAM4 symbols, 0 and 3 each with probability share / 2."""
    uniform = (np.random.PCG64(np.random.SeedSequence([seed, 12])).random_raw(count)
               >> np.uint64(11)).astype(np.float64) * 2.0 ** -53
    edges = np.array([share / 2, 0.5, 1 - share / 2])
    return tuple(np.searchsorted(edges, uniform, side="right").tolist())


def pattern_symbols(name, seed):
    if name == "jp03a":
        return (0, 3)
    if name == "jp03b":
        return (0, 3) * 15 + (3, 0) * 16
    if name == "staircase":
        return (0, 1, 2, 3, 2, 1)
    if name == "no_repeat":
        return sparse_symbols(1.0, seed)
    raise ValueError(f"unknown pattern {name}")


def generate(baud, ssc_freq, shape, periods, seed, **changes):
    config = dataclasses.replace(signal_config(baud, ssc_freq, periods, seed),
                                 ssc_shape=shape, **changes)
    return signal.generate(config), config


def run_model(codes, registers):
    config = datapath.Config.from_registers(registers)
    cond, valid = datapath.condition(codes, True, False, config)
    result = datapath.run(cond, valid, config, run_start=RUN_START)
    return result, lock.detect(lock.set_inputs(result), registers)


def one_case(case):
    started = time.time()
    kind = case["kind"]
    baud = case["baud"]
    register_baud = case.get("register_baud", baud)
    registers = {**loop_registers(register_baud, case["scale"]), **defaults(register_baud)}
    extra = {}
    if case.get("density"):
        extra["symbols"] = sparse_symbols(case["density"], case["seed"])
    if case.get("pattern"):
        extra["symbols"] = pattern_symbols(case["pattern"], case["seed"])
    if case.get("outer"):
        extra["symbols"] = outer_symbols(case["outer"], case["seed"])
    generated, config = generate(baud, case["ssc_freq"], case["shape"], case["periods"],
                                 case["seed"], **extra)
    codes = generated.codes
    switch = None
    if kind == "loss":
        # the signal is replaced from cycle ``switch`` on, by mid-scale or one level,
        # each with the noise and lane offsets of the ADC
        level = {"removed": 0.0, "held": 96.0}[case["input"]]
        replaced, _ = generate(baud, case["ssc_freq"], case["shape"], case["periods"],
                               case["seed"] + 500, levels=(level,) * 4)
        switch = case["switch_cycle"]
        codes = np.concatenate([codes[:16 * switch], replaced.codes[16 * switch:]])
    result, detection = run_model(codes, registers)
    windows = detection.windows
    locks = detection.locks()
    losses = detection.losses()
    sets = len(result.B)
    row = {key: value for key, value in case.items()}
    row.update({
        "sets": sets, "run_us": sets * SET_US,
        "ssc_periods": sets / CYCLE_RATE * case["ssc_freq"],
        "lock_us": (locks[0] + 1) * SET_US if locks else None,
        "locks": len(locks), "losses": [[n, lock.CAUSES[cause]] for n, cause in losses],
        "slip_count": int(result.slip_count[-1]),
        "p_last": float(result.P[-1] / 2 ** formats.FORMATS["nco_p"]["frac"]),
        "good_windows": int(windows["good"].sum()), "all_windows": int(len(windows["good"])),
        "longest_good": longest_good(windows),
        "longest_good_without_kept": longest_good(
            {"good": good_without(windows, registers, "kept")}),
        "longest_good_without_outer": longest_good(
            {"good": good_without(windows, registers, "outer")}),
        "longest_good_without_paired": longest_good(
            {"good": good_without(windows, registers, "paired")}),
        "longest_good_earlier": longest_good({"good": earlier_window(windows, registers)}),
        "failing": failures(windows, registers),
    })
    registers["ui_lsb"] = SAMPLE_RATE / register_baud * ERROR_ONE

    problems = []
    if kind == "track":
        if not locks:
            problems.append("no lock")
        else:
            if row["lock_us"] > LOCK_LIMIT_US:
                problems.append(f"lock after {row['lock_us']:.1f} us")
            after = (sets - locks[0] - 1) / CYCLE_RATE * case["ssc_freq"]
            row["ssc_periods_locked"] = after
            if after < PERIODS_AFTER_LOCK:
                problems.append(f"only {after:.1f} periods after lock")
            first = int(np.searchsorted(windows["last"], locks[0])) + 1
            try:
                row["fit"] = window_fit(windows, registers, first, case["ssc_freq"])
            except ValueError as error:
                problems.append(f"no fit, {error}")
            earlier = earlier_window(windows, registers)[first:]
            row["bad_after_lock_earlier"] = int(np.sum(~earlier))
            row["longest_bad_after_lock_earlier"] = longest_good({"good": ~earlier})
        if losses:
            problems.append(f"{len(losses)} losses")
    elif kind == "loss":
        first_bad = switch - RUN_START
        before = [n for n in locks if n < first_bad]
        after = [n for n, cause in losses if n >= first_bad and cause == lock.RELEASE]
        if not before:
            problems.append("no lock before the signal went")
        if not after:
            problems.append("no loss")
        else:
            row["loss_us"] = (after[0] - first_bad + 1) * SET_US
        if [n for n in locks if n >= first_bad]:
            problems.append("lock declared again without a signal")
        late = {name: values[windows["first"] >= first_bad] for name, values in windows.items()}
        row["after_switch"] = failures(late, registers)
        row["longest_after_without_outer"] = longest_good(
            {"good": good_without(late, registers, "outer")})
    else:
        if locks:
            problems.append(f"read as locked {len(locks)} times")
    row["problems"] = problems
    row["seconds"] = time.time() - started
    return row


def cases(periods, loss_periods, seed):
    listed = []
    index = seed
    for baud in BAUDS:
        for scale in SCALES:
            for ssc_freq in SSC_FREQS:
                for shape in SHAPES:
                    listed.append({"kind": "track", "baud": baud, "ssc_freq": ssc_freq,
                                   "shape": shape, "scale": scale, "periods": periods,
                                   "seed": index})
                    index += 1
    for baud in BAUDS:
        for scale in SCALES:
            listed.append({"kind": "track", "baud": baud, "ssc_freq": 40e3,
                           "shape": "triangle", "scale": scale, "periods": periods,
                           "seed": index, "density": MIN_DENSITY})
            index += 1
    # whether the lanes freeze on a pattern after a removal depends on its moment, so it is
    # tried at twelve
    for baud in BAUDS:
        for given, moments in (("removed", REMOVALS), ("held", REMOVALS[:1])):
            for scale in SCALES:
                for moment in moments:
                    listed.append({"kind": "loss", "input": given, "baud": baud,
                                   "ssc_freq": 25e3, "shape": "triangle", "scale": scale,
                                   "periods": loss_periods, "seed": index,
                                   "switch_cycle": moment})
                    index += 1
    for baud, register_baud in ((160e6, 320e6), (80e6, 160e6), (40e6, 80e6), (320e6, 160e6),
                                (70e6, 80e6), (330e6, 320e6)):
        for scale in SCALES:
            for ssc_freq, shape in ((25e3, "triangle"), (40e3, "sine")):
                listed.append({"kind": "wrong", "baud": baud, "register_baud": register_baud,
                               "ssc_freq": ssc_freq, "shape": shape, "scale": scale,
                               "periods": periods, "seed": index})
                index += 1
    # patterns that change at almost every symbol, at the set rate and at half of it, and
    # random data with few outer symbols
    for pattern in PATTERNS:
        for baud in BAUDS:
            for scale in SCALES:
                common = {"ssc_freq": 40e3, "shape": "triangle", "scale": scale,
                          "periods": PATTERN_PERIODS, "pattern": pattern}
                listed.append({"kind": "track", "baud": baud, "seed": index, **common})
                listed.append({"kind": "wrong", "baud": baud / 2, "register_baud": baud,
                               "seed": index + 1, **common})
                index += 2
    # 7.5% above the set rate, beyond the kept-boundary bound of about 17/16
    for baud, register_baud in ((172e6, 160e6), (86e6, 80e6)):
        for scale in SCALES:
            listed.append({"kind": "wrong", "baud": baud, "register_baud": register_baud,
                           "ssc_freq": 40e3, "shape": "triangle", "scale": scale,
                           "periods": PATTERN_PERIODS, "seed": index})
            index += 1
    for share in OUTER_SHARES:
        for baud in BAUDS:
            for scale in SCALES:
                listed.append({"kind": "track", "baud": baud, "ssc_freq": 40e3,
                               "shape": "triangle", "scale": scale, "periods": PATTERN_PERIODS,
                               "seed": index, "outer": share})
                index += 1
    return listed


def rounded(value):
    """Floats to five significant digits, for the results file."""
    if isinstance(value, float):
        return float(f"{value:.5g}")
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def describe(row):
    text = f"{row['baud'] / 1e6:.0f} MBd"
    if row["kind"] == "wrong":
        text += f" on {row['register_baud'] / 1e6:.0f}"
    if row["kind"] == "loss":
        text += f" {row['input']}"
    if row.get("density"):
        text += f" d {row['density']:.2f}"
    if row.get("pattern"):
        text += f" {row['pattern']}"
    if row.get("outer"):
        text += f" outer {row['outer']:.2f}"
    return (f"{text}, {row['ssc_freq'] / 1e3:.0f} kHz {row['shape']}, gain {row['scale']:.1f}, "
            f"seed {row['seed']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--periods", type=float, default=100,
                        help="modulation periods of a tracking or wrong-rate case")
    parser.add_argument("--loss-periods", type=float, default=10,
                        help="25 kHz periods of a loss case, the signal goes 60 to 107 us in")
    parser.add_argument("--seed", type=int, default=41)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="results JSON")
    args = parser.parse_args()

    if args.loss_periods * CYCLE_RATE / 25e3 < max(REMOVALS) + 8000:
        parser.error("--loss-periods leaves less than 100 us after the last removal")
    started = time.time()
    listed = cases(args.periods, args.loss_periods, args.seed)
    listed.sort(key=lambda case: -case["periods"] / case["ssc_freq"] * case["baud"])
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(one_case, listed, chunksize=1)
    rows.sort(key=lambda row: row["seed"])

    failed = 0
    spec = {name: formats.REGISTERS[name]["reset"][0] for name in lock.REGISTER_NAMES}
    if spec != defaults(320e6):
        print(f"FAIL reset values {spec} are not the 320 MBd defaults {defaults(320e6)}")
        failed += 1

    print("Tracking")
    print(f"{'case':52} {'lock us':>7} {'periods':>7} {'E/UI':>6} {'worst':>6} {'zE':>5} "
          f"{'zEw':>5} {'zEp':>5} {'zC':>5} {'zO':>5} {'zA':>5} {'K max':>6} {'miss':>4} "
          f"{'lag1':>5} {'lag1r':>5} "
          f"{'log10/day':>9} {'indep.':>6} {'corr.':>6}")
    for row in rows:
        if row["kind"] != "track":
            continue
        fit = row.get("fit")
        rate = fit["log10_losses_per_day"] if fit else math.inf
        bad = bool(row["problems"]) or rate > math.log10(LOSSES_PER_DAY)
        failed += bad
        if fit:
            print(f"{describe(row):52} {row['lock_us']:7.1f} {row['ssc_periods_locked']:7.1f} "
                  f"{fit['error_mean_ui']:6.4f} {fit['error_max_ui']:6.4f} "
                  f"{fit['z_error']:5.1f} {fit['z_error_worst']:5.1f} {fit['z_error_phase']:5.1f} "
                  f"{fit['z_cross']:5.1f} {fit['z_outer']:5.1f} {fit['z_adjacent']:5.1f} "
                  f"{fit['kept_max']:6d} {fit['miss_total']:4d} "
                  f"{fit['error_lag1']:5.2f} {fit['residual_lag1']:5.2f} {rate:9.0f} "
                  f"{fit['log10_losses_per_day_independent']:6.0f} "
                  f"{fit['log10_losses_per_day_correlated']:6.0f}  "
                  f"{'FAIL' if bad else 'pass'} {' '.join(row['problems'])}")
        else:
            print(f"{describe(row):52} FAIL {' '.join(row['problems'])}")

    print("\nLoss of the signal")
    for row in rows:
        if row["kind"] != "loss":
            continue
        failed += bool(row["problems"])
        taken = f"{row['loss_us']:6.1f} us" if "loss_us" in row else "  none"
        shares = " ".join(f"{k} {v:.2f}" for k, v in row["after_switch"].items() if v)
        print(f"{describe(row):52} lock {row['lock_us'] or 0:5.1f} us, loss after {taken}, "
              f"failing {shares} ({row['longest_after_without_outer']} good without O)  "
              f"{'FAIL' if row['problems'] else 'pass'} "
              f"{' '.join(row['problems'])}")

    print("\nWrong rate and outside the clamp")
    for row in rows:
        if row["kind"] != "wrong":
            continue
        failed += bool(row["problems"])
        shares = " ".join(f"{k} {v:.2f}" for k, v in row["failing"].items() if v)
        print(f"{describe(row):52} good {row['good_windows']:3d}/{row['all_windows']:3d}, "
              f"longest run {row['longest_good']} ({row['longest_good_without_kept']} without K, "
              f"{row['longest_good_without_outer']} without O, "
              f"{row['longest_good_without_paired']} without A, "
              f"{row['longest_good_earlier']} with 4 O >= C and no A), "
              f"P {row['p_last']:6.3f}, failing {shares}  "
              f"{'FAIL' if row['problems'] else 'pass'} {' '.join(row['problems'])}")

    # one case per line keeps the file small and its changes readable
    args.out.parent.mkdir(parents=True, exist_ok=True)
    head = json.dumps({
        "defaults": {f"{baud / 1e6:.0f}": defaults(baud) for baud in BAUDS},
        "cross_limit": {f"{baud / 1e6:.0f}": cross_limit(baud) for baud in BAUDS},
        "window": WINDOW, "acquire": ACQUIRE, "release": RELEASE,
        "loop_delay": formats.LOOP_DELAY, "seconds": round(time.time() - started)})
    lines = ",\n".join(json.dumps(rounded(row), separators=(",", ":")) for row in rows)
    args.out.write_text(head[:-1] + ', "cases": [\n' + lines + "\n]}\n")
    print(f"\n{len(rows) - failed} passed, {failed} failed, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
