# Pin cells of the committed seed against the interface budgets

We ran `make io-check IO_RUN=<run folder>` on the routed result of commit fcb3e33, seed 3
(`flow/pnr.sh 3`, the committed seed). `tools/io_registers.py` reads `routed.json` and
`report.json`, finds the pad of every port bit, names the cell behind it (IOLOGIC or
SIOLOGIC with its register or DDR mode, a fabric flip-flop, fabric logic, a clock primitive
or nothing), and compares that with `constraints/io_registers.toml`, which names the budget
and the placement each port relies on. For fabric pins it takes the routed arrival at the
pad or at the first register from the detailed net report. The check ended with 4 failures.

## Release 1.5, commit ec62933, seed 3

`make io-check` on the committed seed of a clean checkout of ec62933 passed. The worst bridge
data bit is `usb_data[0]` at 4.86 ns against 5.81 ns, and seeds 1, 2 and 4 give 4.93, 5.02 and
5.54 ns (margins 0.88, 0.79 and 0.27 ns), each checked by `flow/pnr.sh` on its own seed.

```
  usb_be           clock to enable    2.53 ns
  usb_data         clock to enable    4.21 ns
  usb_data         clock to pin       4.86 ns
  usb_oe_n         clock to pin       1.65 ns
  usb_rd_n         clock to pin       1.55 ns
  usb_wr_n         clock to pin       3.57 ns
  async posedge $glbnet$clk_usb -> <async>: 4.86 ns (usb_txe_n$tr_io$IOL -> usb_data[0]$tr_io)
io check: pass
```

## Release 1.4, commit 7d93664, seed 3

`make io-check` on the committed seed of a clean checkout of 7d93664 passed with the table as
committed, whose bridge outputs are now held to 5.81 ns (the `usb_clk` board trace counted,
Host protocol, Timing budget). Every `usb_data` bit leaves through one LUT4. The worst bit is
`usb_data[2]` at 4.65 ns (output path 8.84 of 10 ns on the assumed bridge figures), and the
other seeds give 4.99, 5.74 and 5.34 ns. The same check fails seed 3 of release 1.3 at 5.84 ns
(`runs/full`, Release 1.4).

```
  usb_be           clock to enable    2.08 ns
  usb_data         clock to enable    4.57 ns
  usb_data         clock to pin       4.65 ns
  usb_oe_n         clock to pin       1.42 ns
  usb_rd_n         clock to pin       1.55 ns
  usb_wr_n         clock to pin       3.77 ns
  async posedge $glbnet$clk_usb -> <async>: 4.65 ns (usb_txe_n$tr_io$IOL -> usb_data[2]$tr_io)
io check: pass
```

## Release 1.2, commit 1ed98d2, seed 3

`make io-check` on the committed seed of a clean checkout of the release commit passed with
the table as committed: every register that a budget assumes in an I/O cell is there. The
worst bridge output bit is `usb_data[5]` at 5.10 ns (output path 8.79 of 10 ns on the assumed
bridge figures, Host protocol, Timing budget), and the flash input takes 8.36 ns. 226 of the
231 cells that the region's name patterns matched landed inside it.

```
  usb_wr_n         clock to pin       3.35 ns
  async <async> -> posedge $glbnet$clk_reg: 8.36 ns (flash_miso$tr_io -> flash_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q)
  async posedge $glbnet$clk_reg -> <async>: 8.55 ns (u_flash.spi_clock_TRELLIS_FF_Q -> u_flash.u_usrmclk)
  async posedge $glbnet$clk_usb -> <async>: 5.10 ns (usb_txe_n$tr_io$IOL -> usb_data[5]$tr_io)
io check: pass
```

## First build of release 1.2, commit a810951, seed 3

`make io-check` on the committed seed of a clean checkout of a810951 passed with the table as
committed: every register that a budget assumes in an I/O cell is there. The
worst bridge output bit is `usb_data[0]` at 5.35 ns (output path 9.04 of 10 ns on the assumed
bridge figures, Host protocol, Timing budget), `usb_wr_n` 3.70 ns, and the flash input
8.24 ns. 278 of the 282 cells that the region's name patterns matched landed inside it, the
4 others within x 114 to 124, y 42 to 92.

```
  usb_wr_n         clock to pin       3.70 ns
  async <async> -> posedge $glbnet$clk_reg: 8.24 ns (flash_miso$tr_io -> flash_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q)
  async posedge $glbnet$clk_reg -> <async>: 8.58 ns (u_flash.spi_clock_TRELLIS_FF_Q -> u_flash.u_usrmclk)
  async posedge $glbnet$clk_usb -> <async>: 5.35 ns (usb_txe_n$tr_io$IOL -> usb_data[0]$tr_io)
io check: pass
```

