# Full-size place and route of lawu_cdr_top

The whole top, synthesized with `flow/synth.sh` (`synth_ecp5 -nowidelut`), placed and routed
by `flow/pnr.sh SEED OUTDIR` on the real pins of `constraints/adc.lpf` and
`constraints/board.lpf`:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json lawu_cdr_top.json \
  --lpf constraints/adc.lpf --lpf constraints/board.lpf --placer static --seed SEED \
  --report report.json --write routed.json --textcfg lawu_cdr_top.config
```

with no allow-fail, allow-unconstrained or fabric edge clock option, so nextpnr exits with an
error whenever a clock misses. `tools/timing_summary.py` then compares each clock with the
clock table of `spec/lawu.toml` and bounds every crossing by the smaller of its two periods.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1 (router1). Placement pictures are drawn by
`tools/placement_png.py` from the routed JSON.

## Release 1.5, commit ec62933

`make full PYTHON=/usr/bin/python3`, then `make crossings` and `make io-check` on seed 3, on a
clean checkout of ec62933 with `build/` empty. The four seeds ran side by side with the
full-length and ring runs, the CI, coverage and netlist runs and the model runs of the
release on the same machine, so their router times (2,364 to 4,157 s) say little. Every seed
meets every clock, same-clock hold and the pin-cell check.

| Seed | clk_sample | clk_sdram | clk_capture_right | clk_reg | clk_usb | Bridge data, clock to pin | Result |
|---|---|---|---|---|---|---|---|
| 1 | 95.40 | 165.78 | 134.01 | 91.79 | 119.45 | 4.93 | met, pin-cell check passed |
| 2 | 90.71 | 153.37 | 113.03 | 88.28 | 114.77 | 5.02 | met, pin-cell check passed |
| 3 (committed) | 81.59 | 150.22 | 127.84 | 95.19 | 129.89 | 4.86 | met, pin-cell check passed |
| 4 | 88.39 | 148.61 | 142.27 | 86.15 | 113.68 | 5.54 | met, pin-cell check passed |

The RTL differs from release 1.4 only in the loop's ramp wait (a 9-bit count and one more term
on the select of the ramp step register) and VERSION. Synthesis gives 45,656 LUT4, 7,692
CCU2C, 38,551 flip-flops, 103 DP16KD and 79 MULT18X18D. The SDRAM engine's read-ahead pop,
which cost seed 4 of release 1.4 its clk_sdram, closes at 148.61 MHz or more on every seed
this time, with no change to the engine, so that seed spread remains a matter of placement.
Seed 3 closes clk_sample at 81.59 MHz, below the 84 MHz aim, on a read path of the sample
register block (1.94 ns logic, 10.31 ns routing):

```
clk-to-q  0.40  0.40 Source u_sample_regs.table_addr_TRELLIS_FF_Q_7.Q
routing   3.20  3.60 Net table_addr[3] (99,27) -> (23,27)
routing   2.71  6.49 Net u_sample_regs.lane_gain_..._C[0] (23,27) -> (84,28)
...
Info: Max frequency for clock        '$glbnet$clk_sample': 81.59 MHz (PASS at 80.00 MHz)
```

No seed had a nextpnr hold violation, and the worst same-clock hold slack is 0.408 ns in
every clock of every seed. `make crossings` on seed 3 passed with the crossing map as
committed (3,005 paths, `crossings.md`), and `make io-check` passed (`io_registers.md`). The
placement of seed 3 is drawn in `placement_ec62933_seed3.png`.

## Release 1.4, commit 7d93664

`make full PYTHON=/usr/bin/python3`, then `make crossings` and `make io-check` on seed 3, on a
clean checkout of 7d93664 with `build/` empty, the four seeds side by side beside the
full-length and ring runs and the CI, coverage and netlist runs of the same commit.
Synthesis ended at 08:10 and the seeds at 08:35 to 08:49 (router 863 to 1,656 s). Seeds 1 to 3
meet every clock, same-clock hold and the pin-cell check. Seed 4 misses clk_sdram.

| Seed | clk_sample | clk_sdram | clk_capture_right | clk_reg | clk_usb | Bridge data, clock to pin | Result |
|---|---|---|---|---|---|---|---|
| 1 | 81.45 | 135.12 | 125.87 | 90.56 | 123.89 | 4.99 | met, pin-cell check passed |
| 2 | 88.38 | 137.61 | 121.58 | 86.02 | 127.34 | 5.74 | met, pin-cell check passed |
| 3 (committed) | 97.58 | 158.18 | 121.20 | 81.48 | 131.23 | 4.65 | met, pin-cell check passed |
| 4 | 96.02 | 121.34 | 124.47 | 79.77 | 128.88 | 5.34 | clk_sdram missed |

The bridge data figure of seed 4 comes from `tools/io_registers.py` run by hand on its routed
result, because `flow/pnr.sh` runs the pin-cell check only on a seed that meets timing. Every
seed is within the 5.81 ns that the bridge budget now gives an output (Host protocol, Timing
budget), seed 2 by 0.07 ns, where the data LUT of `usb_data[9]` sits 37 rows from its pad.
No seed had a nextpnr hold violation, and the worst same-clock hold slack of seed 3 is
0.408 ns in every clock.

Seed 4 misses clk_sdram on the SDRAM engine's read-ahead pop, the path that limited seed 2 of
release 1.3. The engine's 4,119 cells spread along the top edge from x 2 to 124 under the
SDRAM pins, and the pop logic landed at x 23, away from both the FIFO flag and the engine's
state:

```
clk-to-q  0.40 0.40 u_record_fifo.u_rd_peer.q  (111,7)
routing   2.36 2.75 sdram_fifo_ready (111,7) -> (68,4)
routing   2.14 5.64 u_sdram.u_engine.pop_next_... (68,4) -> (23,3)
routing   2.12 7.94 u_sdram.u_engine.pop_next_... (23,3) -> (63,2)
setup     0.00 8.24 (1.12 ns logic, 7.13 ns routing)
```

The same path limits seed 2 (137.61 MHz), and seed 1 (135.12 MHz) on a path through the same
pop logic. It was
not fixed. Seed 1 closes clk_sample at 81.45 MHz on a path from the sample register block's
address to the profile estimator's register write (10.62 of 12.28 ns routing).

`make crossings` on seed 3 first failed: 603 paths had no row, because the training mends
moved three capture blocks whose flops the crossing map names by source line (sequencer
line 124 to 126, side 553 to 556, merge 120 to 121). With the map corrected in 4521790, whose
RTL is that of 7d93664:

```
3005 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

The tightest rows are the capture results (7.51 of 12.5 ns), the SDRAM register requests
(5.94 of 7.5 ns) and the writer halt and reason (5.63 of 7.5 ns). `make io-check` passed on
seed 3. The placement of seed 3 is drawn in `placement_7d93664_seed3.png`.

