# Clock crossings of the routed design

Every path between two clocks of the committed full-size result is now taken from the routed
design, mapped to a row of the crossing table in the clock and reset plan and bounded.
`flow/pnr.sh` runs `flow/post_route.py` after routing, which runs the hold capture as before
and then `flow/crossing_capture.py`. That script writes `crossing_capture.json` beside the
routed result: every cell with its type, placement, clock nets and source line, and every net
with its driver, its users, their routed delays and the net's other names. `make crossings`
then runs `tools/crossings.py` with the row map `flow/crossings.toml`.

## Release 1.5, commit ec62933, seed 3

`make crossings` on the committed seed of a clean checkout of ec62933 passed with the map as
committed, since the loop's change moved no block that the map names by line:

```
3005 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

The tightest rows are the capture results (7.80 of 12.5 ns), the SDRAM register requests
(6.05 of 7.5 ns) and the capture commands (6.94 of 12.5 ns). The writer halt and reason take
4.62 of 7.5 ns.

## Release 1.4, commit 7d93664, seed 3

`make crossings` on the committed seed of a clean checkout of 7d93664 first failed with 603
paths without a row: the training mends moved the always blocks of the capture sequencer,
side engine and merge engine that the map names by source line, which the check reports as
paths with no row, as it should. With the three line numbers corrected in 4521790, whose RTL
is that of 7d93664, every path maps and passes. The over-rate and detector lock rows now
launch from the rise-stretch copies.

| Crossing | Paths | Worst routed ns | Bound ns | Worst path |
|---|---|---|---|---|
| Host commands | 64 | 1.15 | 10 | u_host.u_command_fifo.wr_gray[2] to u_host.u_command_fifo.u_wr_to_rd.meta[2].M |
| Host responses | 289 | 5.08 | 10 | u_host.u_response_fifo.memory to u_host.u_usb_bridge.next_word[9].DI |
| Host FIFO read pointers | 8 | 1.11 | 10 | u_host.u_command_fifo.rd_gray[0] to u_host.u_command_fifo.u_rd_to_wr.meta[0].M |
| FIFO peer resets | 6 | 1.67 | 7.5 | u_host.rst_readout_sdram_n to u_host.u_readout.u_fifo.u_rd_peer.meta.M |
| Sample register requests | 50 | 2.02 | 12.5 | sample_request[39] to table_addr[7].M |
| Sample register answers | 67 | 4.19 | 12.5 | src:rtl/common/req_ack.sv:72 to u_host.response_word_reg[42].DI |
| SDRAM register requests | 659 | 5.94 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/sdram/sdram_engine.sv:998.DI |
| Readout start | 175 | 3.04 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/readout/readout_engine.sv:62.DI |
| Handshake peer resets | 4 | 1.17 | 7.5 | u_host.rst_sdram_handshake_reg_n to u_host.u_sdram_handshake.u_dst_peer.meta.M |
| Over-rate | 1 | 1.36 | 12.5 | over_rate_held to u_host.u_reg_file.u_loop_sync.meta.M |
| Detector lock | 1 | 1.11 | 12.5 | locked_held to u_lock_gate.u_locked_sync.meta.M |
| Clock-loss unlock request | 1 | 1.14 | 12.5 | unlock_request to u_lock.u_request_sync.meta.M |
| Clock-loss unlock answer | 1 | 1.13 | 12.5 | unlock_ack to u_lock_gate.u_ack_sync.meta.M |
| Domain reset state | 4 | 1.01 | 7.5 | rst_sdram_n to u_clock_reset.u_released.meta[2].M |
| Bridge PLL lock | 0 | | | |
| Reset enables | 24 | 2.06 | 7.5 | src:rtl/top/clock_reset.sv:196 to u_clock_reset.u_record_sdram.chain[1].LSR |
| Pair and unit resets | 42 | 2.49 | 7.5 | src:rtl/common/reset_sync.sv:12 to u_host.u_sdram_handshake_sdram.chain[1].LSR |
| Capture commands | 96 | 5.13 | 12.5 | src:rtl/capture/capture_sequencer.sv:126 to src:rtl/capture/capture_side.sv:87.DI |
| Capture results | 782 | 7.51 | 12.5 | src:rtl/capture/capture_side.sv:556 to src:rtl/capture/capture_sequencer.sv:126.DI |
| Capture clock beats and drift | 3 | 1.34 | 12.5 | u_capture.fifo_drift to u_capture.drift_synchronizer.meta.M |
| Capture valid release | 3 | 2.08 | 12.5 | capture_valid to src:rtl/common/reset_sync.sv:12.LSR |
| Gearbox reset | 33 | 5.84 | 12.5 | u_capture.ddr_reset to pin:adc_data[14].LSR |
| Far-side samples | 68 | 1.12 | 12.5 | u_capture.far_fifo.write_gray[0] to u_capture.far_fifo.pointer_synchronizer.meta[0].M |
| Record words | 21 | 1.17 | 7.5 | u_record_fifo.rd_gray[7] to u_record_fifo.u_rd_to_wr.meta[7].M |
| Writer halt and reason | 496 | 5.63 | 7.5 | src:rtl/sdram/sdram_engine.sv:264 to src:rtl/record/record_packer.sv:449.CE |
| Readout active, clear and clock lost | 3 | 1.82 | 7.5 | readout_active to u_record.u_sdram_sync.meta[0].M |
| Readout words | 21 | 1.35 | 7.5 | u_host.u_readout.u_fifo.rd_gray[3] to u_host.u_readout.u_fifo.u_rd_to_wr.meta[3].M |
| Snapshot arm and done | 2 | 1.33 | 12.5 | u_snapshot.arm_seq to u_snapshot.u_arm_sync.meta.M |
| Snapshot BSN and invalid flag | 65 | 1.83 | 12.5 | src:rtl/snapshot/snapshot.sv:75 to src:rtl/snapshot/snapshot.sv:196.DI |
| Snapshot RAM | 16 | 0.00 | 12.5 | u_snapshot.lane_memory[14].memory to u_snapshot.lane_memory[14].memory.CLKB |

| Launch | Capture | Ours ns | nextpnr ns | Agree |
|---|---|---|---|---|
| <async> | clk_reg | 7.332 | 7.332 | yes |
| clk_capture_right | clk_reg | 6.739 | 6.739 | yes |
| clk_capture_right | clk_sample | 1.941 | 1.941 | yes |
| clk_reg | <async> | 8.142 | 8.142 | yes |
| clk_reg | clk_capture_right | 4.360 | 4.360 | yes |
| clk_reg | clk_sample | 5.841 | 5.841 | yes |
| clk_reg | clk_sdram | 5.937 | 5.937 | yes |
| clk_reg | clk_usb | 1.997 | 1.997 | yes |
| clk_sample | clk_capture_right | 2.265 | 2.265 | yes |
| clk_sample | clk_reg | 7.509 | 7.509 | yes |
| clk_sample | clk_sdram | 1.381 | 1.381 | yes |
| clk_sdram | clk_reg | 3.222 | 3.222 | yes |
| clk_sdram | clk_sample | 5.627 | 5.627 | yes |
| clk_sdram | clk_usb | 2.025 | 2.025 | yes |
| clk_usb | <async> | 4.646 | 4.646 | yes |
| clk_usb | clk_reg | 1.149 | 1.149 | yes |
| clk_usb | clk_sdram | 3.036 | 3.036 | yes |

3005 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.

## Release 1.2, commit 1ed98d2, seed 3

On the committed seed of release 1.2, from a clean checkout of the release commit, every one
of the 2,515 paths between two clocks maps to a row of the right kind and stays below its
bound. The tightest rows are the SDRAM register requests (6.36 of 7.5 ns) and the capture
results (7.03 of 12.5 ns).

```
make crossings      # in the release checkout, CROSSINGS_RUN=build/full/seed3
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

