# Known pattern-dependent jitter recovered through the bins

We moved every edge of a test signal by a known amount that depends on its class and on the
two symbols before its from-level, ran it through the bit-exact data path and the upgrade's
bins (`lawu.pdj`), and recovered the displacement from the bin means. All 192 bins at
320 MBd and all 192 at 80 MBd recover it within their tolerance, on two seeds. The worst
bin uses 0.24 of its tolerance, and no crossing landed in a bin other than the one that its
transmitted symbols give.

## How it was run

From the repository root, with Python 3.11 and numpy:

```
python3 model/pdj_run.py --out build/pdj/results.json > build/pdj/summary.txt
python3 model/pdj_run.py --seed 81 --out build/pdj/seed81.json > build/pdj/summary_seed81.txt
```

`make pdj-run` runs the first command. The script prints a summary with one line per bin and
rate and writes every figure to the JSON file. Neither is kept here, and the excerpts below
come from them. With two processes it takes about three minutes. A run took 85 to 115 s at
320 MBd and 50 to 60 s at 80 MBd, depending on the load of the machine, and each process
peaked at 4.3 GB.

The signal is PAM4 from `lawu.signal` with 0.5% triangular down-spread at 33 kHz, a channel
of (0.9, 0.1), 1.5 codes RMS of noise, 0.01 UI RMS of random jitter, a raised-cosine edge of
0.5 UI and a start phase of 0.3 UI, without lane offsets. The seed is 71 at 320 MBd and 72
at 80 MBd, and 81 and 82 in the second run. The loop gains come from `lawu.loop_design` and
P_INIT is the nominal UI. The data path runs 1,100,000 sets. The gate runs from set 4,848
(two modulation periods, and the loop had locked by set 83) to the end, and the window
closed when a bank count reached 4,095, as the specification's window rule says.

The displacement is the signal's `pdj_ui` option, in local UI, positive for a late edge.
For class `c` it is `a (second - 1.5) / 1.5 + b (third - 1.5) / 1.5`, and two lone bins are
set in classes that are otherwise zero. That gives 68 bins at zero and the others between
0.0017 and 0.05 UI in size.

| Class | Transition | a (UI) | b (UI) |
|---|---|---|---|
| 0 | 0 to 1 | 0.04 | 0.01 |
| 1 | 0 to 2 | 0 | 0 |
| 2 | 0 to 3 | 0.03 | -0.01 |
| 3 | 1 to 0 | -0.02 | 0 |
| 4 | 1 to 2 | 0.05 | 0 |
| 5 | 1 to 3 | 0 (bin 88 +0.03) | 0 |
| 6 | 2 to 0 | 0.01 | 0.005 |
| 7 | 2 to 1 | -0.04 | 0.01 |
| 8 | 2 to 3 | 0 (bin 143 -0.025) | 0 |
| 9 | 3 to 0 | 0.02 | -0.02 |
| 10 | 3 to 1 | -0.03 | 0 |
| 11 | 3 to 2 | 0 | 0 |

## How the displacement is recovered

The channel's post-cursor moves the bin means by up to 0.04 UI on its own (the `plain`
column of the summary), which is as large as the displacement. So each rate is run twice on
the same seed and data, once with the displacement and once without. ISI, noise, random
jitter and the SSC tracking error are then the same sample for sample, and the difference of
the two runs' bin means leaves the displacement. Subtracting a run on another seed would
cancel them only on average, and the differences would then be as large as the standard
error that the tolerance allows for, instead of a third to a half of it.

The loop does not leave the displacement alone. It moves the recovered clock by the
detector's average displacement, the mean over sets of `sum(w d) / sum(w)` with the class
weights `w`, and that moves every residual of the displaced run by the same amount. We
measure this loop offset from the two runs' NCO phases (`B / P` per set) over the shared
window and add it back, so the recovered displacement of a bin is

    recovered = mean_with - mean_without + offset

The detector's average, formed from the crossings and CLASS_WEIGHT, gives the same offset
(-0.00087 UI at 320 MBd). A first estimate weighted the bins by class weight and count and
predicted +0.00004 UI, because it left out that the detector normalises each set, so the
crossings of a set with few transitions weigh more.

