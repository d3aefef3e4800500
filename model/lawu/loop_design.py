"""Linear model of the third-order loop, its gains and the register values per baud rate.

Run as a script to print the design figures.
"""

import cmath
import math

import numpy as np

from . import formats

SAMPLE_RATE = 1.28e9
CYCLE = formats.SAMPLES_PER_CYCLE / SAMPLE_RATE
PURE_DELAY = formats.LOOP_DELAY - 1

ERROR_FRAC = formats.FORMATS["pd_error"]["frac"]
B_FRAC = formats.FORMATS["nco_b"]["frac"]
P_FRAC = formats.FORMATS["nco_p"]["frac"]

PHASE_SCALE = 2.0 ** (ERROR_FRAC - formats.PHASE_SHIFT - B_FRAC)
FREQ_SCALE = 2.0 ** (ERROR_FRAC - formats.FREQ_SHIFT - P_FRAC)
RAMP_SCALE = 2.0 ** (ERROR_FRAC - formats.RAMP_SHIFT - formats.RAMP_TO_P_SHIFT - P_FRAC)

# Effective gains per set: K1 = w, m K2 = a w^2, m K3 = b w^3 with w = 2 pi f T.
DESIGN_FREQUENCY = 750e3
DESIGN_A = 0.25
DESIGN_B = 0.055
DESIGN_BAUD = 320e6

# Largest down-spread that the loop must follow
SPREAD_DEPTH = 0.005
SPREAD_FREQ_MAX = 40e3


def design_gains():
    """Effective per-set gains ``(K1, m K2, m K3)`` of the design."""
    w = 2 * math.pi * DESIGN_FREQUENCY * CYCLE
    return w, DESIGN_A * w * w, DESIGN_B * w ** 3


def crossing_density(boundaries_per_set):
    """Chance that a set of random PAM4 holds at least one transition."""
    return 1.0 - 0.25 ** boundaries_per_set


def register_values(baud, sample_rate=SAMPLE_RATE, scale=1.0):
    """PHASE_GAIN, FREQ_GAIN and RAMP_GAIN for a baud rate, as a dict.

    The frequency and ramp paths act on B through ``m = 16 / P``, and a set without a
    crossing leaves the phase and frequency paths idle, so both are divided out:

        PHASE_GAIN = K1 / (c PHASE_SCALE)
        FREQ_GAIN = m K2 (P / 16) / (c FREQ_SCALE)
        RAMP_GAIN = m K3 (P / 16) / (c RAMP_SCALE)

    with ``P = sample_rate / baud`` and ``c = 1 - 4^-(16 / P)``. ``scale`` multiplies all
    three (0.8 for the gain 20% low).
    """
    k1, k2m, k3m = design_gains()
    ui = sample_rate / baud
    per_set = formats.SAMPLES_PER_CYCLE / ui
    density = crossing_density(per_set)
    values = {
        "PHASE_GAIN": k1 / (density * PHASE_SCALE),
        "FREQ_GAIN": k2m / per_set / (density * FREQ_SCALE),
        "RAMP_GAIN": k3m / per_set / (density * RAMP_SCALE),
    }
    limit = (1 << formats.FORMATS["loop_gain"]["width"]) - 1
    result = {}
    for name, value in values.items():
        word = int(round(scale * value))
        if not 0 < word <= limit:
            raise ValueError(f"{name} = {word} does not fit loop_gain at {baud / 1e6:g} MBd")
        result[name] = word
    return result


def effective_gains(phase_gain, freq_gain, ramp_gain, baud, sample_rate=SAMPLE_RATE,
                    density=None):
    """Per-set loop gains ``(K1, m K2, m K3)`` that register values give at a baud rate."""
    per_set = formats.SAMPLES_PER_CYCLE * baud / sample_rate
    if density is None:
        density = crossing_density(per_set)
    return (density * phase_gain * PHASE_SCALE,
            density * per_set * freq_gain * FREQ_SCALE,
            density * per_set * ramp_gain * RAMP_SCALE)


def open_loop(frequency, gains):
    """``L = z^-d (K1 / (z - 1) + m K2 / (z - 1)^2 + m K3 / (z - 1)^3)`` at a frequency in Hz.

    ``d`` is PURE_DELAY (LOOP_DELAY - 1) and ``gains`` is ``(K1, m K2, m K3)`` per set. Takes
    a number or an array.
    """
    k1, k2m, k3m = gains
    z = np.exp(2j * np.pi * np.asarray(frequency, dtype=float) * CYCLE)
    u = z - 1
    return z ** -PURE_DELAY * (k1 / u + k2m / u ** 2 + k3m / u ** 3)


def pole_radius(gains):
    """Largest closed-loop pole radius; below one for a stable loop."""
    k1, k2m, k3m = gains
    denominator = np.polymul(np.r_[1.0, np.zeros(PURE_DELAY)], np.poly([1.0, 1.0, 1.0]))
    denominator[-3:] += [k1, k2m - 2 * k1, k1 - k2m + k3m]
    return float(np.abs(np.roots(denominator)).max())


