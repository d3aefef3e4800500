# Netlist smoke test

We run tb_top against the netlist that `flow/synth.sh` writes (`build/synth/lawu_cdr_top.v`,
from `synth_ecp5 -nowidelut` and `write_verilog -noattr`), with the same board models and host
checks as the RTL cases. The netlist is flat, so the trace monitor cannot run. Two cases,
`smoke` and `gate_record`, run side by side on one build of the netlist, because the build
takes 15 to 25 minutes and a case script is only data. The runner judges them on what the
pins and the host see, and with `--reference` every answer, readout word and SDRAM and flash
model count must also equal those of an RTL run of the same script.

## Running

```
make netlist-smoke
tb/netlist/cell_check.sh build/netlist/cell_check
python3 tb/netlist/run_netlist.py --rtl --build build/netlist_rtl
python3 tb/netlist/run_netlist.py --netlist build/synth/lawu_cdr_top.v --build build/netlist --reference build/netlist_rtl
python3 tb/netlist/run_netlist.py --build build/netlist --no-build --case smoke --wrong-expect
python3 tb/netlist/run_netlist.py --build build/netlist --no-build --case gate_record --wrong-expect --reference build/netlist_rtl
python3 tb/netlist/run_netlist.py --build build/netlist --judge --reference build/netlist_rtl
```

`make netlist-smoke` synthesizes, runs the cell model check, the RTL run of both cases and
then the netlist run, the second to fourth lines above. The netlist is run and compared even
when the model finds the RTL run wrong, and the target then fails after it. `--rtl` builds the
RTL with the trace monitor, and `gate_record` is then judged against the bit-exact model as
well. `--case` runs one case alone. `--wrong-expect` expects a wrong table read-back in
`smoke` and takes the first nonzero PDJ_SUM answer of the reference one higher in
`gate_record`, `--plant-reset NET` flips the reset value of the flip-flop that drives NET in a
copy of the netlist, and each must fail. `--judge` judges the last runs again without
simulating. The runner prints PASS or FAIL per case with the problems, exits non-zero when a
case fails, and writes `report.json` into each case folder with the checks applied, the
checks switched off and the figures.

## Smoke case

The case takes the board skews, clock drift, host stalls and stimulus of `power_up_train`
(3,000 lines at 320 MBd). The script is that case's own up to the loop start, so power-up,
training and the reads of ID, PAIR_LOCK, FLAGS, TRAIN_COUNT and FIFO_OFFSET are judged as in
the RTL case. Then the runner's own steps follow.

| Step | Expected |
|---|---|
| NCO_STATUS halfway through and after the stream | running, not holding, no over-rate |
| NCO_P, NCO_R, CROSS_COUNT, MISS_COUNT after the stream | NCO_P within 0.05% of 4 samples per UI, at least 1,000 crossings, misses at most 1% of them |
| SLIP_COUNT, LOOP_CONTROL, FLAGS, STATUS | 0, 1, 0, capture valid and clock present without training busy or failed |
| SUM_INTERVAL written 0x1234, TABLE words 0 and 0x3FF written 0x5A and 0xC3, CONTROL written 0x2 | each read back equal |
| SDRAM_STATUS, an unmapped address, an unknown opcode, ID | ready, NO_UNIT, BAD_OPCODE, the ID value |

The table words sit in block RAM, so the read-back also exercises the DP16KD model.

## Histogram, record and lock case

`gate_record` has the same power-up and stimulus. Ahead of the loop start it writes the lock
windows small, so that lock and its loss fit into the stimulus, and then runs the steps below
while the stream runs. The stimulus ends at line 3,000, and the idle ADC word 0x80 that follows
it is the removed signal.

| Register | Value | Reason |
|---|---|---|
| LOCK_WINDOW | 32 | 128 UI per window |
| LOCK_MIN_CROSS | 76 | a locked window of this stimulus holds 86 to 106 crossings, the idle word 64 |
| LOCK_MAX_ERROR | 16,000 | locked windows stay below 9,000 |
| LOCK_MAX_MISS | 4 | |
| LOCK_MAX_KEPT | 136 | 4.25 kept boundaries per set, as the reset value for 512 sets |
| LOCK_COUNTS | 0x0210 | 16 good windows declare lock, after the first block number, and 2 bad ones a loss |

