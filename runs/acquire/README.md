# Loop acquisition from every start (`make acquire-run`)

The acquisition run starts the bit-exact loop from every start phase, and after every hold
length of a retrain, and checks that it acquires. `model/acquire_run.py` runs 89,401 points
in ten processes, each a loop start or a hold with its return:

| Input | Rates | Start phases and run starts |
|---|---|---|
| TABLE codes of `tests/fixtures/acquire_table.txt` with the lane offsets and gains of the script, exactly 4 samples per UI | 320 MBd | B_INIT 0 to 3.984 samples in steps of 1/64, all 64 run starts of the table period at the design gains and P_INIT 4.0, 16 run starts with the gains 20% low or P_INIT 3.98 |
| Repeating pattern of 256 symbols with lane offsets of up to 4 codes and lane gains of 0.875 to 1.125 | 320 and 80 MBd | B_INIT over one UI in steps of 1/64 sample, two run starts at 320 MBd and one per transmitter case at 80 MBd (ten over the 256-cycle period) |
| Random PAM4 of the TIE run (channel 0.85, 0.15, 1.5 codes RMS of noise, 0.02 UI RMS of random jitter, lane offsets) | 320 and 80 MBd | B_INIT over one UI in steps of 1/64 sample |
| Holds of 16,800 to 17,310 invalid cycles in steps of one after 4,000 valid ones, then valid data | 320 and 80 MBd | eight cases of input, gain and transmitter, listed below |

Each generated input runs at the design gains and at the gains 20% low, with ten transmitter
cases: steady at P_INIT's rate, steady at the bottom of a 0.5% down-spread below it
(-5,000 ppm), and a 0.5% triangular down-spread at 25 and 40 kHz whose modulation is at
phase 0, 0.25, 0.5 or 0.75 when the point starts (0 is the top of the triangle). P_INIT is the
nominal UI. For the table the transmitter is fixed, so P_INIT 3.98 puts it at the bottom of
the spread. The five B_INIT values beyond one UI that ran off on release 1.4 (3.5, 7.5, 11.5,
15.5 and 15.64 samples) are run at all 64 run starts as a group of their own, and so is the
pattern from B_INIT 11.625 at run start 1.

A point is judged against a reference loop on the same input, with the same registers, that
starts in phase at cycle 1, 2,048 cycles before the points. The error is the point's next
boundary against the reference's in the same cycle, in the transmitter's UI, with the median
of nine sets, so the static offset from the ISI and the tracking error of the spread cancel. A
point has acquired when three things hold:

- the error stays below 0.01 UI from at most OVER_RATE_GRACE (1,024) updates after the first
  update that is not a hold to the end of the run (2,560 sets after the start or the return),
- P stays within 0.1% of the transmitter's UI range from then on,
- and no NCO slip is counted from then on.

The acquisition time is the number of updates from the first update that is not a hold until
the error stays below 0.01 UI. A reference counts only when its TIE against the
transmitter's boundaries stays within 0.1 UI of its median, P stays in range and it does not
slip after OVER_RATE_GRACE updates. Otherwise its points are not judged. The table has no
generated boundaries, so its TIE is taken against a grid of 4 samples at the phase where
its edges lie. Every reference of both runs counted.

```
make acquire-run
mkdir -p build/release_1_4_model && git archive 0aae141 model | tar -x -C build/release_1_4_model
make acquire-run ACQUIRE_MODEL=build/release_1_4_model/model BUILD=build/release_1_4
```

The first command writes `build/acquire/results.json` (copied here). The second runs the same
script on the model of release 1.4. The script reads ACQUIRE_UPDATES from the model it runs
and records it (256 here, none on release 1.4). It exits non-zero when a point fails.

## Cause and fix

On release 1.4 (commit 0aae141) a restart sets P to P_INIT + 0.244% and R to 0, and the holds
that open a run are restarts. Where the first error lies near half a UI and the restart's
frequency error carries it the same way, the phase passes the detector's wrap before the loop
pulls in. The loop then slips cycles, each slip winds the ramp integrator further, and P runs
away, with SLIP_COUNT at 0 and no missed transition. Commit e834c17 keeps the ramp path off
for the first ACQUIRE_UPDATES (256) updates after a restart that are not holds, so the loop
pulls in as a second-order loop and becomes third-order once it has settled.

## Before and after

| Run | Model | Script | Acquired | Failed | Time, 10 processes |
|---|---|---|---|---|---|
| release 1.4 | 0aae141 | 8af27b9 | 88,359 of 89,401 | 1,042 | 1,228 s |
| ramp path off while acquiring | e834c17 | 3459f03 | 88,454 of 89,401 | 947 | 1,203 s |

The two scripts judge alike. 3459f03 changes only how a failed hold case is printed.