def margins(gains):
    """Crossover (Hz), phase margin (degrees), jitter-transfer bandwidth (Hz) and peaking (dB).

    The crossover is the highest frequency at which |L| falls through one. The bandwidth is
    the highest frequency at which |L / (1 + L)| is still at or above -3 dB.
    """
    frequency = np.logspace(3, math.log10(0.5 / CYCLE), 20000)
    loop = open_loop(frequency, gains)
    magnitude = np.abs(loop)
    falls = np.nonzero((magnitude[:-1] >= 1) & (magnitude[1:] < 1))[0]
    if len(falls) == 0:
        raise ValueError("no crossover")
    index = falls[-1]
    low, high = frequency[index], frequency[index + 1]
    for _ in range(60):
        middle = math.sqrt(low * high)
        if abs(open_loop(middle, gains)) >= 1:
            low = middle
        else:
            high = middle
    crossover = low
    phase = math.degrees(cmath.phase(complex(open_loop(crossover, gains))))
    margin = (180 + phase) % 360
    if margin > 180:
        margin -= 360

    transfer = np.abs(loop / (1 + loop))
    above = np.nonzero(transfer >= 1 / math.sqrt(2))[0]
    return {
        "crossover": crossover,
        "phase_margin": margin,
        "bandwidth": float(frequency[above[-1]]),
        "peaking": float(20 * np.log10(transfer.max())),
        "pole_radius": pole_radius(gains),
    }


def ssc_tie(gains, ssc_freq, depth=0.005, baud=DESIGN_BAUD, harmonics=121):
    """RMS tracking error in UI of the linear loop under triangular down-spread.

    The triangle frequency deviation has odd harmonics ``4 / (pi^2 k^2)`` of its
    peak-to-peak depth, so the transmitter phase has harmonics of
    ``2 depth baud / (pi^3 k^3 ssc_freq)`` UI. Each is scaled by the error transfer
    ``1 / (1 + L)``, and the mean is not part of the figure.
    """
    total = 0.0
    for k in range(1, harmonics, 2):
        amplitude = 2 * depth * baud / (math.pi ** 3 * k ** 3 * ssc_freq)
        error = abs(1 / (1 + complex(open_loop(k * ssc_freq, gains))))
        total += (error * amplitude) ** 2 / 2
    return math.sqrt(total)


def simulate(gains, sets, phase_error, ui_error, boundaries_per_set=4, ui_slope=0.0,
             ramp_after=0, wrap=False):
    """Timing error per set of the linear loop, in samples.

    The transmitter starts ``phase_error`` samples later than the NCO's first boundary, its
    UI is ``ui_error`` samples longer than the NCO's ``P`` and grows by ``ui_slope`` samples
    per set, and ``R`` starts at 0. The first LOOP_DELAY - 1 sets see no error, as after
    the loop starts or restarts, and the first ``ramp_after`` updates after them leave ``R``
    alone, as ACQUIRE_UPDATES does. The detector is ideal, or with ``wrap`` it measures the
    error wrapped to half a UI either side, as a boundary a whole UI away looks the same.
    """
    k1, k2m, k3m = gains
    ui = 16 / boundaries_per_set
    errors = np.zeros(sets)
    measured = np.zeros(sets)
    delta, ui_lag, ramp = phase_error, ui_error, -ui_slope
    for n in range(sets):
        errors[n] = delta
        measured[n] = (delta / ui + 0.5) % 1.0 * ui - ui / 2 if wrap else delta
        error = measured[n - PURE_DELAY] if n >= PURE_DELAY else 0.0
        delta += boundaries_per_set * ui_lag - k1 * error
        ui_lag -= ramp + k2m / boundaries_per_set * error
        if n - PURE_DELAY >= ramp_after:
            ramp += k3m / boundaries_per_set * error
    return errors


def restart_errors(baud, sample_rate=SAMPLE_RATE):
    """Largest UI error (samples) and UI slope (samples per set) that a restart leaves.

    The restart sets ``P`` to the restart_p of P_INIT and ``R`` to 0, while the transmitter
    can lie anywhere in a SPREAD_DEPTH down-spread, moving fastest in the middle of a sine
    profile at SPREAD_FREQ_MAX. Returns ``(ui_errors, ui_slope)`` with the two extreme UI
    errors, one for each end of the spread.
    """
    ui = sample_rate / baud
    restart = ui * (1 + 2.0 ** -formats.RESTART_P_SHIFT + 2.0 ** -(formats.RESTART_P_SHIFT + 2))
    ui_errors = (ui - restart, ui / (1 - SPREAD_DEPTH) - restart)
    ui_slope = ui * SPREAD_DEPTH * math.pi * SPREAD_FREQ_MAX * CYCLE
    return ui_errors, ui_slope