| Largest difference from the applied value | 320 MBd | 80 MBd |
|---|---|---|
| offset left out | 0.00112 UI | 0.00047 UI |
| offset measured from the NCO and added back | 0.00025 UI | 0.00047 UI |

## Tolerance

A bin passes when its difference from the applied value is at most

    4 sqrt(s_with^2 / n_with + s_without^2 / n_without + e_offset^2) + 2^-10 UI + A T (1 / S_with + 1 / S_without)

Here `s` is the RMS of the bin's rounded residuals `r'` in that run and `n` its four-bank
count, both measured from the run, and `e_offset` is the standard error of the loop offset
from batch means over blocks of 4,848 sets. The second term covers the rounding of `r` to
2^-10 UI. Every `r'` lies within half an LSB of `r`, so each mean does too and the difference
of two means lies within one LSB. The last term is the SSC tracking error that one window
shares among all its bins. It cancels in the difference except over the part of a
modulation period that a window holds beyond whole periods, which shifts a window's mean by
at most `A T / S`, with `A` the peak-to-peak of the folded TIE, `T` = 2,424 sets the
modulation period and `S` the window in sets. The confidence factor is 4. With 384 bins and
independent Gaussian errors, the chance that any bin exceeds it by chance is 2.4%. A bin is
checked when both runs counted at least 1,000 crossings in it, and every bin did.

The first term treats the two runs as independent, which they are not. The differences
have an RMS of 0.00006 UI at 320 MBd and 0.00014 UI at 80 MBd, against a single run's
standard error of 0.00013 to 0.00017 UI and 0.00020 to 0.00027 UI. The tolerance is
therefore conservative, and an error of less than about 0.002 UI in one bin would pass.

## Results

| Figure | 320 MBd | 80 MBd |
|---|---|---|
| Window sets, with and without | 988,354 and 988,354 | 1,013,162 and 1,012,713 |
| Count per bin (four banks) | 15,010 to 15,728 | 3,818 to 4,097 |
| RMS of `r'` per bin | 0.0164 to 0.0213 UI | 0.0126 to 0.0172 UI |
| SSC tracking, folded TIE RMS and peak-to-peak | 0.0079 and 0.0545 UI | 0.0020 and 0.0132 UI |
| Loop offset and its standard error | -0.00087 and 0.000016 UI | -0.000002 and 0.000025 UI |
| Tracking term | 0.00027 UI | 0.00006 UI |
| Tolerance | 0.00201 to 0.00222 UI | 0.00215 to 0.00259 UI |
| Largest difference | 0.00025 UI (bin 67) | 0.00047 UI (bin 15) |
| Worst bin against its tolerance | 0.12 | 0.18 |
| Bins checked and failed | 192 and 0 | 192 and 0 |
| Crossings in a wrong bin, symbol errors, misses | 0, 0, 0 | 0, 0, 0 |

```
320 MBd, seed 71: window 988,354 and 988,354 sets from set 4,848 (full True and True), lock at set 66 and 67, 20997 sets/s
  loop offset -0.00087 UI (standard error 0.000016, detector average -0.00087), tracking term 0.000267 UI, quantization term 0.000977 UI
  tolerance 0.00201 to 0.00222 UI, largest |difference| 0.00025 UI, worst bin 67 at 0.12 of its tolerance
   bin  cl 3rd 2nd  applied recovered     diff     tol  count    plain  result
     0   0   0   0  -0.0500   -0.0502 -0.00016 0.00214  15348  +0.0384  pass
     3   0   0   3  +0.0300   +0.0300 +0.00003 0.00220  15526  -0.0374  pass
    88   5   2   0  +0.0300   +0.0299 -0.00009 0.00205  15215  +0.0139  pass
   143   8   3   3  -0.0250   -0.0250 -0.00003 0.00214  15331  -0.0410  pass
```

Per class, the largest difference is 0.00007 to 0.00025 UI at 320 MBd and 0.00015 to
0.00047 UI at 80 MBd. Without the displacement, class 0 with `third` = 0 gives means of
+0.038, +0.019, -0.005 and -0.037 UI for `second` = 0 to 3 at 320 MBd, close to the
specification's figures for the same channel.

