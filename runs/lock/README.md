# Lock detector defaults in the model

This run sets the lock detector's defaults for 320, 160 and 80 MBd and shows them against the
targets: lock within 50 us of the loop start, no loss over at least 20 modulation periods, at
most one false loss a day, a loss when the signal goes, and no lock on a signal at the wrong
rate or outside the NCO's range. The first run (commit a793c7e) added two conditions to the
plan's window, a bound on the boundaries the NCO keeps and a count of outer symbols, because
the plan's window passed a harmonic lock and a signal-free input. The second run (commit
ef459fc) adds the adjacent-crossing test, eases the outer-symbol test from 4 O >= C to
8 O >= C and adds dense patterns at the set rate and at half of it, random data with few
outer symbols and two signals 7.5% above the set rate. Everything holds in the bit-exact model
with the defaults of Operation (Lock detector) except random PAM4 without a repeated symbol,
which fails at every rate (Second run, below).

## How it was run

```
make lock-run
```

runs `model/lock_run.py`, which writes `build/lock/results.json` (copied here) and prints the
tables below. It runs 196 cases, twelve at a time. The second run was started as
`model/lock_run.py --jobs 3 --out build/lock/results.json` and took 219 s on a shared machine.
The first run took 217 s for its 132 cases. It exits non-zero when any case misses its target or when the
reset values in the register map differ from the 320 MBd defaults it computes.

The signal is that of the TIE run: random PAM4 with a UI-spaced channel (0.85, 0.15), a 0.5 UI
raised-cosine edge, 1.5 codes RMS of noise, 0.02 UI RMS of random jitter, lane offsets of up to
2 codes and a start phase of 0.3 UI, with 0.5% down-spread. The loop registers are those of
Loop design for the rate (nominal and 20% low), P_INIT is the nominal UI and B_INIT is 0. Each
tracking and wrong-rate case lasts 100 modulation periods. A loss case runs 10 periods of
25 kHz and replaces the codes from one cycle on, 60 to 107 us into the run, by the same ADC
with its input at mid-scale (removed) or at level 3 (held), noise and lane offsets kept.
Seeds count up from 41 in the order of the tables. The cases of the second run last
22 periods of a 40 kHz triangle and come after the first run's, whose seeds are unchanged.

## Tracking

At every rate, shape, frequency and gain, lock is declared 19.2 or 25.6 us after the loop start
(the first window still holds the acquisition), and no loss follows in the 99 periods after it.
The worst case of each group:

| Signal | Lock | Worst E / limit | Worst C / LOCK_MIN_CROSS | K max / limit | Misses | False losses per day |
|---|---|---|---|---|---|---|
| 320 MBd, random | 19.2 to 25.6 us | 0.0284 / 0.0469 UI (40 kHz triangle, gain 0.8) | 1,465 / 942 | 2,048 / 2,176 | 0 | 10^-12 |
| 160 MBd, random | 19.2 to 25.6 us | 0.0269 / 0.0469 UI | 712 / 471 | 1,024 / 1,088 | 0 | 10^-40 |
| 80 MBd, random | 19.2 us | 0.0268 / 0.0469 UI | 349 / 235 | 512 / 544 | 0 | 10^-14 |
| 320 MBd, 0.55 transitions per UI | 19.2 to 25.6 us | 0.0290 / 0.0469 UI | 1,056 / 942 | 2,047 / 2,176 | 0 | 10^-10 |
| 160 MBd, 0.55 transitions per UI | 19.2 to 25.6 us | 0.0232 / 0.0469 UI | 513 / 471 | 1,024 / 1,088 | 0 | 10^-26 |
| 80 MBd, 0.55 transitions per UI | 19.2 us | 0.0205 / 0.0469 UI | 252 / 235 | 512 / 544 | 0 | 10^-9 |

E is given as the mean `|pd_error|` per set in UI (E / (512 x 2^12 x UI)). The random cases are
the 24 of 3 rates x 2 frequencies x 2 shapes x 2 gains, 4,030 to 4,036 locked windows per
rate. The 0.55 cases use a sequence of 65,536 symbols that changes symbol at 55% of its
boundaries (at 40 kHz triangle, both gains, 773 windows per rate), the least density for which
the plan specifies lock.

