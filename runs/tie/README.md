# SSC tracking TIE of the bit-exact loop

The requirement is a residual RMS TIE from spread-spectrum tracking below 0.02 UI after lock,
random jitter excluded, at 0.5% down-spread and 25 to 40 kHz. It is met at 320 MBd and
80 MBd with the nominal loop gain and with the gain 20% low, with the loop delay at
LOOP_DELAY = 12. The worst case is 0.0145 UI (320 MBd, 40 kHz, gain 20% low), and 0.0146 UI
on the second seed set.

## Why it was run again

The crossing search and the interpolation moved from the slots into the lanes. The lane
array now gives the detector its residuals LANE_LATENCY = 7 cycles after the broadcast
instead of 6, so the loop holds one more set and LOOP_DELAY went from 11 to 12. The loop
gains were not changed (PHASE_GAIN 1938, FREQ_GAIN 7305, RAMP_GAIN 6059 at 320 MBd). Loop
design gives the reason: a rescan of the loop shapes at 12 sets found none with less
jitter-transfer peaking at both gains, and the present one keeps the most phase margin of
those near it.

## How it was run

From the repository root, with Python 3.11 and numpy:

```
python3 model/tie_run.py --transfer --out runs/tie/results.json
python3 model/tie_run.py --baud 320e6 --seed 31 --out runs/tie/results_seed31.json
cd model && python3 -m lawu.loop_design > ../runs/tie/loop_design.txt
```

The first command prints `summary.txt` (copied here) and writes every figure and the folded
waveforms to `results.json`, which also records LOOP_DELAY and LEVEL_LAG. It runs four cases
at a time and takes about 80 s. The signal is PAM4 from `lawu.signal` with 0.5% triangular
down-spread starting at the top of the triangle, a start phase of 0.3 UI, a raised-cosine
edge of 0.5 UI, a UI-spaced channel (0.85, 0.15), 1.5 codes RMS of noise, 0.02 UI RMS of
random jitter and lane offsets of up to 2 codes. P_INIT is the nominal UI and B_INIT is 0.
Each run lasts 100 modulation periods. The seeds are 11 to 16 for the TIE cases at each baud
rate, in the order of the table, 31 to 36 for the second set at 320 MBd, and 111 to 120 for
the jitter-transfer points (one per frequency, the same for both gains).

## How the TIE is measured

Every boundary that the NCO emits is placed at its full-precision time, 16 samples per set
plus `B + k P`, and compared with the nearest ideal boundary of the transmitter
(`boundary_times`, which carries the SSC but not the random jitter). The difference, in the
local transmitter UI, is the TIE of that boundary, positive when the recovered clock is late.

We drop the boundaries before lock or the first two modulation periods, whichever is later.
The rest are folded by the SSC phase of their transmitter boundary into 100 bins and
averaged, so random jitter, noise and data-dependent jitter average out (each bin holds at
least 1,862 boundaries). The figure is the RMS of the folded waveform with its mean removed.
We remove the mean because a constant offset between the recovered and the ideal boundary
(0.017 UI here, from the ISI) is the same at every modulation phase, and a receiver's sampling
phase absorbs it. It is not tracking error. The unfolded RMS, which keeps random jitter, noise
and ISI in, is given for reference with the same mean removed.

Lock is the first set after which the mean TIE over 16 boundaries stays within 0.1 UI of its
final value.

## Results

