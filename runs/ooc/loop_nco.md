# loop_nco out of context

The loop turns each phase detector entry into a phase step dB, a frequency step and a ramp step, and the NCO applies them to B, P and R. Every recursion closes in one cycle. For B we keep 3P and 5P as registers beside P, so that the candidates `B + mP - 16 + dB` for m = 0 to 5 (5 being the slip from m = 4) are each one carry-save level and one carry chain, and the new B is a select among them. The keep tests `B + kP < 16` for k = 0 to 4 need no dB and run in parallel. P carries its own multiples (3P, 5P) and its two clamp offsets (`P - P_MIN`, `P - P_MAX - 1`) in registers that are updated by the same kind of sum, so the clamp decision comes from the sign of a sum and not from a compare after it.

## Pipeline

Run is seen set in cycle r, and set n is broadcast in cycle r + 1 + n. The entry of set n + 1 - LOOP_DELAY (n - 11) leaves the phase detector in cycle r + n - 1.

| Cycle | Work |
|---|---|
| r + n - 1 | gain stage: the entry is accepted when `pd_strobe` is set, `pd_tag` equals n + 1 - LOOP_DELAY and the loop has run for at least LOOP_DELAY - 1 sets. Three MULT18X18D form `PHASE_GAIN * e`, `FREQ_GAIN * e` and `RAMP_GAIN * e`, and the steps are shifted, offset and gated by hold and W = 0 |
| r + n | update n: candidates, keep and slip tests, select of B(n + 1), P(n + 1) with its multiples and clamp, R(n + 1). In the same cycle the broadcast registers are loaded from B(n) and P(n) |
| r + n + 1 | set n on the broadcast ports |
| r + n + 2 | set n + 1 on the broadcast ports, the first set that holds the error of set n + 1 - LOOP_DELAY |

So the error of set s changes set s + LOOP_DELAY (12) exactly, with three cycles from `pd_strobe` to the broadcast of the set it first updates.

## What the neighbours must know

| Signal | Behaviour |
|---|---|
| `bnd_*` | set n in cycle r + 1 + n, `bnd_run` low and `bnd_keep` zero while run is clear, `bnd_pos` zero for a slot that is not kept |
| `nco_b`, `nco_p`, `nco_r`, `holding` | B, P and R of the set on the broadcast ports, and whether the update that follows it is a hold |
| `slip_count`, `defer_count`, `over_rate` | include the update that follows set n one cycle later, beside the broadcast of set n + 1. All three clear while run is clear |
| `pd_tag` | an entry whose tag is not the expected set is treated as a hold |
| `p_init` | must be unchanged, with run clear, for at least 20 cycles before run is set, because sets 0 to 31 take `inv_p` from a division of P_INIT that runs while the loop waits |

The reciprocal comes from a serial divider (`inv_p_divider.sv`) with two restoring steps per cycle, 18 cycles for the 36 quotient bits of `2^34 / (P >> 11)`. It keeps the low 18 bits, as the model does. In set n with n mod 32 = 0 it starts on P(n), and its result is used from set n + 32.

The broadcast registers exist once, at the output. One copy per quadrant would need a lane array input per quadrant, because with the present port list the copies would have nothing to drive, and Yosys would remove them.

## Runs

Every run used `flow/ooc.sh loop_nco build/loop/ooc_loop_nco 80 rtl/loop/inv_p_divider.sv rtl/loop/loop_nco.sv` (seed 1, static placer).

The first run ended in the 32-bit adder of the slip counter, after the keep tests and the slip decision. Each counter now keeps its successor ready. The second ended in two logic levels that Yosys had put ahead of the carry chain for each three-operand sum, so we wrote those sums as one explicit carry-save level. The third ended in the clock enable of the 64 counter flip-flops, and the slip and deferral flags are now registered before they reach the counters, which is why the counts trail the broadcast by one set. The fourth ended in the gain stage, where the tag check gated the phase step before the -16 and slip offsets were added. The offsets now go onto the raw product and the gate comes last.

From run 5 on the worst path is the B recursion itself: clock to output of B or P, one carry-save LUT, a 38-bit chain and the select. Run 8 chooses between each candidate and its slipped neighbour first and among the values of m afterwards, and that is the committed version. Three other attempts are kept here because they show how noisy these figures are. Run 6 held B in three copies with a keep attribute, but Yosys merged them again, so its logic equals run 5 and only the names differ, which moved the result from 8.55 ns to 8.21 ns. Run 7 stored an inverted copy to stop the merge and cost 330 LUT4 for a worse result. Run 9 gave 2P and 4P registers of their own, to split the fanout of P, and reached 8.35 ns for 280 more LUT4. That gain is smaller than the spread between runs 5 and 6, so we did not keep it.