## False-loss rate

No locked window of any case was bad, so the rate is extrapolated from the margin of the window
sums. Per case, over the windows after lock:

- E is fitted twice, as one Gaussian over all windows and as a mean per sixteenth of the
  modulation period plus one Gaussian spread of the rest, with the highest mean counting. The
  larger tail probability of the two is used. At 320 MBd, 40 kHz triangle with the gain 20%
  low, the single Gaussian gives 9.9 spreads from the mean to the limit (8.0 from the worst
  window), the per-phase fit 20.6, so `P(E bad) = 10^-22.6`.
- C is fitted with one Gaussian. For random PAM4 its limit is 14 to 30 spreads away, for the
  0.55 sequence 4.2 (80 MBd) to 8.2 spreads.
- M had no miss in 12.3 million crossings. The 95% upper bound of the miss rate per
  transition (3 over the transitions of the case) gives a Poisson tail above LOCK_MAX_MISS.
- The outer-symbol and adjacent-crossing tests are fitted as the margins 8 O - C and 8 A - C,
  each with one Gaussian. For random PAM4 at 80 MBd they lie 17.7 and 15.9 spreads from 0.
- K is fixed by P and stays below its limit by 6%. S and H were 0 in every locked window.

A false loss needs LOCK_RELEASE = 4 bad windows in a row, out of 1.35 x 10^10 windows a day.
E and M follow the modulation, and their windows are correlated (lag-one correlation of E down
to -0.87 at 40 kHz triangle, -0.22 after the per-phase mean is removed), so we take every window
made bad by them to bring three more. C, O and A are set by the data and are taken as
independent from window to window. The figure in the table is
`1.35e10 x (P(E bad) + P(M bad) + (P(C bad) + P(O bad) + P(A bad))^4)`. In the first run it
left out O and A. With them the figures of the table above did not move, because for random
data and the 0.55 sequence both tests lie further from their limits than C.

The assumptions are plain: the Gaussian tails hold many spreads out, which no run of this length
can show (no window lay further than 4.3 spreads of E or 3.9 spreads of C from its mean, as
expected of a few hundred windows); the model's noise, jitter and ISI are the lab's; and random data
make C independent between windows. With all windows independent the figures are far smaller
(10^-80 per day at the worst random case), and with every bad window of any kind counted as a
loss they stay below one a day for random PAM4 at every rate but rise to 10 and 10^5 a day for
the 0.55 sequence at 160 and 80 MBd, whose C margin is the smallest. The host sees the E margin
as LOCK_PEAK_ERROR, which stayed below 62% of LOCK_MAX_ERROR in every case.

## Loss of the signal

| Input | Rate | Cases | Loss declared after | Condition that failed |
|---|---|---|---|---|
| removed | 320 MBd | 24 | 20.4 to 28.4 us | C in 18, outer symbols with E in 1, outer symbols alone in 5 |
| removed | 160 MBd | 24 | 21.9 to 28.4 us | C |
| removed | 80 MBd | 24 | 22.0 to 28.4 us | C |
| held at level 3 | each rate | 2 | 23.2 us | C |

The time runs from the first cycle of the changed input to the set that declares the loss, and
depends on where the change falls in a window. Every case stayed unlocked afterwards. When the
ADC clock stops, STATUS.locked falls one clk_reg cycle after the clock monitor clears
clock_present, 0.77 to 0.90 us after the last `adc_dco` edge (Interface, ADC inputs). The model
run does not cover that path, which the testbench cases of the clock loss check.

## Wrong rate and outside the NCO's range

| Signal | Registers | Windows good | Longest good run without K | P at the end (samples) |
|---|---|---|---|---|
| 160 MBd | 320 MBd | 0 of 2,030 | 0 | 4.00 |
| 80 MBd | 160 MBd | 0 of 2,030 | 0 | 8.00 |
| 40 MBd | 80 MBd | 0 of 2,030 | 15 | 3.98 to 16.01 |
| 320 MBd | 160 MBd | 0 of 2,030 | 366 | 3.98 to 16.2 |
| 70 MBd | 80 MBd | 0 of 2,030 | 504 | 5.40 to 9.15 |
| 330 MBd | 320 MBd | 0 of 2,030 | 0 | 4.00 to 16.2 |

