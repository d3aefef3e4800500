# lock_detector out of context

The lock detector sums each set's error, counts and flags over a window and judges the
window in four register stages (input with a copy of the limits, window sums, verdict, lock
state), off the loop path. It was timed alone with the register wrapper of `flow/ooc.sh` at
the 120 MHz aim, on seeds 1 and 2:

```
SEED=N flow/ooc.sh lock_detector build/ooc_lock_sN 120 rtl/common/sync2.sv rtl/lock/lock_detector.sv
```

## Runs

Run A is the first detector (commit 0cce0d0, before the rebase onto the reviewed plan), with
the kept-boundary sum but without the outer-symbol sum, the clamp term and the BSN latches.
Run B is the detector of the reviewed plan (commit df1aa4d). Run C is the detector of commit
86125c3, which adds the adjacent-crossing sum (a popcount of the slot bits and one carried
bit at the input, an 18-bit sum and its compare), the eased outer-symbol compare and the
paired and kept status bits. All three met the aim on both seeds at the first try, so nothing
was changed for timing.

| Run | Seed | Routed | Worst path | Logic, routing | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| A | 1 | 145.71 MHz, 6.86 ns | `good_run` through its increment and the LOCK_ACQUIRE compare to `declare_lock`, back into `good_run` | 2.41, 4.45 ns | 1,050 | 1,310 |
| A | 2 | 154.82 MHz, 6.46 ns | the same | 2.41, 4.05 ns | 1,050 | 1,310 |
| B | 1 | 154.70 MHz, 6.46 ns | the same | 2.36, 4.11 ns | 1,230 | 1,488 |
| B | 2 | 134.63 MHz, 7.43 ns | the same, with a longer route out of the compare chain | 2.41, 5.01 ns | 1,230 | 1,488 |
| C | 1 | 142.01 MHz, 7.04 ns | the same | 2.41, 4.63 ns | 1,301 | 1,540 |
| C | 2 | 140.77 MHz, 7.10 ns | the same | 2.41, 4.69 ns | 1,301 | 1,540 |

```
run B seed 1: Info: Max frequency for clock 'clk': 154.70 MHz (PASS at 120.00 MHz)
run B seed 2: Info: Max frequency for clock 'clk': 134.63 MHz (PASS at 120.00 MHz)
run C seed 1: Info: Max frequency for clock 'clk': 142.01 MHz (PASS at 120.00 MHz)
run C seed 2: Info: Max frequency for clock 'clk': 140.77 MHz (PASS at 120.00 MHz)
run B seed 1: good_run q 0.40, +1 and compare chains to 3.53, declare_lock and the next
  count in three LUTs with 2.32 ns of routing, setup at 6.46
```

The flip-flop counts include the 193 port registers of the wrapper (189 in run A, 201 in
run C). Yosys
gave run B 798 LUT4, 175 CCU2C and 1,488 TRELLIS_FF with the wrapper, and run C 823 LUT4,
194 CCU2C and 1,540 TRELLIS_FF. Most of the
detector's own 1,295 flip-flops hold the limits three times (the registers, a copy with
each set and one with each closed window, 102 bits each besides LOCK_WINDOW) and the BSN,
which passes three stages and is kept for the last set taken and for the last lock and loss
(448 bits with the two latched high halves).

## Before and after

| Figure | Floor | Aim | Run B, worst of two seeds |
|---|---|---|---|
| clk_sample out of context, run B | 106.7 MHz | 120 MHz | 134.63 MHz (7.43 ns) |
| clk_sample out of context, run C | 106.7 MHz | 120 MHz | 140.77 MHz (7.10 ns) |

The worst path is the lock-state update, not the 32-bit error sum, which has a stage of its
own. Should the full chip place the detector far from its inputs, the compare of
`good_run` with LOCK_ACQUIRE can be moved into the verdict stage, because the count changes
only at a window's end, 16 sets apart at the least.

## In the full chip

Commit df1aa4d (the detector of run B, before the ring record was merged) was placed and
routed at full size on seed 3 with `flow/pnr.sh`, outside the release runs. Every clock was
met (clk_sample 84.45 MHz, clk_sdram 153.61, clk_usb 122.46, clk_reg 83.50 and
clk_capture_right 140.63 MHz) with no hold violation, and `make crossings` mapped the
detector's synchronizers to their rows:

| Row | Path | Routed | Bound |
|---|---|---|---|
| Detector lock | `sample_locked` to `u_lock_gate.u_locked_sync.meta` | 1.72 ns | 12.5 ns |
| Clock-loss unlock request | `unlock_request` to `u_lock.u_request_sync.meta` | 0.93 ns | 12.5 ns |
| Clock-loss unlock answer | `unlock_ack` to `u_lock_gate.u_ack_sync.meta` | 1.12 ns | 12.5 ns |
| Over-rate | `over_rate` to `u_host.u_reg_file.u_loop_sync.meta` | 1.28 ns | 12.5 ns |

The crossing check still failed on that netlist, on 7 paths from the SDRAM writer's reason
register into the record packer that its held-word rule did not name, and the bridge region
check found 2 cells outside the region. Neither involves the detector, and neither was
looked into further. The gate (`lock_gate`, clk_reg) was not timed alone.
The detector of run C has not been placed and routed at full size.