### Candidate 480c35b

The first layout of the mends, on a clean checkout of 480c35b, missed clk_sample at
71.28 MHz on seed 3. The request path of the sample register block waited for the units'
own address decodes, which Yosys had merged across the record packer (x 34) and the
histograms (x 115) into one chain back to the block's state logic:

```
clk-to-q  0.40  0.40 u_sample_regs.table_addr (94,33)
routing   2.90  3.96 (94,33) -> (34,33)    record packer
routing   4.64  8.78 (34,33) -> (115,59)   histograms
routing   2.24 12.51 (112,59) -> (96,37)   back to the block
setup     0.00 14.03 sample_request_valid ... CE (1.84 ns logic, 12.19 ns routing)
```

Commit 8063227 has the block decode the unit ranges itself from the register map and
register the result, and a simulation check stops on any request where the two decodes
differ. Seed 1 of 480c35b had routed at 87.60 MHz when the run was stopped, before its
reports were written, and seeds 2 and 4 were stopped while routing.

### The bridge limit on release 1.3

With the limit at 5.81 ns, seed 3 of release 1.3 (abc639c, placed and routed again on a clean
checkout with the same tools, which gave the same 5.84 ns) fails the pin-cell check:

```
  async posedge $glbnet$clk_usb -> <async>: 5.84 ns (usb_txe_n$tr_io$IOL -> usb_data[1]$tr_io)
FAIL usb_data[1]: bridge timing budget allows 5.81 ns clock to pin, routed 5.84 ns
io check: 1 failures
```

## Release 1.3, commit abc639c

`make full PYTHON=/usr/bin/python3`, then `make crossings` and `make io-check` on seed 3, on a
clean checkout of abc639c with `build/` empty, the four seeds side by side beside the
release's netlist, full-length and ring runs. Every seed meets every clock, same-clock hold
and the pin-cell check, and each was placed and routed in 32 to 38 minutes (router 1,064 to
1,517 s). The RTL is that of f561880 with the lock detector's adjacent-crossing test.

| Seed | clk_sample | clk_sdram | clk_capture_right | clk_reg | clk_usb | Result |
|---|---|---|---|---|---|---|
| 1 | 91.14 | 142.73 | 140.02 | 84.52 | 120.41 | met, pin-cell check passed |
| 2 | 86.36 | 136.78 | 139.06 | 85.46 | 133.55 | met, pin-cell check passed |
| 3 (committed) | 93.62 | 143.14 | 134.73 | 89.83 | 128.44 | met, pin-cell check passed |
| 4 | 90.83 | 161.16 | 148.19 | 79.09 | 133.01 | met, pin-cell check passed |

No seed had a nextpnr hold violation. On seed 3 the worst same-clock hold slack is 0.408 ns
in every clock but clk_capture_right (0.409 ns). `make crossings` on seed 3:

```
2521 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

The tightest rows are the capture commands (6.37 of 12.5 ns), the SDRAM register requests
(5.73 of 7.5 ns) and the host responses (5.66 of 10 ns). `make io-check` passed, with the
bridge data pins at 5.30 to 5.84 ns from clock to pin. The region line of the bridge reports
3 to 24 of its 370 cells outside the box, for information only.

The aim of clk_sample at 84 MHz or more is met on all four seeds (86.36 MHz at worst). The aim
of clk_sdram at 140 MHz or more is met on seeds 1, 3 and 4 and missed on seed 2 at
136.78 MHz, which still meets the 133.33 MHz clock. The same fixes on f561880, without the
lock change, gave seed 1 91.03 and 155.42 MHz and seed 2 92.95 and 172.65 MHz before a full
disk stopped seeds 3 and 4, so the clk_sdram figure of seed 2 moves by more than 35 MHz
between two netlists that differ only in the lock detector. Seed 2 is limited by the SDRAM
engine's read-ahead pop, from a `data_accept` flop placed at (51,3) to the pop register at
(86,4), 7.31 ns of which 2.12 ns is the first hop:

```
clk-to-q  0.40 0.40 u_sdram.u_engine.data_accept_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.Q
routing   2.12 2.51 u_sdram.u_engine.data_accept_LUT4_Z_D_LUT4_Z_D[2] (51,3) -> (79,5)
...
setup     0.00 7.31 u_sdram.u_engine.pop_next_..._TRELLIS_FF_CE.DI
```

This is the path that seed 2 of cc44b11 missed on (115.63 MHz), so the engine's placement near
its SDRAM pins is still left to the placer. It was not fixed.

The placement of seed 3 is drawn in `placement_abc639c_seed3.png` (`make floorplan`, which
also writes the floorplan's table).

## Run copies as primitives, commit cb5b6d1

`make full` on a clean checkout of cb5b6d1, the candidate with the three copies of
LOOP_CONTROL.run as FD1P3DX instances (`runs/netlist`). Its netlist passed the netlist smoke
test in both cases (1,504 s). Seeds 1 and 3 met every clock and the pin-cell check, seeds 2
and 4 each missed one clock, each on a path that no earlier run had shown. Every seed was
placed and routed within 45 minutes (20 to 43), the four side by side.

| Seed | clk_sample | clk_sdram | clk_capture_right | clk_reg | clk_usb | Result |
|---|---|---|---|---|---|---|
| 1 | 87.61 | 150.67 | 121.89 | 88.82 | 116.05 | met, pin-cell check passed |
| 2 | 90.90 | 124.42 | 132.26 | 93.67 | 132.56 | clk_sdram missed |
| 3 (committed) | 88.25 | 157.31 | 114.98 | 96.90 | 124.33 | met, pin-cell check passed |
| 4 | 77.82 | 158.60 | 129.97 | 79.05 | 122.68 | clk_sample missed |

Seed 2 misses clk_sdram in the readout FIFO, where the read pointer is turned back from gray
code into binary. Synthesis built the conversion as one chain of seven LUTs, and the placer
spread it over five tiles:

```
clk-to-q  0.40  0.40 Source u_host.u_readout.u_fifo.u_rd_to_wr.q_LUT4_D_C_TRELLIS_FF_Q.Q
routing   0.97  3.72 Net ..._LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[1] (124,32) -> (120,35)
...
setup     0.00  8.04 Source u_host.u_readout.u_fifo.write_ok_..._TRELLIS_FF_Q.DI
2.02 ns logic, 6.02 ns routing
```

Seed 4 misses clk_sample from the sample register block's address register through the range
compares of its address groups (a carry chain) into the response of the sample handshake,
12.85 ns of which 10.65 ns are routing, across the device and back.

Commit f561880 fixes both in the RTL. The FIFO decodes in two register stages of one LUT level
each (the prefix within each group of four bits, then the parities of the groups above),
which the write side sees one cycle later, so it reads the FIFO as fuller for one cycle more.
The register block registers its address group, which is settled from the SELECT state on,
and answers and writes from the registered group, so the range compares end in a local
register.

## Release 1.3 candidate, commit cc44b11

These figures were first marked as not standing, on a reading of the netlist that turned out
wrong (`runs/netlist`, Release 1.3 candidate). The netlist of cc44b11 has all three copies
of LOOP_CONTROL.run as flops with their loads, and what failed was the netlist testbench's
probe. No simulation of this netlist passed, so the figures rest on the JSON netlist read by
hand. The closure runs of 45b5780 below used the same form of the copies.

`make full` on a clean checkout of cc44b11, which holds the lock detector, the ring record,
the SDRAM engine's registered flags and the closure changes below, with `build/` empty. The
four seeds ran side by side on a shared machine. Two seeds meet every clock, the committed
seed 3 among them, so the release rule holds, but seeds 1 and 2 miss.

| Seed | clk_sample | clk_sdram | clk_capture_right | clk_reg | clk_usb | Result |
|---|---|---|---|---|---|---|
| 1 | 79.85 | 154.37 | 136.78 | 94.34 | 130.43 | clk_sample missed |
| 2 | 89.49 | 115.63 | 134.50 | 96.06 | 131.91 | clk_sdram missed |
| 3 (committed) | 97.21 | 159.34 | 135.17 | 92.14 | 128.34 | met, pin-cell check passed |
| 4 | 92.54 | 155.98 | 137.29 | 88.10 | 129.63 | met, pin-cell check passed |

No seed had a nextpnr hold violation, and the worst same-clock hold slack on seed 3 is
0.408 ns in every clock. Seed 1 misses on the conditioning output into a lane's look-ahead
register:

```
Info:   clk-to-q  0.40  0.40 Source u_conditioning.cond_sample_TRELLIS_FF_Q_92.Q
Info:      setup  0.00  12.52 Source u_lanes.later_recent_1_TRELLIS_FF_Q_17.DI
```

Seed 2 misses on the SDRAM mover's read-ahead count, whose first hop takes 3.3 ns of
routing because the placer put it apart from `data_accept`:

```
Info:   clk-to-q  0.40  0.40 Source u_sdram.u_engine.header_done_..._TRELLIS_FF_DI.Q
Info:      logic  0.18  3.69 Source u_sdram.u_engine.in_flight_line_..._LUT4_Z.F
Info:      logic  0.18  4.19 Source u_sdram.u_engine.data_accept_LUT4_Z.F
```

The engine alone meets 195 to 212 MHz on four seeds (`runs/ooc/sdram_engine.md`), and the
same closure changes without the lock detector and the ring met all four seeds (section
below), so both misses are placements of logic that meets its clock by a wide margin
elsewhere. They are not fixed. Synthesis counts 60,526 LUT4, 38,230 flip-flops, 103 DP16KD
and 79 MULT18X18D, against 58,078 LUT4 for release 1.2. By unit the lock detector takes
1,076 LUT4 and 1,295 flip-flops, the record packer grew from 1,157 to 1,742 LUT4 and the
SDRAM engine from 1,665 to 2,216 LUT4, which is 2,448 LUT4 in all and no EBR or multiplier.
`make crossings` on seed 3 passed: 2,519 paths between two clocks, every one mapped to a row
with an allowed capture and below its bound, tightest the SDRAM register requests at 6.36 of
7.5 ns. The floorplan of this run was not drawn.
`placement_cc44b11_seed3.png` is the placement of seed 3 (the lock detector in pink).

## Closure margin after release 1.2, commit 45b5780

Release 1.2 met every clock on all four seeds, but its worst clk_sample paths showed where
the margin rested on placement. We changed the design at three of them, added a placement
box for the phase detector, the loop and the NCO, and ran `make full` on commit 45b5780
(`BUILD=build/final`, seeds 1 to 4 side by side). Its netlist is byte for byte that of commit
433e36f, whose runs with and without the box are in `runs/full/regions.md` (Detector, loop
and NCO box), and the four seeds reproduced the runs with the box exactly.
`tools/endpoint_slack.py --clock clk_sample` listed the end points of each routed result.

**Unit reads of the sample register block.** The 10.90 ns path of seed 3 ended at the profile
estimator's `reg_rdata`, placed at x 115, y 78, 50 tiles from its read multiplexer, because
that register fed the handshake's response register through the units' OR and the block's
response multiplexer in the same cycle. Its launch was the profile's `address_q`, which Yosys
had merged with the address copies of the BSN source and the histograms into one flop at
x 89, y 26. The block now registers a unit's read data before the answer and answers reads
one clk_sample cycle later. Writes are still answered in the unit's ready cycle, and the
address steps of HIST_COUNT_HIGH, PDJ_COUNT and PROFILE_DATA_HIGH reads moved one edge later
so that they still land in the edge of the answer (Interface, Register ports of the units).
A unit read therefore takes 12.5 ns more at the host. The merged address flop was left as it
is.

**Table blocks.** On seeds 2 and 4 (10.98 and 11.35 ns) the path left a table block RAM with
its 4.26 ns clock-to-output, passed the read-during-write bypass that Yosys adds, and took
2.5 to 2.8 ns of route to the source select and offset adder of conditioning. Each block's
word now goes through a 16-bit register beside the block (128 flip-flops in all). The block
is read two cycles ahead, from the pointer two cycles on, which needs the enable of the next
cycle, so the sample register block supplies `table_enable_next` from a flag set in the
cycle before it answers a TABLE_CONTROL write. A write in the register's cycle is merged
into it. Entry `16 j + i` still feeds lane `i` from the first enabled cycle, and a write is
still seen from the next cycle on (the conditioning unit test checks both), so no cycle of
the data path moved.

**LOOP_CONTROL.run.** On seed 4 of a810951 (77.12 MHz) the single `run` flop at x 70, y 57
reached the loop's entry check at x 28, y 85 after 3.4 ns, and the loop went on to the NCO at
x 87 to 95. `run` is now three copies of one register, kept apart by a keep attribute
(Yosys merged them without it), one for `loop_nco`'s set numbering and gain stage, one for
its NCO state and one for the rest. Every copy changes in the edge in which the single flop
did, so the run timing and the crossing-to-NCO latency (14 to 16 cycles in every case) did
not move.

**Detector and loop apart.** With those three changes the worst path of seeds 2 and 4 became
the detector's output and sum against the loop's and the detector's multipliers, with the
detector 35 tiles from the loop (83.86 MHz on seed 2). The box x 78..107, y 44..75 around
`u_phase_detector` and `u_loop` is now always applied, like the bridge region, and it raised
the slowest seed to 86.19 MHz.

| Seed | clk_sample, 1ed98d2 | 433e36f, no box | 45b5780 | clk_capture_right | clk_reg | clk_sdram | clk_usb | Worst hold slack | `usb_data` clock to pin | nextpnr wall, CPU |
|---|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 91.74 | 94.93 | 92.79 | 144.07 | 97.19 | 157.95 | 126.47 | 0.408 ns | 6.11 ns | 40 min, 31 min |
| 1 | 94.26 | 90.13 | 97.60 | 126.57 | 95.73 | 149.63 | 117.36 | 0.327 ns | 5.42 ns | 44 min, 35 min |
| 2 | 91.04 | 83.86 | 86.19 | 136.65 | 89.10 | 158.70 | 136.50 | 0.408 ns | 4.87 ns | 32 min, 23 min |
| 4 | 88.09 | 87.43 | 92.54 | 134.95 | 100.24 | 158.18 | 132.42 | 0.408 ns | 5.64 ns | 34 min, 25 min |

All figures are MHz from routed timing on 45b5780 unless named otherwise. Every clock and
same-clock hold was met on all four seeds, the pin-cell check passed on all four, and the
bitstreams packed. The worst clk_sample paths are now a slot residual (seed 1, 10.25 ns), the
conditioning output to a power-sum multiplier placed at x 119 (seed 2, 11.60 ns), a lane
level's `current` register (seed 3, 10.78 ns) and the capture's LUT RAM on the left side
(seed 4, 10.81 ns). The table shifter, the unit read path and the `run` fan-out no longer
come within 1 ns of the worst on any seed. Synthesis gave 58,265 LUT4 (187 more than
release 1.2) and 36,247 flip-flops (140 more).

Each seed was placed and routed within 45 minutes of wall time (32 to 44 minutes), although
another worktree's four seeds and other jobs ran beside them (load 16 to 37 on 15 cores).
The trial runs of 433e36f, eight of ours side by side, took 47 to 67 minutes, and on an idle
machine release 1.2 took 1,432 to 3,800 s, so the wall times depend on the load as much as on
the design.

```
| clk_sample | $glbnet$clk_sample | 80.0 | 92.79 | met |
information only: region bridge: 5 cells outside x 110..125, y 46..95
information only: region loop: 64 cells outside x 78..107, y 44..75
  usb_data         clock to pin       6.11 ns
