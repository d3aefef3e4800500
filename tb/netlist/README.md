# Netlist smoke test

We run tb_top against the netlist that `flow/synth.sh` writes (`build/synth/lawu_cdr_top.v`,
from `synth_ecp5 -nowidelut` and `write_verilog -noattr`), with the same case script, board
models and host checks as the RTL cases. The netlist is flat, so the trace monitor cannot run.
The runner judges the case only on what the pins and the host see, and says in its report
which checks it switched off.

## Running

```
make netlist-smoke
tb/netlist/cell_check.sh build/netlist/cell_check
python3 tb/netlist/run_netlist.py --netlist build/synth/lawu_cdr_top.v --build build/netlist
python3 tb/netlist/run_netlist.py --rtl --build build/netlist_rtl
python3 tb/netlist/run_netlist.py --build build/netlist --no-build --wrong-expect
python3 tb/netlist/run_netlist.py --build build/netlist --judge
```

`make netlist-smoke` synthesizes, runs the cell model check and then the smoke case. The
second and third lines are its two steps. `--rtl` runs the same script and judgement on the
RTL, which is how the smoke case was checked before the netlist was. `--wrong-expect` expects
a wrong table read-back, `--plant-reset NET` flips the reset value of the flip-flop that drives
NET in a copy of the netlist, and both must fail. `--judge` judges the last run again without
simulating. The runner prints PASS or FAIL with the problems, exits non-zero on FAIL, and
writes `report.json` into the build folder with the checks applied, the checks switched off
and the figures.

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
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | Yosys `ecp5/cells_sim.v` | the models Yosys installs for its own mapping |
| `$_TBUF_` (the bridge's tristate bus) | Yosys `simcells.v` | a generic Yosys cell that the ECP5 mapping leaves in place |
| DP16KD | `dp16kd.sv` here | Yosys installs only a blackbox |
| MULT18X18D | `mult18x18d.sv` here | Yosys installs only a blackbox |
| TRELLIS_IO (the SDRAM data pads) | `trellis_io.sv` here | the Yosys model tests T against z, which Verilator refuses on a pad that reaches the top |
| IDDRX2F, DELAYF, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, EHXPLLL, ODDRX1F, USRMCLK | `sim/ecp5/` | Yosys has blackboxes only, and the RTL testbench uses the same models |

The Yosys files are passed to Verilator as libraries (`-v`) from where Yosys installed them
(`yosys-config --datdir`), and Verilator takes a module from a project file ahead of the
library one of the same name. That matters for OFS1P3DX, which both Yosys (`cells_ff.vh`) and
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

| Check | In the netlist run |
|---|---|
| Host: every response in order with its opcode, tag, address, status and data | applied, as in the RTL cases |
| SDRAM and flash model errors | applied, and the SDRAM model must have seen its power-up sequence and a refresh |
| Flag pins | applied, both reported and low at the end |
| Output constants | applied, no output port of the netlist driven by an undefined constant |
| Capture, conditioning, broadcast, lanes, phase detector, NCO status, latency, lock, block numbers | switched off, they read the trace |
| Register reads against the model (SLIP_COUNT, DEFER_COUNT, NCO_STATUS.over_rate) | switched off, they need the set times from the trace |
| Snapshot, histograms, record, SSC profile, readout, flash, domain resets | not exercised by the smoke case |

Verilator is two-state, so an undefined constant in the netlist runs as 0. The output
constant check reads the netlist text for that reason. Undefined constants inside the netlist
are not checked.
