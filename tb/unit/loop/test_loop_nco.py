"""loop_nco against the NCO rules of the model, driven open loop with chosen detector entries."""

import random

import pytest

from file_harness import signed, simulate, unsigned, verilate
from lawu import datapath, formats

SOURCES = ["rtl/common/rise_stretch.sv", "rtl/loop/inv_p_divider.sv", "rtl/loop/loop_nco.sv",
           "tb/unit/loop/tb_loop_nco.sv"]
ONE = 1 << 27
IDLE = 40
DETECTOR_DELAY = formats.LANE_LATENCY + 1 + formats.PD_LATENCY


@pytest.fixture(scope="module")
def binary():
    return verilate("tb_loop_nco", SOURCES)


def random_entries(rng, count, error_span, hold_rate=0.1, zero_rate=0.1, low=None):
    entries = []
    for _ in range(count):
        draw = rng.random()
        if draw < hold_rate:
            entries.append((0, 0, True))
        elif draw < hold_rate + zero_rate:
            entries.append((0, 0, False))
        else:
            bottom = -error_span if low is None else low
            entries.append((rng.randint(bottom, error_span), rng.randint(1, 60), False))
    return entries


def expected_run(config, entries, use_model_clamp=True):
    """Per-set records of one run: the NCO section of ``datapath.run``, with the ramp path
    off while the loop acquires after a restart."""
    b = datapath.wrap(signed(config["b_init"], 32), formats.FORMATS["nco_b"]["width"])
    p = config["p_init"]
    r = 0
    gains = (config["phase_gain"], config["freq_gain"], config["ramp_gain"])
    p_restart = datapath.restart_p(p) if use_model_clamp else spec_restart_p(p)
    held = formats.RESTART_HOLDS
    acquired = 0
    inv_next = datapath.inverse_p(p)
    inv_now = inv_next
    slips = defers = calm = 0
    over = False
    records = []
    for n in range(len(entries)):
        if n % formats.INV_P_PERIOD == 0:
            inv_now = inv_next
            inv_next = datapath.inverse_p(p)
        kept = datapath.boundaries(b, p)
        m = len(kept)
        positions = [datapath.wrap(k >> datapath.POS_SHIFT, 18) for k in kept] \
            + [0] * (formats.SLOTS - m)
        entry = entries[n - formats.LOOP_DELAY + 1] if n + 1 >= formats.LOOP_DELAY \
            else datapath.HOLD_ENTRY
        state = (b, p, r)
        if use_model_clamp:
            held, restart = datapath.restart_update(held, entry[2])
            acquired, ramp = acquire_step(acquired, entry[2], restart)
            b, p, r_next, deferred, slipped = datapath.nco_update(
                b, p, r, m, entry, gains, p_restart if restart else None)
            r = r_next if ramp or entry[2] else r
        else:
            held = held + 1 if entry[2] else 0
            restart = held >= formats.RESTART_HOLDS
            acquired, ramp = acquire_step(acquired, entry[2], restart)
            b, p, r, deferred, slipped = spec_update(b, p, r, m, entry, gains,
                                                     p_restart if restart else None, ramp)
        calm, flagged = datapath.over_rate_update(calm, entry[2], slipped)
        slips += slipped
        defers += deferred
        over = over or flagged
        records.append({
            "tag": n & 0xFFFF, "keep": (1 << m) - 1, "pos": positions,
            "half_p": state[1] >> 16, "inv_p": inv_now, "b": state[0], "p": state[1],
            "r": state[2], "slip": slips, "defer": defers, "over": int(over),
            "holding": int(entry[2]),
        })
    return records