Each row holds four cases (25 kHz triangle and 40 kHz sine, both gains). None read as locked.
A signal at half the rate fails C wherever the NCO stays at the set UI, and 330 MBd fails E in
every window.

## Cause and fix

The plan's window (E, C, M, S, H and the clamp term X) passed two inputs.

A 70 MBd signal with the 80 MBd registers pulls P to 9.15 samples, half its UI, and a 320 MBd
signal with the 160 MBd registers can settle at P = 4, each without touching the clamp. The
boundaries between real transitions fall inside symbols and miss nothing, so C, M and E look
like a lock, for up to 504 windows in a row. The fix counts the boundaries the NCO keeps,
`K <= LOCK_MAX_KEPT`, with the limit 1/16 above the count at the nominal UI.

After the signal is removed, each lane's level tracker pulls only the level of the symbol it
decides first, and the lanes freeze on a 16-sample pattern of symbols 1 and 2. At 320 MBd that
pattern kept lock in 5 of the 24 removals, for up to 50 windows, until the run ended. It never
decides 0 or 3, so the fix counts the outer symbols and needs `4 O >= C`, a fixed ratio with no
register (8 O >= C since the second run).

| Input | Plan's window | With K and O |
|---|---|---|
| 70 MBd on the 80 MBd registers | locked, up to 504 good windows in a row | never locked |
| 320 MBd on the 160 MBd registers | locked, up to 366 | never locked |
| 40 MBd on the 80 MBd registers | locked, up to 15 | never locked |
| 320 MBd, signal removed | no loss in 5 of 24 | loss in 24 of 24 |

LOCK_MIN_CROSS follows the plan's rule for the 0.55 density and a half-rate signal, and the
other limits are set as Operation gives them. LOCK_MAX_ERROR was first tried at 5/128 UI per
set, where the worst random case (320 MBd, 40 kHz triangle, gain 0.8) had 6.4 spreads of margin
in a 22-period trial, and raised to 3/64 UI. The only input that the error limit catches alone,
330 MBd, still fails it in every window.

## Second run: dense patterns, few outer symbols

### Cause and fix

A signal at half the set rate that changes at almost every one of its own symbols gives about
B / 2 crossings, above LOCK_MIN_CROSS, while K, M and E look like a lock, so the window of the
first run passed JP03A, JP03B, the staircase 0,1,2,3,2,1 and random data without a repeated
symbol at half the rate. At half the rate no crossing follows a crossing at the boundary
before, so the window now counts those adjacent crossings and needs `8 A >= C`. The same run
showed that `4 O >= C` left random data with 14% outer symbols without lock, so that test is
now `8 O >= C`.

```
80 MBd on 160 staircase, 40 kHz triangle, gain 1.0, seed 202 good   0/ 85, longest run 0 (0 without K,
  0 without O, 84 without A, 84 with 4 O >= C and no A), P  7.999, failing error 0.01 paired 1.00  pass
80 MBd outer 0.14, 40 kHz triangle, gain 0.8, seed 226    19.2    21.2 0.0182 ... pass
```

"Without A" is the longest run of windows that would have been good without the
adjacent-crossing test, and "with 4 O >= C and no A" that of the first run's window. A run of
three declares lock.

| Input, each at 320, 160 and 80 MBd registers, both gains | First run's window | Second run's window |
|---|---|---|
| JP03A at half the rate | up to 83 good windows in a row in 5 of 6 | never locked, 0 good windows |
| JP03B at half the rate | up to 83 in 2 of 6 | never locked |
| staircase at half the rate | up to 85 in 6 of 6 | never locked |
| no repeated symbol at half the rate | up to 84 in 2 of 6 | never locked |
| random, 14% outer symbols, set rate | 65 to 80 bad windows of about 82 after lock, bad runs of 11 to 63 | locked, no bad window |
| random, 20% outer symbols, set rate | 0 to 2 bad windows | locked, no bad window |

