# Smoke case on the synthesized netlist

The netlist of commit 5b13ce9 fails the smoke case. Synthesis left the SDRAM clock enable pin
as an undefined constant (`assign sdram_cke = 1'hx;`), so in simulation CKE stayed low and
the SDRAM model never saw the controller. The netlist of the working tree that followed,
which registers CKE in an I/O cell of its own, passes. Every other figure that the host can
read (NCO_P, NCO_R, CROSS_COUNT, MISS_COUNT, FIFO_OFFSET, the training and stream times) is
the same in both netlists and in the RTL. The smoke test does not fit CI, because building the
netlist in Verilator alone takes 14 to 22 minutes, so it stays a make target
(`make netlist-smoke`, 23 minutes in all with synthesis).

## Release 1.5, commit 3fa8334

The same steps on the netlist that the CI run of a clean checkout of 3fa8334 had synthesized
(its RTL, constraints and flow are those of release 1.5, ec62933) passed in 1,126 s beside
the release's full-size, full-length, ring and coverage runs. The cell model check found 0
mismatches in 50,000 cycles, the RTL build took 69 s with runs of 40 s (`smoke`) and 59 s
(`gate_record`), and the netlist build 882 s with runs of 62 s and 89 s. Every answer,
readout word and SDRAM and flash model count of both netlist runs equals the RTL run's.

## Release 1.4, commit 7d93664

The netlist smoke test (the steps of `make netlist-smoke` on the netlist that the CI run of
the same clean checkout of 7d93664 had synthesized, with `--jobs 3`) passed in 584 s beside
the release's other runs. The cell model check found 0 mismatches in 50,000 cycles, the RTL
build took 27 s with runs of 19 s (`smoke`) and 25 s (`gate_record`), and the netlist build
458 s with runs of 45 s and 58 s. Every answer, readout word and SDRAM and flash model count
of both netlist runs equals the RTL run's. The netlist now holds the 16 LUT4 instances of
the bridge's data outputs, which take the project's LUT4 model.

## Release 1.3, commit abc639c

`make netlist-smoke PYTHON=/usr/bin/python3 JOBS=3` on a clean checkout of abc639c passed in
1,481 s beside the release's other runs. Synthesis passed the driver check with the three run
copies kept as flops, the cell model check found 0 mismatches in 50,000 cycles, the RTL build
took 59 s with runs of 35 s (`smoke`) and 40 s (`gate_record`), and the netlist build 911 s
with runs of 66 s and 100 s. Every answer, readout word and SDRAM and flash model count of
both netlist runs equals the RTL run's, and the RTL run passed its model checks. The same
target passed on cb5b6d1 (1,504 s), the first tree with the copies as primitives, and on
f1d03b5 (1,516 s), whose RTL is that of abc639c.

## Release 1.3 candidate, commit c66a87c

`make netlist-smoke PYTHON=/usr/bin/python3 JOBS=2` on a clean checkout of c66a87c (the RTL
of cc44b11) failed in 1,763 s. Both cases passed on the RTL (`smoke` in 19 s, `gate_record`
in 25 s). The netlist built in 1,027 s, and in both netlist runs the training passed, the loop
registers were written and answered, and then the testbench waited for the stimulus stream
until its time-out:

```
netlist smoke: FAIL  run 321 s
  testbench ended with timeout
  smoke: NCO_P, CROSS_COUNT or MISS_COUNT not read
netlist gate_record: FAIL  run 320 s
  testbench error wait_stream 150 at 2238.050 us
```

The testbench starts the stream on the rise of `run[0]` of the loop, which the netlist top
read through `netlist_loop_probe` from the loop's `run` net. That probe was widened to the
three copies of LOOP_CONTROL.run after the last passing netlist run (190020c) and was first
run here. In the netlist, `run[0]` and `run[1]` appear only on the right of
`assign \u_loop.run_count = run[0];` and `assign \u_loop.run_state = run[1];`, with no
driver, and this was first taken for synthesis dropping two copies. It was not. The JSON
netlist of cc44b11 has all three copies as flip-flops with LOOP_CONTROL's write as their
enable, under other net names (`u_sample_regs.run_write_TRELLIS_FF_CE` with 36 loads,
`..._CE_1` with 262 and `u_lock.run_TRELLIS_FF_Q` with 74). After mapping, a net keeps its
RTL names only as aliases, and the aliases of `run[0]` and `run[1]` were left on wires
that nothing drives, so the probe read a constant while the loop in the netlist had its run
inputs. The testbench was at fault, and whether the netlist of cc44b11 passes was not found
out, because it was not run again with a probe on the flops.