## Release 1.1, commit f200840, seed 3

`make io-check` on the committed seed of a clean checkout of the release commit passed with
the table as committed: every register that a budget assumes in an I/O cell is there. The
worst bridge output bit is now `usb_data[6]` at 5.03 ns (output path 8.72 of 10 ns on the
assumed bridge figures, Host protocol, Timing budget), `usb_wr_n` 2.82 ns, the `usb_data`
enables 4.17 ns at most, and the flash input 7.77 ns. 357 of the 364 cells that the region's
name patterns matched landed inside it, the 7 others within x 111 to 124, y 42 to 92. The
patterns matched 231 cells on b2ef15a, and why this netlist gives 133 more was not looked
into. Both LUTs of the worst output path lie inside the region (x 124, y 51 and 72).

```
  usb_data         clock to enable    4.17 ns
  usb_data         clock to pin       5.03 ns
  usb_wr_n         clock to pin       2.82 ns
  async <async> -> posedge $glbnet$clk_reg: 7.77 ns (flash_miso$tr_io -> flash_miso_LUT4_C_Z_LUT4_Z_29_C_TRELLIS_FF_Q)
  async posedge $glbnet$clk_reg -> <async>: 7.99 ns (u_flash.spi_clock_TRELLIS_FF_Q -> u_flash.u_usrmclk)
  async posedge $glbnet$clk_usb -> <async>: 5.03 ns (usb_txe_n$tr_io$IOL -> usb_data[6]$tr_io)
io check: pass
```

## Release 1.1, commit b2ef15a, seed 3

`make io-check` on the committed seed of a clean checkout of the release commit passed with
the table as committed, the bridge inputs required in their I/O cells: every register that a budget
assumes in an I/O cell is there. Against release 1.0 the routed figures moved a little: the worst bridge output
bit is now `usb_data[2]` at 6.02 ns (output path 9.71 of 10 ns on the assumed bridge
figures, Host protocol, Timing budget), `usb_wr_n` 4.69 ns, the `usb_data` enables 4.30 ns
at most, and the flash input 7.11 ns. 215 of the bridge region's 231 cells landed inside it,
and the run's region check lists the 16 others (within x 112 to 124, y 39 to 93), among them
the refused-word LUT at y 45 on the worst output path.

```
  usb_data         clock to enable    4.30 ns
  usb_data         clock to pin       6.02 ns
  usb_wr_n         clock to pin       4.69 ns
  async <async> -> posedge $glbnet$clk_reg: 7.11 ns (flash_miso$tr_io -> flash_miso_LUT4_C_Z_LUT4_Z_11_C_TRELLIS_FF_Q)
  async posedge $glbnet$clk_reg -> <async>: 8.14 ns (u_flash.spi_clock_TRELLIS_FF_Q -> u_flash.u_usrmclk)
  async posedge $glbnet$clk_usb -> <async>: 6.02 ns (usb_txe_n$tr_io$IOL -> usb_data[2]$tr_io)
io check: pass
```

## Release 1.0, commit 77ccd5a, seed 3

The release run (`flow/pnr.sh 3` from a clean checkout of 77ccd5a) passed `make io-check`
with the table as committed. The bridge inputs were still marked `fabric` there, although
they already sat in their I/O cells. We then marked `usb_rxf_n` and `usb_txe_n` as `io` and
`usb_data` as `io` on its input side only (`sides = ["input"]`), because its output and
enable still leave through fabric LUTs. With that table the check passes on the release run:

```
$ python3 tools/io_registers.py <release run folder>
132 pins, 92 with every side in an I/O cell
  ...
  usb_data         clock to enable    4.44 ns
  usb_data         clock to pin       6.00 ns
  ...
  async <async> -> posedge $glbnet$clk_reg: 7.71 ns (flash_miso$tr_io -> flash_miso_LUT4_C_Z_LUT4_Z_14_C_TRELLIS_FF_Q)
  async posedge $glbnet$clk_reg -> <async>: 8.27 ns (flash_mosi_TRELLIS_FF_Q -> flash_mosi$tr_io)
  async posedge $glbnet$clk_usb -> <async>: 6.00 ns (usb_txe_n$tr_io$IOL -> usb_data[10]$tr_io)
io check: pass
```