| Crossing | Paths | Worst routed ns | Bound ns | Worst path |
|---|---|---|---|---|
| Host commands | 64 | 0.96 | 10 | u_host.u_command_fifo.u_wr_to_rd.d[3] to u_host.u_command_fifo.u_wr_to_rd.meta[3].M |
| Host responses | 289 | 5.15 | 10 | u_host.u_response_fifo.memory to src:rtl/host/usb_bridge.sv:160.DI |
| Host FIFO read pointers | 8 | 1.26 | 10 | u_host.u_command_fifo.rd_gray[1] to u_host.u_command_fifo.u_rd_to_wr.meta[1].M |
| FIFO peer resets | 6 | 1.33 | 7.5 | rst_record_sample_n to u_record_fifo.u_rd_peer.meta.M |
| Sample register requests | 50 | 2.07 | 12.5 | sample_request[33] to table_addr[1].M |
| Sample register answers | 67 | 4.13 | 12.5 | src:rtl/common/req_ack.sv:72 to u_host.response_word_reg[40].DI |
| SDRAM register requests | 659 | 6.36 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/sdram/sdram_engine.sv:774.DI |
| Readout start | 175 | 3.30 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/readout/readout_engine.sv:60.DI |
| Handshake peer resets | 4 | 1.36 | 7.5 | u_host.rst_sdram_handshake_reg_n to u_host.u_sdram_handshake.u_dst_peer.meta.M |
| Loop running and over-rate | 2 | 3.68 | 12.5 | bnd_run to u_host.u_reg_file.u_loop_sync.meta[1].M |
| Domain reset state | 4 | 1.38 | 7.5 | rst_sdram_n to u_clock_reset.u_released.meta[2].M |
| Bridge PLL lock | 0 | | | |
| Reset enables | 24 | 3.17 | 7.5 | src:rtl/top/clock_reset.sv:196 to u_clock_reset.u_record_sdram.chain[0].LSR |
| Pair and unit resets | 42 | 2.74 | 7.5 | src:rtl/common/reset_sync.sv:12 to u_host.u_sdram_handshake_sdram.chain[1].LSR |
| Capture commands | 96 | 5.30 | 12.5 | src:rtl/capture/capture_sequencer.sv:124 to src:rtl/capture/capture_side.sv:87.DI |
| Capture results | 782 | 7.03 | 12.5 | src:rtl/capture/capture_pair.sv:148 to src:rtl/capture/capture_sequencer.sv:124.DI |
| Capture clock beats and drift | 3 | 1.21 | 12.5 | u_capture.left_beat_count[2] to u_capture.monitor.beat_synchronizer.meta[0].M |
| Capture valid release | 3 | 2.19 | 12.5 | capture_valid to src:rtl/common/reset_sync.sv:12.LSR |
| Gearbox reset | 33 | 5.95 | 12.5 | u_capture.ddr_reset to pin:adc_data[14].LSR |
| Far-side samples | 68 | 0.97 | 12.5 | u_capture.far_fifo.write_gray[3] to u_capture.far_fifo.pointer_synchronizer.meta[3].M |
| Record words | 21 | 1.38 | 7.5 | u_record_fifo.rd_gray[5] to u_record_fifo.u_rd_to_wr.meta[5].M |
| Writer halt and reason | 8 | 3.23 | 7.5 | src:rtl/sdram/sdram_engine.sv:221 to src:rtl/record/record_packer.sv:336.DI |
| Readout active, clear and clock lost | 3 | 2.17 | 7.5 | src:rtl/capture/capture_clock_monitor.sv:36 to u_sdram.u_engine.u_sync.meta[0].DI |
| Readout words | 21 | 1.42 | 7.5 | u_host.u_readout.u_fifo.rd_gray[2] to u_host.u_readout.u_fifo.u_rd_to_wr.meta[2].M |
| Snapshot arm and done | 2 | 1.54 | 12.5 | u_snapshot.done_seq to u_snapshot.u_done_sync.meta.M |
| Snapshot BSN and invalid flag | 65 | 1.79 | 12.5 | src:rtl/snapshot/snapshot.sv:75 to src:rtl/snapshot/snapshot.sv:192.DI |
| Snapshot RAM | 16 | 0.00 | 12.5 | u_snapshot.lane_memory[10].memory to u_snapshot.lane_memory[10].memory.CLKB |