### Set rate

Each pattern ran at 320, 160 and 80 MBd with both gains, 40 kHz triangle, 22 periods:

| Signal | Lock | Worst E / limit | Worst 8 O / C | Worst 8 A / C | False losses per day, worst rate |
|---|---|---|---|---|---|
| JP03A | 19.2 us | 0.0330 / 0.0469 UI (80 MBd) | 7.09 | 8.00 | 10^-8 (80 MBd, E) |
| JP03B | 19.2 us | 0.0201 / 0.0469 UI | 8.24 | 7.72 | 10^-8 (80 MBd, E) |
| staircase | 19.2 to 25.6 us | 0.0282 / 0.0469 UI | 2.66 | 8.00 | 10^-8 (80 MBd, E) |
| random, 14% outer | 19.2 to 25.6 us | 0.0267 / 0.0469 UI | 1.31 (80 MBd) | 4.70 | 10^-8 (80 MBd) |
| random, 20% outer | 19.2 to 25.6 us | 0.0278 / 0.0469 UI | 1.86 | 5.00 | 10^-8 (80 MBd) |
| no repeated symbol | 19.2 to 25.6 us | 0.0754 / 0.0469 UI | 1.73 | 6.97 | 10^10, FAIL |

The patterns' C, O and A hardly vary, so their margins are hundreds of spreads and the figure
is set by E. The 14% case is the one where the outer-symbol test sets the margin: at 80 MBd its
mean lies 4.3 spreads from the limit and its worst window 1.6, P(O bad) = 10^-5.0 a window,
which with three more windows in a row gives 10^-10 false losses a day. With every bad window
counted as a loss it gives 10^5 a day, like the 0.55 sequence.

Over all 30 set-rate cases that pass, the worst extrapolated figure is 10^-8 false losses a
day, and the largest locked E is 70% of LOCK_MAX_ERROR (JP03A at 80 MBd).

### Half the set rate and 7.5% above it

All 24 half-rate pattern cases and the four cases 7.5% above the set rate (172 MBd on the
160 MBd registers, 86 MBd on the 80 MBd registers) never read as locked, 0 good windows of 85
in each. The adjacent-crossing test alone kept out 15 of the 24 half-rate cases, and E or the
clamp the others. At 172 MBd with the gain 20% low
the loop followed at P = 7.44 samples and only K kept it out, for 78 windows in a row. The
86 MBd cases and 172 MBd at the nominal gain failed E, with the loop near the clamp.

The random-data wrong-rate and loss cases of the first run kept their outcome. At 320 MBd the
frozen inner pattern after a removal failed the outer-symbol test in 6 of 24 removals, which 3
of them also failed on A, and 2 of them (50 and 49 good windows without it) only on O, so the
eased test still rejects it. Every removal and hold was lost 20.4 to 28.4 us after the change
and never locked again.

### What failed

Random PAM4 without a repeated symbol at the set rate fails at every rate, 6 of 6 cases:

```
160 MBd no_repeat, 40 kHz triangle, gain 1.0, seed 213    25.6    21.0 0.0490 0.0570  -0.3  -1.6 ...  FAIL 1 losses
320 MBd no_repeat, 40 kHz triangle, gain 1.0, seed 209    19.2    21.2 0.0418 0.0473   1.1  -0.1 ...  FAIL
```

Lock is declared 19.2 to 25.6 us after the start, but the mean `|pd_error|` is 0.042 to 0.065 UI
against 0.047, so at 160 and 80 MBd lock is lost once in each case and at 320 MBd the
extrapolated figure is 10^10 false losses a day. The outer-symbol test no longer fails there
(8 O / C at least 1.73, 1.4 spreads from the limit in the worst window), and with the first
run's window the same cases had 58 to 79 bad windows after lock. The error comes from the
lanes' level trackers on a signal that never repeats a symbol, which is outside the lock
detector, and the thresholds were not changed for it. This signal meets both conditions that
Lock detector states for lock, so the target of no false loss is missed for it (README, Known
issues). Its TIE was not checked.

## Third run: loop restart

