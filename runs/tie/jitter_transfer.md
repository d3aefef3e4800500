# Jitter transfer of the bit-exact loop at 320, 160 and 80 MBd

The register values of Loop design scale FREQ_GAIN and RAMP_GAIN with P / 16 and divide all
three gains by the chance c = 1 - 4^-m that a set holds a transition. If that rule is right,
the loop has the same per-set gains at every baud rate, and its jitter transfer is the same
function of frequency. This run checks that on the bit-exact data path at 160 and 80 MBd,
with 320 MBd repeated as the reference. It was run because only 320 MBd had been measured.

## How it was run

```
python3 model/transfer_run.py --baud 320e6 160e6 80e6 --out runs/tie/jitter_transfer.json
```

The printed table is `jitter_transfer.txt`. Each point modulates the transmitter with a
triangle that gives 0.05 UI at the fundamental, on the same PAM4 signal as the TIE runs (ISI,
noise, random jitter and lane offsets of up to 2 codes), with the tabulated register values
for the rate. After 4,000 sets of settling, 40,000 sets are measured. As in `tie_run.py
--transfer`, the recovered clock's TIE and the transmitter's deviation are fitted with a sine
and a cosine at the fundamental, and the transfer is 1 + TIE / deviation. Every point is the
mean of four seeds (211 on), and the spread column gives how far the seeds lie apart. The
linear prediction is `L / (1 + L)` of `lawu.loop_design.open_loop` at the same rounded
register values. A point fails when it is 0.5 dB or more from the prediction. A rate fails
when its measured peak is 0.3 dB or more from the predicted peaking, or when the prediction at
the measured peak frequency is 0.3 dB or more below the predicted peaking. The run took
5.3 minutes at five jobs on the shared machine.

## Results

All 78 checks passed. The linear model gives the same peaking at every rate to within
0.002 dB, because the rounded register values give the design gains within 0.2% (test
`test_register_values_fit_every_baud`).

| Baud | Gain | Predicted peak | Measured peak | Worst point off the prediction |
|---|---|---|---|---|
| 320 MBd | nominal | 3.95 dB at 805 kHz | 3.98 dB at 800 kHz | 0.11 dB |
| 320 MBd | 20% low | 4.63 dB at 263 kHz | 4.48 dB at 300 kHz | 0.09 dB |
| 160 MBd | nominal | 3.95 dB at 805 kHz | 3.95 dB at 800 kHz | 0.06 dB |
| 160 MBd | 20% low | 4.63 dB at 263 kHz | 4.48 dB at 300 kHz | 0.07 dB |
| 80 MBd | nominal | 3.95 dB at 805 kHz | 3.89 dB at 700 kHz | 0.34 dB (3 MHz) |
| 80 MBd | 20% low | 4.63 dB at 263 kHz | 4.50 dB at 300 kHz | 0.44 dB (3 MHz) |

The measured peak is the highest of the points measured, so with the gain 20% low it falls on
300 kHz, where the prediction is 4.51 dB. At nominal gain the response is within 0.4 dB of its
peak from 300 to 900 kHz, so the peak frequency is not sharply defined. At 80 MBd the highest
point is 700 kHz (3.89 dB against 3.89 dB predicted there) and 800 kHz measured 3.87 dB.

```
 MBd gain   kHz measured dB spread dB linear dB measured deg linear deg  result
  80  1.0   700        3.89      0.21      3.89        -68.3      -68.1  pass
  80  1.0   800        3.87      0.08      3.95        -81.0      -80.9  pass
  80  1.0  3000      -11.21      0.06    -11.55        100.4       96.9  pass
  80  0.8  3000      -13.12      0.08    -13.56        103.3       99.9  pass
```

Below 2 MHz every point at 80 MBd lies within 0.13 dB of the prediction. The 3 MHz points
sit 0.34 and 0.44 dB high, and their phase is 3.5 degrees ahead. To give 0.05 UI at 3 MHz
at 80 MBd the transmitter's frequency must swing by 2.9% (0.7% at 320 MBd), so a set holds
some sets hold no boundary and the loop is no longer small-signal. With 0.02 UI at
1.2, 1.8 and 3 MHz (`--baud 80e6 --frequency 1.2e6 1.8e6 3e6 --amplitude 0.02`) the 3 MHz
points came to -11.65 and -13.68 dB, within 0.12 dB of the prediction. The spread between
seeds is larger at 80 MBd (up to 0.24 dB) than at 320 MBd (0.10 dB), because only three in
four sets carry a transition there.

## Check seen to fail

With the 320 MBd register values at 80 MBd (`--baud 80e6 --register-baud 320e6 --scale 1.0`),
which is the case that the scaling rule fixes, the points from 200 to 800 kHz still followed
the linear model of those values within 0.06 dB. That loop peaks at 3.38 dB at 95 kHz, with
its crossover at 551 kHz, so the highest point measured was 0.98 dB at 200 kHz and the peak
check failed against the design's 3.95 dB. `model/tests/test_jitter_transfer.py` keeps a linear form of that case, and its
bit-exact peak test failed at both rates and gains when given the unscaled values.

## Not covered

- The clock pattern, whose transition density is higher than c assumes, was not run. Loop
  design gives its linear figures (28 degrees of phase margin and 7.4 dB of peaking at
  80 MBd).
- Rates between the three tabulated ones were checked only through the register values.
- The RTL loop was not measured. The top-level testbench compares it with the model bit by
  bit, so its transfer is the model's.