| Baud | SSC | Gain | Folded RMS | Linear model | Unfolded RMS | Lock | Target |
|---|---|---|---|---|---|---|---|
| 320 MBd | 25 kHz | nominal | 0.0065 UI | 0.0053 UI | 0.0103 UI | 2.4 us | pass |
| 320 MBd | 33 kHz | nominal | 0.0080 UI | 0.0080 UI | 0.0120 UI | 0.9 us | pass |
| 320 MBd | 40 kHz | nominal | 0.0114 UI | 0.0107 UI | 0.0139 UI | 2.1 us | pass |
| 320 MBd | 25 kHz | 20% low | 0.0078 UI | 0.0069 UI | 0.0104 UI | 2.5 us | pass |
| 320 MBd | 33 kHz | 20% low | 0.0104 UI | 0.0105 UI | 0.0130 UI | 3.0 us | pass |
| 320 MBd | 40 kHz | 20% low | 0.0145 UI | 0.0140 UI | 0.0160 UI | 2.9 us | pass |
| 80 MBd | 25 kHz | nominal | 0.0017 UI | 0.0013 UI | 0.0122 UI | 1.0 us | pass |
| 80 MBd | 33 kHz | nominal | 0.0023 UI | 0.0020 UI | 0.0122 UI | 1.0 us | pass |
| 80 MBd | 40 kHz | nominal | 0.0028 UI | 0.0027 UI | 0.0124 UI | 1.1 us | pass |
| 80 MBd | 25 kHz | 20% low | 0.0019 UI | 0.0017 UI | 0.0104 UI | 1.2 us | pass |
| 80 MBd | 33 kHz | 20% low | 0.0028 UI | 0.0026 UI | 0.0106 UI | 1.1 us | pass |
| 80 MBd | 40 kHz | 20% low | 0.0037 UI | 0.0035 UI | 0.0108 UI | 1.3 us | pass |

No run slipped a UI or missed a crossing. At 320 MBd the loop's overshoot at the top of the
triangle takes P just below 4.000 samples, and the NCO deferred a fifth boundary up to 128
times in a run (33 kHz, nominal gain), as intended.

The folded waveform is flat except after the two corners of the triangle, where the
frequency ramp reverses. The third-order loop tracks a steady ramp without error, so each
corner leaves a transient that decays over a tenth of the period (0.0929 UI peak to peak at
40 kHz with the gain 20% low). Its size goes with one over the ramp path's gain, which the
loop delay limits through the phase margin. That is what sets the figure. The measured
values sit within 0.001 UI of the linear model. We take the rest to be the detector's
quantization and noise, which the linear model leaves out.

## Loop restart

Since the loop restart (Specification, Loop and NCO) a run starts from P_INIT + 0.244%
instead of P_INIT, here 0.244% away from the transmitter at the top of the triangle. The
first command was run again on the model of commit d67ef72 with `--jobs 2` (53 s). Every
folded, linear and unfolded figure and every mean is the same as before to the last digit
printed, and so are the jitter-transfer points but one (400 kHz at nominal gain, 3.66 dB
instead of 3.65 dB). Only the lock time grew, at 320 MBd to 0.9 to 3.0 us (0.8 to 1.1 us
before) and at 80 MBd by at most 0.1 us, as the table above shows. The second seed set
(`results_seed31.json`) and `model/transfer_run.py` (`jitter_transfer.*`) were not run
again.

## Before and after

Same gains, same seeds, LOOP_DELAY 11 (the committed run before this one) against 12:

| Figure | LOOP_DELAY 11 | LOOP_DELAY 12 |
|---|---|---|
| phase margin, nominal / 20% low | 40.4 / 43.2 deg | 37.2 / 40.6 deg |
| jitter-transfer peaking, nominal / 20% low | 3.54 / 4.53 dB | 3.95 / 4.63 dB |
| bandwidth (-3 dB), nominal / 20% low | 1.79 / 1.39 MHz | 1.78 / 1.42 MHz |
| gain at which the loop turns unstable | 2.4 x | 2.17 x |
| 320 MBd, 25 kHz, nominal | 0.0064 UI | 0.0065 UI |
| 320 MBd, 33 kHz, nominal | 0.0080 UI | 0.0080 UI |
| 320 MBd, 40 kHz, nominal | 0.0113 UI | 0.0114 UI |
| 320 MBd, 25 kHz, 20% low | 0.0078 UI | 0.0078 UI |
| 320 MBd, 33 kHz, 20% low | 0.0104 UI | 0.0104 UI |
| 320 MBd, 40 kHz, 20% low | 0.0144 UI | 0.0145 UI |
| 320 MBd, 40 kHz, 20% low, seed 36 | 0.0145 UI | 0.0146 UI |
| 80 MBd, 40 kHz, 20% low (worst at 80 MBd) | 0.0037 UI | 0.0037 UI |
| peak to peak of the folded waveform, 320 MBd, 40 kHz, 20% low | 0.0924 UI | 0.0929 UI |

