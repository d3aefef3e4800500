# Four-state run in Icarus

The whole top is compiled by Icarus 13 (`iverilog -g2012`) together with the ECP5 primitive
models in `sim/ecp5` and the board models of the top-level testbench, and run from power-up to a
running loop. `tb/fourstate/fourstate_tb.sv` holds the board. It uses the pair skews, the
stimulus and the loop registers of the `power_up_train` case, the same clock drifts and host
stalls as the top-level cases, and this sequence:

1. The reset pin is held low for 1 us, the PLL models lock and every domain reset is released.
2. The capture unit trains the 33 pairs on its own, and the testbench polls STATUS until
   `capture_valid` is set.
3. The 55 loop registers are written over the bridge, then LOOP_CONTROL.run. The ADC stream
   starts when `run` rises.
4. The run ends 300 sets after the loop start.

Every listed signal is checked for X and Z at every rising edge of its domain's clock, from the
first edge after that domain's reset is released, until the end of the run. The first unknown
bit stops the run with the signal, its value, the time and the cycle count since the release.

## Running

```
make fourstate                                  # the run, the planted register, the pins scenario
python3 tb/fourstate/run.py --build build/fourstate [--plant] [--scenario pins] [--sets 300] [--offset 0]
```

`run.py` writes everything into `build/fourstate/run/` (or `plant/`, `pins/`): the generated checker
`fourstate_check.sv`, the settings files, `compile.log`, `sim.log` and `result.json`. It exits
non-zero when Icarus is missing, the compile fails, the run hits its wall-time limit (1,200 s),
a signal shows X or Z, training or the loop start is not reached, fewer than 300 sets follow the
start, a domain is never released and checked, or the SDRAM or flash model counts an error after
the SDRAM reset has been released. With `--plant` it exits non-zero unless an X is reported.

## Signals

`tb/fourstate/signals.txt` lists 151 signals by their path below the testbench, each with its
domain. `run.py` refuses a list that leaves out an output or inout pin of `lawu_cdr_top`, or a
net of the top whose name is `run` or ends in `_valid`, `_strobe`, `_en`, `_enable`, `_req` or
`_request`, so the list follows the top when nets are added. The data buses are checked only
while they are driven: `usb_data` and `usb_be` while `usb_drive` is set, `sdram_dq` while the
output-enable registers of `sdram_io` are low, and `sample_request` while
`sample_request_valid` is set.

| Domain (reset) | Count | Signals |
|---|---|---|
| clk_reg (`rst_reg_n`) | 59 | pins `adc_spi_*`, `flash_cs_n`, `flash_mosi`, `led`, `flag_clock_loss`, `flag_over_rate`, `usb_reset_n`, `usb_wakeup_n`; the six reset requests and `abort_request`; `pll_locked`, `usb_pll_locked` and the four `*_in_reset`; capture control `train_start`, `auto_retrain`, `spi_host_start`, `spi_busy`, `capture_valid`, `clock_present`, `training_busy` and the three events; inside the capture unit `ddr_reset`, `eclk_stop`, the three side and merge toggles, `spi_train_start`, `spi_train_done`, `clock_return`, `drift_sync`; `ext_strobe`, `ext_write`, the snapshot and flash `wait` and `hit`; inside the bridge `command_pop`, `command_empty`, `response_push`, `response_ready`, `reg_strobe`, `reg_write` and the start, ready and done of both handshakes |
| clk_usb (`rst_usb_n`) | 15 | pins `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_data`, `usb_be`; `usb_drive`; inside the bridge `command_push`, `command_ready`, `response_pop`, `response_ready_usb`, `response_empty`, `stream_begin`, `stream_valid`, `readout_start`, `entry_valid` |
| clk_sdram (`rst_sdram_n`) | 24 | pins `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_ba`, `sdram_addr`, `sdram_dqm`, `sdram_dq`; the `dq_off_q` enables; `sdram_strobe`, `sdram_write`, `sdram_wait`, `sdram_hit`, `sdram_fifo_read`, `sdram_fifo_ready`, `writer_halt`, `readout_active`, `read_request`, `read_grant`, `read_valid`, and the bridge's `sdram_request_valid` and `sdram_answer` |
| clk_sample (`rst_sample_n`) | 51 | capture left side and merge (`left_done`, `left_phase_ok`, `valid_enable`, the five FIFO controls, `merge_done`, `merge_ok`), `sample_valid`; `table_enable`, `table_write`, `sum_start`, `sum_done`, `cond_valid`, `source_valid`; `run`, `bnd_run`, `bnd_keep`, `set_strobe`, `set_ok`, `slot_valid`, `det_strobe`, `det_ok`, `pd_strobe`, `pd_hold`, `over_rate`, `holding`; `bsn_enabled`, the four block-start and sync flags; `unit_strobe`, `unit_write` and the `hit` and `ready` of the four units; `record_fifo_write`, `record_fifo_ready`, `record_fifo_full`, `readout_clear`; `sample_request_valid`, `sample_request`, `sample_answer` |
| clk_capture_right (`rst_capture_right_n`) | 2 | `right_done`, `right_phase_ok` of the right capture side |