On the routed result of fcb3e33, seed 3, the same table adds 18 failures to the four below,
one for every bridge input that sits in a fabric flip-flop (`FAIL usb_rxf_n: bridge timing
budget assumes a register in the I/O cell, found input fabric flop`). A copy of the table that
also claims the output side of `usb_data` fails on the release run with 16 failures, one per
bit (`found output fabric logic`).

### What sits at the pins

| Pins | Count | Cell at the pin | Clocks | Routed ns |
|---|---|---|---|---|
| `adc_data[7:0]`, `adc_fco` | 9 | IOLOGIC, IDDRX2 | left ECLK of bank 7, `clk_sample` | |
| `adc_data[15:8]` | 8 | IOLOGIC, IDDRX2 | left ECLK of bank 6, `clk_sample` | |
| `adc_data[31:16]` | 16 | IOLOGIC, IDDRX2 | right ECLK of bank 2, `clk_capture_right` | |
| `adc_dco` | 1 | left ECLKSYNCB and ECLKBRIDGECS | | |
| `sdram_dq` | 32 | SIOLOGIC, input, output and enable registers | `clk_sdram` | |
| `sdram_addr`, `sdram_ba`, `sdram_dqm`, commands, `sdram_cke` | 24 | SIOLOGIC, output register | `clk_sdram` | |
| `sdram_clk` | 1 | SIOLOGIC, ODDRX1 | `clk_sdram` | |
| `usb_data` | 16 | input register in the I/O cell, multiplexer LUT out, LUT enable | `clk_usb` for the input | 4.90 to 6.00 out, 3.15 to 4.44 enable |
| `usb_rxf_n`, `usb_txe_n` | 2 | input register in the I/O cell | `clk_usb` | |
| `usb_rd_n`, `usb_oe_n`, `usb_wr_n` | 3 | fabric flip-flops, LUT for `usb_wr_n` | | 1.61, 1.77, 4.61 |
| `usb_be` | 2 | constant 1 on the data input, LUT enable | | 2.65, 2.87 enable |
| `flash_cs_n`, `flash_mosi` | 2 | fabric flip-flops | | 7.23, 8.27 |
| `flash_miso` | 1 | a LUT, then the shift register | | 7.72 |
| `adc_spi_sclk`, `adc_spi_cs_n`, `adc_spi_mosi` | 3 | fabric flip-flops | | 4.93, 5.57, 5.02 |
| `adc_spi_miso` | 1 | synchronizer flip-flop | | 4.37 |
| `usb_clk`, `ref_clk` | 2 | PLL inputs | | |
| LEDs, flags, `reset_n`, `usb_reset_n`, `usb_wakeup_n` | 9 | fabric or constant, no budget | | |

The 92 pins with every side in an I/O cell are the 33 ADC pairs, the 57 SDRAM pins and the
two bridge flags. `sdram_cke` now leaves through its OFS1P3DX (OREG), and `usb_be` drives a
constant 1 on each pin, so no pin is undriven.

### The bridge output path

The output side of the bridge budget is met by 0.31 ns, and only on the assumed FT600 and
board figures. Its worst bit goes through the LUT that forms `offered && txe_q`, which the
static placer put outside the bridge region:

```
clk-to-q  0.50  0.50 Source usb_txe_n$tr_io$IOL.INFF
 routing  1.33  1.83 Net usb_rd_n_LUT4_B_Z_..._TRELLIS_FF_DI_1_Q[1] (126,56) -> (124,42)
   logic  0.18  2.01 Source u_host.u_usb_bridge.refused_LUT4_Z.F
 routing  2.59  4.59 Net usb_wr_n_LUT4_Z_D_LUT4_Z_B[3] (124,42) -> (124,81)
   logic  0.18  4.77 Source u_host.u_usb_bridge.data_out_LUT4_Z_2.F
 routing  1.23  6.00 Net usb_data_out[10] (124,81) -> (126,86)
```

The region is x 110 to 125, y 46 to 95, and 5 of its 295 cells landed outside it on this
seed (within x 110 to 124, y 40 to 92), so the run's region check (`regions_check.md`)
reports `FAIL: region bridge: 5 cells outside x 110..125, y 46..95`. The LUT at y 42 is one
of them, and the 2.59 ns route back to the data LUT at y 81 is the largest part of the path.

### Budgets before and after