| Run | Change | Fmax | Period | TRELLIS_COMB | FF | Worst path ends in |
|---|---|---|---|---|---|---|
| 1 | first version, one quotient bit per cycle in the divider | 103.26 MHz | 9.68 ns | 3,005 | 800 | slip counter adder |
| 2 | counters keep their successor | 114.94 MHz | 8.70 ns | 3,218 | 881 | slip counter enable |
| 3 | explicit carry-save sums | 111.77 MHz | 8.95 ns | 3,297 | 881 | slip counter enable |
| 4 | slip and deferral registered | 116.27 MHz | 8.60 ns | 3,233 | 819 | phase step offset in the gain stage |
| 5 | offsets on the raw product | 116.92 MHz | 8.55 ns | 3,245 | 819 | B |
| 6 | B copies with keep (merged) | 121.73 MHz | 8.21 ns | 3,235 | 819 | B position register |
| 7 | inverted copy of B | 106.84 MHz | 9.36 ns | 3,562 | 853 | B |
| 8 | slip chosen before m (committed) | 118.88 MHz | 8.41 ns | 3,268 | 819 | B |
| 9 | own registers for 2P and 4P | 119.83 MHz | 8.35 ns | 3,546 | 884 | B |

Every run used 3 MULT18X18D and no EBR.

```
run 8: Info: Max frequency for clock 'clk': 118.88 MHz (PASS at 80.00 MHz)
run 8: clk-to-q 0.40 p, routing 1.53 multiple[125], carry-save LUT, chain to 4.59,
       four LUT4 levels, setup b.DI at 8.41 (5.8 ns of it routing)
```

The 80 MHz clock is met with 4.0 ns of slack. The aim of 8.3 ns is missed by 0.11 ns in the committed version. About 5.8 ns of the 8.41 ns path is routing, and the spread between runs of the same logic is larger than the miss, so a different seed or the placement of the full design may decide it either way. A carry-select split of the 38-bit sign tests is the next step if the full build needs it.

## Ports timed

`flow/ooc.sh` now puts a register on every port of the unit (446 flip-flops, reset excepted), so the paths from the detector entry, the gains and `p_init` into the gain stage and the update, and from the broadcast registers to the ports, are timed as well. The committed RTL was run again with it, at 120 MHz, with LOOP_DELAY = 12, which changes only the tag that the gain stage expects.

```
flow/ooc.sh loop_nco build/pd3/ooc_nco_base 120 rtl/loop/inv_p_divider.sv rtl/loop/loop_nco.sv
Warning: Max frequency for clock 'clk': 118.57 MHz (FAIL at 120.00 MHz)
  clk-to-q 0.40 position, routing 1.07, two LUT4 of carry-save, chain to 4.54, routing 0.77,
  three LUT4 of the slip and candidate select, setup b.DI at 8.43
```

| Figure | Before (run 8, ports untimed) | After (ports registered) |
|---|---|---|
| Routed | 118.88 MHz, 8.41 ns | 118.57 MHz, 8.43 ns |
| Worst path | P to B through a candidate sum | the same recursion, from a position register to B |
| LUT and carry cells | 3,268 TRELLIS_COMB | 1,975 LUT4 and 559 CCU2C, 3,239 TRELLIS_COMB |
| FF | 819 | 803 (1,249 with the wrapper) |
| EBR, MULT18X18D | 0, 3 | 0, 3 |

No port path is slower than the B recursion, so the input and output ports of this unit need no change. The aim of 8.3 ns is still missed by 0.13 ns, by the same path as before, and 106.7 MHz is met with 1.0 ns to spare. The carry-select split of the 38-bit sign tests named above was not tried in this round.

## Unit test

`tb/unit/loop/test_loop_nco.py` drives the RTL open loop under Verilator with chosen detector entries at the cycle at which the phase detector would deliver them, and compares every broadcast set with the NCO rules of the model (`nco_update`, `boundaries` and `inverse_p` of `model/lawu/datapath.py`, in the order of its `run`).