The loop now starts from P_INIT + 0.244% (the restart of Specification, Loop and NCO) instead
of P_INIT, so every case acquires from up to a quarter of a percent of frequency error. The
run was repeated unchanged on the model of commit d67ef72 with `--jobs 2` (347 s) and gave
the same 190 passed and 6 failed, the failures being the six cases without a repeated
symbol as before.

| Figure | Second run | Third run |
|---|---|---|
| Lock after the loop start, 320 and 160 MBd, random and 0.55 | 19.2 to 25.6 us | 25.6 us |
| Lock after the loop start, 80 MBd, random | 19.2 us | 19.2 to 25.6 us (25.6 us at 40 kHz sine, gain 0.8) |
| Tracking cases locked at 25.6 us | 24 of 66 | 49 of 66 |
| Locked windows per case | as listed | one fewer in 53 cases |
| Worst E, C, O and A margins, false losses per day | as in the tables above | unchanged at the precision of the tables above; the fitted spreads of the pattern cases move by up to 2 |
| Loss after a removal or hold | 20.4 to 28.4 us | unchanged, same sets in all 78 cases |
| Wrong-rate and half-rate cases | never locked | never locked, 0 good windows; the longest run that only K kept out is 362 windows (was 366) |

Lock stays within the 50 us target. `results.json` here is the third run's.

## Checks and what was not covered

Each new check was seen to fail on a planted fault, in a scratch copy with `--jobs 5`:

- LOCK_MAX_ERROR at 1/64 UI: 109 of 132 cases failed (`FAIL no lock` in the tracking cases) and
  the reset-value check failed, exit 1.
- The K condition removed from the model: 6 wrong-rate cases failed, for example
  `70 MBd on 80, 25 kHz triangle, gain 1.0, seed 165 ... FAIL read as locked 4 times`.
- The O condition removed from the model: 5 removals failed with `FAIL no loss`.
- `--periods 21` failed 7 tracking cases with `only 20.0 periods after lock`.

For the second run the adjacent-crossing test was removed and the outer-symbol test set back
to `4 O >= C` in a scratch copy of `lawu/lock.py` (restored afterwards), and the lock run
gave 165 passed, 27 failed: 15 half-rate pattern cases with `FAIL read as locked 1 times`, the
six 14% cases with `FAIL no lock` (one with a lock after 454.4 us and a loss), and the six
cases without a repeated symbol, which fail either way. A first try of that plant ended the
whole run on a case with too few windows after its late lock (`a modulation phase bin has
fewer than two windows`), so such a case is now reported as a miss instead.

Not covered:

- The model only. The top-level cases compare the RTL's detector with the model on short
  runs, `lock_half_rate` among them (the JP03A clock at half the rate, A = 0).
- The clock stop, reprogramming with the table enabled and every register write during a window.
- Random PAM4, one 0.55 sequence, JP03A, JP03B, the staircase, random data without a
  repeated symbol and with 14% and 20% outer symbols. PRBS13Q, PRBS31Q, SSPRQ and signals with
  more ISI, noise or jitter than the model's were not run, and the false-loss figure does not
  hold for them. LOCK_PEAK_ERROR above 80% of the limit marks such a signal.
- The patterns of the second run ran one seed per case, 22 periods of a 40 kHz triangle
  only, and their TIE was not checked.
- One seed per case. The removal outcome depends on the moment of removal, and twelve moments
  were tried per rate and gain.
- Rates other than 320, 160 and 80 MBd, and windows other than 512 sets.

## Ramp wait after a restart (commit f9da622)

`python3 model/lock_run.py --jobs 3` on a clean checkout of f9da622 (269 s), whose loop keeps
the ramp path off for the first 256 updates after a restart, replaced `results.json`. The
same 190 of 196 cases pass, and the same six fail (random PAM4 without a repeated symbol at
every rate and gain). Lock still comes 19.2 to 25.6 us after the loop start, now at 19.2 us in
38 of 66 tracking cases and 42 of 78 removal cases (17 and 18 before), and at 25.6 us in 28
and 36 (49 and 60 before). The loss times and the wrong-rate cases are unchanged in outcome.