## Pin levels

`tb/fourstate/pin_levels.sv` watches the pins in both scenarios and checks the levels that
Interface (Ports and Resets) gives for every reset. A board reset here means `reset_n` low or
the system PLL unlocked, as the pins see it.

| Check | Rule |
|---|---|
| `reset_levels` | 100 ps after a board reset starts and at every `usb_clk` edge while it lasts: `usb_reset_n` low, `usb_rd_n`, `usb_oe_n` and `usb_wr_n` high, `usb_data` and `usb_be` released, `usb_wakeup_n` high, `adc_spi_cs_n` high with the SPI clock and data low, `flash_cs_n` high with `flash_mosi` and the USRMCLK net low, every LED and flag low |
| `reg_reset_levels` | the same ADC SPI, flash, LED and flag levels while clk_reg alone is in reset (opcode 3, and the end of each board reset) |
| `domains_reset` | 100 ps after a board reset starts, all five domain resets are asserted |
| `wakeup_high` | `usb_wakeup_n` is high from the first picosecond and never changes |
| `usb_reset_fall`, `usb_reset_rise` | `usb_reset_n` falls only inside a board reset and rises on a clk_reg edge outside one; after `reset_n` rises with the PLL locked it rises 60 to 80 ns later, at the fourth clk_reg edge |
| `led_follow` | outside resets each LED and flag equals its source one clk_reg cycle earlier (`capture_valid`, the synchronized loop running, FLAGS.clock_loss, heartbeat bit 24, FLAGS.over_rate) |
| `sdram_before_clock` | `sdram_clk` does not toggle before the first clk_sdram edge |
| `sdram_inhibit` | from the first clk_sdram edge of a reset, through the reset and its power-up wait, every word at the SDRAM's clock edge is command inhibit with `sdram_cke` high, masks high, bank and address zero and `sdram_dq` released |
| `sdram_init` | the first command is a precharge of all banks 13,334 to 13,336 cycles after the clk_sdram reset ends, two refreshes 9 cycles apart follow, and the mode register gets 0x033 on bank 0 13,356 to 13,358 cycles after it (two cycles allowed for the pin registers) |
| `sdram_idle` | after the mode register no word is an inhibit, `sdram_cke` stays high, and a NOP more than 12 cycles after the last read or write has the masks low |

Icarus starts every register at X, where configuration starts them at their initial values,
and it misses the falling edge of the reset net at time 0. The testbench therefore holds the
board reset net of `clock_reset` high for the first nanosecond and then releases it, so every
synchronizer gets the edge that puts it in reset, and the checks start at 1 ns. Without this
every pin read X until the first clk_reg edge, and the SDRAM model counted three errors for
the X pins before its reset.

The pins scenario (`--scenario pins`) runs without host stalls and with the ADC clock absent
at power-up. It holds `reset_n` low for 0.5 us with the reference clock starting only at
1.5 us, so the system PLL locks at about 2.5 us, long after `reset_n` has risen. A STATUS read
is presented by the bridge during the reset. It then steps through the following, each step
judged from the responses and the pins:

| Step | Expected | Seen |
|---|---|---|
| STATUS read presented during the reset | OK, 0x00000330 after the release | OK, 0x00000330 at 2.98 us (`usb_reset_n` rose 60 ns after the PLL locked) |
| STATUS, FLAGS, LOSS_COUNT, LOOP_CONTROL with the clock absent, and again 3 us later | 0x00000330, 0, 0, CLOCK_ABSENT | as expected |
| ADC clock on for 3 us with LOOP_CONTROL.run set, then stopped | FLAGS 1, LOSS_COUNT 1, `led[2]` and `flag_clock_loss` high | as expected, `led` 0110 |
| opcode 3 | LED and flag low at once, FLAGS 0, CONTROL 0x00000002 | as expected |
| system PLL lock forced low for 1 us while a FLAGS read is being fetched | the read never answered, then STATUS 0x00000330, FLAGS 0, LOSS_COUNT 0 | as expected |
| CONTROL cleared, flag set again, `reset_n` low for 5 ns | STATUS sent as `reset_n` rises answered OK within 1 us, CONTROL 0x00000002, FLAGS 0, pins low | answered after 507 ns with 0x00000330, `usb_reset_n` rose 71.7 ns after `reset_n` |
| flag set again and cleared by writing FLAGS | `led[2]` and `flag_clock_loss` low, LOSS_COUNT still 1 | as expected |
| RESET_CONTROL 0xF, then the bridge PLL lock forced low for 1 us | `usb_reset_n` stays high, bridge pins idle during the loss, then STATUS 0x00000330 | as expected, 100 of 100 `usb_clk` edges idle |

The lock loss is made by forcing the LOCK output of the PLL model, so the clocks keep running
and the SDRAM pins can be seen taking the inhibit at the next clk_sdram edge. The testbench
empties the bridge model's FIFO whenever `usb_reset_n` falls, as the bridge chip does in reset.

| Check | Power-up run samples | Pins scenario samples |
|---|---|---|
| `reset_levels` | 101 | 355 |
| `reg_reset_levels` | 7 | 39 |
| `domains_reset` | 1 | 3 |
| `usb_reset_fall`, `usb_reset_rise` | 0, 2 | 2, 4 |
| `led_follow` | 11,131 | 1,853 |
| `sdram_inhibit` | 13,464 | 5,303 |
| `sdram_init` | 5 | none, the scenario ends before the wait does |
| `sdram_idle` | 32,648 | none |

No check failed in either scenario. The power-up run saw the precharge 13,335 cycles and the
mode register 13,356 cycles after the clk_sdram reset ended, and `usb_reset_n` rise 79.98 ns
after `reset_n`. The pins scenario takes 6 s of `vvp` and the power-up run 120 s, 5 s more
than without the checks.

Each check was seen to fail once. In one pins run we planted wrong expectations for
`usb_reset_n` during a reset, `adc_spi_cs_n` low, the 60 to 80 ns window moved to 40 to 60 ns,
the `led[0]` and `led[1]` sources swapped, SDRAM masks low during the wait, `rst_sample_n` high
after a reset starts, `usb_reset_n` falling only outside resets, `usb_wakeup_n` low, and
`sdram_clk` toggling only after clk_sdram, together with STATUS 0x00000331, FLAGS 1 at power-up,
the loss pins low after a loss, a 0.4 us bound on the first answer, and a stimulus without
the lock loss. Every one of these checks and steps failed, and the dropped command was answered
once without the lock loss. In one power-up run a 13,300-cycle wait and masks high on idle
NOPs failed `sdram_init` and `sdram_idle`. A second pins run with the flag expected high after
the host's clear, and LOSS_COUNT 0 after it, failed both steps, and a third with RESET
status expected for the RESET_CONTROL write, a `usb_reset_n` fall expected, busy bridge pins
expected in the bridge PLL loss and STATUS 0x00000331 after it failed all four.

## Cycle offset

The offset is zero, so a domain's signals are checked from the first rising edge at which its
reset is seen high. Every listed signal comes from a register with a reset or from logic behind
such registers, so none needs a pipeline to flush. The crossing resets (bridge links,
handshakes, record FIFO, capture sides) are released up to three cycles after their domain's
reset, and their registers hold reset values until then. The run passes at zero, so no margin
was added.

