# SSC profile estimator on the bit-exact data path

The estimator's depth and rate fall within the specification's tolerances in all 24 cases,
at 320 MBd and 80 MBd, 0.1% and 0.5% down-spread, 25, 33 and 40 kHz, triangular and
sinusoidal profiles. The shape check fails in one case (320 MBd, sine, 0.1%, 40 kHz) by
0.05% of the depth, for the reason given below.

## How it was run

From the repository root, with Python 3.11 and numpy:

```
python3 model/profile_run.py --baud 320e6 80e6 --jobs 6 --out runs/profile/results.json
```

It prints `summary.txt` (copied here) and writes every figure, the crossings and the
expected values to `results.json`. It takes about a minute. Each case runs the bit-exact
data path (`lawu.datapath`) on PAM4 from `lawu.signal` with the TIE run's impairments
(channel 0.85/0.15, 1.5 codes of noise, 0.02 UI of random jitter, lane offsets up to
2 codes), feeds its `(P_n, e_n, hold_n)` to `lawu.profile.run` and takes the first frozen
buffer. PROFILE_PERIODS is 16, PROFILE_HYST 256 at 320 MBd and 1024 at 80 MBd. A case lasts
65,536 sets for the first centre block plus 22 modulation periods, 110,000 to 136,000 sets,
and the model ran 9,000 to 25,000 sets per second. Seeds are 41 to 64 in table order. The
sine profile is the `ssc_shape="sine"` option of the signal model.

## Results

Depth and rate errors are against the loop-tracked depth `rho D` and the true period, as
the specification defines them. Shape is the RMS misfit to the case's own reference shape,
"other" the misfit to the other shape. Noise is the loop's UI-length noise per set in
units of d, spread the RMS of single periods in sets, and resid the RMS of the residual bin
means (mean removed) in UI with its noise floor and the linear loop's tracking error.

```
 MBd    shape  depth  kHz  depth err    tol  rate err    tol  shape    tol  other  noise spread resid UI  floor   linear  result
 320 triangle   0.1%   25      0.84%  9.14%    0.004% 0.096%  1.49%  4.44%  5.30%  101.3    9.8   0.0068 0.0068   0.0011  pass
 320 triangle   0.1%   40      2.61%  8.93%    0.000% 0.153%  4.35%  5.45%  7.37%   65.6    6.5   0.0117 0.0064   0.0021  pass
 320 triangle   0.5%   40     -0.38%  2.09%    0.003% 0.153%  2.40%  3.01%  6.04%   65.4    1.2   0.0147 0.0065   0.0107  pass
 320     sine   0.1%   40      6.78%  9.08%   -0.009% 0.153%  3.29%  3.24%  4.36%   59.8    3.4   0.0114 0.0063   0.0013  FAIL
 320     sine   0.5%   40      0.24%  2.12%   -0.003% 0.153%  0.46%  0.50%  3.57%   60.8    0.6   0.0118 0.0064   0.0063  pass
  80 triangle   0.1%   25     12.18% 31.15%   -0.020% 0.471%  5.07% 12.11%  7.86% 1629.0   58.3   0.0086 0.0080   0.0003  pass
  80 triangle   0.5%   40     -0.18%  6.37%   -0.028% 0.753%  2.56%  4.54%  6.27% 1518.6    6.1   0.0084 0.0079   0.0027  pass
```

(seven of the 24 rows; `summary.txt` has them all.) The rate error uses at most 10% of its
tolerance at 320 MBd and 29% at 80 MBd, and the depth error at most 75% (320 MBd, sine,
0.1%, 40 kHz). At 0.5% and 320 MBd the measured depth lies within 1% of the tracked depth
in every case, and a triangle and a sine misfit each other's reference by 3.5% to 6.0%,
against shape tolerances of 0.7% to 3.0%.

The run was repeated on the model of commit d67ef72, whose loop starts from P_INIT + 0.244%
(Specification, Loop and NCO), with `--jobs 2` (63 s). The same 23 cases pass and the same
shape case fails. Figures moved only at 80 MBd and 0.1%: the 25 kHz triangle's depth error
from 13.31% to 12.18% (the row above is the new one), its shape misfit from 5.06% to 5.07%,
and three other rows in the last printed digit.

## Cause of the failing shape case

At 320 MBd the UI sits near 4.0 samples, and the interpolator's error depends on where the
boundaries fall between samples. Over one modulation period a down-spread of 0.1% at 40 kHz
moves the boundaries against the samples by 0.001 x 32,000 x 0.5 = 16 samples, a whole
number, so every period passes the same sampling phases at the same modulation phases and
the detector's sampling-phase error folds into the profile instead of averaging out. The
runs at 0.105% and 0.095% (seeds 49 to 52), which slide 16.8 and 15.2 samples, give shape
misfits of 1.06% and 0.73% for the sine and 2.41% and 2.39% for the triangle, and all four
pass:

```
python3 model/profile_run.py --depth 0.00105 0.00095 --ssc-freq 40e3 --shape sine triangle --seed 49 --out <scratch>
 320     sine   0.1%   40   49      2.46%  8.67%    0.000% 0.153%  1.06%  3.10%  3.61%   93.0    4.4  pass
 320 triangle   0.1%   40   51     -0.75%  8.52%   -0.003% 0.153%  2.41%  5.31%  6.03%  100.4    6.1  pass
```

The tolerances leave this effect out, because it is a property of the detector at
particular spreads and not of the estimator, and we did not widen them to cover one case.
The case stays in the run and fails it.

## Choices the runs decided

