# LEVEL_LAG 6 against the 4 of the data path review

The level updates of a set reach the decisions and the crossing levels LEVEL_LAG = 6 sets
later in the built lanes. The review of the changed data path took 4. We worked the fastest
level change that the specification allows through the bit-exact model at lags 2, 4, 6 and 8
and found no fault. Lag 6 decides the same symbols as lag 4 and moves no residual by more
than 0.0007 UI, because the levels themselves take hundreds of sets to follow a change.

## Cases

The specification gives no rate for the ADC's offset drift, and a LANE_OFFSET or LANE_GAIN
write applies to every later sample from a set that the host does not choose. So the fastest
level change is a step. We stepped every lane's offset at set 8,000 of a 16,000-set run, by
the offsets of testbench case `lane_offsets` (3, -2, 5, -4, 1, -3, 4, -1, 2, -5, 3, 0, -2, 4,
-3, 1 codes), once from zero and once from the negated offsets, which is a step of up to 10
codes. A third case keeps the offsets from the start. The signal is the one of the TIE runs
(0.5% down-spread at 40 kHz, channel (0.85, 0.15), 1.5 codes RMS of noise, 0.02 UI RMS of
random jitter) at 320 and 80 MBd, with the loop at the register values of Loop design.

```
python3 model/level_lag_run.py --out runs/level_lag/results.json > runs/level_lag/summary.txt
```

It runs 24 cases, four at a time, in about 10 s.

Every kept boundary is matched to the nearest transmitter boundary, as in the TIE runs, and
its decided symbol is compared with the one sent. The mean residual of each class and of each
lane (the lane of the crossing interval) is taken over four windows: 3,000 sets before the
step, the first 200 and the first 3,000 sets after it, and the rest. The TIE is averaged per
set and smoothed over 64 sets. The run compares lag 6 with lag 4 on the same samples and fails
when they differ by more than 2 wrong symbols in a window, 0.002 UI in a class or lane mean,
or 0.002 UI in the smoothed TIE. `model/tests/test_level_lag.py` repeats the 10-code step at
both rates.

## Results

| Baud | Case | Wrong symbols after the step, every lag | Level 63% time, median (sets) | Largest class / lane / TIE difference, lag 6 against 4 |
|---|---|---|---|---|
| 320 MBd | offsets from the start | 0 of 11,970 | 440 | 0.0001 / 0.0002 / 0.0001 UI |
| 320 MBd | step from 0 | 0 | 880 | 0.0001 / 0.0007 / 0.0001 UI |
| 320 MBd | step of up to 10 codes | 3 | 990 | 0.0001 / 0.0003 / 0.0001 UI |
| 80 MBd | offsets from the start | 0 of 2,993 | 590 | 0.0001 / 0.0005 / 0.0001 UI |
| 80 MBd | step from 0 | 0 | 740 | 0.0001 / 0.0005 / 0.0004 UI |
| 80 MBd | step of up to 10 codes | 0 | 780 | 0.0001 / 0.0003 / 0.0001 UI |

The wrong symbols are counted over the 3,000 sets after the step, and every lag from 2 to 8
gives the same count. The loop locked within 89 sets, never slipped and had no miss. The
level time is how long a level that moved by 2 codes or more took to make 63% of its move
(for the case without a step, its move from LEVEL_INIT after set 8,000). The slowest levels
took 2,000 to 7,700 sets.

A lag adds L sets of delay to a level that already trails a change by hundreds of sets. After
a step, lag 6 holds the old levels two sets longer than lag 4, against a decay of 440 to 990
sets. A level that drifts by v codes per set trails by about v (T + L) with T its time
constant, so going from 4 to 6 adds 2 / T, under half a percent. Before the step, where
the levels stand still and the lag can't matter, the two lags already differ by as much (up
to 0.0004 UI in a lane mean), so the differences in the table are the noise of two runs that
parted on some earlier decision. The three wrong symbols at 320 MBd come from the step itself. With this ISI the
sample at a symbol centre after a full swing lies about 3 codes from its threshold
(0.85 x 96 - 0.15 x 96 = 67.2 against 64), and a lane that steps by up to 10 codes
decides a few such samples wrongly until its levels follow, at any lag.

## Check seen to fail

With lag 1,500 compared with lag 4 (`--lag 4 1500 --against 1500`) all six comparisons
failed: up to 66 more wrong symbols after the 10-code step at 320 MBd, class means up to
0.017 UI apart and smoothed TIE differences of 0.0015 to 0.044 UI.

## Not covered

- Only the model was run. The RTL keeps LEVEL_LAG 6 and was not built with 4.
- One seed per case. A LANE_GAIN step and the table generator switching in were not run.
  A gain step of g moves the outer levels by about 96 g codes, so a 5% step is the size of
  these offsets, and the table replaces the signal outright.
- The 63% time leaves out levels that moved by less than 2 codes.