The change first made for it (540ff03, a keep on each copy's variable) merged the three
copies into one flop with 364 loads. Commit e6650bc makes each copy an FD1P3DX instance,
which synthesis keeps as three flops (36, 261 and 75 loads), and the netlist top reads the
copies at those flops. `make synth` now fails when a listed copy is not a flop with a load,
when a bit that a cell reads has no driver, or when a bit outside the inout pins has two
drivers (`tools/netlist_drivers.py`, `flow/netlist_cells.txt`). It fails on the netlists of
cc44b11 and 1bec523, which name the copies otherwise or merge them.

## Second case with the lock detector and ring record, commit 190020c

The smoke case opens no histogram gate and makes no record, so the jitter bins, the record
path, the lock detector and the ring record were never run on a netlist. The second case,
`gate_record` (tb/netlist/README.md), runs a gate of 8 blocks with its bins read back, a
linear record of 6 blocks read out over the bridge, and a ring record that the loss of lock
ends once the stimulus gives way to the idle ADC word. It runs beside the smoke case on the
same netlist build. The RTL run of the same script is judged against the model through its
trace, and the netlist run must give every answer, readout word and SDRAM and flash model
count of the RTL run.

`make netlist-smoke BUILD=build/final JOBS=8 PYTHON=/usr/bin/python3` on commit 190020c (the
case on 01fe40f) passed in 1,165 s on a machine at a load of 30 to 60: synthesis, the cell model check with 0
mismatches in 50,000 cycles, the RTL build of 41 s with runs of 21 s and 26 s, and the netlist
build of 680 s with runs of 62 s (`smoke`) and 96 s (`gate_record`). Every figure of both
netlist runs equals the RTL run's. The netlist has 45,086 LUT4, 7,630 CCU2C, 38,090
TRELLIS_FF, 103 DP16KD and 79 MULT18X18D.

| Figure of `gate_record` | RTL, judged against the model | Netlist |
|---|---|---|
| Training seen, stream start (us) | 222.2, 237.8 | same |
| Sets bit-exact, crossing-to-NCO latency | 3,820 sets, 15 cycles | not traced |
| Histogram gate | blocks 0x7_FFFF_FFE1 to 0x7_FFFF_FFE8, 512 sets, 1,530 crossings, 83% of them in the 384 bins read | same reads |
| Jitter bins | 192 of 192 equal to the model, PDJ_SETS 512, 1,530 counts for 1,530 crossings | same reads |
| Linear record | blocks 0x7_FFFF_FFE2 to 0x7_FFFF_FFE7, 288 words, descriptor and data equal to the model | same readout |
| Lock and loss | lock at set 543 (LOCK_BSN 0x7_FFFF_FFDA), loss with cause RELEASE at set 3,071 (LOSS_BSN 0x8_0000_0001), as the model's detector | same reads |
| Ring record | from block 0x7_FFFF_FFFF, trigger LOCK_LOSS in block 2, 6 blocks and 288 words kept, end TRIGGER at 0x8_0000_0005, descriptor and data equal to the model | same readout |
| Commands answered, SDRAM writes, reads and refreshes | 1,544, 640, 1,280, 68 | same |

The smoke case gives the figures of release 1.2 (NCO_P 0x2001AA30, NCO_R 1,349,513,
CROSS_COUNT 9,079 with no miss, FIFO_OFFSET 5), with the stream starting at 235.4 us instead
of 234.2 us, because every case now writes the lock registers ahead of the loop start.

On the way the case ran on four trees, each on the RTL and, but for the second, on its netlist.

| Tree | RTL | Netlist | Result |
|---|---|---|---|
| f6dbe08, the case without the lock and ring parts | 24 s build, 28 s run | 784 s build, 88 s run | passed, every answer equal |
| d0c37f1 with the lock detector of 0cce0d0 (an earlier form of the one merged in fdb1081) and the ring packer of 425bea0 merged | 34 s build, 26 s run | not built | failed, see below |
| d0c37f1 with 0cce0d0 and the ring record of ae0a797 merged | 50 s build, 42 s run | 871 s build, 97 s run | passed, every answer equal |
| d0c37f1 with the lock detector of f53e80a, the ring record of 1db80bc and the SDRAM writer of c222c9b merged, and the case as in 3de8f5a, `make netlist-smoke` | 43 s build, 27 s run | 780 s build, 95 s run | passed, every answer equal, 1,289 s in all |

On the second tree the RTL run failed with "ring: descriptor word 2 is 0x1030a, expected
0x1010a" and "ring: descriptor word 10 is 0x1, expected 0x3". The packer of 425bea0 sent the
two trigger entries with the source first, while the writer takes the block first and the
source second, as Event-ended record (Packer and writer) gives them. The writer therefore
stored source 3 and block 1 for a LOCK_LOSS trigger in block 3. RECORD_TRIGGER, which the
packer fills, read correctly. The packer of 65937ad sends the block first, and the third
tree passed with it.

On cc44b11, where LOOP_CONTROL.run reaches the loop as three copies, the netlist build
failed in tb_top ("Illegal bit or array select" at the read of the loop's run[0]), because
the wrapper's probe of the run input was one bit wide. The probe now takes all three bits.
That fix has not been run on a netlist yet, and neither case has run on cc44b11.

Each new check was seen to fail once.

| Planted | Run | Failure printed |
|---|---|---|
| the first nonzero PDJ_SUM answer of the reference one higher (`--wrong-expect`) | netlist of 190020c | reference: answer 1026 (step 996, opcode 1, address 0x122d) status 0 data 0x133, the reference run gave status 0 data 0x134 |
| TABLE[0x3FF] expected 0x3C (`--wrong-expect`) | netlist of 190020c | host: response at 276.073 us to step 133 (opcode 1, tag 0xb1, address 0x17ff) data expected 0x3c got 0xc3 |
| one HIST_COUNT_LOW answer raised by one in a copy of the RTL run, `--judge` | RTL, first tree | hist: 1 bins differ from the model, first class 0 bin 242 read 5 expected 4 |
| descriptor word 10 of the ring readout raised by one in a copy of the RTL run, `--judge` | RTL, third tree | ring: descriptor word 10 is 0x4, expected 0x3 |
| the packer's trigger entries in the wrong order, an RTL fault | RTL, second tree | as above |

The idle ADC word (0x80) that follows the stimulus is not a flat input to the lanes. They
freeze on a pattern of symbols 1 and 2 with 2 crossings in every set, as Lock detector
(Window statistic) describes for mid-scale noise, although the same section still says that
a flat or dead input gives no crossing. The case sets LOCK_MIN_CROSS to 76 for its window of
32 sets, above the 64 crossings of that pattern and below the 86 of the weakest locked window,
so its loss does not rest on the outer-symbol test alone.

Not checked: the netlist run gives no trace, so the latency, the lock bit of every set and
the loss strobe are judged in the RTL run only. The ring does not wrap and its readout does
not pass the last word, so the wrap to word 16 is left to the unit testbenches and the ring
run. The host trigger, a clock loss, an invalid capture and a cleared run as ring ends, the
snapshot, the SSC profile, the flash and the domain resets are not in either case.

## Release 1.2, commit 1ed98d2

`make netlist-smoke PYTHON=/usr/bin/python3 JOBS=2` on a clean checkout of the release
commit passed in 1,641 s (the cell model check with 0 mismatches in 50,000 cycles, a
Verilator build of 1,237 s and a run of 75 s) beside the release's full-length run. Every
figure equals that of release 1.1 and of the RTL run: training at 222.2 us, the stream at
234.2 us, NCO_P 0x2001AA30, NCO_R 1,349,513, CROSS_COUNT 9,079 with no miss, FIFO_OFFSET 5,
one SDRAM initialization with 25 refreshes, and 178 of 178 commands answered. The case makes
no record and no readout, so the record path changes are not exercised here.

## First build of release 1.2, commit a810951

`make netlist-smoke PYTHON=/usr/bin/python3 JOBS=2` on a clean checkout of a810951, with the
record path fixes, the input pulls and VERSION 0x0102, passed in 1,482 s (the cell model
check with 0 mismatches in 50,000 cycles, a Verilator build of 1,016 s and a run of 63 s)
beside that commit's full-size and full-length runs. Every figure equals that of f200840:
training at 222.2 us, the stream at 234.2 us, NCO_P 0x2001AA30, NCO_R 1,349,513,
CROSS_COUNT 9,079 with no miss, FIFO_OFFSET 5, one SDRAM initialization with 25 refreshes,
and 178 of 178 commands answered. The case makes no record and no readout, so the two
record path fixes are not exercised here.

## Release 1.1, commit f200840

`make netlist-smoke PYTHON=/usr/bin/python3 JOBS=4` on a clean checkout of the release commit
passed in 1,869 s (synthesis, the cell model check with 0 mismatches in 50,000 cycles, a
Verilator build of 1,323 s and a run of 92 s), beside the release's full-length run. Every
figure equals that of b2ef15a and of the RTL run: training at 222.2 us, the stream at
234.2 us, NCO_P 0x2001AA30, NCO_R 1,349,513, CROSS_COUNT 9,079 with no miss, FIFO_OFFSET 5,
the SDRAM model initialized once with 25 refreshes, and 178 of 178 commands answered. The
level step and the gain registers are in the netlist and run in this case.

## Release 1.1, commit b2ef15a

`make netlist-smoke PYTHON=/usr/bin/python3 JOBS=4` on a clean checkout of the release commit
passed in 914 s (synthesis, the cell model check with 0 mismatches in 50,000 cycles, a
Verilator build of 628 s and a run of 62 s), beside the release's full-size runs. Every
figure equals that of release 1.0 and of the RTL run: training at 222.2 us, the stream at
234.2 us, NCO_P 0x2001AA30, NCO_R 1,349,513, CROSS_COUNT 9,079 with no miss, FIFO_OFFSET 5,
the SDRAM model initialized once with 25 refreshes, and 178 of 178 commands answered. The
smoke case opens no histogram gate, so the jitter bins are in the netlist but not exercised
by it.

## Release 1.0, commit 77ccd5a

`make netlist-smoke PYTHON=python3 JOBS=4` on a clean checkout of the release commit passed in
1,687 s (synthesis, the cell model check, a Verilator build of 1,096 s and a run of 100 s),
beside the release's full-size runs. Every figure matched the RTL run of the same script:
training seen at 222.2 us, the stream at 234.2 us, NCO_P 0x2001AA30 (4.000813 samples per UI),
NCO_R 1,349,513, CROSS_COUNT 9,079 with no miss, FIFO_OFFSET 5, the SDRAM model initialized
once with 25 refreshes, and 178 of 178 commands answered. No output port of the netlist is
driven by an undefined constant.

## How it was run

The 5b13ce9 netlist came from a clean export of the commit (`git archive 5b13ce9`),
synthesized with `flow/synth.sh` and its new `write_verilog` line. It is byte for byte the
netlist that the working tree had given shortly before. The second netlist came from a copy of
the working tree's `rtl/`, which held uncommitted changes in 9 RTL files against 5b13ce9 (the
CKE register in `sdram_io.sv` among them). The SHA-256 of the sorted `sha256sum` list of its
RTL files begins e2d4c889.

```
flow/synth.sh $PWD/build/net/synth_5b13ce9 $PWD/build/net/src_5b13ce9
tb/netlist/cell_check.sh build/net/cell_check
tb/netlist/cell_check.sh build/net/cell_check_writemode writemode
tb/netlist/cell_check.sh build/net/cell_check_signed signed
python3 tb/netlist/run_netlist.py --rtl --build build/net/rtl --optimize=-O2 --jobs 6
python3 tb/netlist/run_netlist.py --netlist build/net/synth/lawu_cdr_top.v --build build/net/netlist --jobs 8
python3 tb/netlist/run_netlist.py --netlist build/net/synth/lawu_cdr_top.v --build build/net/netlist --judge
python3 tb/netlist/run_netlist.py --netlist build/net/synth_tree/lawu_cdr_top.v --build build/net/netlist_tree --jobs 7
python3 tb/netlist/run_netlist.py --netlist build/net/synth_tree/lawu_cdr_top.v --build build/net/netlist_tree --no-build --wrong-expect
python3 tb/netlist/run_netlist.py --netlist build/net/synth_tree/lawu_cdr_top.v --build build/net/netlist_planted --plant-reset u_sample_regs.run --jobs 6
make netlist-smoke BUILD=build/net/mk JOBS=8 PYTHON=/usr/bin/python3
```

The last command repeated the whole flow with the runner in its final form. Its synthesis gave
the same netlist as the working tree copy, byte for byte.

Synthesis took 7 to 10 minutes for each netlist (83,892 cells at 5b13ce9: 41,446 LUT4,
7,214 CCU2C, 34,808 TRELLIS_FF, 119 TRELLIS_DPR16X4, 99 DP16KD, 79 MULT18X18D, 32 TRELLIS_IO,
18 `$_TBUF_` and the I/O and clock primitives). The machine was shared with other builds, at a
load of 14 to 16 whenever it was looked at.

## Results

| Run | Build | Run | Result | First problem |
|---|---|---|---|---|
| RTL, same script and judgement | 112 s | 42 s | PASS | |
| Netlist of 5b13ce9 | 1,332 s | 133 s | FAIL | SDRAM model saw 0 initializations and 0 refreshes, `sdram_cke` driven by 1'hx |
| Netlist of the working tree | 1,034 s | 133 s | PASS | |
| Same, TABLE[0x3FF] expected wrong (`--wrong-expect`) | reused | 118 s | FAIL | `data expected 0x3c got 0xc3` at step 127 |
| Same, LOOP_CONTROL.run flop set at reset (`--plant-reset u_sample_regs.run`) | 1,106 s | 512 s | FAIL | testbench ended with timeout at 3,000 us, the stream never started |
| `make netlist-smoke` on the working tree | 832 s | 83 s | PASS | |

With the run flip-flop set from reset, the loop's run input never rises after the host
writes LOOP_CONTROL, so the stream never starts. All 156 commands were answered, and the
runner also reported that NCO_P, CROSS_COUNT and MISS_COUNT were never read.

| Figure | RTL | Netlist 5b13ce9 | Netlist working tree (both runs) |
|---|---|---|---|
| STATUS.capture_valid seen (us) | 222.2 | 222.2 | 222.2 |
| Stream start at the loop's run (us) | 234.2 | 234.2 | 234.2 |
| NCO_P after 3,000 sets | 0x2001AA30 (4.000813 samples per UI) | same | same |
| NCO_R | 1,349,513 | same | same |
| CROSS_COUNT, MISS_COUNT | 9,079, 0 | same | same |
| FIFO_OFFSET | 5 | 5 | 5 |
| SDRAM model initializations, refreshes | 1, 25 | 0, 0 | 1, 25 |
| Commands answered | 178 of 178 | 178 of 178 | 178 of 178 |

Verilator turns the 589 MB of sources (224 modules) into 232 MB of C++ in 202 files. The
front end took 371 s (elaboration 26 s, conversion 345 s) and the C++ compile 623 s on seven
jobs. In the first build all the large evaluation files were concatenated into one, which
compiled for about 16 minutes alone, so the runner now turns output groups off for the
netlist. The make run's build took 830 s (conversion 311 s, C++ 468 s on eight
jobs) with no warning left after the waivers. A run simulates 277 us at 2.1 to 3.4 us per
second, against 6.6 us per second for the RTL.