A release only counts after the reset has been seen low. Before the first reset the inputs of
the reset synchronizers are X in Icarus, and `if (!arst_n)` with an X input takes the release
branch, so `rst_usb_n` went high at 45 ns before any reset had been applied. The device starts
every register at its initial value from configuration, which Icarus does not model.

## Lock detector, commit 730b31c

`led[1]` now shows STATUS.locked instead of the synchronized loop-running bit, so the pins
scenario expects it low with the ADC clock stopped, and `led_follow` takes STATUS.locked as
its source. The 159 signals include the detector's `lock_hit`, `lock_ready`, `lock_loss`,
`sample_locked` and `unlock_ack` in clk_sample and the gate's `unlock_request`, `locked` and
`lock_fall` in clk_reg. On the tree of 730b31c the power-up run passed as before (trained at
208.06 us, loop start at 219.88 us, 301 sets, 146 of 146 commands, no X or Z, 395 s of `vvp`
on a loaded machine), and the pins scenario passed with `led` 0100 at `loss_pins_high`,
where release 1.2 saw 0110. A copy of the register file with `led[1]` tied high failed
`loss_pins_high` and all 1,853 `led_follow` samples.

## Release 1.1, commit f200840

The release's CI run (`.ci/run` on a clean checkout) ran `make fourstate` and passed with the
figures of b2ef15a: trained at 208.06 us, the loop started at 219.88 us, 301 sets, 146 of
146 host commands, every domain released once and no X or Z on any of the 151 signals, in
418 s of `vvp` beside the release's place-and-route runs. The planted register was caught.

## Release 1.1, commit b2ef15a

The release's CI run (`.ci/run` on a clean checkout) ran `make fourstate` and passed with the
figures of release 1.0: trained at 208.06 us, the loop started at 219.88 us, 301 sets, 146 of
146 host commands, every domain released once and no X or Z on any of the 151 signals, in
141 s of `vvp`. The planted register was caught.

## Release 1.0, commit 77ccd5a

The release's CI run (`.ci/run` on a clean checkout) ran `make fourstate` inside `make unit`
and passed with the same figures as below: trained at 208.06 us, the loop started at
219.88 us, 301 sets, 146 of 146 host commands, every domain released once and no X or Z on any
of the 151 signals, in 411 s of `vvp`. The planted register was caught.

## Results

A working tree based on 5b13ce9 that holds the edits below, `make fourstate` under
`/usr/bin/python3` on a shared machine (load about 20).