On the idle word the lanes freeze on a pattern of symbols 1 and 2 with 2 crossings in every
set (64 in a window), so the crossing limit lies above 64 and the loss does not rest on the
outer-symbol test alone.

| Line | Step | Expected |
|---|---|---|
| 150 | block numbers from 0x7_FFFF_FFD5, a sync at every block | read back |
| 300 | histogram gate of 8 blocks, after a clear | armed |
| 1,000 to 1,400 | a linear record, stopped by the host | RECORD_STATUS STOP, then its registers and a readout of 2 pages from word 0 |
| 2,000 (reached near 2,900, after the readout) | STATUS.locked, LOCK_STATUS.locked, LOCK_BSN, then RECORD_MODE 0x11 (ring, LOCK_LOSS trigger), RECORD_POST_BLOCKS 3 and a start | locked, the ring running |
| after 3,000 | HIST_FIRST_BSN and HIST_LAST_BSN, then the end of the ring | RECORD_STATUS TRIGGER, RECORD_TRIGGER source 1 with the ring bit, LOCK_STATUS cause RELEASE and not locked, STATUS.locked 0, FLAGS lock_lost alone, LOCK_LOSS_COUNT 1, SLIP_COUNT 0 |
| after the trace | 32 bins (240 to 271) of every class, the 256 pairs of PDJ_SUM and PDJ_COUNT, a readout of 3 pages from word 0, and the closing reads of every case | HIST_ADDR and PDJ_ADDR where the reads leave them |

The ring starts in block 0x7_FFFF_FFFE, so its block numbers cross bit 32.

In the RTL run the trace gives the model run, and the case is judged with the top-level
testbench's own checks: every set bit-exact, the crossing-to-NCO latency, the block numbers,
the histogram bins read (which must hold at least 75% of the gate's counts), all 256 jitter
bins with PDJ_SETS and PDJ_STATUS, and the linear record's descriptor and data. For the ring,
the model's lock detector (`lawu.lock`) must declare one lock before the ring starts and one
loss with cause RELEASE inside it, LOCK_BSN and LOSS_BSN must be the blocks of the sets that
closed those windows, and the trigger's block is that of the set LOCK_TRIGGER_LAG sets after
the loss. From it `lawu.ring` gives the blocks and words of the record and descriptor words 1,
2, 6, 10 and 11, and the other descriptor words, the trigger and record registers and the data
words from word 16 are checked as for a linear record. On the netlist all of these figures
are judged by equality with the RTL run.

## How the netlist is simulated

The runner copies the netlist with its top renamed to `lawu_cdr_top_netlist`, and
`lawu_cdr_top.sv` here takes the name `lawu_cdr_top` around it, so that tb_top is used as it
is. The wrapper hands tb_top the few inside signals it reads: the loop's `run` input (the
stream starts on its rising edge), the USRMCLK net that clocks the flash model, the
ECLKBRIDGECS delay and the domain resets that tb_top logs. The reset of clk_reg and the
capture output valid keep no stable name through synthesis, so they are tied off and their
log lines say nothing. `trace_monitor.sv` here replaces the monitor and only holds its file
handle.

Every cell of the netlist gets one model, as follows.