io check: pass
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
Seed summary (timing, hold and the pin-cell check):
seed 1: met, io-check pass
seed 2: met, io-check pass
seed 3: met, io-check pass
seed 4: met, io-check pass
```

### The region line and the pin-cell check

`flow/pnr.sh` printed `FAIL: region bridge` and still reported the seed as met, and `make
io-check` ran on the committed seed alone. The bridge budget (Host protocol, Timing budget)
rests on two things that the routed result shows directly: the input registers in their I/O
cells and the clock-to-pin delay of each output, which must stay within 10 - 2.19 - 0.5 -
1.0 = 6.31 ns. Cells of the bridge region outside its box matter only through that delay.
Seed 4 of 1ed98d2 left 12 of 231 cells outside the box and its worst `usb_data` bit took
5.85 ns, inside the budget. The region lines now say `information only`, `tools/io_registers.py`
holds the bridge outputs to 6.31 ns (`limit_ns` in `constraints/io_registers.toml`), and
`flow/pnr.sh` runs it on every seed that meets timing. A seed counts as met only when both
pass, and `make full` ends with one summary line per seed. On the four seeds of 1ed98d2 the
check passes, with the worst `usb_data` bit at 5.60, 5.43, 5.11 and 5.85 ns. With the limit
lowered to 5.80 ns the check failed on seed 4 of 1ed98d2 (`FAIL usb_data[3]: bridge timing
budget allows 5.80 ns clock to pin, routed 5.85 ns`), and `flow/pnr.sh`, given that routed
result in place of a nextpnr run, ended with `seed 4: not met or failed, io-check failed`.

### Not run

The netlist smoke test, coverage, the full-length run, `make floorplan`, the planted
constraint fault and the out-of-context runs of the changed units were not run on 45b5780,
and the floorplan picture and tables still show release 1.2. `make crossings` on seed 3
mapped all 2,515 paths between two clocks (tightest 5.75 of 7.5 ns on SDRAM register
requests and 7.38 of 12.5 ns on capture results). The bridge output path of the committed
seed is 9.80 of 10 ns (6.11 ns to the buffer), inside the budget but 1.01 ns closer to it
than on release 1.2. `make tb` (28 of 28 cases, crossing-to-NCO
latency 14 to 16 cycles), the unit tests of the host, histogram, profile, conditioning and
loop units, `make fourstate`, `make checks` and the planted RTL faults (6 caught, 1
equivalent) passed on the RTL of 45b5780. The address step of a PROFILE_DATA_HIGH read has no
test of the edge it lands in, only the histogram's HIST_COUNT_HIGH step has one.

## Release 1.2, commit 1ed98d2

Release 1.2 is commit 1ed98d2. Against the first build of release 1.2 (a810951, below) it
takes the staging adder off the path into the SDRAM engine's `data_ready` flag, the path that
missed clk_sdram on seeds 2 and 4 of that build (`runs/ooc/sdram_engine.md`). `make full` on
a clean checkout with `build/` empty, beside the release's full-length run, synthesized
58,078 LUT4 (62,220 TRELLIS_COMB after packing) and met every clock and same-clock hold on
all four seeds, and their bitstreams packed.

| Seed | clk_sample | clk_capture_right | clk_reg | clk_sdram | clk_usb | Worst same-clock hold slack | Place and route |
|---|---|---|---|---|---|---|---|
| 3 (committed) | 91.74 | 138.60 | 94.54 | 138.79 | 124.02 | 0.408 ns, no violation | 1,532 s |
| 1 | 94.26 | 143.14 | 96.97 | 146.93 | 130.96 | 0.408 ns, no violation | 1,432 s |
| 2 | 91.04 | 147.97 | 89.67 | 141.10 | 135.41 | 0.408 ns, no violation | 1,690 s |
| 4 | 88.09 | 141.34 | 84.10 | 133.58 | 116.47 | 0.408 ns, no violation | 3,800 s |

The worst clk_sample path of the committed seed (10.90 ns) runs from the profile estimator's
address register to the answer of the sample register handshake, on seed 1 (10.61 ns) from
the conditioning output to the lanes' look-ahead gather, and on seeds 2 and 4 (10.98 and
11.35 ns) from a conditioning table block RAM to its shifter. Seed 4 placed the phase
detector apart again (placement estimate 66.40 MHz) and still closed at 88.09 MHz after a
long routing run, with clk_sdram at 133.58 MHz, so that clock keeps little margin on it.

On seed 3 `make crossings` mapped all 2,515 paths between two clocks (tightest 6.36 of 7.5 ns
on SDRAM register requests, 7.03 of 12.5 ns on capture results), and `make io-check` passed
with the worst bridge output at 5.10 ns (output path 8.79 of 10 ns on the assumed bridge
figures) and the flash input at 8.36 ns. 226 of the 231 cells that the bridge region's
patterns matched landed inside it. The packed configuration gives PULLMODE NONE on 124 pads
and UP on `reset_n`. `placement_1ed98d2_seed3.png` shows the committed seed.

```
| clk_sample | $glbnet$clk_sample | 80.0 | 91.74 | met |
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
io check: pass
seed 1: met
seed 2: met
seed 3: met
seed 4: met
```

## First build of release 1.2, commit a810951, and commit f9514de

Commit f9514de fixes two faults of the record path (design review findings 56 and 57), and
a810951 adds the input pulls of the constraints (finding 59) and VERSION 0x0102. Commit
a810951 was the first build of release 1.2 and went through every release run, but it met
only seeds 1 and 3, so the release took the fix of its clk_sdram path (above). Both
were run with `make full` on clean checkouts with `build/` empty, on a 15-core machine shared
with CI, full-length, coverage and netlist runs. Synthesis of a810951 counts 58,071 LUT4
(57,966 on f200840). The run of f9514de was stopped on seed 4 when a810951 was started.

| Commit | Seed | clk_sample | clk_capture_right | clk_reg | clk_sdram | clk_usb | Worst same-clock hold slack |
|---|---|---|---|---|---|---|---|
| a810951 | 3 (committed) | 90.07 | 130.29 | 84.30 | 143.00 | 131.29 | 0.327 ns, no violation |
| a810951 | 1 | 87.54 | 134.57 | 85.90 | 135.23 | 146.20 | 0.327 ns, no violation |
| a810951 | 2 | 92.78 | 128.12 | 88.00 | 130.06 (missed) | 140.08 | 0.408 ns, no violation |
| a810951 | 4 | 77.12 (missed) | 130.36 | 84.12 | 127.31 (missed) | 145.62 | 0.408 ns, no violation |
| f9514de | 3 (committed) | 84.72 | 139.80 | 90.37 | 151.68 | 134.44 | 0.408 ns, no violation |
| f9514de | 1 | 92.07 | 143.49 | 83.58 | 159.52 | 132.89 | 0.408 ns, no violation |
| f9514de | 2 | 89.28 | 142.15 | 93.22 | 144.57 | 137.38 | 0.408 ns, no violation |
| f9514de | 4 | stopped | | | | | |

On a810951 seeds 3 and 1 meet every clock and same-clock hold, and seeds 2 and 4 miss. Seed 1
was placed at an estimated 67.26 MHz and still closed at 87.54 MHz after a long routing run.
The two netlists differ in the VERSION constant alone, and f9514de met seeds 1 to 3, so the
misses come from placement, as the spread of every release has shown. They are of two kinds. On seed 4 the phase detector and
the loop were again placed apart at the left edge, and the worst clk_sample path (12.97 ns,
11.31 ns of it routing) runs from the `run` register of the sample register block at (70,57)
to the detector at (28,85), the loop at (2,85) and the NCO at (87,66). On seeds 2 and 4
clk_sdram misses inside the SDRAM engine's write staging: eight levels of logic from a
register of the engine through `refresh_due` and the `staged_next` adder to `desc_pending_next`,
7.69 ns against 7.5 ns on seed 2, with 5.15 ns of routing inside a 3 by 7 tile area. The
release runs had met clk_sdram at 130 to 166 MHz, so that path has little margin at
133.33 MHz whatever the placement, and a register stage in the staging count is the likely
fix. That is the change of release 1.2 (above).

On the committed seed of a810951 `make crossings` mapped all 2,515 paths between two clocks
to their rows (tightest 6.92 of 7.5 ns on SDRAM register requests, 8.18 of 12.5 ns on capture
results), and `make io-check` passed with the worst bridge output at 5.35 ns (output path
9.04 of 10 ns on the assumed bridge figures) and the flash input at 8.24 ns. The packed
configuration gives PULLMODE NONE on 124 pads and UP on `reset_n`, and no input is left at
the default pull-down. `placement_a810951_seed3.png` shows the committed seed.

```
| clk_sample | $glbnet$clk_sample | 80.0 | 90.07 | met |
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
io check: pass
FAIL: $glbnet$clk_sdram: 130.06 MHz against 133.33 MHz        (seed 2)
FAIL: $glbnet$clk_sample: 77.12 MHz against 80.0 MHz          (seed 4)
```

## Release 1.1, commit f200840

`make full` on a clean checkout of commit f200840 with `build/` empty, the four seeds side by
side with the release's CI run, its full-length run and its out-of-context runs on a 15-core
machine; 2,964 s with synthesis. Against b2ef15a the netlist has the level step without the
difference in every lane, the pair nets kept in the lane array and the lane gains registered
in the conditioning. Every clock and same-clock hold is met on seeds 1 to 3, the committed
seed among them, and their bitstreams packed. Seed 4 misses clk_sample at 73.21 MHz.

| Seed | clk_sample | clk_capture_right | clk_reg | clk_sdram | clk_usb | Worst crossing, to or from pins (ns) | Worst same-clock hold slack | Place, route |
|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 88.22 | 146.76 | 91.11 | 140.86 | 112.75 | 8.02 (clk_sample to clk_reg, bound 12.5), 7.99 | 0.408 ns, no violation | 597 s, 1,223 s |
| 1 | 90.33 | 135.83 | 96.32 | 150.20 | 134.95 | 7.30, 8.66 | 0.408 ns, no violation | 589 s, 938 s |
| 2 | 94.96 | 131.23 | 95.02 | 141.10 | 137.76 | 7.06, 7.95 | 0.327 ns, no violation | 673 s, 930 s |
| 4 | 73.21 (missed) | 139.02 | 96.51 | 137.78 | 131.01 | 9.49, 7.75 | 0.327 ns, no violation | 661 s, 1,146 s |

The worst clk_sample path of the committed seed runs inside the profile estimator (11.34 ns,
`entry_hold` to `e_1`), on seed 1 from the sample register block's table address to the bus
master's status (11.07 ns) and on seed 2 from a conditioning table block RAM to `shifted_q`
(10.53 ns). None runs through the lanes. On seed 4 the phase detector was placed in the top
left corner, 68 columns from the loop, and the worst path (13.66 ns, 12.36 ns of it routing)
goes from the detector's strobe, which synthesis shares with the record's strobe register at
(91,35), to the detector at (23,6), to the loop at (52,21) and back to the NCO position at
(105,65):

```
Info:    routing  4.31  4.71 Net pd_strobe (91,35) -> (23,6)
Info:    routing  2.38  7.75 Net u_phase_detector.pd_hold_..._D_Z[2] (23,6) -> (52,21)
Info:    routing  3.38 11.31 Net u_loop.armed_..._DI_LUT4_Z_D (52,21) -> (95,50)
Info: 1.29 ns logic, 12.36 ns routing
```

That is the loop's placement, not its logic. A copy of the strobe of the detector's own, kept
apart from the record's, would remove the first route, and a region for the detector and
loop would keep them together. Neither was tried, because a new netlist would have needed
the release runs again. On the committed seed `make crossings` mapped all 2,515 paths between
two clocks (`crossings.md`), `make io-check` passed (`io_registers.md`), and 357 of the 364
cells that the bridge region's patterns matched landed inside it.
`placement_f200840_seed3.png` shows the committed seed.

```
| clk_sample | $glbnet$clk_sample | 80.0 | 88.22 | met |
| posedge $glbnet$clk_sample | posedge $glbnet$clk_reg | 8.02 | 12.50 |
nextpnr hold violations: 0
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
io check: pass
seed 1: met
seed 2: met
seed 3: met
seed 4: not met or failed
```

### Commit 37cc230, the level step alone

The first netlist with the level step (commit 37cc230, without the gain registers) was run
the same way on a clean checkout. Seeds 1 and 2 met clk_sample at 83.51 and 85.40 MHz, and
the committed seed missed at 78.52 MHz on the gain stage of the conditioning: the LANE_GAIN
register in the sample register block at (99,57), a multiplier placed at (45,58) and the
rounding adder at (104,56), 8.24 ns of routing in 12.74 ns (`runs/ooc/conditioning.md`).
Seed 4 finished routing but was stopped before its timing report, when the release runs
moved on (its placement estimate was 68.17 MHz). Every other clock and same-clock hold was
met on seeds 1 to 3. The lanes were not on the worst path of any of the three. The gains are now registered inside the
conditioning, and that commit is not released.

| Seed | clk_sample | Place, route |
|---|---|---|
| 3 | 78.52 (missed) | 580 s, 2,296 s |
| 1 | 83.51 | 719 s, 1,263 s |
| 2 | 85.40 | 650 s, 1,366 s |
| 4 | not reported (placement estimate 68.17) | 719 s, 2,621 s |

## Release 1.1, commit b2ef15a

`make full` on a clean checkout of commit b2ef15a with `build/` empty, the four seeds side by
side with the release's CI run, its full-length run and other release runs on a 15-core
machine; 2,407 s with synthesis. Against release 1.0 the netlist adds the jitter bins in
residual_hist (four 512x36 block RAMs, the symbol history and the readout) and VERSION
0x0101. Every clock and same-clock hold is met on all four seeds, and their bitstreams
packed, with no region but the bridge's.

| Seed | clk_sample | clk_capture_right | clk_reg | clk_sdram | clk_usb | Worst crossing, to or from pins (ns) | Worst same-clock hold slack | Whole run, router |
|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 89.81 | 143.91 | 91.67 | 166.81 | 137.38 | 8.13 (clk_sample to clk_reg, bound 12.5), 8.14 | 0.327 ns, no violation | 2,146 s, 1,510 s |
| 1 | 86.46 | 135.67 | 86.14 | 143.33 | 142.39 | 7.68, 8.14 | 0.327 ns, no violation | 1,281 s, 674 s |
| 2 | 92.96 | 136.76 | 93.92 | 139.45 | 129.23 | 6.78, 8.46 | 0.408 ns, no violation | 1,442 s, 864 s |
| 4 | 88.10 | 130.74 | 89.09 | 154.11 | 123.93 | 8.23, 9.76 | 0.408 ns, no violation | 1,419 s, 725 s |

The worst clk_sample path on seeds 1 and 3 runs from the sample register block's table
address through the register read multiplexer (11.57 and 11.13 ns), on seed 2 it is the
level update inside lane 12 (10.76 ns) and on seed 4 the conditioning table generator's
block RAM to its shifter (11.35 ns). None runs through the jitter bins. The committed seed
keeps 9.8 MHz over the clock and the tightest seed 6.5 MHz. The placer's estimates before
routing were 63.35 to 72.98 MHz, lower than the routed figures, as on earlier netlists. On
the committed seed `make crossings` mapped all 2,515 paths between two clocks
(`crossings.md`), `make io-check` passed (`io_registers.md`), and 215 of the 231 cells of the
bridge region landed inside it. `placement_b2ef15a_seed3.png` shows the committed seed.

```
| clk_sample | $glbnet$clk_sample | 80.0 | 89.81 | met |
| posedge $glbnet$clk_sample | posedge $glbnet$clk_reg | 8.13 | 12.50 |
nextpnr hold violations: 0
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
io check: pass
seed 1: met
seed 2: met
seed 3: met
seed 4: met
```

## Release 1.0, commit 77ccd5a

`make full` on a clean checkout of commit 77ccd5a with `build/` empty, the four seeds side
by side with the release's CI run and its full-length run on the same machine. Against
fcb3e33 the netlist changed at the pins (CKE through an OFS1P3DX, constant byte enables, the
bridge's input registers in their I/O cells), in the capture (the side engines' pair memories
read through the probe index only, command words and engine states kept as written) and in
the flow (the bridge region always on, the post-route dump for the crossing check). Every
clock and same-clock hold is met on seeds 1 to 3, and their bitstreams packed. Seed 4 did
not finish: its placement left clk_sample at an estimated 63.55 MHz, and router1 still had
26,609 overused wires after 6,839 s of routing, falling by about 6,000 per 900 s, so it was
stopped to free the machine before the release was recorded.

| Seed | clk_sample | clk_capture_right | clk_reg | clk_sdram | clk_usb | Worst crossing, to or from pins (ns) | Worst same-clock hold slack | Place, route |
|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 92.33 | 137.97 | 90.11 | 151.65 | 123.92 | 9.22 (clk_sample to clk_reg, bound 12.5), 8.27 | 0.327 ns, no violation | 625 s, 1,336 s |
| 1 | 82.30 | 137.84 | 94.31 | 143.84 | 138.83 | 8.97, 8.71 | 0.408 ns, no violation | 563 s, 974 s |
| 2 | 88.57 | 122.71 | 90.81 | 136.39 | 138.20 | 7.19, 8.50 | 0.408 ns, no violation | 509 s, 985 s |
| 4 | not routed | | | | | | | 659 s, stopped after 6,839 s of routing |

Seed 3 reproduced, cell for cell, a run of the same RTL made from the working tree just
before the release commit (92.33 MHz), so nextpnr is deterministic for one netlist and seed.
The spread between seeds (82.3 to 92.3 MHz routed, and a seed that placed at an estimated
63.6 MHz) is as wide as before, and seed 1 keeps only 2.3 MHz over the clock. On fcb3e33 seed
4 had met at 93.91 MHz after 3,136 s of routing, so the same seed number says nothing across
netlists. On the committed seed `make crossings` mapped all 2,515 paths between
two clocks to the crossing table (`crossings.md`), `make io-check` passed with every register
that a budget assumes in its I/O cell (`io_registers.md`), and 290 of the 295 cells of the
bridge region landed inside it. `placement_77ccd5a_seed3.png` shows the committed seed.

```
| clk_sample | $glbnet$clk_sample | 80.0 | 92.33 | met |
| posedge $glbnet$clk_sample | posedge $glbnet$clk_reg | 9.22 | 12.50 |
nextpnr hold violations: 0
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
io check: pass
```

Two working-tree runs on seed 3 led to the release netlist. With the pin fixes alone the
netlist met every clock (clk_sample 89.88 MHz) and passed `make io-check`, but the crossing
check failed on 451 capture paths. With the capture fix added it gave the figures above.

## The whole design, with the lane array organised by interval

This round placed the whole design for the first time: the main path with the lane array
rebuilt by interval (the crossing search and the interpolation in the lanes, the slots only
choosing), and every other unit (BSN source, histograms, profile estimator, snapshot, record
and SDRAM controller, readout and flash port). `flow/pnr.sh` now also reports hold
(`runs/full/hold.md`). The netlist grew from 52,893 to 59,848 TRELLIS_COMB cells and from 10
to 99 DP16KD.

The first attempt stopped in packing: the four SDRAM byte-mask registers, driven alike, had
been merged by synthesis into one flip-flop marked for the I/O cells, which can't sit in four
of them. The masks are now instantiated per pin, like the output enables.

| Netlist | Seed | clk_sample | clk_capture_right | clk_reg | clk_sdram | clk_usb | Worst crossing (ns) | Hold (worst same-clock slack) | Place, route |
|---|---|---|---|---|---|---|---|---|---|
| commit fcb3e33 | 3 (committed seed) | 93.96 | 119.27 | 87.37 | 148.39 | 146.78 | 8.88 between clocks, 8.15 to the pins | 0.408 ns, no violation | 531 s, 931 s |
| commit fcb3e33 | 2 | 91.46 | 117.03 | 95.55 | 140.55 | 154.32 | 8.45 between clocks, 7.93 to the pins | 0.408 ns, no violation | 503 s, 1,170 s |
| commit fcb3e33 | 1 | 93.24 | 115.59 | 79.16 | 140.71 | 142.07 | 6.79 between clocks, 8.09 to the pins | 0.408 ns, no violation | 483 s, 3,067 s |
| commit fcb3e33 | 4 | 93.91 | 120.80 | 82.43 | 145.60 | 149.28 | 6.93 between clocks, 7.98 to the pins | 0.408 ns, no violation | 615 s, 3,136 s |
| commit 6bfb296 | 2 | 87.18 | 136.54 | 91.52 | 141.74 | 151.95 | 8.19 (clk_reg to pins), 7.20 between clocks | 0.408 ns, no violation | 513 s, 870 s |
| commit 6bfb296 | 1, 3, 4 | stopped | | | | | | | placer estimates 55.8, 58.5 and 66.9 MHz; stopped after about 2,000 s of routing to free the machine |
| working tree of 21:23, an earlier state of the lanes of 0e30de2 | 1 | 84.44 | 109.05 | 89.30 | 160.72 | 148.90 | 9.15 (clk_usb to pins), 7.76 between clocks | not reported (older flow) | 576 s, 1,880 s |
| same | 2 | 76.82 | 104.37 | 84.70 | 135.72 | 137.68 | 8.14, 7.65 | not reported | 574 s, 2,342 s |

Every crossing is bounded below the smaller period of its two clocks on every routed seed.
Against the data path of the last landing (72.42 and 64.85 MHz on seeds 1 and 2, 73.7 to 74.4
MHz for a0ddc6c), the reorganised lane array gains 10 to 20 MHz on the seeds that meet, but
the spread between seeds of one netlist is large (76.8 to 94.0 MHz over all the seeds
routed, and congested routing of up to 3,100 s on some).

The landing commit fcb3e33 (the lane array by interval with its timing work, the phase
detector taking the classes a cycle early, the over-rate grace) closes clk_sample on all four
seeds, at 91.46 to 93.96 MHz, with every other clock met, every crossing bounded and no hold
violation within a clock on any of them. Seed 3 is the committed seed. All four bitstreams
packed.
The resources of the committed seed:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 59,848 | 83,640 |
| TRELLIS_FF | 34,689 | 83,640 |
| DP16KD | 99 | 208 |
| MULT18X18D | 79 | 156 |
| TRELLIS_RAMW (distributed RAM) | 119 | 10,455 |
| EHXPLLL | 2 | 4 |
| TRELLIS_IO | 132 | 365 |

Seeds 1 and 4 placed with more wire (placer estimates of 75.4 and 71.1 MHz) and needed over
3,000 s of routing, but met as well. The placement
of the committed seed is in `placement_fcb3e33_seed3.png`: the lanes (red) fill the left and
middle of the device, the slots, detector and loop sit beside them, and the other units take
the right-hand columns.



The worst clk_sample paths of the routed runs:

* 21:23 tree, seed 1 (11.84 ns): the conditioning output register, placed beside the
  conditioning's multipliers near the left edge, 3.14 ns of routing to the decision of lane
  8, then 3.98 ns to the slots' masked copy of the look-ahead decisions.
* 21:23 tree, seed 2 (13.02 ns): the same path, with 4.16 ns and 2.96 ns of routing.
* 6bfb296, seed 2 (11.47 ns, 7.79 ns of it routing): the level-update loop inside lane 3,
  after the lane work that shortened the decision path above.

The next change is to pull the conditioning output next to the lanes (or give the lanes'
copy of the samples its own register) and to shorten the level update inside a lane. A
placement region that keeps the conditioning, the lane levels and the look-ahead decisions
together removed the first of these paths on an earlier netlist and met 89.6 MHz on a seed
where the unconstrained run missed (`runs/full/regions.md`), shown on one seed so far.

## Commit a0ddc6c, seeds 1 to 4

The netlist of commit a0ddc6c (the lane array as first committed) was placed and routed on
seeds 1 to 4 side by side. Every seed misses clk_sample, so nextpnr ended each run with an
error and no bitstream is claimed. Every other clock is met on every seed.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 52,893 | 83,640 |
| TRELLIS_FF | 20,430 | 83,640 |
| DP16KD | 10 | 208 |
| MULT18X18D | 49 | 156 |
| TRELLIS_RAMW (distributed RAM) | 90 | 10,455 |
| EHXPLLL | 2 | 4 |
| TRELLIS_IO | 132 | 365 |

Achieved MHz per clock (targets 80, 80, 50, 100 and 133.33), the worst routed crossing
between two clocks, and the placement and routing times:

| Seed | clk_sample | clk_capture_right | clk_reg | clk_usb | clk_sdram | Worst crossing (ns) | Place, route |
|---|---|---|---|---|---|---|---|
| 1 (committed seed) | 74.08 | 106.79 | 116.89 | 194.02 | 1271 | 10.88 | 188 s, 1306 s |
| 2 | 74.36 | 103.49 | 117.56 | 176.90 | 1041 | 11.30 | 283 s, 897 s |
| 3 | 73.67 | 104.35 | 114.65 | 207.60 | 1282 | 10.22 | 173 s, 1009 s |
| 4 | 73.89 | 105.31 | 119.47 | 190.33 | 1406 | 10.52 | 242 s, 1055 s |

The worst crossing of every seed goes from clk_sample or clk_capture_right to clk_reg and
stays below the 12.50 ns of the faster clock of the pair. The 160 MHz edge clocks, ref_clk
and usb_clk have no register of their own in the fabric, so nextpnr times no path on them.
clk_sdram holds only the idle SDRAM pins and its reset synchronizer. Hold was not reported
by the flow of that time. nextpnr 0.11 does check hold within a clock after routing but
prints only violations, which is why nothing was seen (`runs/full/hold.md`).

On every seed the worst clk_sample path is the same one, in the phase detector (seed 2,
13.45 ns, 7.7 ns of it routing):

```
from u_phase_detector weight register          tile  91,35
  long net 2.17 ns to the weight x residual MULT18X18D, placed by slot 0   tile 118,58
  long net 1.12 ns back to the weighted-sum carry chain                    tile 108,59