| Budget | Figure | fcb3e33, seed 3 | 77ccd5a, seed 3 | Result on 77ccd5a |
|---|---|---|---|---|
| SDRAM | registers in I/O cells | 56 of 57, `sdram_cke` undriven | 57 of 57, CKE in OREG | met on database and assumed figures |
| bridge | input path | 7.0 + 0.5 + 0.97 + 5.11 = 13.58 ns | 7.0 + 0.5 + 0.97 + 0.32 = 8.79 ns | met by 1.21 ns |
| bridge | output path | 6.62 + 2.19 + 0.5 + 1.0 = 10.31 ns | 6.00 + 2.19 + 0.5 + 1.0 = 9.69 ns | met by 0.31 ns, bridge figures assumed |
| bridge | `usb_be` | unconnected | constant 11, enable 2.87 ns | defined |
| flash | read bit against 40 ns | 28.35 ns (USRMCLK 7.77, `flash_miso` 7.61) | 28.54 ns (USRMCLK 7.85, `flash_miso` 7.72) | met by 11.46 ns |
| flash | `flash_mosi`, `flash_cs_n` clock to pin | 8.15, 7.47 ns | 8.27, 7.23 ns | met, about 20 ns of setup |
| ADC control | read bit against 40 ns | 32.95 ns (SCLK 4.02, MISO 3.28) | 34.95 ns (SCLK 4.93, MISO 4.37) | met by 5.05 ns |
| ADC control | clock to pin | 4.02 to 4.12 ns | 4.93 to 5.57 ns | met |
| ADC input | IDDRX2 on every pair, edge clocks | 33, left and right ECLK as planned | the same | eye 2,210 ps left, 2,180 ps right, unchanged |

Host protocol (Timing budget), the specification (Interface timing, Flash port) and ADC
capture (Input timing budget, ADC control SPI) carry these figures.

### Not checked

The bridge, flash, USRMCLK and ADC figures are still assumed, and the clock-to-pin figures of
the I/O cell registers are those of the Trellis database, as before. The table now holds only
the input side of `usb_data` to its I/O cell. The check still prints the output figure but no
longer fails when it is missing, so the 9.69 ns must be read from the report. The figures are
of seed 3 only, and we did not run the check on seeds 1, 2 and 4.

## Commit fcb3e33, seed 3

```
132 pins, 89 with every side in an I/O cell
  flash_miso       pin to register    7.61 ns
  flash_mosi       clock to pin       8.15 ns
  usb_data         clock to pin       6.62 ns
  usb_data         pin to register    5.11 ns
FAIL sdram_cke: output undriven, so the pin level is undefined
FAIL sdram_cke: SDRAM interface timing assumes a register in the I/O cell, found output undriven
FAIL usb_be[0]: output unconnected, so the pin level is undefined
FAIL usb_be[1]: output unconnected, so the pin level is undefined
io check: 4 failures
```

## What sits at the pins

| Pins | Count | Cell at the pin | Clocks | Routed ns |
|---|---|---|---|---|
| `adc_data[7:0]`, `adc_fco` | 9 | IOLOGIC, IDDRX2 | left ECLK of bank 7, `clk_sample` | |
| `adc_data[15:8]` | 8 | IOLOGIC, IDDRX2 | left ECLK of bank 6, `clk_sample` | |
| `adc_data[31:16]` | 16 | IOLOGIC, IDDRX2 | right ECLK of bank 2, `clk_capture_right` | |
| `adc_dco` | 1 | left ECLKSYNCB and ECLKBRIDGECS | | |
| `sdram_dq` | 32 | SIOLOGIC, input, output and enable registers | `clk_sdram` | |
| `sdram_addr`, `sdram_ba`, `sdram_dqm`, commands | 23 | SIOLOGIC, output register | `clk_sdram` | |
| `sdram_clk` | 1 | SIOLOGIC, ODDRX1 | `clk_sdram` | |
| `sdram_cke` | 1 | nothing, the net is undriven | | |
| `usb_data` | 16 | fabric flip-flop in, multiplexer LUT out, LUT enable | | 3.69 to 5.11 in, 5.89 to 6.62 out |
| `usb_rxf_n`, `usb_txe_n` | 2 | fabric flip-flops | | 3.08, 3.13 |
| `usb_rd_n`, `usb_oe_n`, `usb_wr_n` | 3 | fabric flip-flops, LUT for `usb_wr_n` | | 3.20, 3.33, 4.71 |
| `usb_be` | 2 | nothing on the data input, LUT enable | | |
| `flash_cs_n`, `flash_mosi` | 2 | fabric flip-flops | | 7.47, 8.15 |
| `flash_miso` | 1 | a LUT, then the shift register | | 7.61 |
| `adc_spi_sclk`, `adc_spi_cs_n`, `adc_spi_mosi` | 3 | fabric flip-flops | | 4.02, 4.12, 4.08 |
| `adc_spi_miso` | 1 | synchronizer flip-flop | | 3.28 |
| `usb_clk`, `ref_clk` | 2 | PLL inputs | | |
| LEDs, flags, `reset_n`, `usb_reset_n`, `usb_wakeup_n` | 9 | fabric, no budget | | |