## First build of release 1.2, commit a810951, seed 3

On the committed seed of the first build of release 1.2, from a clean checkout, every one
of the 2,515 paths between two clocks maps to a row of the right kind and stays below its
bound. The record path fixes add no crossing, so the path count is that of release 1.1. The
tightest rows are the SDRAM register requests (6.92 of 7.5 ns) and the capture results (8.18
of 12.5 ns).

```
make crossings      # in the release checkout, CROSSINGS_RUN=build/full/seed3
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

| Crossing | Paths | Worst routed ns | Bound ns | Worst path |
|---|---|---|---|---|
| Host commands | 64 | 1.14 | 10 | u_host.u_command_fifo.u_wr_to_rd.d[3] to u_host.u_command_fifo.u_wr_to_rd.meta[3].M |
| Host responses | 289 | 4.52 | 10 | u_host.u_response_fifo.memory to src:rtl/host/usb_bridge.sv:160.DI |
| Host FIFO read pointers | 8 | 0.94 | 10 | u_host.u_command_fifo.rd_gray[1] to u_host.u_command_fifo.u_rd_to_wr.meta[1].M |
| FIFO peer resets | 6 | 1.43 | 7.5 | u_host.rst_readout_sdram_n to u_host.u_readout.u_fifo.u_rd_peer.meta.M |
| Sample register requests | 50 | 2.20 | 12.5 | sample_request[33] to table_addr[1].M |
| Sample register answers | 67 | 4.02 | 12.5 | src:rtl/common/req_ack.sv:72 to u_host.response_word_reg[35].DI |
| SDRAM register requests | 659 | 6.92 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/sdram/sdram_engine.sv:763.DI |
| Readout start | 175 | 3.21 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/readout/readout_engine.sv:60.DI |
| Handshake peer resets | 4 | 1.22 | 7.5 | u_host.rst_sdram_handshake_sdram_n to u_host.u_sdram_handshake.u_src_peer.meta.M |
| Loop running and over-rate | 2 | 3.59 | 12.5 | bnd_run to u_host.u_reg_file.u_loop_sync.meta[1].M |
| Domain reset state | 4 | 1.01 | 7.5 | rst_sdram_n to u_clock_reset.u_released.meta[2].M |
| Bridge PLL lock | 0 | | | |
| Reset enables | 24 | 3.36 | 7.5 | src:rtl/top/clock_reset.sv:196 to u_clock_reset.u_record_sdram.chain[1].LSR |
| Pair and unit resets | 42 | 2.59 | 7.5 | src:rtl/common/reset_sync.sv:12 to u_host.rst_sdram_handshake_sdram_n.LSR |
| Capture commands | 96 | 5.29 | 12.5 | src:rtl/capture/capture_sequencer.sv:124 to src:rtl/capture/capture_side.sv:87.DI |
| Capture results | 782 | 8.18 | 12.5 | src:rtl/capture/capture_side.sv:553 to src:rtl/capture/capture_sequencer.sv:124.DI |
| Capture clock beats and drift | 3 | 1.12 | 12.5 | u_capture.fifo_drift to u_capture.drift_synchronizer.meta.M |
| Capture valid release | 3 | 2.74 | 12.5 | capture_valid to u_capture.valid_release.chain[0].LSR |
| Gearbox reset | 33 | 6.06 | 12.5 | u_capture.ddr_reset to pin:adc_data[14].LSR |
| Far-side samples | 68 | 1.14 | 12.5 | u_capture.far_fifo.write_gray[2] to u_capture.far_fifo.pointer_synchronizer.meta[2].M |
| Record words | 21 | 1.18 | 7.5 | u_record_fifo.rd_bin[9] to u_record_fifo.u_rd_to_wr.meta[9].M |
| Writer halt and reason | 8 | 2.98 | 7.5 | src:rtl/sdram/sdram_engine.sv:221 to src:rtl/record/record_packer.sv:336.DI |
| Readout active, clear and clock lost | 3 | 2.26 | 7.5 | src:rtl/capture/capture_clock_monitor.sv:36 to u_sdram.u_engine.u_sync.meta[0].DI |
| Readout words | 21 | 1.41 | 7.5 | u_host.u_readout.u_fifo.rd_gray[0] to u_host.u_readout.u_fifo.u_rd_to_wr.meta[0].M |
| Snapshot arm and done | 2 | 1.36 | 12.5 | u_snapshot.arm_seq to u_snapshot.u_arm_sync.meta.M |
| Snapshot BSN and invalid flag | 65 | 1.81 | 12.5 | src:rtl/snapshot/snapshot.sv:75 to src:rtl/snapshot/snapshot.sv:192.DI |
| Snapshot RAM | 16 | 0.00 | 12.5 | u_snapshot.lane_memory[12].memory to u_snapshot.lane_memory[12].memory.CLKB |

## Release 1.1, commit f200840, seed 3

On the committed seed of release 1.1, from a clean checkout of the release commit, every one
of the 2,515 paths between two clocks maps to a row of the right kind and stays below its
bound, and the rebuilt worst path of every pair of clocks equals nextpnr's within 0.01 ns
(17 of 17 pairs). The level step and the gain registers are on clk_sample alone, so the path
count is that of b2ef15a. The tightest rows are the SDRAM register requests (6.70 of
7.5 ns) and the capture results (8.02 of 12.5 ns).

```
make crossings      # in the release checkout, CROSSINGS_RUN=build/full/seed3
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

