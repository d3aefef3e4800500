# Answers to the open questions of the interface

IF = Interface of lawu-cdr (doc/interface.rst), HP = Host protocol (doc/host_protocol.rst),
RM = Register map (descriptions in spec/lawu.toml, generated into doc/registers.rst). Where a
row names no test for part of an outcome, it says why none can be written. A few rows also
mention scratch runs of the top-level testbench that are not kept.

| Q | Answered in | Test that covers the outcome |
|---|---|---|
| 1 | IF Ports, paragraph after the port table; IF intro (included documents belong to the interface) | `make pin-plan` (`tools/check_pin_plan.py`, constraints against Pin and bank plan and the interface's pulls) fails: the 56 inputs and inouts other than the LVDS pairs and `reset_n` have no PULLMODE, so they get the device default, a pull-down; termination, pull-up, pins, standards, drive and slew pass; the pads themselves are not simulated |
| 2 | IF Registers, Writable registers (bits kept, legal values, outcome outside) | masking: tb_host case_write_readback and case_sample_registers; stored as written with nothing clamped or flagged: interface_outcomes (P_INIT 0x10000000, B_INIT 0xF0000000 and PHASE_GAIN 0xFFFF read back, NCO_P and NCO_B show them while run is clear, FLAGS, SLIP_COUNT and DEFER_COUNT stay zero); `P` held outside the clamp through the holds: tb_loop_nco test_hold_keeps_p_outside_clamp; zero in HIST_BLOCKS and BSN_SYNC_PERIOD: test_blocks_written_zero, test_sync_period_written_zero; no test for the loop with gains outside their values or `P` at 1.0 or less, which the interface gives only as what can happen, with no rule to check |
| 3 | HP Where requests meet (three train_start rows, ADC_SPI write during training) | tb_capture: start_during_training, start_while_absent, start_at_clock_return, start_in_second_cycle, spi_during_training; start_during_reset; start_in_first_cycle (a second run, as the corrected row gives it) |
| 4 | HP Readout, first paragraph; HP Commands and responses (opcode 4) | tb_readout (header and trailer words), record_readout and reset_record_readout (Readout check) |
| 5 | HP Readout, paragraph on the first data word | tb_readout scenario "readout during a record" checks the data; the 187-cycle figure was measured in a copy of it with one extra print (not kept), the committed test does not check the latency |
| 6 | HP Where requests meet, RECORD_CONTROL.start behind a readout | ignored start: tb_record "readout stop"; start accepted after the trailer: tb_readout "start after the trailer" |
| 7 | RM RECORD_STATUS.reason | tb_record scenarios full, stop, run cleared, invalid, missing/repeated BSN, short block, spacing, readout stop, clock loss, clk_sdram reset; OVERFLOW in "record during SDRAM init" (state, complete descriptor, words within the last block); STOP also in record_readout; RESET in reset_record_readout |
| 8 | IF intro, second paragraph | top-level checks (record, histograms, profile, snapshot, model register reads) in every case |
| 9 | IF Loop and NCO, Deferral, slip and over-rate; HP Where requests meet (run row) | tx_fast_100ppm, tb_loop_nco test_grace_case_reaches_the_flag |
| 10 | IF Registers, Formats | definitions; the model and package are generated from the same table (gen_formats.py --check) |
| 11 | HP Register bus, first paragraph | statement, no test needed |
| 12 | IF intro (Record format included, layout summary) | record_readout, reset_record_readout (descriptor and data words against the model) |
| 13 | HP Model check, first paragraph | statement |
| 14 | IF Ports, ADC inputs | tb/test_adc_model.py and the capture check of every case |
| 15 | IF Ports, ADC inputs | frame 1100 driven in every case; tb_capture frame_absent, frame_broken_in_marker (1110 in marker mode only), frame_break_after_training |
| 16 | IF Ports, ADC inputs; IF Registers, Formats (adc_code) | capture check and snapshot check of every case |
| 17 | IF Ports, ADC inputs (pattern table, run time) | tb_capture (205.9 to 213.5 us), clock_stop |
| 18 | IF Ports, ADC inputs (skew envelope) | tb_capture (900 ps, wrap pair), pair_skew_wrap, right_phase_sweep; failing envelope: tb_capture pair_no_eye (pair 21 held low), pair_two_words (pair 10 eight bits late) |
| 19 | IF Ports, ADC inputs (monitor paragraph) | tb_capture loss_flags and start_while_absent (clock_present falls 811 to 831 ns after the last edge, against 750 to 880 ns), loss_flags and gap_820ns (FLAGS and LOSS_COUNT one cycle, flag_clock_loss and led[2] two cycles after clock_present); clock_stop |
| 20 | IF Ports, ADC inputs | tb_capture gap_200ns and gap_680ns (unseen, nothing changes), gap_820ns (seen) |
| 21 | RM PAIR_LOCK | all ones: power_up_train; tb_capture pair_lock_cleared (zero in the second cycle of every run, during a run and after a run that failed before its check); the frame fails the run instead of having a bit: frame_absent, frame_broken_in_marker |
| 22 | RM PAIR_TAP (0x0031 reads zero) | status OK in the register sweep of every case; tb_capture pair_tap_33 (register read and entry 33 in every cycle) |
| 23 | RM PAIR_TAP and PAIR_LOCK | tb_capture pair_tap_live (sweep result with slips cleared read during the run), pair_no_eye (kept after a failed run), pair_lock_cleared |
| 24 | RM FIFO_OFFSET; IF Ports, ADC inputs | tb_capture (offsets 5 to 7, offset step on every restart) |
| 25 | RM STATUS.training_failed | tb_capture status_failed_clear (clears in the first cycles of the next run, set until then, for a clock-return run and a train_start run) |
| 26 | RM CONTROL.auto_retrain; IF Ports, ADC inputs (235 us after reset_n) | start by itself: power_up_train; tb_capture valid_after_reset (206.0 us) |
| 27 | RM TRAIN_COUNT | passes counted: power_up_train, clock_stop; tb_capture failed_not_counted and every failing run of the failures and restarts scenarios |
| 28 | RM TRAIN_CYCLES | tb_capture train_cycles_end (saturation), start_during_training (kept during a run), pair_two_words (kept after a failure); start event: clock_stop |
| 29 | IF Ports, ADC inputs (1 ms rule) | clock_stop (retrain within 1 ms and TRAIN_CYCLES) |
| 30 | IF Ports, ADC inputs | tb_capture auto_retrain_clear (no run and no capture for 20 us, the pending run within 4 cycles of setting auto_retrain) |
| 31 | IF Ports, ADC control SPI | tb_capture adc_spi_timing on every frame (80 ns, 160 ns, 20 ns, mosi on falling edges, idle levels); spi_during_training (answer driven only 35 to 45 ns after each falling edge reads back) |
| 32 | IF Ports, ADC control SPI | tb_host case_spi (busy and the previous frame during a transfer) |
| 33 | IF Ports, SDRAM pins | SDRAM model command checks in every case; tb_readout power-up (104.2 us) |
| 34 | IF Ports, SDRAM pins | tb_readout and the record check compare the SDRAM model's word array |
| 35 | IF Ports, SDRAM pins | SDRAM model timing checks in every case; board delays not modelled |
| 36 | IF Ports, SDRAM pins (levels in reset, undefined before the PLL, NOP with masks low) | four-state run, `sdram_before_clock`, `sdram_inhibit`, `sdram_init` and `sdram_idle` (runs/fourstate, Pin levels) |
| 37 | IF Ports, Bridge, flash and indicator pins | four-state pins scenario: `power_up_command` (a read presented during the reset is answered after it), `reset_levels` (no read strobe in reset), `usb_reset_fall` and `usb_reset_rise` (not stretched, 60 to 80 ns, untouched by opcode 3), `usb_reset_n_kept` (untouched by RESET_CONTROL 0xF and a bridge PLL loss) |
| 38 | HP Word transfers | tb_host case_byte_enables |
| 39 | HP Commands and responses, paragraph after the status table | tb_host case_partial_command |
| 40 | HP Word transfers | back pressure exercised by the host model's stalls in every case; entries: tb_host case_fifo_entries (behind an ADC_SPI write that a training run holds, the FPGA takes 7 whole commands and 2 words of an eighth, then nothing until the bus master moves on) |
| 41 | HP Word transfers | tb_host bridge pin monitor in case_usb_reset, case_several_resets and case_usb_clock_loss |
| 42 | IF Ports, Bridge, flash and indicator pins | tb_flash_port edge checks (clock from u_usrmclk.mclk) |
| 43 | IF Ports, Bridge, flash and indicator pins | tb_flash_port requests_during_transfer |
| 44 | IF Ports, Bridge, flash and indicator pins | tb_flash_port requests_during_transfer |
| 45 | IF Ports, Bridge, flash and indicator pins | tb_flash_port (FLASH_DATA read held, bytes below 4) |
| 46 | IF Ports, Bridge, flash and indicator pins | statement (no protection in the module) |
| 47 | IF Ports, LED table | `led_follow` (polarity and sources), `loss_pins_*` steps (`led[2]` clears with FLAGS); heartbeat: tb/unit/host test_heartbeat (the register file alone over one and a half periods: low after the reset, first rise 335.54 ms later, high for 335.54 ms, period 671.09 ms, low at once in a clk_reg reset and after it) |
| 48 | IF Ports, LED table and the paragraph below it | `led_follow` (one clk_reg cycle late), `reset_levels` and `reg_reset_levels` (low in a board reset, a system PLL loss and opcode 3), flags set also in clock_stop and tx_fast_100ppm |
| 49 | IF Ports, Bridge, flash and indicator pins | four-state pins scenario: 5 ns `reset_n` pulse resets every domain (`domains_reset`, `control_after_pulse`), `first_answer_after_pulse` (507 ns), `usb_reset_rise` |
| 50 | HP Resets table (system PLL row) | four-state pins scenario: `lock_loss_command_dropped`, `status_after_lock_loss`, `flags_after_lock_loss`, `loss_count_after_lock_loss`, `domains_reset` and `reset_levels` during the forced loss |
| 51 | HP Addresses | tb_host case_address_sweep; UNMAPPED list of the register sweep in every case |
| 52 | IF Registers, Writable registers; HP Addresses | tb_host case_write_readback (LEVEL_SHIFT 0x1F, gains, CLASS_WEIGHT) |
| 53 | HP Addresses; IF Registers, Writable registers | tb_host (LEVEL_INIT 0x8001, LANE_OFFSET 0xF0); interface_outcomes (LANE_OFFSET written 0x00008000 reads 0, LEVEL_INIT written 0x00018000 reads 0xFFFF8000) |
| 54 | HP Addresses | reads of write-only registers in the register sweep; a write of zero to RESET_CONTROL: tb_host case_write_zero; zero to all four while the snapshot, the gate and a record are armed: interface_outcomes `zero_writes` (all three stay armed, no domain goes into reset, run stays set) |
| 55 | RM PROFILE_STATUS.ready | release in tb_ssc_profile; test_status_writes_other_than_release (a write without the ready bit changes nothing) |
| 56 | HP Where requests meet (FLAGS.clock_loss row) | over-rate re-set: tb_host case_flags; clock_loss cleared while absent: retrain_outcomes (cleared 3 us into a 10 us stop, still clear during the stop and after the return, LOSS_COUNT 1) |
| 57 | RM RESET_CONTROL | tb_host case_reset_extended |
| 58 | RM STATUS.pll_locked, usb_pll_locked | tb_host case_registers (STATUS 0x0303) |
| 59 | IF Loop and NCO, second paragraph; RM NCO_P, NCO_B, NCO_R, LEVEL | run start from P_INIT and B_INIT: broadcast check of every case; reads while run is clear: interface_outcomes (NCO_P 0x10000000, then the legal P_INIT a few cycles after its write, NCO_B 0xFC000000 for B_INIT 0xF0000000, NCO_R 0) |
| 60 | IF Loop and NCO, first paragraph; IF Formats; RM NCO_B | NCO_B bits 33:2 in tb_host case_sample_registers (stand-in value); not read against the model at the top |
| 61 | IF Loop and NCO; RM P_INIT | every case sets P_INIT for its baud rate |
| 62 | IF Loop and NCO, hold paragraph; RM NCO_STATUS.hold | clock_stop (model match through the hold), tb_loop_nco test_hold_keeps_p_outside_clamp |
| 63 | IF Loop and NCO, Lock, tracking and latency | Lock check of the top-level testbench (internal signals, not pins) |
| 64 | IF Loop and NCO, Lock, tracking and latency | bit-exact checks of every case; the TIE itself is a model run |
| 65 | IF Loop and NCO, Deferral, slip and over-rate (constant-table example) | example figures from the model only (datapath.run, run for this answer); no RTL test of it; slips in tx_fast_100ppm |
| 66 | IF Loop and NCO, class paragraph | Lanes check of every case |
| 67 | IF Loop and NCO | lane_offsets (LEVEL against the model); LEVEL while run is clear: interface_outcomes (LEVEL 4 l + 1 of lanes 0, 7 and 15 read the LEVEL_INIT[1] just written, 4 l + 3 its reset value); levels from LEVEL_INIT at every run: lane check of the cases with a restart (acquire_offset, p_clamp) |
| 68 | IF Where requests meet (any sample register) | one lane per write, every bit in one cycle: tb_host case_lane_settings (each of 16 LANE_OFFSET and 16 LANE_GAIN writes changes its own lane's output in exactly one clk_sample cycle and no other lane's); the set from which a setting applies is free, so no test fixes it |
| 69 | IF Where requests meet (LOOP_CONTROL.run row) | record: tb_record "run cleared"; gate: tb_residual_hist test_run_cleared_in_a_gate (run cleared in the second of four blocks, the gate runs its length and holds only the 81 sets before, PDJ_SETS 81); profile: test_inactive_keeps_lock_and_results[run] |
| 70 | IF Loop and NCO, Deferral, slip and over-rate; RM OVER_RATE_BSN | tb_bsn_source test_over_rate_bsn |
| 71 | IF Loop and NCO, Lock, tracking and latency | Latency check of every case (internal); the record method: interface_outcomes (record and snapshot from the same sync, the record's entries equal the model at LOOP_DELAY 12 and differ at 11 and 13) |
| 72 | IF Block numbers | tb_bsn_source test_numbering_sync_and_latch, Block numbers check of every case |
| 73 | IF Block numbers (table) | disable and restart: tb_bsn_source; record ending with BSN_ERROR on disable: tb_record "BSN disabled" |
| 74 | IF Block numbers (table) | BSN_INIT at the next enable: tb_bsn_source; test_sync_period_written_while_enabled |
| 75 | IF Block numbers; IF Writable registers; RM BSN_SYNC_PERIOD | test_sync_period_written_zero (stored as 1) |
| 76 | IF Block numbers; RM BSN_LOW | test_bsn_counters (wrap), tb_bsn_source (latch), tb_bsn_counters (BSN_LOW before the first enable and after it); test_sync_across_the_wrap |
| 77 | IF Block numbers (ADC clock stop row) | clock_stop (Block numbers check across the stop) |
| 78 | IF Block numbers, last paragraph | tb_record "missing BSN", "repeated BSN", "short block"; at the pins: interface_outcomes `bsn_restart_record` (a restart far ahead of the count ends the record with BSN_ERROR, BSN_MONITOR is 0 or 65,535 and equals the descriptor's; the run gave 65,535) |
| 79 | IF Snapshot | tb_snapshot, record_readout (Snapshot check) |
| 80 | IF Snapshot | tb_snapshot; at the top: interface_outcomes (the table on during the fill and through a training run, 608 of the 704 words read came from cycles with the table on and equal the TABLE entries, the others the ADC codes) |
| 81 | IF Snapshot table; IF Where requests meet | tb_snapshot (second arm while filling) |
| 82 | IF Snapshot table | tb_snapshot (arm without syncs held 4,096 cycles, a second arm ignored, cancelled only by a clk_sample or clk_reg reset; arm with clk_sample stopped held until the return; arm during a clk_sample reset); BSN_CONTROL.enable clear itself only at the top level |
| 83 | IF Snapshot | tb_snapshot (invalid cycle inside the fill) |
| 84 | IF Snapshot table; RM SNAPSHOT_ADDR, SNAPSHOT_DATA | tb_snapshot (step while done is clear, wrap, bits 12:0) |
| 85 | IF Snapshot; RM SNAPSHOT_PARITY_ADDR | tb_snapshot (corrupted words, first error kept, cleared by arm) |
| 86 | IF Snapshot table | tb_snapshot (clk_sample reset in mid-fill, clk_reg reset) |
| 87 | IF Snapshot table | tb_snapshot (a stop in mid-fill pauses it, the retrain cycles are stored with invalid set, done after the 2,048th cycle) |
| 88 | IF Snapshot, last paragraph | tb_snapshot (register port in service during the clk_sample reset, every register answered with clk_sample stopped); at the top: retrain_outcomes (SNAPSHOT_STATUS, SNAPSHOT_ADDR, both BSN halves, SNAPSHOT_PARITY_ADDR and SNAPSHOT_DATA answered OK during a 10 us stop) |
| 89 | IF Histograms | tb_residual_hist (model counts), record_readout (Histograms check) |
| 90 | IF Histograms | tb_residual_hist test_random_gates_accumulate, test_requests_in_the_sync_cycle |
| 91 | IF Histograms and its table | tb_residual_hist test_requests_against_state |
| 92 | IF Histograms table; IF Where requests meet | tb_residual_hist (reads while busy) |
| 93 | IF Histograms; RM HIST_COUNT_HIGH | tb_residual_hist readout; test_address_step_across_classes (bin 511 into the next class, classes 12 to 15 read zero) |
| 94 | IF Histograms; RM HIST_COUNT_LOW | test_hist_counters test_bins_stop_at_full_count |
| 95 | IF Histograms table; IF Writable registers | tb_residual_hist test_requests_in_the_sync_cycle; test_blocks_written_zero |
| 96 | IF Histograms table | reset in mid-gate: tb_residual_hist; test_gate_without_sets_and_with_invalid_sets (loop stopped, invalid sets of a clock stop), test_gate_with_the_source_disabled |
| 97 | IF Histograms; RM HIST_FIRST_BSN, HIST_LAST_BSN | tb_residual_hist gate BSN checks after the gate; test_gate_bsn_read_during_gates |
| 98 | IF Histograms, last paragraph | test_clock_like_gate_total (256 per block in classes 2 and 9); against CROSS_COUNT: pdj_clock_full (a gate of 72 blocks of the clock-like pattern, 18,432 counts in the bins read, 256 x 72, and CROSS_COUNT up by at least that between a read before the arm and one after done, MISS_COUNT unchanged) |
| 99 | IF Histograms table; IF Where requests meet | test_arm_as_busy_falls (arms swept from four cycles before the measured fall to four after: ignored, then armed, switching within one cycle of the fall) |
| 100 | IF, SSC profile (set, d, e, units); RM PROFILE_PERIOD | tb/unit/profile test_profile_freezes (results against the model), case profile_ssc |
| 101 | IF, SSC profile (lock at third crossing, 1,024 to 65,535 sets, 1/16 window) | test_accept_window_and_limits, test_unlock_on_bad_period |
| 102 | IF, SSC profile table (other buffer not free) | test_double_buffering (second buffer takes more periods) |
| 103 | IF, SSC profile table (release in the completing cycle) | test_buffer_free_after_release, test_release_after_scan (neighbouring cycles) |
| 104 | IF, SSC profile (zero while not ready, 0x3FF to 0x400, 0x7FF to 0) | test_register_port, test_profile_freezes |
| 105 | IF, SSC profile (results change only as ready rises, kept after release) | test_profile_freezes (early read), test_double_buffering (results held) |
| 106 | IF, SSC profile table (enable or run cleared); RM PROFILE_STATUS.locked | test_enable_write_timing (results kept); test_inactive_keeps_lock_and_results (enable and run cleared) |
| 107 | IF, SSC profile table (PROFILE_PERIODS, PROFILE_HYST while running) | masks in test_register_port; test_periods_written_while_running, test_hyst_written_while_running |
| 108 | IF, SSC profile table (run cleared, clock stop or retrain) | test_inactive_keeps_lock_and_results[run], test_retrain_while_locked (retrain, and a 3 us clk_sample hold ahead of it) |
| 109 | IF, SSC profile (depth, rate and shape rules, rho table) | runs/profile (24 model cases), case profile_ssc |
| 110 | IF, SSC profile (bin stops at 255, sums cannot overflow) | test_count_saturation |
| 111 | IF, Where requests meet (record packer, both bits act as a stop) | tb_record "start and stop together" (ended, armed, idle and running) |
| 112 | IF, Record and readout (start taken in states 0 and 3); RM RECORD_STATUS.state | tb/unit/record scenarios arm again from state 3 |
| 113 | IF, Record and readout (armed until a valid sync set, never refused) | tb_record "armed while BSN disabled", "armed while run clear", "armed over invalid syncs" and "armed in clk_sdram reset"; a start while the ADC clock is absent: retrain_outcomes (RECORD_CONTROL write and RECORD_STATUS read answered CLOCK_ABSENT, RECORD_STATUS unchanged after the return) |
| 114 | IF, Record and readout (FULL after 349,525 blocks, no wrap) | tb_record +full and runs/full_length (outside CI) |
| 115 | IF, Record and readout (END_BSN, RECORD_WORDS against RECORD_BLOCKS); RM RECORD_END_BSN | tb_record check_record (STOP: blocks equal, whole bursts) |
| 116 | IF, Record and readout (overflow only before SDRAM init) | tb_record "record during SDRAM init" |
| 117 | IF, Record and readout (event table) | tb_record clock loss, run cleared, clk_sample reset, clk_sdram reset; case reset_record_readout |
| 118 | IF, Record and readout (register table); RM RECORD_DESCRIPTOR | tb_record (zero before any record and after a clk_sdram reset, equal to SDRAM at the end, live reads in "registers during a record") |
| 119 | IF, Where requests meet (SDRAM row) | running record: tb_record "readout stop"; armed record: tb_readout "readout while armed" |
| 120 | HP, Readout (SDRAM contents as they stand, OK) | tb_readout "full rate" (before any record) and "readout past the record" |
| 121 | HP, Readout (header sent, waits for initialization) | case reset_record_readout (readout right behind a clk_sdram reset, either outcome) |
| 122 | HP, Readout (page of 256 words, 8 header and trailer words, 512 n + 60 bound) | tb_readout: 8,192 words in 8,192 cycles, and the 512 n + 60 bound in "full rate" (8,220 cycles for 16 pages) and in the one-page readouts (541 to 543 cycles) |
| 123 | HP, Readout (cut readout, 1 ms rule) | tb_host case_pll_loss_readout and case_board_reset_readout (bridge PLL loss and board reset after 201 words: an OK header and data, no trailer, nothing in the next 1 ms, the next command answered OK); the top-level testbench can't stop the bridge clock |
| 124 | HP, Readout (no time-out on usb_txe_n) | tb_readout "txe_n stalls" (30%) and "long txe_n hold" (250 us) |
| 125 | IF, Where requests meet (same sync, arm while BSN disabled) | record part: tb_record "armed while BSN disabled"; all three: interface_outcomes (snapshot, gate and record armed with the source off, SNAPSHOT_BSN, HIST_FIRST_BSN and RECORD_START_BSN all BSN_INIT 0x5000) |
| 126 | IF, Conditioning and sums (rule, 0x4000 unity, rounding, saturation) | tb/unit/cond test_capture_path, test_sums; case lane_offsets |
| 127 | IF, Conditioning and sums (entry 16 j + i, 64-cycle repeat) | test_table_path, case table_toggle |
| 128 | IF, Conditioning and sums (tied to the rise of enable only) | case table_toggle |
| 129 | IF, Conditioning and sums (no valid flag, valid while enabled) | test_table_path |
| 130 | IF, Conditioning and sums; RM TABLE | bits 31:8: tb_host TABLE[5]; kept through a clk_sample reset: test_reset_keeps_the_table (read back and fed from entry 0 again); TABLE_CONTROL.enable cleared by the reset only at the top level |
| 131 | IF, Conditioning and sums (one cycle) | case table_toggle |
| 132 | IF, Conditioning and sums (needs the ADC clock) | case clock_stop (CLOCK_ABSENT during a stop) |
| 133 | IF, Writable registers (15:0 kept, 0 empty interval) | test_sums (interval 0) |
| 134 | IF, Conditioning and sums (second cycle after the answer, done + 3) | test_sums (done row) |
| 135 | IF, Conditioning and sums (formats, one sample per cycle, no overflow) | test_sums; overflow by arithmetic only |
| 136 | IF, Conditioning and sums table | test_interval_written_during_interval (2 changed to 1 and 1 to 3 in an interval); the register write path only at the top level |
| 137 | IF, Conditioning and sums (invalid cycles add zero; clock stop row) | test_sums (20% invalid cycles); test_conditioning test_clock_stop (3 us stop and 120 invalid retrain cycles during an interval and after done); CLOCK_ABSENT answers during the stop only at the top level |
| 138 | IF, Conditioning and sums table (order free) | test_restart_clears_done (restart after done); test_start_at_the_end_of_an_interval (starts 3 cycles before to 6 after 64 x SUM_INTERVAL: abandoned up to 2, published from 3, nothing else seen) |
| 139 | IF, Resets (board reset table) | `reset_levels` in both four-state scenarios, in the pins scenario also while the PLL locks 2 us after `reset_n` rose; SDRAM pins by `sdram_before_clock` and `sdram_inhibit` |
| 140 | IF, Resets (opcode 3 row); IF, Resets (sclk divider) | tb_host case_spi_reset |
| 141 | IF, Resets (opcode 3 row) | case reset_each_domain (flash read after a reset in mid-transfer) |
| 142 | IF, Resets (opcode 3 row) | the loop holding through the retrain: case reset_each_domain (clk_reg reset, model match); a running record: retrain_outcomes (the record ends with CLOCK_LOSS, reason 8, as Interface, Resets gives it since the plan of release 1.3; it gave INVALID when the test was written); the gate and the sum interval see invalid sets as in any retrain (retrain_outcomes with train_start, test_gate_without_sets_and_with_invalid_sets, test_clock_stop); the profile estimator "usually unlocks", which gives no rule to check |
| 143 | IF, Resets (opcode 3 row) | tb_host case_reg_reset_flags |
| 144 | IF, Snapshot (existing rows); IF, Resets (opcode 3 row) | snapshot unit testbench |
| 145 | IF, Resets (RESET_CONTROL.sample row); IF, Record and readout | case reset_each_domain, tb_record, hist and profile unit testbenches |
| 146 | IF, Resets (sample row: lasts until the clock returns) | tb_host case_status_order (RESET_CONTROL.sample written with the clock stopped: STATUS.sample_in_reset still set 2 us later, P_INIT at its reset value after the return) |
| 147 | IF, Resets (capture_right row) | capture unit testbench, case reset_phase_sweep |
| 148 | IF, Resets (sdram row); IF, Record and readout | tb_record "clk_sdram reset", case reset_record_readout |
| 149 | IF, Resets (usb row); HP, Where requests meet | tb_host case_usb_reset, case reset_each_domain |
| 150 | HP, Resets (bridge PLL row); HP introduction | tb_host case_usb_clock_loss (executing command done, response dropped), case_pll_loss_queue (queued and partial commands dropped), case_pll_loss_readout |
| 151 | HP, Resets (0.5 us rule) | case reset_each_domain reports the first answer; the bound: interface_outcomes `reset_bounds` (for clk_sdram and clk_sample a command right behind the RESET_CONTROL write is answered RESET with STATUS showing the domain in reset, and one sent 0.5 us after the write's response is answered OK); clk_usb fences the commands behind it (reset_each_domain) |
| 152 | HP, Commands and responses (status order) | tb_host case_status_order |
| 153 | HP, Resets (several bits) | tb_host case_usb_reset (two bits), case_several_resets (with the usb bit) |
| 154 | IF, Resets (sclk divider restarts per frame) | tb_host case_spi_reset (first frame after the reset timed against the ADC control SPI figures) |
| 155 | IF, Where requests meet; IF, ADC clock stop (loop row) | case clock_stop (model match after the return, so the loop goes on from the held state); hold clear time: retrain_outcomes (NCO_STATUS.hold clears 200 ns after capture_valid rises, against 0.3 us, after the clock return and after a training run) |
| 156 | IF, ADC clock stop table | tb_record clock loss, snapshot and hist unit testbenches; profile: test_retrain_while_locked[True]; sums: test_conditioning test_clock_stop; table pointer: test_table_pointer_across_a_clock_stop; BSN source: test_bsn_source test_clock_stop (each a pause of clk_sample, which the unit cannot see apart from the retrain's invalid cycles) |
| 157 | HP, Clock absence (1.15 us) | tb_host case_clock_stop_bound (1,114 ns at the pins) |
| 158 | HP, Clock absence (slow or resuming dco) | host Rumur model; at the pins with a clock as specified: retrain_outcomes (six SUM_INTERVAL writes sent 30 cycles ahead of a 10 us stop, 1 answered OK and 5 CLOCK_ABSENT, and the register holds exactly the last one answered OK); no test of the slow or resuming `adc_dco` that opens the window, because the interface specifies `adc_dco` only at 160 MHz and stops of 2 us or more, and the ADC model makes nothing else |
| 159 | IF, Register ports of the units | test_sample_unit_port (unit timeout); no built unit near it: by reading the RTL |
| 160 | IF, ADC inputs (existing text) | capture unit testbench, case clock_stop |
| 161 | HP, Commands and responses (status order) | tb_host case_status_order |
| 162 | HP, Commands and responses | tb_host case_registers (opcodes 0 and 9) |
| 163 | HP, Commands and responses | tb_host case_reserved_bits |
| 164 | HP, Commands and responses | tb_host case_reg_reset (address 0 only); seen once in the scratch run exp2, not a committed test |
| 165 | HP, Readout (no command refused) | tb_readout "unaligned and high bits" (start 0x000403, bits 15:8 of w3 set, w1 = 0) |
| 166 | HP, Addresses (1 us and the wait table) | tb_host case_bounds, case_spi_waits, case_flash_waits |
| 167 | HP, Addresses | register_sweep and interface_outcomes `address_sweep` (every write-only register read zero with OK) |
| 168 | IF, Where requests meet (NCO row) | baud80_ssc (its 512 NCO_B reads, sent 16 back to back, each come from a later set than the read before, since `B` moves in every set and its value names the set); NCO_P beside NCO_B and two LEVEL words have values that name no set, and they go through the same one-command bus master, so they get no test of their own |
| 169 | IF, Where requests meet (record packer) | tb_record "stop at the sync", which fails at the sync cycle itself (README, Known issues) |
| 170 | IF, Where requests meet (record packer) | tb_record "start as a record ends" |
| 171 | IF, Where requests meet; IF, SSC profile | tb_hist_counters (HIST_COUNT_HIGH latched and HIST_ADDR stepped, both ways between bins of different high bits); test_address_written_between_data_reads |
| 172 | IF, Resets (sdram row) | tb_record and case reset_record_readout (SDRAM model timing checks) |
| 173 | IF, Where requests meet (train_start or clock return) | retrain_outcomes (CONTROL.train_start with the table off under a fill, a gate and a record: the fill ends with invalid set after 1,175 invalid cycles, every word read equal to the capture output, the gate's bins equal the model, which adds nothing for invalid sets, the record ends with INVALID); interface_outcomes (the same with the table on: the fill holds no invalid cycle, the gate's bins equal the model); a clock return: clock_stop and retrain_outcomes (record ended earlier with CLOCK_LOSS or INVALID, gate and fill as in tb_residual_hist and tb_snapshot) |
| 174 | HP, Where requests meet | tb_host case_training_failed |
| 175 | HP, Where requests meet (CONTROL.auto_retrain row) | tb_capture `auto_retrain_cleared` (auto_retrain cleared 4 us into an automatic run: the run passes and counts, a later clock return and a clk_capture_right reset start no run, setting auto_retrain again starts the pending one) |
| 176 | HP, Where requests meet | tb_host case_readout_meets_transfers |
| 177 | IF, Where requests meet (OVER_RATE_BSN) | tb_bsn_source test_over_rate_bsn_halves (48 pairs of reads after the rise, while the running block number carries into bit 32 and after the flag falls, all give the halves of the event's block) |
| 178 | IF, Where requests meet (SNAPSHOT_DATA) | tb_snapshot (reads in the clk_reg cycles just before an arm return the old fill, those just after it zero) |
| 179 | HP, Commands and responses | tb_host, every case's closing BAD_OPCODE and NO_UNIT reads |
| 180 | HP, Commands and responses | tb_host case_status_order (a write to read-only NCO_P with the clock absent is answered CLOCK_ABSENT) |
| 181 | HP, Commands and responses | tb_host case_registers (0xF000) |
| 182 | HP, Addresses (5 cycles, 1 us) | test_sample_unit_port |
| 183 | HP, Resets (back to back only) | tb_host case_sample_reset (RESET behind the write), case_usb_reset (STATUS 0x363); seen once in the scratch run exp1, not a committed test |
| 184 | IF, Record and readout; RM SDRAM_STATUS | tb_record check_record after the spacing scenario |
| 185 | IF, Record and readout; RM SDRAM_STATUS.writing | tb_record (writing 0 after the writer is idle) |
| 186 | IF, Record and readout (register table); RM record registers | tb_record "registers during a record" |
| 187 | IF, Histograms (existing); RM HIST_STATUS.done | hist unit testbench |
| 188 | IF, Snapshot (existing) | snapshot unit testbench |
| 189 | HP, Word transfers | tb_host case_floating_bus |
| 190 | IF, Resets (every output defined) | runs/fourstate (no X or Z on any output pin or listed control signal from the first edge after each reset ends, power-up only) |
| 191 | IF, ADC clock stop; HP, Clock absence | case clock_stop (accesses after the return) |
| 192 | IF, ADC clock stop (last paragraph) | case clock_stop (FLAGS, LOSS_COUNT, pin) |
| 193 | HP, Resets (several bits) | tb_host case_several_resets |
| 194 | IF, Record and readout (FIFO reset with either domain) | tb_record "clk_sample reset" |
| 195 | IF, Resets (board reset table) | four-state run, `wakeup_high` and `reset_levels` |
| 196 | RM FLAGS.training_failed; HP, Where requests meet | tb_capture frame_absent and frame_broken_in_marker (power-up runs), flags_failed_auto (clock-return run, cleared during it and set again); FLAGS sits in the register file, which tb_capture includes |
| 197 | IF, ADC inputs (existing text) | capture unit testbench |
| 198 | HP, Readout (armed record, any BSN_SYNC_PERIOD) | readout unit testbench (187 cycles with a record) |
| 199 | IF, ADC clock stop; RM FLAGS.clock_loss | four-state pins scenario: `flags_clock_absent`, `loss_count_clock_absent`, `flags_still_clear`, `loss_count_still_zero`, then 1 after the first loss |
| 200 | HP, Commands and responses (every unit built) | interface_outcomes `address_sweep` (every address that the register map names must be answered without NO_UNIT, which fails for the 20 registers of release 1.3 whose units are not built yet, the first and last address of every unnamed range and 0x3000 to 0xFFFF answered NO_UNIT for reads and writes); the list of unmapped addresses in HP Addresses still names 0x122A to 0x122E, the jitter bin registers, so the sweep takes the ranges from the register map |
| 201 | RM STATUS; IF, Resets (0x00000330 with the clock absent) | tb_host (0x00000303); four-state pins scenario: `power_up_command`, `status_clock_absent`, `status_after_lock_loss`, `first_answer_after_pulse` (0x00000330) |
| 202 | HP, Readout (existing); test plan rec.2 | case record_readout |
| 203 | HP, Word transfers | tb_host case_turnaround |
| 204 | HP, Addresses (four cycles longer) | tb_host case_bounds (TABLE read with six cycles of table latency) |