| Cell | Model | Reason |
|---|---|---|
| CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | Yosys `ecp5/cells_sim.v` | the models Yosys installs for its own mapping |
| LUT4 | `sim/ecp5/lut4.sv` | the bridge instantiates LUT4 in the RTL, so the RTL testbench needs a model, and it takes the place of the Yosys one (the same table look-up) |
| `$_TBUF_` (the bridge's tristate bus) | Yosys `simcells.v` | a generic Yosys cell that the ECP5 mapping leaves in place |
| DP16KD | `dp16kd.sv` here | Yosys installs only a blackbox |
| MULT18X18D | `mult18x18d.sv` here | Yosys installs only a blackbox |
| TRELLIS_IO (the SDRAM data pads) | `trellis_io.sv` here | the Yosys model tests T against z, which Verilator refuses on a pad that reaches the top |
| IDDRX2F, DELAYF, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, EHXPLLL, ODDRX1F, USRMCLK | `sim/ecp5/` | Yosys has blackboxes only, and the RTL testbench uses the same models |

The Yosys files are passed to Verilator as libraries (`-v`) from where Yosys installed them
(`yosys-config --datdir`), and Verilator takes a module from a project file ahead of the
library one of the same name. That matters for LUT4 and OFS1P3DX, which both Yosys and
`sim/ecp5` define. The netlist at present has no OFS1P3DX left, because synthesis maps it to
TRELLIS_FF.

The DP16KD model covers widths 9, 18 and 36 (the pseudo dual port form that Yosys makes of
512 x 36), no output register and chip select decode 0b000, which is every form in the
netlist. The MULT18X18D model covers the unregistered multiplier. Both stop with `$fatal` on
anything else. A 36-bit word w is the 18-bit units 2w (DIA, DOA) and 2w + 1 (DIB, DOB), and a
read on one port in the same edge as a write on the other gives the old word. `cell_check.sh`
synthesizes `cell_check_dut.sv` (the memory and multiplier forms of the design) and compares
it with its own netlist for 50,000 cycles of random stimulus. Its second argument plants a
fault (`writemode` or `signed`) in the netlist copy, and it must then fail.

Verilator runs with `--x-assign unique --x-initial unique`, like the RTL testbench, and with
these waivers.

| Waiver | Cause |
|---|---|
| `-Wno-fatal`, `-Wno-lint`, `-Wno-style` | as the RTL testbench, and about 59,000 PINMISSING on cell pins that the netlist leaves open |
| `-Wno-ZERODLY`, `-Wno-MULTIDRIVEN` | as the RTL testbench, and the two DP16KD ports write one memory |
| `-Wno-MODDUP` | the project models that replace Yosys cells, and `cells_ff.vh` and `cells_io.vh`, which the Yosys files include twice |
| `-Wno-SPECIFYIGN` | specify blocks of the Yosys cells, which a zero-delay run ignores |
| `-Wno-INITIALDLY` | the initial block of the Yosys TRELLIS_DPR16X4 model |
| `-Wno-UNOPTFLAT` | netlist vectors whose bits feed one another through LUTs, which Verilator takes for a loop, at a cost in speed only |

The netlist and the Yosys cells have no timescale, so `--timescale 1ps/1ps` gives them the
testbench's one.

## Checks

| Check | Netlist run | RTL run (`--rtl`) |
|---|---|---|
| Host: every response in order with its opcode, tag, address, status and data | applied, as in the RTL cases | applied |
| SDRAM and flash model errors | applied, and the SDRAM model must have seen its power-up sequence and a refresh | applied |
| Flag pins | applied, both reported and low at the end | applied |
| Output constants | applied, no output port of the netlist driven by an undefined constant | not applicable |
| Every answer, readout word and model count equal to the reference run (`--reference`) | applied to both cases | applied when given |
| Capture, conditioning, broadcast, lanes, phase detector, NCO status, latency, lock, block numbers | switched off, they read the trace | applied to `gate_record` |
| Histogram and jitter bins, record and ring descriptors and data, lock and loss blocks against the model | by equality with the RTL run | applied to `gate_record` |
| Register reads against the model (SLIP_COUNT, DEFER_COUNT, NCO_STATUS.over_rate) | switched off, they need the set times from the trace | not read |
| Snapshot, SSC profile, flash, domain resets | not exercised | not exercised |

Verilator is two-state, so an undefined constant in the netlist runs as 0. The output
constant check reads the netlist text for that reason. Undefined constants inside the netlist
are not checked.
