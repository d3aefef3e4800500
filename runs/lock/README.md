# Lock detector defaults in the model

This run sets the lock detector's defaults for 320, 160 and 80 MBd and shows them against the
targets: lock within 50 us of the loop start, no loss over at least 20 modulation periods, at
most one false loss a day, a loss when the signal goes, and no lock on a signal at the wrong
rate or outside the NCO's range. All of that holds in the bit-exact model with the defaults of
Operation (Lock detector), on commit a793c7e. Two conditions were added to the window on the
way, a bound on the boundaries the NCO keeps and a count of outer symbols, because the plan's
window passed a harmonic lock and a signal-free input.

## How it was run

```
make lock-run
```

runs `model/lock_run.py`, which writes `build/lock/results.json` (copied here) and prints the
tables below. It runs 132 cases, twelve at a time, and took 217 s on a machine shared with other
runs (load average about 50). It exits non-zero when any case misses its target or when the
reset values in the register map differ from the 320 MBd defaults it computes.

The signal is that of the TIE run: random PAM4 with a UI-spaced channel (0.85, 0.15), a 0.5 UI
raised-cosine edge, 1.5 codes RMS of noise, 0.02 UI RMS of random jitter, lane offsets of up to
2 codes and a start phase of 0.3 UI, with 0.5% down-spread. The loop registers are those of
Loop design for the rate (nominal and 20% low), P_INIT is the nominal UI and B_INIT is 0. Each
tracking and wrong-rate case lasts 100 modulation periods. A loss case runs 10 periods of
25 kHz and replaces the codes from one cycle on, 60 to 107 us into the run, by the same ADC
with its input at mid-scale (removed) or at level 3 (held), noise and lane offsets kept.
Seeds count up from 41 in the order of the tables.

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
- K is fixed by P and stays below its limit by 6%. S and H were 0 in every locked window.

A false loss needs LOCK_RELEASE = 4 bad windows in a row, out of 1.35 x 10^10 windows a day.
E and M follow the modulation, and their windows are correlated (lag-one correlation of E down
to -0.87 at 40 kHz triangle, -0.22 after the per-phase mean is removed), so we take every window
made bad by them to bring three more. C is set by the data and is taken as independent from
window to window. The figure in the table is `1.35e10 x (P(E bad) + P(M bad) + P(C bad)^4)`.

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
register.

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

## Checks and what was not covered

Each new check was seen to fail on a planted fault, in a scratch copy with `--jobs 5`:

- LOCK_MAX_ERROR at 1/64 UI: 109 of 132 cases failed (`FAIL no lock` in the tracking cases) and
  the reset-value check failed, exit 1.
- The K condition removed from the model: 6 wrong-rate cases failed, for example
  `70 MBd on 80, 25 kHz triangle, gain 1.0, seed 165 ... FAIL read as locked 4 times`.
- The O condition removed from the model: 5 removals failed with `FAIL no loss`.
- `--periods 21` failed 7 tracking cases with `only 20.0 periods after lock`.

Not covered:

- The model only, not the RTL. The top-level cases compare the RTL's detector with the model
  once the detector is built.
- The clock stop, reprogramming with the table enabled and every register write during a window.
- Only random PAM4 and one 0.55 sequence. The clock pattern, PRBS patterns and signals with
  more ISI, noise or jitter than the model's were not run, and the false-loss figure does not
  hold for them. LOCK_PEAK_ERROR above 80% of the limit marks such a signal.
- One seed per case. The removal outcome depends on the moment of removal, and twelve moments
  were tried per rate and gain.
- Rates other than 320, 160 and 80 MBd, and windows other than 512 sets.