def spec_restart_p(p_init):
    """P of a restart as Loop and NCO states it: P_INIT + P_INIT/512 + P_INIT/2048."""
    return (p_init + p_init // 512 + p_init // 2048) % (1 << 32)


def acquire_step(acquired, hold, restart):
    """Updates without a hold since the last restart, and whether the ramp path acts in this
    one. It stays off for the first ACQUIRE_UPDATES of them, and shorter holds in between
    neither count nor start the count again."""
    if restart:
        return 0, False
    if hold:
        return acquired, False
    return acquired + 1, acquired >= formats.ACQUIRE_UPDATES


def spec_update(b, p, r, m, entry, gains, p_restart, ramp=True):
    """The update as the main-path rules state it: a hold keeps P and R, and a restart sets
    them to ``p_restart`` and 0, both without the clamp of P. With the ramp path off, an
    update without a hold leaves R as it is."""
    b_next, p_next, r_next, deferred, slipped = datapath.nco_update(b, p, r, m, entry, gains)
    if entry[2]:
        p_next, r_next = (p, r) if p_restart is None else (p_restart, 0)
    elif not ramp:
        r_next = r
    return b_next, p_next, r_next, deferred, slipped


def stimulus(runs):
    """Input lines and the cycle of each run's rise. runs: list of (config, entries)."""
    lines = []
    starts = []
    for config, entries in runs:
        idle = [(0, config, None)] * IDLE
        start = len(lines) + IDLE
        body = []
        for cycle in range(len(entries)):
            body.append([1, config, None])
        rows = idle + body + [(0, config, None)] * (DETECTOR_DELAY + 2)
        for index, entry in enumerate(entries):
            at = IDLE + index + DETECTOR_DELAY
            if at < IDLE + len(entries):
                rows[at] = (1, config, (index, entry))
        for active, cfg, pd in rows:
            error, weight, hold = pd[1] if pd else (0, 0, False)
            tag = pd[0] & 0xFFFF if pd else 0
            lines.append(" ".join(f"{v:x}" for v in (
                active, cfg["p_init"], unsigned(cfg["b_init"], 32), cfg["phase_gain"],
                cfg["freq_gain"], cfg["ramp_gain"], int(pd is not None), tag, int(hold),
                weight, unsigned(error, 18))))
        starts.append(start)
    return lines, starts


def compare(rows, starts, runs, use_model_clamp=True):
    mismatches = []
    for (config, entries), start in zip(runs, starts):
        records = expected_run(config, entries, use_model_clamp)
        for n, want in enumerate(records):
            row = rows[start + 1 + n]
            # the counts and the sticky flag trail the broadcast by one set
            earlier = records[n - 1] if n else {"slip": 0, "defer": 0, "over": 0}
            want = dict(want, slip=earlier["slip"], defer=earlier["defer"],
                        over=earlier["over"])
            got = {
                "tag": row[1], "keep": row[2],
                "pos": [signed(v, 18) for v in row[3:7]], "half_p": row[7], "inv_p": row[8],
                "b": signed(row[9], 34), "p": row[10], "r": signed(row[11], 32),
                "slip": row[12], "defer": row[13], "over": row[14], "holding": row[15],
            }
            if row[0] != 1:
                mismatches.append((start, n, "bnd_run low"))
            for key, value in want.items():
                if got[key] != value:
                    mismatches.append((start, n, key, got[key], value))
        idle_row = rows[start + 1 + len(entries)]
        if idle_row[0] != 0:
            mismatches.append((start, "bnd_run still high after run cleared"))
    return mismatches


# holds of the wound_ramp case, both after the acquisition
WOUND_SHORT = 400
WOUND_LONG = 850

NOMINAL = {"p_init": 4 * ONE, "b_init": ONE // 3, "phase_gain": 1536, "freq_gain": 4096,
           "ramp_gain": 4096}


def scenario(name):
    rng = random.Random(name)
    if name == "nominal":
        return [(dict(NOMINAL), random_entries(rng, 400, 2048))]
    if name == "slow_ui":
        config = dict(NOMINAL, p_init=int(16.1 * ONE), b_init=int(12.5 * ONE))
        return [(config, random_entries(rng, 300, 4096))]
    if name == "stress":
        config = {"p_init": int(4.001 * ONE), "b_init": -ONE // 2, "phase_gain": 60000,
                  "freq_gain": 65535, "ramp_gain": 65535}
        return [(config, random_entries(rng, 500, 131071, hold_rate=0.05, zero_rate=0.05,
                                        low=-40000))]
    if name == "restart":
        runs = []
        for index in range(3):
            config = dict(NOMINAL, p_init=rng.randint(formats.P_MIN, formats.P_MAX),
                          b_init=rng.randint(-ONE, 15 * ONE),
                          phase_gain=rng.randint(0, 8000), freq_gain=rng.randint(0, 20000),
                          ramp_gain=rng.randint(0, 20000))
            runs.append((config, random_entries(rng, 70 + 37 * index, 20000)))
        return runs
    if name == "over_rate_grace":
        # P short of 4 with no gain slips every 100 sets, and one hold entry restarts
        # the grace (the holds that open the run take P from P_INIT to 3.9897)
        config = dict(NOMINAL, p_init=int(3.98 * ONE), b_init=0, phase_gain=0,
                      freq_gain=0, ramp_gain=0)
        entries = [(0, 0, False)] * 2300
        entries[700] = (0, 0, True)
        return [(config, entries)]
    if name == "wound_ramp":
        # errors of one sign wind R up once the acquisition is over, a short hold keeps P
        # and R, and a long one restarts them
        entries = random_entries(rng, 1250, 20000, hold_rate=0, zero_rate=0.05, low=8000)
        entries[WOUND_SHORT:WOUND_SHORT + formats.RESTART_HOLDS - 1] = \
            [(0, 0, True)] * (formats.RESTART_HOLDS - 1)
        entries[WOUND_LONG:WOUND_LONG + formats.RESTART_HOLDS + 20] = \
            [(0, 0, True)] * (formats.RESTART_HOLDS + 20)
        return [(dict(NOMINAL), entries)]
    if name == "small_p_init":
        config = dict(NOMINAL, p_init=ONE, b_init=0)
        return [(config, random_entries(rng, 80, 2048))]
    if name == "p_init_outside_clamp":
        config = dict(NOMINAL, p_init=int(17 * ONE), b_init=ONE)
        return [(config, random_entries(rng, 60, 2048))]
    raise KeyError(name)


def acquire_entries(rng):
    """Entries of the acquisition count check and its landmarks ``(restart, last, next)``:
    the entry that restarts the loop, the ACQUIRE_UPDATES-th entry without a hold after it
    and the one after that. A short hold lies inside every count, and the second count
    follows a restart that cut a count short."""
    entries = []
    landmarks = []

    def good(count):
        entries.extend(random_entries(rng, count, 20000, hold_rate=0, zero_rate=0.05,
                                      low=2000))

    def hold(count):
        entries.extend([(0, 0, True)] * count)

    # from the run start
    good(100)
    hold(40)
    good(formats.ACQUIRE_UPDATES - 100)
    landmarks.append((None, len(entries) - 1, len(entries)))
    good(30)

    # a restart, a count cut short by another, and the longest hold that keeps P and R
    hold(formats.RESTART_HOLDS + 44)
    good(150)
    hold(formats.RESTART_HOLDS)
    restart = len(entries) - 1
    good(200)
    hold(formats.RESTART_HOLDS - 1)
    good(formats.ACQUIRE_UPDATES - 200)
    landmarks.append((restart, len(entries) - 1, len(entries)))
    good(30)

    # the first update after a count moves R
    for _, _, first in landmarks:
        entries[first] = (5000, 8, False)
    return entries, landmarks


MODEL_CASES = ["nominal", "slow_ui", "stress", "restart", "p_init_outside_clamp",
               "over_rate_grace", "wound_ramp"]


@pytest.mark.parametrize("name", MODEL_CASES)
def test_against_model(binary, name):
    runs = scenario(name)
    lines, starts = stimulus(runs)
    rows = simulate(binary, name, lines)
    mismatches = compare(rows, starts, runs)
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


@pytest.mark.parametrize("name", ["p_init_outside_clamp", "small_p_init", "wound_ramp"])
def test_hold_and_restart_without_clamp(binary, name):
    runs = scenario(name)
    lines, starts = stimulus(runs)
    rows = simulate(binary, name + "_spec", lines)
    mismatches = compare(rows, starts, runs, use_model_clamp=False)
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


def test_ramp_waits_for_acquisition(binary):
    # R stays 0 from each restart through exactly ACQUIRE_UPDATES updates without a hold and
    # moves in the next one, in the RTL and in the reference
    config = dict(NOMINAL)
    entries, landmarks = acquire_entries(random.Random("acquire_count"))
    runs = [(config, entries)]
    lines, starts = stimulus(runs)
    rows = simulate(binary, "acquire_count", lines)
    ramp = [signed(rows[starts[0] + 1 + n][11], 32) for n in range(len(entries))]
    reference = [record["r"] for record in expected_run(config, entries, use_model_clamp=False)]
    late = formats.LOOP_DELAY - 1
    faults = []
    for restart, last, first in landmarks:
        # entry k is applied in the update from set k + 11, so its R is that of set k + 12
        begin = 0 if restart is None else restart + late + 1
        for name, values in (("RTL", ramp), ("reference", reference)):
            moved = [n for n in range(begin, last + late + 2) if values[n] != 0]
            if moved:
                faults.append(f"{name}: R {values[moved[0]]} in set {moved[0]}, before "
                              f"update {formats.ACQUIRE_UPDATES + 1} after set {begin}")
            if values[first + late + 1] == 0:
                faults.append(f"{name}: R still 0 in set {first + late + 1}")
    assert not faults, "\n".join(faults)
    mismatches = compare(rows, starts, runs, use_model_clamp=False)
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


def test_stress_reaches_corners(binary):
    runs = scenario("stress")
    records = expected_run(*runs[0])
    assert records[-1]["slip"] > 0 and records[-1]["defer"] > 0
    assert any(rec["p"] in (formats.P_MIN, formats.P_MAX) for rec in records)
    assert any(abs(rec["r"]) == (1 << 31) - 1 or rec["r"] == -(1 << 31) for rec in records)


def test_wound_ramp_case_restarts(binary):
    config, entries = scenario("wound_ramp")[0]
    records = expected_run(config, entries, use_model_clamp=False)
    kept = WOUND_SHORT + formats.LOOP_DELAY
    assert records[kept - 1]["r"] > 1 << 24
    for rec in records[kept:kept + formats.RESTART_HOLDS - 1]:
        assert (rec["p"], rec["r"]) == (records[kept - 1]["p"], records[kept - 1]["r"])
    first = WOUND_LONG + formats.LOOP_DELAY
    restarted = first + formats.RESTART_HOLDS - 1
    assert records[first - 1]["r"] > 1 << 24
    assert records[restarted - 1]["r"] == records[first - 1]["r"]
    for rec in records[restarted:first + formats.RESTART_HOLDS + 20]:
        assert (rec["p"], rec["r"]) == (spec_restart_p(config["p_init"]), 0)


def test_grace_case_reaches_the_flag(binary):
    records = expected_run(*scenario("over_rate_grace")[0])
    flagged = [n for n, rec in enumerate(records) if rec["over"]]
    assert flagged and flagged[0] > 700 + formats.OVER_RATE_GRACE
    assert records[flagged[0] - 1]["slip"] >= 10


def test_detects_wrong_entry_timing(binary):
    runs = scenario("nominal")
    lines, starts = stimulus(runs)
    shifted = lines[:starts[0] + 20] + lines[starts[0] + 21:] + [lines[-1]]
    rows = simulate(binary, "shifted", shifted)
    assert compare(rows, starts, runs), "a detector entry one cycle late went unnoticed"