The first version detected crossings on the raw deviation with a hysteresis of 1024 and
accepted a period within 1/32 of the one before. The loop's `P` carries noise of 60 to 100
d per set at 320 MBd (3% to 5% of a 0.1% depth) and about 1,600 at 80 MBd (19% of a 0.1%
depth), so raw crossings came in bursts. We first measured the crossings alone on runs of
12 periods with the centre at the mean, then the whole estimator on 22 periods:

| Detection | 320 MBd, 0.1%, 25 kHz | 80 MBd, 0.1%, 25 kHz |
|---|---|---|
| raw deviation, H 128 / 256 / 512 | period spread 1,080 / 69 / 34 sets | 206 to 329 crossings in 12 periods |
| smoothed over 256 sets, H 256 / 512 | spread 9 / 10 sets | spread 41 to 54 sets |
| smoothed, window 1/32, H 512 to 2048 | | 4 to 7 of 21 periods rejected, no buffer froze |
| smoothed, window 1/16, H 512 to 2048 | | 1 to 2 of 21 rejected, a buffer froze |

The first period after activation is always rejected, since it has none before it. A
longer filter (512 or 1,024 sets) narrows the spread at 80 MBd further but flattens a 40 kHz
profile. At 0.1% and 40 kHz, 512 sets lost every crossing at 320 MBd with H 256 and left 2
of 21 at 80 MBd with H 2048, so we kept 256 sets and the 1/16 window.

## Residual words

The RMS of the residual bin means, 0.0063 to 0.0147 UI at 320 MBd, stays below the 0.02 UI
target in every case. It is close to its noise floor (the per-set spread of `e` over
sqrt(16), 0.0063 to 0.0068 UI) wherever the linear tracking error is small. At 0.5% the
noise-corrected figure exceeds the linear loop's tracking error by about 0.008 UI in
quadrature in every case (for example sqrt(0.0147^2 - 0.0065^2) = 0.0132 against 0.0107 at
40 kHz). The TIE run measured the recovered clock against the ideal boundaries and found
agreement with the linear loop within 0.001 UI, so we take the excess to be the detector's
own modulation-dependent error, which the residual words see and the TIE does not. We did
not separate it further.

## RTL against the model

A smoke test outside the repository drives `ssc_profile` in Verilator with 108,000 sets of
a noisy 1,100-set triangle (including one stretched period that forces two rejections),
random errors with 1% holds and 1% of entries with W = 0, PROFILE_PERIODS 3 and
PROFILE_HYST 256. It reads every result register and all 2,048 words of each frozen buffer
through the register port and compares them with `lawu.profile.run` on the same input.
Four more variants place the host's release at the limits the specification gives: at the
1,039th and 1,040th set after the freeze (ignored and taken) and so that the next crossing
falls 1,022 and 1,023 sets after it (not free and free). A sixth runs 408,736 sets with a
deviation beyond the 20-bit range and no release for 326 periods, so that d saturates and
the bin counts stop at 255 (1,004 of the 1,024 bins, the end bins one or two short). All six
match the model in every word and register (4,111 values in the main variant), and the
ready bit rises on the set the model predicts. With the count increment changed from 1 to 2
in a copy of the RTL, the main variant reports 2,055 differing values and fails.

## Size and timing of the RTL

`ssc_profile` alone, `synth_ecp5 -nowidelut` (Yosys 0.69): 1,717 LUT4, 357 CCU2C,
1,933 TRELLIS_FF, 8 DP16KD, 5 MULT18X18D, against the unit table's 3,000 LUTs, 8 EBR and 6
multipliers. Out of context (`flow/ooc.sh ssc_profile build/profile/ooc 120 ...`,
nextpnr-ecp5 0.11, seed 1, `--placer static`) it routes at 121.30 MHz against the 120 MHz
(8.3 ns) aim:

```
Info: Max frequency for clock 'clk': 121.30 MHz (PASS at 120.00 MHz)
worst path: unit.since_new ... to unit.divider.divisor ... DI
```

The first version routed at 66.42 MHz. Three changes closed it:

| Change | Routed |
|---|---|
| first version, period checks after the crossing in the same cycle | 66.42 MHz |
| period checks formed a cycle ahead from the count of the set before | 107.39 MHz |
| requests registered before they act (the decode fed the release and clear logic) | 108.37 MHz |
| period sums formed from registers and only selected by the crossing, thresholds compared one stage early | 121.30 MHz |

Before that, synthesis took a ninth DP16KD. Yosys turned the scan's 256-entry reciprocal
table into a ROM and put it in a block RAM behind its output register. Split into sixteen
kept 16-entry tables, as the phase detector does with its weight reciprocal, it stays in
about 270 LUT4.

## Not covered

- One seed per case. The depth and shape figures at 0.1% move by a few percent between
  seeds, as the noise terms of the tolerances say.
- Only random PAM4 and the two profile shapes. A Hershey-kiss profile was not run.
- Clock stops and holds in mid-buffer are covered by the model's unit tests and the smoke
  test's random holds, not by a data-path run.
- 80 MBd at 0.1% meets the tolerances only because they are wide there (31% of depth). One
  buffer of 16 periods does not measure a 0.1% depth at 80 MBd usefully. More periods help
  as the square root of their number.

## Ramp wait after a restart (commit f9da622)

`python3 model/profile_run.py --baud 320e6 80e6 --jobs 3` on a clean checkout of f9da622 (83 s),
whose loop keeps the ramp path off for the first 256 updates after a restart, replaced
`results.json` and `summary.txt`. The same 23 of 24 cases pass. Depth and rate errors move by
up to 0.3 percentage points, because the loop's first sets differ, and the sine at 0.1% and
40 kHz misses the shape tolerance at 3.30% against 3.24% (3.29% before).