def phase_swing(gains, baud, ui_error, ui_slope=0.0, sets=3000, sample_rate=SAMPLE_RATE,
                ramp_after=0):
    """Largest phase error in UI of the linear loop that starts in phase, with the UI error
    (samples) and slope (samples per set) of ``simulate``, either sign."""
    ui = sample_rate / baud
    return max(float(np.abs(simulate(gains, sets, 0.0, sign * ui_error, 16 / ui,
                                     sign * ui_slope, ramp_after)).max()) / ui
               for sign in (1, -1))


def acquisition(gains, baud, limit=0.01, sets=3000, sample_rate=SAMPLE_RATE,
                ramp_after=formats.ACQUIRE_UPDATES, phases=81):
    """Updates after the first one that is not a hold until the error stays below ``limit``
    UI of the nearest boundary, worst case over start phases across the whole UI, a
    restart's UI errors and both signs of its slope, with the detector's wrap. Returns None
    when a case has not settled by the end."""
    ui = sample_rate / baud
    ui_errors, ui_slope = restart_errors(baud, sample_rate)
    worst = 0
    for phase in np.linspace(-0.5, 0.5, phases):
        for ui_error in ui_errors:
            for slope in (ui_slope, -ui_slope):
                error = simulate(gains, sets, phase * ui, ui_error, 16 / ui, slope, ramp_after,
                                 wrap=True) / ui
                error -= round(float(error[-1]))
                if abs(error[-1]) >= limit:
                    return None
                worst = max(worst, int(np.nonzero(np.abs(error) >= limit)[0][-1]) + 1)
    return worst - PURE_DELAY


def table(baud=DESIGN_BAUD, scales=(1.0, 0.8), ssc_freqs=(25e3, 33e3, 40e3)):
    """Design figures at register values rounded for ``baud``: a list of dicts per scale."""
    rows = []
    for scale in scales:
        words = register_values(baud, scale=scale)
        gains = effective_gains(words["PHASE_GAIN"], words["FREQ_GAIN"], words["RAMP_GAIN"],
                                baud)
        ui_errors, ui_slope = restart_errors(baud)
        ui = SAMPLE_RATE / baud
        row = {"scale": scale, "baud": baud, **words, **margins(gains),
               "acquisition": acquisition(gains, baud),
               "acquisition_third_order": acquisition(gains, baud, ramp_after=0),
               "swing_spread": phase_swing(gains, baud, SPREAD_DEPTH * ui),
               "swing_restart": max(phase_swing(gains, baud, e, s, ramp_after=formats.ACQUIRE_UPDATES)
                                    for e in ui_errors for s in (ui_slope, -ui_slope)),
               "swing_restart_third_order": max(phase_swing(gains, baud, e, s)
                                                for e in ui_errors for s in (ui_slope, -ui_slope))}
        for ssc_freq in ssc_freqs:
            row[f"tie_{ssc_freq / 1e3:.0f}k"] = ssc_tie(gains, ssc_freq, baud=baud)
        rows.append(row)
    return rows


def main():
    print(f"loop delay: z^-{PURE_DELAY} after the NCO's own integrator, "
          f"{PURE_DELAY + 0.5:.1f} cycles ({(PURE_DELAY + 0.5) * CYCLE * 1e9:.1f} ns) "
          "against a continuous integrator")
    k1, k2m, k3m = design_gains()
    zero = math.sqrt(k3m / k1) / (2 * math.pi * CYCLE)
    damping = k2m / (2 * math.sqrt(k1 * k3m))
    print(f"design: K1 = {k1:.5f}, m K2 = {k2m:.4e}, m K3 = {k3m:.4e} per set, "
          f"zeros at {zero / 1e3:.0f} kHz with damping {damping:.2f}")
    for baud in (320e6, 160e6, 80e6):
        print(f"registers at {baud / 1e6:.0f} MBd: {register_values(baud)}")
    for baud in (320e6, 80e6):
        for row in table(baud):
            print(f"{baud / 1e6:.0f} MBd gain x{row['scale']:.1f}: "
                  f"crossover {row['crossover'] / 1e3:.0f} kHz, "
                  f"phase margin {row['phase_margin']:.1f} deg, "
                  f"bandwidth {row['bandwidth'] / 1e3:.0f} kHz, "
                  f"peaking {row['peaking']:.2f} dB, pole radius {row['pole_radius']:.5f}, "
                  f"TIE {row['tie_25k']:.4f} / {row['tie_33k']:.4f} / {row['tie_40k']:.4f} UI, "
                  f"acquisition {row['acquisition']} updates "
                  f"({row['acquisition_third_order']} with the ramp path on), phase swing "
                  f"{row['swing_spread']:.3f} UI from a spread's depth, "
                  f"{row['swing_restart']:.3f} UI from a restart "
                  f"({row['swing_restart_third_order']:.3f} with the ramp path on)")


if __name__ == "__main__":
    main()
