# sdram_engine out of context

The SDRAM engine runs on clk_sdram at 133.33 MHz. Full-size clk_sdram has come out at about
0.74 of the engine's figure alone, so we aim at 190 MHz alone on two seeds to reach 140 MHz at
full size. Every run here uses the register wrapper of `flow/ooc.sh`:

```
SEED=N flow/ooc.sh sdram_engine build/ooc_sN 133.33 rtl/common/sync2.sv rtl/sdram/sdram_engine.sv
```

## Release 1.2

The first build of release 1.2 (commit a810951) missed clk_sdram at full size on seeds 2 and 4
(130.06 and 127.31 MHz, `runs/full`). Its worst path ran from the command register through
`stage_take` and the staging adder into the `data_ready` flag. Commit 1ed98d2 decided
`data_ready` from the staged count before the cycle's change, which met all four seeds, but
only just:

```
r_1ed98d2 seed 4: Max frequency for clock '$glbnet$clk_sdram': 133.58 MHz (PASS at 133.33 MHz)
                  2.57 ns logic, 4.91 ns routing
r_1ed98d2 seed 3: Max frequency for clock '$glbnet$clk_sdram': 138.79 MHz (PASS at 133.33 MHz)
```

We read the worst clk_sdram path of all four seeds of both builds. Every one starts at the
command state register. In a810951 they end in `desc_pending` and `data_ready`, in 1ed98d2 in
the staging count or the three registers behind `staged_eight`. The 1ed98d2 paths pass four
two-input gates of state decode (`stage_take`), then a LUT, the staging adder's carry chain
and the wrap select. So the adder left the `data_ready` path in 1.2, but the state decode
still fed the adder and the count register. Alone, the engine's worst paths were the same
decode into the staging count and into the enable of the 256-bit descriptor shift register.

## Fix

The flags that mark S_ISSUE (`desc_load`), S_COLUMN and S_WRITE (`burst_beat`), their data
job form (`stage_take`) and the column cycle of a data burst (`data_column`) are now set
together with the state, so each is a flip-flop. The staging count selects among the count
and its two neighbours formed from the register alone. The counts and ring pointers of a
burst move on `data_column`, the row snapshot a cycle later, and a new record's counts are
cleared by `record_start`, the header decode registered. The descriptor copy applies the
trailer's 0xFFFFFFFF one stage after its four-way select. The writer's own clock-loss trigger
is filled a cycle after the end (`loss_fill`), which keeps the trigger block's select
shallow.

The ring of the event-ended record went in at the same time. Its wrap compares are
registered, and its pointers move on `data_column` like the counts, so it adds no logic to
the command, `data_ready` or descriptor burst paths. Two SAT proofs in `make unit`
(`tb/unit/record/test_engine_proofs.py`) show `staged_eight` equal to the adder's count at 8
or more for every register value and the registered flags equal to their state decode by
induction. Each fails on its planted wrong form.

## Results

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|
| a810951 (first build of release 1.2) | 176.09 | 172.47 | | | `read_valid` line into the descriptor shift enable |
| 1ed98d2 (release 1.2) | 187.86 | 180.44 | | | the command state into the staging count, and into the descriptor shift enable |
| 025e8ca (ring, registered flags) | 191.24 | 205.00 | | | the command state into the enable of the record counts |
| c02e3c0 (counts on `data_column`) | 195.54 | 202.96 | | | the record state into 28 of the mover's registers |
| a618f8b (ring after the plan review) | 177.97 | 163.96 | | | the header decode into the enable of the command side's counts, now with the 64-bit newest BSN |
| d2fbf3c (`record_start`, `loss_fill`) | 195.20 | 201.37 | 196.46 | 211.77 | descriptor copy select, the newest BSN's carry chain, the staged count into `continue_burst` |

All figures are MHz against 133.33 MHz. The release 1.2 rows are from `runs/ooc` before this
change, and 1ed98d2 gave the same 187.86 and 180.44 MHz again at the start of this work. The
runs of 025e8ca and c02e3c0 were made before the branch was rebased onto the reviewed plan,
which changed only RECORD_POST_MAX in the package, a constant the engine does not use. The
`record_start` change alone, not committed, gave 186.78 and 181.82 MHz with the trigger
block's select into 28 of the mover's registers as the worst path.

On d2fbf3c the engine takes 2,371 TRELLIS_COMB and 1,750 TRELLIS_FF with the wrapper's 288
port flip-flops (1,809 and 1,491 on 1ed98d2). The worst end points of seed 1 are

```
worst 5.123 ns (195.20 MHz), nextpnr 5.123 ns
    5.123  unit.mirror_part[69].DI
    5.039  unit.desc_trailer[136].DI
    4.832  src:rtl/sdram/sdram_engine.sv:631   (7 end points, command register)
```

and the readout engine, whose address now wraps to word 16, gives 265.46 and 258.93 MHz on
seeds 1 and 2 of d2fbf3c (`flow/ooc.sh readout_engine ... rtl/host/host_pkg.sv
rtl/readout/readout_engine.sv`).

## Full size

`make full` on d2fbf3c placed and routed the whole design on seeds 1 to 4 side by side, on a
machine shared with other runs (70 minutes). clk_sdram came out between 153.44 and 166.09
MHz, 1.04 to 1.18 times release 1.2 on the same seed, and above the 140 MHz aim on every seed.
Its worst path is no longer in the engine. On seeds 1 to 3 it runs from the record FIFO's
write pointer synchronizer through the gray decode into `rd_used`, and on seed 4 from the
FIFO's block RAM output into its read register:

```
seed 3: Max frequency for clock '$glbnet$clk_sdram': 161.60 MHz (PASS at 133.33 MHz)
        u_record_fifo.u_wr_to_rd.q -> rtl/record/record_fifo.sv:101 (rd_used), 2.02 ns logic, 4.17 ns routing
seed 4: u_record_fifo.memory.0.0.DOB0 -> u_record_fifo.rd_data, 4.26 ns logic, 2.17 ns routing
```

| Seed | clk_sdram 1ed98d2 | clk_sdram d2fbf3c | clk_sample 1ed98d2 | clk_sample d2fbf3c |
|---|---|---|---|---|
| 1 | 146.93 | 153.44 | 94.26 | 87.25 |
| 2 | 141.10 | 166.09 | 91.04 | 96.81 |
| 3 (committed) | 138.79 | 161.60 | 91.74 | 79.43, missed |
| 4 | 133.58 | 155.42 | 88.09 | 82.62 |

Every other clock was met on every seed, and nextpnr reported no hold violation. The
crossing map of seed 3 (`make crossings`) placed all 2,515 paths between two clocks in a row
with an allowed capture, the writer's halt and reason at 2.77 of 7.5 ns.

clk_sample missed 80 MHz on the committed seed 3 by 0.09 ns. Its worst path is in a lane slot
(`u_lanes.g_slot[2].u_slot`, from `inv_p_line` through the multiplier and the crossing
detector's carry chain into `resid_ui`, 4.62 ns logic and 7.96 ns routing), which this change
does not touch. The netlist differs from 1ed98d2 only in the SDRAM engine and the readout
engine, so the miss comes from the placement moving with the larger engine, as a810951
moved clk_sample to 77.12 MHz on seed 4. It stands as a miss of this build until the lanes
gain margin or another seed is committed.

## Not checked

The SDRAM I/O registers and the controller wrapper were not timed alone, because the
controller has inout ports, which `flow/ooc.sh` leaves untimed. The full-size runs were not
repeated from a clean checkout, and no bitstream of them is kept.