The full list of 132 pins is written to `build/io/io_registers.md`.

## The two undefined pins

`sdram_cke` and `usb_be` have no driver in the routed design. Both come from registers that
the RTL writes only in the reset branch of an `always_ff` with an asynchronous reset
(`cke <= 1'b1` in the SDRAM engine, `be_out <= 2'b11` in the bridge's pin side). After
`read_slang` and `synth_ecp5` such a register is the constant `x`, and nextpnr leaves an `x`
pin without a driver. A small module with one such register gives `x` at its output in the
same flow. The synthesized netlist shows it directly (`sdram_cke` is `x`, and both
`usb_be` tristate buffers have `x` on their data input), and a search of `rtl/` for registers
that only ever take one constant found no third one. Every simulation of the RTL
sees the reset value, so no testbench can catch it.

The fix is in the RTL, outside this record. CKE should come from a register that is written
in every cycle and pass an instantiated OFS1P3DX, as the masks do, so that it stays in the
I/O cell and its table entry stays `io`. `be_out` can simply be the constant `2'b11`.

We tried both halves of the fixes on a small probe design routed alone on the real pins.
An OFS1P3DX fed by a CKE register that is written in both branches stayed in its I/O cell
(OREG), while the same register inferred with `syn_useioff` became a constant 1 in the
fabric. The 18 bridge input registers with `syn_useioff` and their asynchronous resets (two
preset, sixteen cleared) all went into the I/O cells of bank 3 (IREG), and the check passed
on that probe.

## Budgets before and after

| Budget | Figure | Before | Routed seed 3 | Result |
|---|---|---|---|---|
| SDRAM | registers in I/O cells | assumed | 56 of 57 pins, `sdram_cke` undriven | fails on CKE |
| bridge | pin to register, with setup | 2.5 ns, left open | 0.97 + 5.11 = 6.08 ns | input path 13.58 ns of 10 |
| bridge | clock to pin | 8.5 ns, left open | 6.62 + 2.19 = 8.81 ns | output path 10.31 ns of 10 |
| flash | input path | 3 ns, assumed | 0.97 + 7.61 = 8.58 ns | 28.35 of 40 ns, met |
| flash | clock to USRMCLK and pad | 10 ns, assumed | 7.77 ns routed + 3 ns assumed | met |
| ADC control | read path | none | 32.95 of 40 ns | met |
| ADC input | IDDRX2F on every pair, edge clocks | assumed | 33 IDDRX2, left and right ECLK as planned | budget met, eye 2,210 ps left, 2,180 ps right |

The bridge budget is not met on the committed seed, on the input side by 3.58 ns and on the
output side by 0.31 ns, and no PLL phase can share 23.89 ns between two 10 ns cycles. We
propose `syn_useioff` on `rxf_q`, `txe_q` and `data_q`, which moves the inputs into the I/O
cells (about 1.29 ns to the register), and a placement region that keeps the 17 multiplexer
LUTs of `usb_data` and `usb_wr_n` next to bank 3. Host protocol (Timing budget) gives the
arithmetic. Once the inputs are in the I/O cells, their table entries become `io`.

## The check failing on bad input

With `usb_rxf_n` claimed as an I/O cell register in a copy of the table, the check adds

```
FAIL usb_rxf_n: bridge timing budget assumes a register in the I/O cell, found input fabric flop
io check: 5 failures
```

and on an earlier full-size run that was routed without `--detailed-timing-report` it stops
with `io check: timing report has no detailed_net_timings section`. The unit tests in
`tools/tests/test_io_registers.py` cover the same cases on a small design, and they also
cover a missing enable register, a missing figure and a port without a table entry.

## Not checked

nextpnr times no path from an I/O cell register to its pad and nothing on the edge clocks,
so the SDRAM clock-to-pin figures stay those of the Trellis database, the skew between I/O
cells stays assumed, and the ADC input budget rests on the database, the data sheet window
and assumed ADC and board figures. The routed figures are the fabric part only, from the
clock pin of the launching register and without clock insertion delay. The DELAYF step was
found in no document. The FT600, flash, USRMCLK and ADC SPI figures are assumed. The proposed
fixes were tried only on the probe design, not in the whole design, and the placement
region for the multiplexer LUTs was not tried at all.