| Test | Result |
|---|---|
| `nominal`: P = 4, reset gains, 400 sets with holds and W = 0 entries | pass |
| `slow_ui`: P = 16.1, 300 sets | pass |
| `stress`: large gains and errors, 500 sets, with slips, deferrals, both clamps, B wrapping and R saturating | pass |
| `restart`: three runs with random P_INIT, B_INIT and gains, run cleared in between | pass |
| `p_init_outside_clamp` against the model: P_INIT = 17 samples | pass |
| `test_hold_keeps_p_outside_clamp`: P_INIT = 17 and 1 sample against the rules as written | pass |
| `test_stress_reaches_corners` | pass |
| `test_detects_wrong_entry_timing`: entries one cycle early | caught |

The `p_init_outside_clamp` case compares the RTL with the model while P lies outside P_MIN to P_MAX and the first updates are holds. The main-path rules keep `P(n + 1) = P(n)` in a hold, with no clamp, and both the RTL and the model now do that.

Two other corners are settled by the formats and not by the rules. When B falls below -32 samples (only with extreme gains), `b12` no longer fits the 18 bits of `bnd_pos`, and the RTL wraps it while the model keeps the full value. The test compares it wrapped. For `P >> 11` of 65,536 or less the quotient has more than 18 bits, and the RTL keeps the low 18 bits as the model does. A `P >> 11` of 0 gives all ones in the RTL, where the model refuses to run.

## Over-rate grace (commit 9ee24e4)

The over-rate flag now waits for OVER_RATE_GRACE updates without a hold before a slip may set
it, which adds an 11-bit counter and one register. Timed alone with the port-registering
`flow/ooc.sh` (120 MHz target), on three seeds of each version:

| Version | Seed 1 | Seed 2 | Seed 3 | Logic cells, flip-flops |
|---|---|---|---|---|
| before (commit ece93b9) | 118.57 MHz | 115.98 MHz | 116.93 MHz | 3,239, 1,249 |
| with the grace | 111.28 MHz (8.99 ns) | 120.00 MHz | 119.27 MHz | 3,303, 1,261 |

The worst path of the seed 1 run goes from the `pd_tag` compare through the step select to
`step_u`, 6.97 ns of it routing, and does not touch the new counter, so we read the drop on
seed 1 as placement. The old RTL on seed 1 reproduces the earlier 118.57 MHz exactly. Every
seed is above the 106.7 MHz floor, and the 8.3 ns aim is missed on seed 1.

## Over-rate copy for clk_reg (commit 80d1760)

The level that crosses to the register file is now a `rise_stretch` copy of the over-rate
flag, three flip-flops and one LUT off the recursion, and the unit has one more output. Timed
alone with `flow/ooc.sh loop_nco OUT 80 rtl/common/rise_stretch.sv rtl/loop/inv_p_divider.sv
rtl/loop/loop_nco.sv` (80 MHz target), against the loop of commit c27a052 run the same way:

| Version | Seed 1 | Seed 2 | Seed 3 | Logic cells, flip-flops |
|---|---|---|---|---|
| before (commit c27a052) | 112.83 MHz (8.86 ns) | 117.48 MHz | 119.35 MHz | 3,268, 1,263 |
| with the copy | 117.74 MHz (8.49 ns) | 111.15 MHz (9.00 ns) | 115.82 MHz | 3,316, 1,267 |

Every worst path starts at a registered detector input (`pd_tag`, `pd_error`), at `b` or at
a position register and runs through the carry chains of the update, and none touches the
copy, so the differences are placement. Both
versions stay above the 106.7 MHz floor and miss the 8.3 ns aim (120.5 MHz) on every seed.

## Ramp wait after a restart (commit e834c17)

A 9-bit count of the entries without a hold since the last restart now gates the ramp step
register, so the ramp path waits ACQUIRE_UPDATES updates while the loop acquires. Timed alone
with `flow/ooc.sh loop_nco OUT 80 rtl/common/rise_stretch.sv rtl/loop/inv_p_divider.sv
rtl/loop/loop_nco.sv`, against the loop of release 1.4 (7d93664, section above):

| Version | Seed 1 | Seed 2 | Seed 3 | Logic cells, flip-flops |
|---|---|---|---|---|
| release 1.4 (7d93664) | 114.72 MHz (8.72 ns) | 113.80 MHz (8.79 ns) | not run | 3,475, 1,308 |
| with the ramp wait | 121.32 MHz (8.24 ns) | 121.42 MHz (8.24 ns) | 115.78 MHz (8.64 ns) | 3,499, 1,317 |

The worst paths of all three seeds run from `pd_error_q` or a position register through the
carry chains of the `B` candidates, and none touches the new count, whose gate sits beside
`full_step` on the select of a registered step. Seeds 1 and 2 meet the 8.3 ns aim, and seed 3
misses it and meets the 106.7 MHz floor.