| Item | Figure |
|---|---|
| Compile (`iverilog`) | 1 s |
| Run (`vvp`) | 323 s wall for 223.8 us of simulated time |
| Planted run | 8 s |
| Reset pin released | 1.000 us |
| Domain resets released | sdram 1.107 us, sample 1.127 us, capture_right 1.128 us, usb 1.155 us, reg 1.160 us |
| Training done (STATUS.capture_valid read) | 208.06 us, PAIR_LOCK 0xFFFFFFFF |
| Loop start (`run` rises) | 219.88 us |
| Sets after the start | 301 |
| Host commands | 146 issued, 146 answered |
| Rising edges checked | reg 11,131, usb 22,261, sdram 29,689, sample 17,768, capture_right 17,768 |
| X or Z found | none |
| SDRAM and flash model errors after the reset | none (the SDRAM model's 3 come before it) |

```
fourstate: trained at 208060000 ps
fourstate: PAIR_LOCK ffffffff status 0
fourstate: loop start at 219884681 ps
fourstate: end done at 223770000 ps, trained 1, loop start 219884681 ps, sets 301, host 146/146
fourstate: sdram errors 3 before the reset 3, flash errors 0
four-state run: 151 signals, offset 0 cycles, compile 1 s, run 323 s
PASS
```

## Planted register

`--plant` compiles a copy of `rtl/host/sample_regs.sv` in the build folder in place of the
original. The copy lacks the line `run <= RST_LOOP_CONTROL[LOOP_CONTROL_RUN_LSB];` of the reset
branch, so `run` has no reset. The check stops at the first sample-domain edge:

```
fourstate: X on dut.run = x at 1126692 ps, sample cycle 1 after its reset
planted register: 151 signals, offset 0 cycles, compile 1 s, run 8 s
PASS: the planted register was caught
```

The checks around the run failed on the way as well. The first run stopped on
`X on dut.usb_rd_n at 45002 ps, usb cycle 1 after its reset`, before any reset had been applied
(the cause is in the offset section above), and a later one ended with
`testbench ended with bad_registers; the loop did not start` when the register file was read
past its end. The list check reports `run` and `usb_data` when their lines are removed, a
misspelt domain stops it with the line number, and the model check reports a log with two more
SDRAM errors or one flash error.

## Icarus changes

Icarus 13 accepts the generated package as it is, because `tools/gen_formats.py` already writes
the multi-register reset values as flat vectors. The generator is unchanged. These edits were
needed, none of them in behaviour:

| File | Change | Icarus message |
|---|---|---|
| `rtl/top/lawu_cdr_top.sv`, `rtl/host/host_bridge.sv`, `rtl/host/bus_master.sv`, `rtl/host/sample_regs.sv` | both package imports in one `import` | syntax error at the second `import` in a module header |
| `rtl/lanes/lane_array.sv` | the four slots of the fraction gather unrolled inside the same `always_ff` | loop variable not allowed in a constant expression (`fraction_6[k][l]`, `chosen[k][l + 9]`) |
| `rtl/sdram/sdram_engine.sv` | enum casts on five conditional state assignments | assignment requires an explicit cast |
| `rtl/record/record_packer.sv` | the simulation-only tag check in `always` instead of `always_ff` | `$error` cannot be synthesized in an `always_ff` process |
| `tb/host_model.sv` | the delayed output updates moved into two automatic tasks | overriding the default variable lifetime not supported |
| `tb/sdram_model.sv` | `now` declared static in its `always` block | the same |
| `tb/flash_model.sv` | `inside` written as equality tests | `inside` not supported |

Icarus still prints 209 warnings that a constant select in an `always_*` process makes it
sensitive to the whole vector (14 files, mostly the lanes). That costs run time, not results.
The top-level testbench `tb/tb_top.sv` compiles with these edits but does not run in Icarus,
because its script interpreter's string handling stops `vvp` at time 0
(`%cmp/u operand width mismatch`), so the four-state run has its own sequence.

The edits leave the synthesized design unchanged. The RTLIL of the whole top straight after
`read_slang` is identical to that of 5b13ce9 apart from source locations, and the whole `stat`
output of `flow/synth.sh` is the same, wire counts included. The first form of the lane fix, a generate loop over the slots, gave the
same logic in a different order, and `abc9` came out 14 LUTs smaller.

| Cell | 5b13ce9 | With the edits | First lane fix |
|---|---|---|---|
| LUT4 | 41,446 | 41,446 | 41,432 |
| CCU2C | 7,214 | 7,214 | 7,206 |
| TRELLIS_FF | 34,808 | 34,808 | 34,808 |
| DP16KD | 99 | 99 | 99 |
| MULT18X18D | 79 | 79 | 79 |
| TRELLIS_DPR16X4 | 119 | 119 | 119 |

The Verilator testbench passes `power_up_train` and `p4_ssc` with the edits, the lane unit
tests pass (19 of 19), and `flow/lint.sh` and `tools/gen_formats.py --check` pass.

## Not covered

The power-up run checks only the power-up release of each domain, and the pins scenario adds
the releases after a clk_reg reset, a system PLL loss and a board reset pulse, all without
traffic. A reset of one domain alone in mid-traffic runs only in the Verilator cases. Signals are sampled at rising edges, so the DDR and
negative-edge paths inside the capture sides and the SDRAM clock output are seen only there.
Data that travels without a reset (samples, phases, register read data) may be X and is not
checked, and the bit-exact comparison with the model is left to the Verilator testbench. The
pin levels are checked as described above, but not the heartbeat's 0.671 s period and duty,
which would take a third of a second of simulated time, nor the dropped commands of a bridge
PLL loss, the SDRAM pins through a RESET_CONTROL reset of clk_sdram, or the pads' own pull
resistors, which no simulation model holds.