to   u_phase_detector.weighted_sum_q                tile 108,57
```

The slot outputs of the lane array arrive from registers spread over most of the device,
and the product of a 4-bit weight with an 18-bit residual sits on a multiplier that the
placer puts near one slot, so both ends of that cycle are far apart. The lane array itself,
which limited the first run, no longer holds the worst path at full size. The next step is
a phase detector that registers its inputs before any arithmetic and forms the weight
products in LUTs next to the sum. `placement_seed2.png` (two pixels per tile, row 0 at the
top) shows the lanes in red over the lower two thirds, the capture in green along the top,
the conditioning in yellow, the loop in purple at the upper right and the sample register
block in blue.

## Faster units alone, slower in the full chip

Two changes were then made out of context. The lane array got registered copies of the
straddle vectors, crossing levels, window and decisions in every slot, so that no path
joins a lane and a slot in one cycle (85.02 MHz alone, from 77.30), and the phase detector
formed its weight products from selected multiples instead of a multiplier. Both stayed
bit-exact. The whole top was synthesized with both changes (tree A: 36,478 LUT4, 6,994
CCU2C, 28,161 flip-flops, 45 MULT18X18D) and with the lane change alone (tree B: 36,096 LUT4,
28,157 flip-flops, 49 MULT18X18D), and placed on seeds 1 to 4 (A) and 1 and 2 (B). The
phase detector change alone, on the lanes of commit a0ddc6c, was placed and routed on seeds
2 and 3 as well.

| Netlist | Placer estimate for clk_sample, by seed (MHz) | Routed clk_sample (MHz) |
|---|---|---|
| commit a0ddc6c | 63.34, 60.45, 62.88, 56.85 (seeds 1 to 4) | 74.08, 74.36, 73.67, 73.89 |
| A, both changes | 50.79, 55.71, 47.61, 54.93 | 69.84 (seed 2), 65.68 (seed 3); seeds 1 and 4 stopped in routing |
| B, lanes only | 50.15, 59.36 (seeds 1 and 2) | 69.52 (seed 1); seed 2 stopped in routing |
| phase detector only | | 67.29 (seed 2), 70.52 (seed 3) |

The lane copies add about 7,700 flip-flops and the congestion that goes with them: router1
still had 23,000 to 126,000 arcs to route after 400,000 iterations, where the committed
netlist had finished. Some of these runs were stopped to free cores.

## Landing commit 886d748, seeds 1 and 2

The tree keeps the lanes and the phase detector of commit a0ddc6c, and differs from it only
in the bridge's read fence (clk_usb logic). Its netlist (52,803 TRELLIS_COMB) was placed
and routed on seeds 1 and 2 while the experiments above were still routing, so the machine
was loaded, which changes run time but not results.

| Seed | clk_sample | clk_capture_right | clk_reg | clk_usb | clk_sdram | Worst crossing (ns) | Place, route |
|---|---|---|---|---|---|---|---|
| 1 (committed seed) | 72.42 | 108.47 | 99.45 | 167.06 | 1406 | 10.60 | 275 s, 1315 s |
| 2 | 64.85 | 103.69 | 68.01 | 161.00 | 1186 | 12.25 | 337 s, 1063 s |

The worst clk_sample path of both seeds is again the phase detector's weighted sum, fed
from a slot's output registers (13.81 and 15.42 ns). The bitstream packs on both seeds,
though timing is not met. The worst crossing of seed 2 (12.25 ns against 12.50 ns) leaves
little margin.

Seed 2 closed at 74.36 MHz for commit a0ddc6c and at 64.85 MHz here, for a netlist that
differs only in the bridge. The spread between nearly equal netlists is therefore as large
as the differences measured in the previous section, and those runs do not show that the
faster-alone lanes or phase detector are worse in the full chip, only that they are not
better on the seeds that were run. The tree keeps the units with the best figures measured
so far. Closing clk_sample needs a design change of several nanoseconds on the path into
the phase detector, or a placement constraint that keeps the slots' outputs and the
detector together, not a choice among seeds. `placement_landing_seed1.png` shows this run.

## First run, on a tree before the lanes' timing work

The first full run (seed 1) took the netlist of the working tree at 15:05, while the lane
array was still being written, so it belongs to no commit. It is kept because it decided
the next step.

| Figure | Result |
|---|---|
| LUT4 after packing | 49,811 of 83,640 (54,531 TRELLIS_COMB cells) |
| DP16KD, MULT18X18D | 18, 49 |
| Placement (static), routing (router1) | 181 s, 1,828 s |
| clk_sample | 59.78 MHz against 80 (missed) |
| clk_capture_right | 105.82 MHz against 80 |
| clk_reg | 112.30 MHz against 50 |
| clk_usb | 155.26 MHz against 100 |
| clk_sdram | 1,406 MHz against 133.33 (only the idle SDRAM pins and reset) |
| worst crossing | clk_capture_right to clk_reg, 10.32 ns against 12.50 ns |

The worst clk_sample path started at a level register of lane 6, went through the crossing
level adder and a decision comparator, and then crossed the device in one net (3.92 ns,
from tile 75,88 to 110,43) to the span logic of slot 3. Routing took 12.6 of its 16.7 ns.
The lanes held 39,000 of the 57,000 placed cells, so any path that joins a lane to a slot
in one cycle is long in the full chip. The same netlist routed with router2 finished in
464 s instead of 1,828 s but closed clk_sample at only 43.97 MHz, so router1 stays.

The lane array was then reworked out of context (`runs/ooc/lane_array.md`).