The extra set costs about 3 degrees of phase margin and moves the TIE by at most 0.0002 UI.
The TIE hardly moves because the tracking error at 25 to 40 kHz is set by the ramp path's
gain, which is unchanged, while the delay acts near the 726 kHz crossover. The margin to
the 0.02 UI target stays at 27%. The nominal transfer now has its peak near the crossover
(805 kHz) instead of at 277 kHz, and stays within 0.4 dB of it from 300 to 800 kHz.

The first run with design gains replaced placeholder mantissas (PHASE_GAIN 1536, FREQ_GAIN
4096, RAMP_GAIN 4096), which failed the target with the gain 20% low (0.0254 UI at 40 kHz).

## Jitter transfer

The same command modulates the transmitter with a small triangle (0.05 UI at the
fundamental) at ten frequencies from 50 kHz to 3 MHz and fits the recovered clock's response
at the fundamental. Every point agrees with the linear model within 0.09 dB, against a
tolerance of 0.5 dB:

```
  kHz  gain  measured dB  linear dB  measured deg  linear deg  result
  300   1.0         3.67       3.63         -20.6       -20.4  pass
  800   1.0         3.90       3.95         -79.7       -80.9  pass
  300   0.8         4.54       4.51         -28.9       -28.9  pass
 1800   0.8        -6.33      -6.24         165.8       166.5  pass
```

## Checks and what was not covered

The run fails a case when the folded RMS reaches 0.02 UI, when the loop slips, when it
does not lock or a phase bin is empty, and when a jitter-transfer point is off by 0.5 dB or
more. It exits non-zero then. It was seen to fail on a bad input at LOOP_DELAY 12: with the
gain at half its design value (`--baud 320e6 --ssc-freq 40e3 --scale 0.4 0.5 --periods 20`)
the 0.5 case gave 0.0275 UI and failed, and the 0.4 case never settled and failed with an
empty phase bin.

Not covered here:

- Two seeds per case at 320 MBd only. The second set (seeds 31 to 36, `results_seed31.json`)
  gave 0.0066, 0.0081, 0.0117, 0.0078, 0.0104 and 0.0146 UI in table order, within
  0.0003 UI of the figures above.
- Only random PAM4. The clock pattern and long runs change the crossing density, which the
  detector's normalization covers but these runs do not show. With the clock pattern at
  80 MBd the loop runs up to 1.33 times fast, where the phase margin is now 28 degrees
  (33 degrees at LOOP_DELAY 11) and the peaking 7.4 dB. No bit-exact run covers that case.
- The class-weight comparison in Loop design (four weight sets, one 20-period run) was made
  at LOOP_DELAY 11 and was not repeated.
- A transmitter faster than the ADC's quarter rate (the over-rate slip) and clock stops are
  outside this run.
- The model runs at 12,000 to 25,000 sets per second on one core, depending on the load of
  the shared machine, so the cases run in parallel to keep the whole run near a minute.

## Release 1.1

`python3 model/tie_run.py --transfer` on a clean checkout of b2ef15a, the first build of
release 1.1, printed `summary.txt` with every figure equal, 32 of 32 checks passing (12 TIE cases and 20
jitter-transfer points); only the `sets/s` column, the model's speed on that machine,
differs. The loop and the data path of the model did not change for release 1.1, and the
signal generator's new displacement option is off in this run.

The release commit f200840 changes no file of `model/` against b2ef15a, and the data path
of the RTL stays bit-exact to it, so this run was not repeated.

## Ramp wait after a restart (commit f9da622)

The loop now keeps its ramp path off for the first 256 updates after a restart
(ACQUIRE_UPDATES). The three runs of the table above were repeated on a clean checkout of
f9da622 with `--jobs 3` (55, 38 and 185 s), and their outputs replace the files here. Every
TIE figure (folded, linear, unfolded, mean) of both seeds is unchanged, and so is every
jitter-transfer point of `tie_run.py --transfer`. `transfer_run.py` moved two points by one
digit in the last place (spread 0.06 to 0.07 dB at 800 kHz, phase -72.7 to -72.8 deg at
600 kHz, 320 MBd), and its six peaks are unchanged. The `lock us` column, the first set from
which the TIE settles, fell from 0.9 to 3.0 us to 0.9 to 1.2 us, because the loop no longer
winds `R` while it pulls in.