| Group | Points | Failed, 0aae141 | Failed, e834c17 | Worst time, 0aae141 / e834c17 | Median time |
|---|---|---|---|---|---|
| table, design gains, P_INIT 4.0 | 16,384 | 52 | 0 | 565 / 243 | 442 / 159 |
| table, design gains, P_INIT 3.98 | 4,096 | 0 | 0 | 510 / 234 | 440 / 158 |
| table, gains 20% low, P_INIT 4.0 | 4,096 | 0 | 0 | 615 / 226 | 461 / 160 |
| table, gains 20% low, P_INIT 3.98 | 4,096 | 0 | 0 | 623 / 247 | 462 / 156 |
| table, release 1.4 run-offs | 320 | 26 | 0 | 565 / 203 | 479 / 186 |
| pattern, 320 MBd, design gains | 5,120 | 0 | 0 | 520 / 380 | 416 / 346 |
| pattern, 320 MBd, gains 20% low | 5,120 | 0 | 0 | 639 / 505 | 446 / 356 |
| pattern, 80 MBd, design gains | 10,240 | 0 | 0 | 610 / 377 | 301 / 148 |
| pattern, 80 MBd, gains 20% low | 10,240 | 0 | 0 | 607 / 379 | 370 / 200 |
| random, 320 MBd, design gains | 2,560 | 0 | 0 | 554 / 521 | 391 / 363 |
| random, 320 MBd, gains 20% low | 2,560 | 0 | 0 | 708 / 706 | 463 / 367 |
| random, 80 MBd, design gains | 10,240 | 952 | 947 | 951 / 951 | 349 / 302 |
| random, 80 MBd, gains 20% low | 10,240 | 0 | 0 | 872 / 870 | 456 / 301 |
| pattern from B_INIT 11.625 | 1 | 1 | 0 | - / 169 | - / 169 |
| hold, table, design gains, P_INIT 4.0 | 511 | 11 | 0 | 510 / 228 | 447 / 162 |
| hold, table, gains 20% low, P_INIT 3.98 | 511 | 0 | 0 | 570 / 218 | 457 / 153 |
| hold, pattern, 320 MBd, design gains, steady | 511 | 0 | 0 | 514 / 253 | 449 / 163 |
| hold, pattern, 320 MBd, gains 20% low, 40 kHz at 0.25 | 511 | 0 | 0 | 546 / 372 | 334 / 362 |
| hold, pattern, 80 MBd, gains 20% low, steady at the bottom | 511 | 0 | 0 | 539 / 188 | 393 / 130 |
| hold, random, 320 MBd, gains 20% low, 25 kHz at 0 | 511 | 0 | 0 | 582 / 385 | 450 / 340 |
| hold, random, 80 MBd, design gains, 40 kHz at 0.5 | 511 | 0 | 0 | 437 / 323 | 290 / 80 |
| hold, random, 80 MBd, gains 20% low, steady | 511 | 0 | 0 | 545 / 223 | 341 / 124 |

Times are in updates after the first update that is not a hold, over the points that
acquired. A run start adds LOOP_DELAY - 1 sets, so 505 updates are 6.5 us after run is set.

On release 1.4 the table ran off from B_INIT 3.36 to 3.67 samples (and the same phase a whole
number of UIs on) at 11 of the 64 run starts. The table's edges lie near sample 2 of every
UI, so these boundaries start about 0.37 UI after an edge, and the restart's P of 4.0098
carries them another 0.11 UI the same way in the 11 sets before the first update. The
pattern ran off from B_INIT 11.625, and the table after the 11 hold lengths 16,931 to
16,941. P ran to 4.67 to 6.05 samples within the 2,560 sets, with no slip counted. From
release 1.4:

```
start table 320 x1.0 P_INIT 4.00                  16384     52        0    565     442      0.0022
    steady top, P_INIT 4.0000, run start 2080: 12 points, B_INIT 3.5-3.67188, settle 2549, P at the end 5.6292-5.9269, slips 0  P, error
start pattern 320 x1.0 release 1.4 run-off            1      1        0      -       -           -
    steady top, P_INIT 4.0000, run start 1: 1 points, B_INIT 11.625, settle 2549, P at the end 4.6690, slips 0  P, error
hold table 320 x1.0 P_INIT 4.00                     511     11        0    510     447      0.0005
    steady top, P_INIT 4.0000, run start None: 11 points, holds 16931-16941, settle 2549, P at the end 5.7901-6.0521, slips 0  P, error
88359 of 89401 points acquired, 1042 failed, 1228 s with 10 processes
```

With the mend every one of these acquires, and the loop also pulls in faster. The median time
falls from 440 to 460 updates to about 160 for the table, and the worst over the table,
pattern and holds from 639 to 505. The worst times of random PAM4 hardly change (708 and 706
updates at 320 MBd with the gains 20% low). We did not look into what sets them. They lie
above the linear loop's figures with the detector's wrap (Specification, Loop and NCO), 374
and 504 updates at 320 MBd and 288 and 307 at 80 MBd, up to 951 updates at 80 MBd, but within
the 13 us of Interface (Lock, tracking and latency) apart from the miss below.