| Crossing | Paths | Worst routed ns | Bound ns | Worst path |
|---|---|---|---|---|
| Host commands | 64 | 0.94 | 10 | u_host.u_command_fifo.wr_gray[2] to u_host.u_command_fifo.u_wr_to_rd.meta[2].M |
| Host responses | 289 | 5.19 | 10 | u_host.u_response_fifo.memory to src:rtl/host/usb_bridge.sv:160.DI |
| Host FIFO read pointers | 8 | 1.02 | 10 | u_host.u_command_fifo.rd_gray[1] to u_host.u_command_fifo.u_rd_to_wr.meta[1].M |
| FIFO peer resets | 6 | 1.33 | 7.5 | rst_record_sdram_n to u_record_fifo.u_wr_peer.meta.M |
| Sample register requests | 50 | 2.90 | 12.5 | sample_request[37] to table_addr[5].M |
| Sample register answers | 67 | 4.20 | 12.5 | src:rtl/common/req_ack.sv:72 to u_host.response_word_reg[43].DI |
| SDRAM register requests | 659 | 6.70 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/sdram/sdram_engine.sv:759.DI |
| Readout start | 175 | 3.13 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/readout/readout_engine.sv:60.DI |
| Handshake peer resets | 4 | 1.11 | 7.5 | u_host.rst_sdram_handshake_reg_n to u_host.u_sdram_handshake.u_dst_peer.meta.M |
| Loop running and over-rate | 2 | 3.17 | 12.5 | bnd_run to u_host.u_reg_file.u_loop_sync.meta[1].M |
| Domain reset state | 4 | 0.94 | 7.5 | rst_sdram_n to u_clock_reset.u_released.meta[2].M |
| Bridge PLL lock | 0 | | | |
| Reset enables | 24 | 2.91 | 7.5 | src:rtl/top/clock_reset.sv:196 to u_clock_reset.u_record_sdram.chain[1].LSR |
| Pair and unit resets | 42 | 1.99 | 7.5 | rst_usb_n to u_host.u_readout_sdram.chain[0].LSR |
| Capture commands | 96 | 5.90 | 12.5 | src:rtl/capture/capture_sequencer.sv:124 to src:rtl/capture/capture_side.sv:87.DI |
| Capture results | 782 | 8.02 | 12.5 | src:rtl/capture/capture_side.sv:553 to src:rtl/capture/capture_sequencer.sv:124.DI |
| Capture clock beats and drift | 3 | 1.61 | 12.5 | u_capture.fifo_drift to u_capture.drift_synchronizer.meta.M |
| Capture valid release | 3 | 1.63 | 12.5 | capture_valid to src:rtl/common/reset_sync.sv:12.LSR |
| Gearbox reset | 33 | 6.06 | 12.5 | u_capture.ddr_reset to pin:adc_data[14].LSR |
| Far-side samples | 68 | 0.97 | 12.5 | u_capture.far_fifo.write_gray[3] to u_capture.far_fifo.pointer_synchronizer.meta[3].M |
| Record words | 21 | 1.31 | 7.5 | u_record_fifo.rd_bin[9] to u_record_fifo.u_rd_to_wr.meta[9].M |
| Writer halt and reason | 8 | 2.63 | 7.5 | src:rtl/sdram/sdram_engine.sv:221 to src:rtl/record/record_packer.sv:336.DI |
| Readout active, clear and clock lost | 3 | 2.34 | 7.5 | readout_active to u_record.u_sdram_sync.meta[0].M |
| Readout words | 21 | 1.18 | 7.5 | u_host.u_readout.u_fifo.wr_bin[9] to u_host.u_readout.u_fifo.u_wr_to_rd.meta[9].M |
| Snapshot arm and done | 2 | 1.10 | 12.5 | u_snapshot.done_seq to u_snapshot.u_done_sync.meta.M |
| Snapshot BSN and invalid flag | 65 | 2.01 | 12.5 | src:rtl/snapshot/snapshot.sv:75 to src:rtl/snapshot/snapshot.sv:192.DI |
| Snapshot RAM | 16 | 0.00 | 12.5 | u_snapshot.lane_memory[8].memory to u_snapshot.lane_memory[8].memory.CLKB |

| Launch | Capture | Ours ns | nextpnr ns | Agree |
|---|---|---|---|---|
| <async> | clk_reg | 7.770 | 7.770 | yes |
| clk_capture_right | clk_reg | 6.823 | 6.823 | yes |
| clk_capture_right | clk_sample | 2.073 | 2.073 | yes |
| clk_reg | <async> | 7.990 | 7.990 | yes |
| clk_reg | clk_capture_right | 4.410 | 4.410 | yes |
| clk_reg | clk_sample | 6.057 | 6.057 | yes |
| clk_reg | clk_sdram | 6.702 | 6.702 | yes |
| clk_reg | clk_usb | 1.872 | 1.872 | yes |
| clk_sample | clk_capture_right | 2.561 | 2.561 | yes |
| clk_sample | clk_reg | 8.019 | 8.019 | yes |
| clk_sample | clk_sdram | 1.104 | 1.104 | yes |
| clk_sdram | clk_reg | 3.217 | 3.217 | yes |
| clk_sdram | clk_sample | 2.634 | 2.634 | yes |
| clk_sdram | clk_usb | 1.745 | 1.745 | yes |
| clk_usb | <async> | 5.029 | 5.029 | yes |
| clk_usb | clk_reg | 1.131 | 1.131 | yes |
| clk_usb | clk_sdram | 3.134 | 3.134 | yes |

2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.

## Release 1.1, commit b2ef15a, seed 3

On the committed seed of release 1.1, from a clean checkout of the release commit, every one
of the 2,515 paths between two clocks maps to a row of the right kind and stays below its
bound, and the rebuilt worst path of every pair of clocks equals nextpnr's within 0.01 ns
(17 of 17 pairs). The jitter bins run on clk_sample alone and add no crossing, so the path
count is that of release 1.0. The tightest rows are the SDRAM register requests (6.54 of
7.5 ns) and the capture results (8.13 of 12.5 ns).

