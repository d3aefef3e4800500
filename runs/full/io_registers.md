# Pin cells of the committed seed against the interface budgets

We ran `make io-check IO_RUN=<run folder>` on the routed result of commit fcb3e33, seed 3
(`flow/pnr.sh 3`, the committed seed). `tools/io_registers.py` reads `routed.json` and
`report.json`, finds the pad of every port bit, names the cell behind it (IOLOGIC or
SIOLOGIC with its register or DDR mode, a fabric flip-flop, fabric logic, a clock primitive
or nothing), and compares that with `constraints/io_registers.toml`, which names the budget
and the placement each port relies on. For fabric pins it takes the routed arrival at the
pad or at the first register from the detailed net report. The check ended with 4 failures.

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