## Cause and fix of the CKE failure

At 5b13ce9 `sdram_io.sv` registers CKE in a fabric flip-flop (`cke_q <= cke`) without a reset
or initial value, and `sdram_engine.sv` sets `cke` high in reset and never changes it. Synthesis
removed both registers and drove the pin with an undefined constant. The RTL testbench cannot see this,
because there the register is high from the first clock edge. In the netlist simulation the
constant runs as 0 (Verilator is two-state), so CKE never rose, while SDRAM_STATUS still read
ready. Which level the placed design would give the pin was not checked. The working tree
replaces the register with an OFS1P3DX, which is low from configuration to the first edge,
and with it the pin is driven by a flip-flop and the SDRAM model sees the full power-up
sequence.

The first judgement of the 5b13ce9 run passed, because the SDRAM and flash check of the RTL
testbench only counts errors, and a model that saw no command reports none. The runner now
also requires the SDRAM model to have seen its initialization and a refresh, and it reads the
netlist for output ports driven by undefined constants. Judged again with both rules, the same
run fails on each of them.

## Cell model check

`cell_check.sh` compared `cell_check_dut.sv` with its own netlist (7 DP16KD in widths 9, 18
and 36, byte enables, new-data and old-data ports, a table with initial contents, a
synchronous read reset, and 5 MULT18X18D, signed, unsigned, mixed and one wider than a block)
for 50,000 cycles with no mismatch, in about 40 s. With the first WRITETHROUGH port planted as
NORMAL it reported 24,878 mismatching cycles, and with one SIGNEDA planted as unsigned 24,159.

## Not checked

The trace checks (capture, conditioning, broadcast, lanes, phase detector, NCO status,
latency, lock, block numbers) and the register reads judged against the model do not run on
the netlist, and every report lists them. The smoke case does not exercise the snapshot,
histograms, record, readout, flash or SDRAM data, nor any domain reset on its own. The run is
zero-delay and two-state, so it says nothing of timing, and undefined constants inside the
netlist (1,358 of them in the 5b13ce9 netlist) are not checked. The DP16KD and MULT18X18D
models are checked against the RTL that Yosys mapped, not against the device.