```
make crossings      # in the release checkout, CROSSINGS_RUN=build/full/seed3
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

| Crossing | Paths | Worst routed ns | Bound ns | Worst path |
|---|---|---|---|---|
| Host commands | 64 | 0.92 | 10 | u_host.u_command_fifo.wr_gray[0] to u_host.u_command_fifo.u_wr_to_rd.meta[0].M |
| Host responses | 289 | 4.92 | 10 | u_host.u_response_fifo.memory to src:rtl/host/usb_bridge.sv:160.DI |
| Host FIFO read pointers | 8 | 1.26 | 10 | u_host.u_command_fifo.rd_gray[2] to u_host.u_command_fifo.u_rd_to_wr.meta[2].M |
| FIFO peer resets | 6 | 1.38 | 7.5 | u_host.rst_readout_sdram_n to u_host.u_readout.u_fifo.u_rd_peer.meta.M |
| Sample register requests | 50 | 2.34 | 12.5 | sample_request[35] to table_addr[3].M |
| Sample register answers | 67 | 3.49 | 12.5 | src:rtl/common/req_ack.sv:72 to u_host.response_word_reg[53].DI |
| SDRAM register requests | 659 | 6.54 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/sdram/sdram_engine.sv:759.DI |
| Readout start | 175 | 3.14 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/readout/readout_engine.sv:60.DI |
| Handshake peer resets | 4 | 1.38 | 7.5 | u_host.rst_sdram_handshake_reg_n to u_host.u_sdram_handshake.u_dst_peer.meta.M |
| Loop running and over-rate | 2 | 2.64 | 12.5 | bnd_run to u_host.u_reg_file.u_loop_sync.meta[1].M |
| Domain reset state | 4 | 1.20 | 7.5 | rst_sdram_n to u_clock_reset.u_released.meta[2].M |
| Bridge PLL lock | 0 | | | |
| Reset enables | 24 | 2.68 | 7.5 | src:rtl/top/clock_reset.sv:196 to u_clock_reset.u_record_sdram.chain[1].LSR |
| Pair and unit resets | 42 | 2.80 | 7.5 | src:rtl/common/reset_sync.sv:12 to u_host.u_sdram_handshake_sdram.chain[0].LSR |
| Capture commands | 96 | 3.88 | 12.5 | src:rtl/capture/capture_sequencer.sv:124 to src:rtl/capture/capture_side.sv:87.DI |
| Capture results | 782 | 8.13 | 12.5 | src:rtl/capture/capture_side.sv:553 to training_failed_event.DI |
| Capture clock beats and drift | 3 | 1.22 | 12.5 | u_capture.fifo_drift to u_capture.drift_synchronizer.meta.M |
| Capture valid release | 3 | 1.98 | 12.5 | capture_valid to src:rtl/common/reset_sync.sv:12.LSR |
| Gearbox reset | 33 | 5.83 | 12.5 | u_capture.ddr_reset to pin:adc_data[14].LSR |
| Far-side samples | 68 | 1.15 | 12.5 | u_capture.far_fifo.write_gray[0] to u_capture.far_fifo.pointer_synchronizer.meta[0].M |
| Record words | 21 | 1.23 | 7.5 | u_record_fifo.rd_gray[7] to u_record_fifo.u_rd_to_wr.meta[7].M |
| Writer halt and reason | 8 | 2.79 | 7.5 | src:rtl/sdram/sdram_engine.sv:221 to src:rtl/record/record_packer.sv:361.DI |
| Readout active, clear and clock lost | 3 | 1.95 | 7.5 | src:rtl/capture/capture_clock_monitor.sv:36 to u_sdram.u_engine.u_sync.meta[0].DI |
| Readout words | 21 | 1.40 | 7.5 | u_host.u_readout.u_fifo.rd_gray[1] to u_host.u_readout.u_fifo.u_rd_to_wr.meta[1].M |
| Snapshot arm and done | 2 | 0.97 | 12.5 | u_snapshot.arm_seq to u_snapshot.u_arm_sync.meta.M |
| Snapshot BSN and invalid flag | 65 | 1.78 | 12.5 | src:rtl/snapshot/snapshot.sv:75 to src:rtl/snapshot/snapshot.sv:192.DI |
| Snapshot RAM | 16 | 0.00 | 12.5 | u_snapshot.lane_memory[9].memory to u_snapshot.lane_memory[9].memory.CLKB |

## Release 1.0, commit 77ccd5a, seed 3

On the committed seed of the release every one of the 2,515 paths between two clocks maps to
a row of the right kind and stays below its bound, and the rebuilt worst path of every pair of
clocks equals nextpnr's within 0.01 ns. The capture fix removed the 306 stage-register paths
and, with the engines' states kept as written, most of the unnamed flops. The two
`merge_code` flops still take the name of a downstream LUT, so the map takes them by their
source line (the always block of the sequencer), and their captures in the merge engine are
held-word captures.

```
make crossings      # in the release checkout, CROSSINGS_RUN=build/full/seed3
2515 paths between two clocks, 0 without a row, 110 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
```

| Crossing | Paths | Worst routed ns | Bound ns | Worst path |
|---|---|---|---|---|
| Host commands | 64 | 0.94 | 10 | u_host.u_command_fifo.wr_gray[0] to u_host.u_command_fifo.u_wr_to_rd.meta[0].M |
| Host responses | 289 | 5.33 | 10 | u_host.u_response_fifo.memory to src:rtl/host/usb_bridge.sv:160.DI |
| Host FIFO read pointers | 8 | 1.20 | 10 | u_host.u_command_fifo.rd_bin[3] to u_host.u_command_fifo.u_rd_to_wr.meta[3].M |
| FIFO peer resets | 6 | 1.46 | 7.5 | rst_record_sdram_n to u_record_fifo.u_wr_peer.meta.M |
| Sample register requests | 50 | 2.08 | 12.5 | sample_request[34] to table_addr[2].M |
| Sample register answers | 67 | 3.16 | 12.5 | src:rtl/common/req_ack.sv:72 to u_host.response_word_reg[47].DI |
| SDRAM register requests | 659 | 6.55 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/sdram/sdram_engine.sv:759.DI |
| Readout start | 175 | 3.00 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/readout/readout_engine.sv:60.DI |
| Handshake peer resets | 4 | 0.97 | 7.5 | u_host.rst_sdram_handshake_reg_n to u_host.u_sdram_handshake.u_dst_peer.meta.M |
| Loop running and over-rate | 2 | 2.67 | 12.5 | bnd_run to u_host.u_reg_file.u_loop_sync.meta[1].M |
| Domain reset state | 4 | 1.33 | 7.5 | rst_sdram_n to u_clock_reset.u_released.meta[2].M |
| Bridge PLL lock | 0 | | | |
| Reset enables | 24 | 2.87 | 7.5 | src:rtl/top/clock_reset.sv:196 to u_clock_reset.u_record_sdram.chain[0].LSR |
| Pair and unit resets | 42 | 2.87 | 7.5 | rst_sdram_n to u_host.rst_readout_usb_n.LSR |
| Capture commands | 96 | 5.79 | 12.5 | src:rtl/capture/capture_sequencer.sv:124 to src:rtl/capture/capture_side.sv:87.DI |
| Capture results | 782 | 9.22 | 12.5 | src:rtl/capture/capture_side.sv:553 to src:rtl/capture/capture_sequencer.sv:124.DI |
| Capture clock beats and drift | 3 | 1.58 | 12.5 | u_capture.fifo_drift to u_capture.drift_synchronizer.meta.M |
| Capture valid release | 3 | 2.68 | 12.5 | capture_valid to src:rtl/common/reset_sync.sv:12.LSR |
| Gearbox reset | 33 | 6.60 | 12.5 | u_capture.ddr_reset to pin:adc_data[15].LSR |
| Far-side samples | 68 | 1.12 | 12.5 | u_capture.far_fifo.write_gray[3] to u_capture.far_fifo.pointer_synchronizer.meta[3].M |
| Record words | 21 | 1.20 | 7.5 | u_record_fifo.wr_bin[9] to u_record_fifo.u_wr_to_rd.meta[9].M |
| Writer halt and reason | 8 | 2.66 | 7.5 | src:rtl/sdram/sdram_engine.sv:221 to src:rtl/record/record_packer.sv:336.DI |
| Readout active, clear and clock lost | 3 | 2.12 | 7.5 | src:rtl/capture/capture_clock_monitor.sv:36 to u_sdram.u_engine.u_sync.meta[0].DI |
| Readout words | 21 | 1.37 | 7.5 | u_host.u_readout.u_fifo.rd_gray[5] to u_host.u_readout.u_fifo.u_rd_to_wr.meta[5].M |
| Snapshot arm and done | 2 | 1.41 | 12.5 | u_snapshot.arm_seq to u_snapshot.u_arm_sync.meta.M |
| Snapshot BSN and invalid flag | 65 | 2.19 | 12.5 | src:rtl/snapshot/snapshot.sv:75 to src:rtl/snapshot/snapshot.sv:192.DI |
| Snapshot RAM | 16 | 0.00 | 12.5 | u_snapshot.lane_memory[5].memory to u_snapshot.lane_memory[5].memory.CLKB |

The tightest rows are the SDRAM register requests (6.55 of 7.5 ns, the held request word of
the handshake into the SDRAM engine) and the capture results (9.22 of 12.5 ns). The sections
below are the record of the first run, on commit fcb3e33, which found the capture faults.

## What was run

The netlist of commit fcb3e33 was placed and routed again on seed 3 with the new hook:

```
PYTHON=python3 flow/pnr.sh 3 build/xing/seed3 /var/cache/lawu-cdr/fullB/build/synth/lawu_cdr_top.json
Info: SA placement time 685.12s
Info: Router1 time 797.32s
seed 3: met
```

The result is the committed one. Its Fmax figures and all 23 critical paths of `report.json`
equal those of the committed run, and `hold_capture.json` is byte for byte the same, so the
second post-route script leaves the hold capture untouched. The dump is 117 MB. The check
then took 11 s:

```
make crossings CROSSINGS_RUN=build/xing/seed3
3792 paths between two clocks, 451 without a row, 128 to or from pins and clock controls, tolerance 0.01 ns.
FAIL: no row for clk_reg src:rtl/capture/capture_sequencer.sv:123 to clk_capture_right src:rtl/capture/capture_side.sv:373.DI (136 paths, worst 3.73 ns)
FAIL: no row for clk_reg src:rtl/capture/capture_sequencer.sv:123 to clk_sample src:rtl/capture/capture_side.sv:373.DI (170 paths, worst 5.30 ns)
FAIL: no row for clk_reg cell:u_capture.sequencer.left_toggle_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI to clk_sample src:rtl/capture/capture_side.sv:86.DI (10 paths, worst 5.31 ns)
...
crossings: FAIL (451 failures)
```

The 451 failures are two groups in the capture unit, described below. Every other path maps
to a row of its kind and stays within its bound.

## Rows against their bounds

A row's worst path is the one with the least margin to its bound (the smaller period of its
two clocks). Names beginning with `src:` are always blocks named by their source line, where
Yosys left the register without its RTL name, and `pin:` names an I/O cell by its pin.

| Crossing | Paths | Worst routed ns | Bound ns | Worst path |
|---|---|---|---|---|
| Host commands | 64 | 0.94 | 10 | u_host.u_command_fifo.wr_gray[1] to u_host.u_command_fifo.u_wr_to_rd.meta[1].M |
| Host responses | 289 | 4.75 | 10 | u_host.u_response_fifo.memory to src:rtl/host/usb_bridge.sv:160.DI |
| Host FIFO read pointers | 8 | 0.97 | 10 | u_host.u_command_fifo.rd_bin[3] to u_host.u_command_fifo.u_rd_to_wr.meta[3].M |
| FIFO peer resets | 6 | 1.57 | 7.5 | u_host.rst_readout_usb_n to u_host.u_readout.u_fifo.u_wr_peer.meta.M |
| Sample register requests | 50 | 1.99 | 12.5 | sample_request[17] to unit_wdata[17].M |
| Sample register answers | 67 | 3.34 | 12.5 | src:rtl/common/req_ack.sv:72 to u_host.response_word_reg[32].DI |
| SDRAM register requests | 659 | 5.20 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/sdram/sdram_engine.sv:758.DI |
| Readout start | 175 | 2.90 | 7.5 | src:rtl/common/req_ack.sv:52 to src:rtl/readout/readout_engine.sv:60.DI |
| Handshake peer resets | 4 | 1.40 | 7.5 | u_host.rst_sdram_handshake_sdram_n to u_host.u_sdram_handshake.u_src_peer.meta.M |
| Loop running and over-rate | 2 | 3.34 | 12.5 | bnd_run to u_host.u_reg_file.u_loop_sync.meta[1].M |
| Domain reset state | 4 | 1.46 | 7.5 | rst_sdram_n to u_clock_reset.u_released.meta[2].M |
| Bridge PLL lock | 0 | | | |
| Reset enables | 24 | 2.40 | 7.5 | src:rtl/top/clock_reset.sv:196 to u_clock_reset.u_record_sdram.chain[0].LSR |
| Pair and unit resets | 42 | 3.48 | 7.5 | src:rtl/common/reset_sync.sv:12 to u_host.rst_sdram_handshake_sdram_n.LSR |
| Capture commands | 760 | 8.88 | 12.5 | src:rtl/capture/capture_sequencer.sv:123 to src:rtl/capture/capture_pair.sv:118.M |
| Capture results | 944 | 6.69 | 12.5 | src:rtl/capture/capture_side.sv:550 to src:rtl/capture/capture_sequencer.sv:123.DI |
| Capture clock beats and drift | 3 | 1.11 | 12.5 | u_capture.fifo_drift to u_capture.drift_synchronizer.meta.M |
| Capture valid release | 3 | 2.18 | 12.5 | capture_valid to src:rtl/common/reset_sync.sv:12.LSR |
| Gearbox reset | 33 | 5.96 | 12.5 | u_capture.ddr_reset to pin:adc_data[15].LSR |
| Far-side samples | 68 | 1.39 | 12.5 | u_capture.far_fifo.write_gray[1] to u_capture.far_fifo.pointer_synchronizer.meta[1].M |
| Record words | 21 | 1.11 | 7.5 | u_record_fifo.rd_gray[1] to u_record_fifo.u_rd_to_wr.meta[1].M |
| Writer halt and reason | 8 | 2.76 | 7.5 | src:rtl/sdram/sdram_engine.sv:221 to src:rtl/record/record_packer.sv:336.DI |
| Readout active, clear and clock lost | 3 | 3.16 | 7.5 | src:rtl/capture/capture_clock_monitor.sv:36 to u_sdram.u_engine.u_sync.meta[0].DI |
| Readout words | 21 | 1.40 | 7.5 | u_host.u_readout.u_fifo.rd_gray[4] to u_host.u_readout.u_fifo.u_rd_to_wr.meta[4].M |
| Snapshot arm and done | 2 | 1.32 | 12.5 | u_snapshot.arm_seq to u_snapshot.u_arm_sync.meta.M |
| Snapshot BSN and invalid flag | 65 | 2.09 | 12.5 | src:rtl/snapshot/snapshot.sv:75 to src:rtl/snapshot/snapshot.sv:192.DI |
| Snapshot RAM | 16 | 0.00 | 12.5 | u_snapshot.lane_memory[9].memory to u_snapshot.lane_memory[9].memory.CLKB |

The tightest row is the capture's result index into the pair apply registers, 8.88 ns of
12.5 ns, which is also nextpnr's worst `clk_reg` to `clk_sample` path. The readout FIFO and
the readout start handshake each have a peer-reset synchronizer on the same reset in the same
clock, and Yosys merged each pair into one flop, so two paths belong to both peer-reset rows.

Before and after, per pair of clocks (every path of that pair, not only the host's):

| Clocks | Host path out of context, all at 150 MHz (ns) | Whole design, committed seed (ns) |
|---|---|---|
| `clk_usb` to `clk_reg` | 1.12 | 0.97 |
| `clk_reg` to `clk_usb` | 0.99 | 1.93 |
| `clk_reg` to `clk_sample` | 0.97 | 8.88 |
| `clk_sample` to `clk_reg` | 2.77 | 6.59 |

## Agreement with nextpnr

For every pair of clocks the tool rebuilds the worst path from the dump and the speed grade
file, and fails unless it equals the critical path of nextpnr's report within 0.01 ns. All 18
pairs, the pin pairs included, agree to the picosecond:

| Launch | Capture | Ours ns | nextpnr ns |
|---|---|---|---|
| <async> | clk_reg | 7.609 | 7.609 |
| <async> | clk_usb | 5.106 | 5.106 |
| clk_capture_right | clk_reg | 6.691 | 6.691 |
| clk_capture_right | clk_sample | 1.843 | 1.843 |
| clk_reg | <async> | 8.150 | 8.150 |
| clk_reg | clk_capture_right | 5.923 | 5.923 |
| clk_reg | clk_sample | 8.883 | 8.883 |
| clk_reg | clk_sdram | 5.197 | 5.197 |
| clk_reg | clk_usb | 1.925 | 1.925 |
| clk_sample | clk_capture_right | 1.922 | 1.922 |
| clk_sample | clk_reg | 6.588 | 6.588 |
| clk_sample | clk_sdram | 0.973 | 0.973 |
| clk_sdram | clk_reg | 2.718 | 2.718 |
| clk_sdram | clk_sample | 2.759 | 2.759 |
| clk_sdram | clk_usb | 1.855 | 1.855 |
| clk_usb | <async> | 6.620 | 6.620 |
| clk_usb | clk_reg | 0.971 | 0.971 |
| clk_usb | clk_sdram | 2.905 | 2.905 |

## The planted crossing

`tools/tests/crossing_probe/run.sh` synthesizes a small two-clock design (a reset
synchronizer per clock, a gray FIFO, a handshake, a RAM read after a done toggle and a level
through `sync2`, all from `rtl/common`), places and routes it out of context with the same
post-route scripts and checks it against its own map. With `PLANT` defined, the level reaches
the other clock through one plain flop instead of `sync2`. The clean probe passed and the
planted one failed on exactly that path:

```
tools/tests/crossing_probe/run.sh build/xing/probe_run
31 paths between two clocks, 0 without a row, 0 to or from pins and clock controls, tolerance 0.01 ns.
crossings: pass (0 failures)
FAIL: no row for clk_a level_a to clk_b level.M (0.92 ns)
FAIL: row 'Level' has no routed path
crossings: FAIL (2 failures)
crossing probe: pass
```

`tools/tests/test_crossings.py`, part of `make model-test`, plants the same fault in a netlist
written by the test, and also a two-input gate in front of a synchronizer, a worst path that
disagrees with nextpnr, a table row missing from the map, a clock net off the map and a
missing dump, and a distributed RAM read across clocks that its row calls a held word. Each
one fails the tool as it should, and the clean netlist, an inverter in front of a synchronizer
and the same RAM read under a RAM row pass (9 tests, 1.7 s).

## Finding: capture engine stage registers

306 paths run from the five `result_index` flops of the capture sequencer (`clk_reg`) to the
34 eye-tracker stage flops (`stage_run`, `stage_best`) of each side engine, in `clk_sample`
and `clk_capture_right`, worst 5.30 ns. The stage registers load in every cycle from the pair
memories, and while an engine is idle the memory address is `result_index`, which the
sequencer steps while it reads the results. So these flops sample a value that changes in
another clock, with no synchronizer. Their contents are reloaded before the next sweep uses
them, so a metastable value does no harm today, but the capture is of none of the five kinds
and the map does not hide it. Loading the stage registers only while the engine is not idle
(an enable of `state != IDLE` in `capture_side`) makes `result_index` a held word for them,
after which `capture_side.sv:373` joins the captures of the Capture commands row. That change
was not made or run here.

## Registers that the FSM pass re-encodes

145 paths start at 8 flops with neither a register name nor a source line: the one-hot
re-encodings of the sequencer's `side_code` and `merge_code` and of each side engine's
`state`, which Yosys's FSM pass made (its log lists these registers as FSM state registers). By the
protocol they are held words, and the map has rules for them by name, but in the routed design
only their cell names are left. A first version of the map matched them by cell name. On a
routing of the working tree (below) Yosys gave the five `result_index` flops cell names of the
same pattern, and that rule silently took the 306 stage-register paths as held words. The map
now never matches cell names, and these paths fail. `(* fsm_encoding = "none" *)` on the three
registers stops the re-encoding on the capture unit synthesized alone (the FSM pass then
reports only the merge engine's state). Whether the names then reach the routed design was
not checked.

## The same check on the working tree

The working tree of 01:50 (HEAD 5b13ce9 with uncommitted RTL edits in the host, lanes, record,
SDRAM and top) was synthesized and placed and routed on seed 3 with the current `flow/pnr.sh`
(all five clocks met). `make crossings` found the same 451 paths without a row (306 of them the
stage registers) and nothing else. It also showed that the flash port now drives its clock
pin through USRMCLK, which nextpnr times as an asynchronous end, and the tool had taken
USRMCLK as untimed (7.97 ns against nextpnr's 8.12 ns from `clk_reg` to the pins, caught by
the comparison). USRMCLK is now timed like nextpnr does and counts as a pin, and both runs
agree with nextpnr on all 18 pairs.

## The clk_sdram reset synchronizer

The hold record showed the reset of the `clk_sdram` reset synchronizer 2.5 ns late on its own
clock (-1.27 and -2.54 ns from `clk_reg` to `clk_sdram`, read as if both clocks had aligned
edges). Those runs were made before the SDRAM controller landed, when `clk_sdram` drove only
the three flops of the synchronizer and the PLL feedback. nextpnr-ecp5 promotes a clock to a
global network only when it drives at least five clock pins, and the logs of those runs list
the other four clocks as promoted and not `clk_sdram`, so its three loads were clocked through
general routing. The figure was harmless, since a reset synchronizer resolves its release
whatever the skew and the three flops shared one late clock. It would have cost setup margin
(2.5 ns of 7.5 ns) once the synchronizer released flops on the global network. In this run
`$glbnet$clk_sdram` has 1,670 loads at 0 ns, the three synchronizer flops among them, so
nothing needs fixing. The crossing check fails on any clocked cell whose clock net is not one
of the five global nets, so a clock left off the global network cannot pass unseen.

## Not checked

- The check takes nextpnr's model as it is: maximum delays and no skew between the global
  clocks of different domains.
- Contents that cross inside a DP16KD (record FIFO, readout FIFO, snapshot) have no routed
  delay and are listed at 0 ns. Distributed RAM read across clocks is timed from its write
  clock with the RAM's clock-to-output delay (0.714 ns), which nextpnr does not do, so those
  paths are outside the comparison with nextpnr.
- Multipliers are modelled coarsely (one clock-to-output and one setup per port group). None
  lies on a crossing.
- Several map entries name a register by the source line of its always block, because Yosys
  dropped its name. They must follow the RTL, and an edit that moves them shows up as paths
  with no row, not as a pass.
- Neither proposed change in the capture unit was made or run on the full design.