The windows at 80 MBd closed 449 sets apart. A boundary near the end of a set can fall in
the last slot of one set or in slot 0 of the next (at 320 MBd through a deferral), so a
slightly different loop phase moves some crossings to another bank and changes which bank
count reaches 4,095 first. Both runs' own windows are used for their means, and the loop
offset is taken over the shorter one.

The second run, on seeds 81 and 82, also passes in all 384 bins:

| Figure | 320 MBd, seed 81 | 80 MBd, seed 82 |
|---|---|---|
| Window sets, with and without | 1,000,488 and 1,001,841 | 1,008,209 and 1,008,209 |
| Loop offset | -0.00087 UI | +0.00002 UI |
| Tolerance | 0.00199 to 0.00221 UI | 0.00216 to 0.00260 UI |
| Largest difference | 0.00026 UI | 0.00062 UI |
| Worst bin against its tolerance | 0.12 | 0.24 |

The bins from `lawu.pdj` were checked against a count of our own. The sums and counts of
every bin equal those of the crossings with a complete history inside the window, each
crossing's bin equals the bin of the transmitted symbols at its matched boundary, and the
means differ from a plain average of the unrounded residuals by at most 0.00005 UI.

## The check fails on a bad input

With `--skew 100 0.004` the signal carries 0.004 UI more in bin 100 than the table that the
check expects, and the run fails that bin at both rates and no other:

```
   100   6   1   0  -0.0117   -0.0077 +0.00397 0.00203  15453  -0.0185  FAIL
   100   6   1   0  -0.0117   -0.0078 +0.00387 0.00223   3913  -0.0127  FAIL
FAILED: 2 bins or checks
```

The signal generator's new tests failed in a scratch copy of the model when the option,
switched off, still moved every transition by 0.001 UI (the code checksums and the one-bin
test), and when `third` and `second` were swapped in the bin number (the worked cases and
the one-bin test).

## Not covered

- Two seeds per rate, one displacement table, one channel and one modulation frequency.
- The gate is a plain range of sets from set 4,848, not a gate started by a sync. Holds,
  invalid sets, slips and resets are left to the unit and top-level testbench cases, so the
  history's clear rules were not exercised here. No decision error occurred, so no crossing
  took its bin from a wrong from-level.
- Lane offsets were left out. Their class-dependent bias would cancel in the difference.
- The run compares the model with itself and with the transmitted signal, not with the RTL.
- It runs outside CI, because one rate takes about two minutes.

## Run on the loop restart, commit 7d93664

The loop now starts from its restart value, P_INIT + 0.244% (Specification, Loop and NCO), so
the first run was repeated on commit 7d93664 (`make pdj-run`, 81 s): 192 of 192 bins pass at
each rate. Lock comes later, at sets 181 and 178 at 320 MBd (66 and 67 before), and at 84 at
80 MBd as before. Every other figure of the first run is unchanged, with the worst bin at
0.12 of its tolerance at 320 MBd and 0.18 at 80 MBd. The second run, on seeds 81 and 82, was
not repeated.

```
320 MBd, seed 71: window 988,354 and 988,354 sets from set 4,848 (full True and True), lock at set 181 and 178, 32379 sets/s
  tolerance 0.00201 to 0.00222 UI, largest |difference| 0.00025 UI, worst bin 67 at 0.12 of its tolerance
  192 bins checked, 0 failed
80 MBd, seed 72: window 1,013,162 and 1,012,713 sets from set 4,848 (full True and True), lock at set 84 and 84, 50002 sets/s
  tolerance 0.00215 to 0.00259 UI, largest |difference| 0.00047 UI, worst bin 15 at 0.18 of its tolerance
  192 bins checked, 0 failed
```

## Ramp wait after a restart (commit f9da622)

`make pdj-run` on a clean checkout of f9da622 (149 s), whose loop keeps the ramp path off for
the first 256 updates after a restart: 192 of 192 bins pass at 320 and at 80 MBd, worst bin
at 0.12 and 0.18 of its tolerance, as on 7d93664. The lock sets of the four runs are 71, 77,
77 and 77 (earlier figures above differ only there).