## Against release 1.3

Release 1.3 started every run from P_INIT and kept `P` and `R` through any hold. The same
script on its model (`git archive abc639c model`, `make acquire-run
ACQUIRE_MODEL=build/release_1_3_model/model BUILD=build/release_1_3`, on the script of
9279aa4 with 10 processes, 951 s) gives 87,980 of 89,401 points acquired and 1,421 failed.
A signal at P_INIT's own rate, which release 1.3 acquired from every start phase, acquires
from every one with the mend as well, and sooner:

| Group | Failed, abc639c | Failed, e834c17 | Worst time, abc639c / e834c17 | Median time |
|---|---|---|---|---|
| table, design gains, P_INIT 4.0 | 0 | 0 | 355 / 243 | 298 / 159 |
| table, gains 20% low, P_INIT 4.0 | 0 | 0 | 506 / 226 | 318 / 160 |
| table, design gains, P_INIT 3.98 | 0 | 0 | 646 / 234 | 481 / 158 |
| table, gains 20% low, P_INIT 3.98 | 0 | 0 | 748 / 247 | 625 / 156 |
| pattern, 320 MBd, design gains | 179 | 0 | 826 / 380 | 444 / 346 |
| pattern, 320 MBd, gains 20% low | 158 | 0 | 937 / 505 | 468 / 356 |
| random, 320 MBd, design gains | 112 | 0 | 1,018 / 521 | 468 / 363 |
| random, 320 MBd, gains 20% low | 132 | 0 | 896 / 706 | 474 / 367 |
| random, 80 MBd, design gains | 840 | 947 | 684 / 951 | 396 / 302 |

The failures of release 1.3 at 320 MBd are the run-offs to P_MIN (3.98) with 25 to 54 slips
that a start from P_INIT with the transmitter low in the spread gave (design review row 102).
Its 840 failures in the last row are the same late settling at 16.8 us as on the later
models, from fewer start phases. The eight hold groups all pass on release 1.3, whose holds
keep `P` and `R`; the stop run's retrains under spread, where release 1.3 ran off, are not
among them.

## Listed miss: random PAM4 at 80 MBd after a run start

One case fails on both models: random PAM4 at 80 MBd, design gains, 25 kHz spread starting
at the bottom of the triangle. In 947 of its 1,024 start phases (952 on release 1.4) the
error rises once more to 0.0100 to 0.0139 UI about 1,333 updates after the start (16.8 us
after run is set), past OVER_RATE_GRACE:

```
start random 80 x1.0                              10240    947        0    951     302      0.0099
    25 kHz at 0.50, P_INIT 16.0000, run start 2049: 947 points, B_INIT 0-1.15625, 2.375-15.9844, settle 1331-1335, P at the end 16.0483-16.0484, slips 0  error
88454 of 89401 points acquired, 947 failed, 1203 s with 10 processes
```

P stays in the spread and nothing slips. The excursion is the same for every start phase, so
it comes from the input. We ran a probe outside the script on this input: a loop started in
phase at the same cycle is also 0.0107 UI from the reference there, while loops started
1,048 and 1,548 cycles earlier are within 0.0031 and 0.0006 UI. The levels of the loop started
at the point's cycle differ from the reference's by up to 19 LSB at its start, 6.3 LSB after
1,400 sets and 1.9 LSB after 2,600 sets. So the slow part is the level trackers, which start
from LEVEL_INIT at every run start and take hundreds to thousands of sets at 80 MBd (LEVEL_LAG
run, runs/level_lag), not the loop. A restart after a hold keeps the levels, and no hold case
failed. Interface (Lock, tracking and latency) takes the loop as locked 13 us after run is set
from the linear loop's figure. This case shows a phase within 0.01 UI of a settled loop only
after 16.8 us, so the statement is not met for random PAM4 at 80 MBd with this channel.

## What the run leaves out

The run covers the model only. The RTL equals it set for set in the top-level cases, and
neither STATUS.locked nor MISS_COUNT is judged here (the lock and stop runs do that). It
leaves out 160 MBd, the sine profile, spread frequencies between 25 and 40 kHz, transmitter
offsets other than the ends of the spread, and P_INIT away from the transmitter for the
generated inputs. B_INIT covers one UI, apart from the five release 1.4 values. The table
runs only at 320 MBd, and with the gains 20% low or P_INIT 3.98 at 16 of its 64 run starts.
The pattern runs at two run starts at 320 MBd and one per transmitter case at 80 MBd, and
random data at one. A hold comes after 4,000 valid cycles as one invalid stretch, without
the clock stop and the short valid stretch before a retrain that the stop run models, and
only eight of the input, gain and transmitter cases get the hold lengths. A start is judged
over 2,560 sets, so a run-off slower than that would pass. Every release 1.4 run-off had P
beyond 4.66 samples by then.
