# Top-level testbench

The testbench drives `lawu_cdr_top` on its pins and compares what the main path does with the
bit-exact model. An ADC model serializes the case's stimulus onto the 32 data pairs, the frame
pair and the forwarded 160 MHz clock, and a host model talks to the USB FIFO bridge. A trace
monitor writes one line per `clk_sample` cycle with the signals at the unit boundaries, and
`check_trace.py` runs the model on that trace and reports the first difference. Everything is
built once by Verilator into `build/tb/obj/tb_top`, and every case runs from that binary with
its own script.

## Running

```
python3 tb/run_cases.py              # build, then every case, four at a time
python3 tb/run_cases.py -j 2 clock_stop p4_ssc
python3 tb/run_cases.py --quick      # power_up_train only
python3 tb/run_cases.py --coverage   # line coverage build, then tb/coverage/report.py
python3 -m pytest tb/test_checker.py tb/test_adc_model.py
```

The runner prints one line per case and closes with `N passed, N failed`. It exits non-zero
when any case fails. A case that cannot run (build error, missing file, missing DUT signal,
crash, time-out) counts as failed. Each case leaves its script, event log, trace and
`report.json` with every problem found in `build/tb/cases/<case>/`, and `build/tb/results.json`
holds the summary. A case takes between 40 s and 6 min on one core, and the cases are started
longest first. The runner refuses a binary that is older than any source or than the
generated model formats.

## Models

| File | Contents |
|---|---|
| `tb_top.sv` | board clocks, DUT, models, trace monitor and the script interpreter |
| `adc_model.sv` | pin serializer, SPI slave with registers 0x08 and 0x0D, test patterns applied at a set delay after `adc_spi_cs_n` rises, clock stop and restart |
| `host_model.sv` | bridge side of the FT600-style bus, with random stalls on `usb_rxf_n` and `usb_txe_n` |
| `drift_clock.sv` | clock with a static ppm offset and a slow sinusoidal wander |
| `sdram_model.sv` | two x16 SDRAMs as one 32-bit bus, with storage and command timing checks that count violations |
| `flash_model.sv` | SPI configuration flash with read, status, write enable, page program and erases, clocked from the USRMCLK model net |
| `trace_monitor.sv`, `trace_paths.svh` | per-cycle trace, and the DUT hierarchy it reads |
| `run_cases.py` | case scripts from `tests/cases/<case>/case.json`, build, runs and verdicts |
| `check_trace.py` | trace against stimulus and model |
| `test_checker.py`, `test_adc_model.py`, `adc_selftest.sv` | tests of the checker and of the ADC model |

The ADC model puts sample n of the stream on sub-bus n mod 4 at bit time n / 4 and pair
8 x sub-bus + bit, with the frame high in bit times 0 and 1 and the clock edges in the middle
of the bits. Every data pin gets its static skew from `pair_skew_ps` plus up to 10 ps of
uniform jitter per edge. Negative skews are handled by delaying every pin, clock included, by
the same amount. In normal mode the model sends the next stimulus line each cycle. It sends
code 0x80 before the stream starts and whenever the stream is paused, and test patterns
don't consume stimulus lines. The stream starts in the cycle in which the loop's `run` input
rises, so that set 0 sees the phase that the case's `B_INIT` describes. The pin mapping and the
patterns are checked against `lawu.adc` by `test_adc_model.py` in Verilator. The models and the
whole top compile under Icarus (`iverilog -g2012`). `tb_top.sv` does not run there, because
its script interpreter's string handling stops `vvp` at time 0, so the four-state run in
`tb/fourstate` has its own power-up sequence.

The host model takes a word from the FPGA at every rising `usb_clk` edge with `usb_wr_n` and
`usb_txe_n` low, and gives one at every edge with `usb_oe_n`, `usb_rd_n` and `usb_rxf_n` low.
Its outputs change 6 ns after the edge, inside the 7 ns that the bridge timing budget assumes.
Every case runs with 3% stalls on `usb_rxf_n` and 8% on `usb_txe_n`.

A readout response with status OK is taken as a header, 512 words per page and a trailer,
and the host model logs the data words and the trailer on lines of their own. The SDRAM model
sits on the SDRAM pins with the timing of a typical 133 MHz part, and the flash model takes
its clock from `u_flash.u_usrmclk.mclk`, since that clock never reaches a pin of the top. The
flash model's program and erase times are shortened to 10 us and 20 us to keep the cases
short. Both models write their error counts to the event log when the case ends. The script
command `flash_fill` preloads flash bytes with a fixed pattern of their address (the runner's
`flash_pattern`), and `trace_stop` ends the trace, so that long register reads after the
stream cost no trace lines.

Clocks drift as follows in every case: `ref_clk` +20 ppm, `usb_clk` -30 ppm and the ADC
+15 ppm, each with a sinusoidal wander of 10 to 20 ppm over a few hundred microseconds.

## Checks

Every case is judged on the following, in this order.

| Check | Rule |
|---|---|
| Capture | each valid capture cycle is the next stimulus line; idle lines may appear while the ADC is paused; a new offset is found only after an invalid stretch, and it must lie beyond the last line seen; a one-cycle cross-side slip is named as such |
| Conditioning | `cond_sample` and `cond_valid` equal `datapath.condition` of the capture output, COND_LATENCY cycles later, with the traced `table_enable` |
| Broadcast | from the first `bnd_run` of every loop run, `bnd_tag`, `bnd_keep`, `bnd_pos` of kept slots, `bnd_half_p` and `bnd_inv_p` of every set equal `datapath.run` |
| Lanes | SLOT_LATENCY cycles later `set_strobe` with the set's tag, `set_ok`, `slot_valid`, and for valid slots symbol, cross and miss, class of every transition, `resid_s` and `resid_ui` of every crossing |
| Phase detector | LANE_LATENCY + PD_LATENCY cycles after the broadcast, `pd_strobe` with the tag, `pd_hold`, `pd_weight`, `pd_error` |
| NCO status | `nco_p`, `nco_b`, `nco_r` and the slip, deferral and over-rate status follow the model at one fixed offset from the broadcast |
| Latency | crossing-to-NCO latency of every timed crossing, from the cycle in which the capture register holds both its samples to the broadcast of set n + LOOP_DELAY, at most LATENCY_LIMIT; the flat input must instead give no crossing at all |
| Host | every response answers the oldest pending command with its opcode, tag and address, no command is dropped or left unanswered, data is zero for writes and errors, and status and data are what the script expects |
| Lock | in the second half of every loop run of at least 400 sets, no missed transition and a mean residual within 0.05 UI (not applied to the reset cases and the flat input) |
| Lock detector | `lawu.lock` run over the sets that the detector took (those that reach its input while LOOP_CONTROL.run is set), with the loop runs as restarts, the traced clock-loss request per set and each run's LOCK_* registers; the detector's `locked` four cycles after each set and its `lock_loss` in every row equal the model's, and every read of LOCK_STATUS, LOCK_BSN, LOSS_BSN, LOCK_LAST_ERROR, LOCK_LAST_COUNTS, LOCK_PEAK_ERROR and STATUS.locked equals the model's view at some row while the command was in flight |
| SDRAM and flash | no command timing violation in the SDRAM model and no protocol error in the flash model, and both models must have reported |
| Block numbers | from the first block start at the conditioning output, a block start every 64 cycles, `cond_bsn` from BSN_INIT up by one per block, a sync every BSN_SYNC_PERIOD blocks, and the `set_*` signals equal to the `cond_*` signals SLOT_LATENCY + 1 cycles earlier |
| Snapshot | SNAPSHOT_BSN names a sync block, the fill starts at the first sync after the arm, and every word read equals the capture output codes from which `cond_sample` of that cycle was computed (the capture check ties these to the stimulus) |
| Histograms | HIST_FIRST_BSN names the first sync set after the arm, HIST_LAST_BSN is HIST_BLOCKS - 1 later, and every bin read equals `hist.readout` of `hist.histogram` over the model's sets of the gate; the bins read must hold at least 75% of the gate's counts |
| Pattern-dependent jitter bins | over the same gate, PDJ_SUM and PDJ_COUNT of bins 0 to 191 equal `pdj.registers` of `pdj.accumulate`, bins 192 to 255 read zero, PDJ_SETS and PDJ_STATUS.full equal the model's, and the bins hold at least 95% of the crossings of the window's sets |
| Ring record | the trigger's block `T` from the model (a loss of lock: the model's loss set plus LOCK_TRIGGER_LAG) or, for a host trigger, a block that holds a set seen while the first trigger write was in flight; then `T + P + 1` blocks, descriptor words 1, 2, 6, 10 and 11 from `lawu.ring`, the trailer words as in a linear record, RECORD_TRIGGER, RECORD_TRIGGER_BLOCK, RECORD_TRIGGER_BSN and RECORD_END_BSN, and the words read from the oldest block equal to the model's entries |
| Record | descriptor from the readout (magic, version, end reason, start and end BSN, blocks, words, end phase, slip and deferral counts, first-slip BSN, BSN monitor, start `P`) and every data word equal to the model's entries of the sets from the start block, with `phi = B >>> 17`; RECORD_* registers agree with the descriptor |
| SSC profile | with the estimator's enable traced, `profile.run` on the model's loop inputs of the same sets must freeze a buffer, and PROFILE_STATUS.ready and the six result registers must equal that buffer's results |
| Readout | header words 2 and 3 zero, 512 data words per page, trailer with the command's tag and page count and the count of SDRAM words, and a readout from an unaligned address equal to the same words of a readout from 0 |

Register reads that the model can predict (SLIP_COUNT, DEFER_COUNT, NCO_STATUS.over_rate,
LEVEL, NCO_P, NCO_B, NCO_R, CROSS_COUNT, MISS_COUNT) must equal the model's value at some set
broadcast while the command was in flight. They are only judged when the loop matched the
model. NCO_B is compared as `B >>> 2`.

## Cases

| Case | Scenario | Pass criteria beyond the checks above |
|---|---|---|
| `power_up_train` | power-up training on board skews, then the loop at 320 MBd | PAIR_LOCK all ones, TRAIN_COUNT at least 1, no training failure |
| `right_phase_sweep` | eight ADC clock restarts with the right edge clock delayed 0 to 10.9 ns (the bridge delay in the ECLKBRIDGECS model), retraining and a loop restart each time | eight loop runs, PAIR_LOCK after each, lock after each restart |
| `p4_ssc` | 320 MBd with 0.5% down-spread at 33 kHz | no slip, no over-rate |
| `tx_fast_100ppm` | transmitter 100 ppm fast | slips in the model run, FLAGS.over_rate and the `flag_over_rate` pin set, counters equal to the model |
| `baud80_ssc` | 80 MBd with 0.5% down-spread, 512 reads of NCO_B in groups of 16 | every NCO_B read equals the model, and at least one caught `B` at or above 16 |
| `lane_offsets` | P = 4.000, B = 0.4, ADC lane offsets of up to 5 codes | the 64 LEVEL registers read over the bridge equal the model, and no lane is left at LEVEL_INIT |
| `levels_b3p4` | as `lane_offsets` with B_INIT = 3.4 | as `lane_offsets`, and no LEVEL read returns LEVEL_INIT |
| `levels_bm0p6` | as `lane_offsets` with B_INIT = -0.6 on the same grid | as `levels_b3p4` |
| `levels_p16` | P = 16.000 and B = 0 with the same lane offsets | as `levels_b3p4` |
| `register_sweep` | lane sums over 4 blocks with lane 3 saturating, an ADC SPI write and read-back, a record armed and cancelled, then every register read, the read-only ones written, ten unmapped addresses and three unknown opcodes | sums equal the model over an interval starting within 400 cycles of the start, zero sums for SUM_INTERVAL 0, the SPI byte read back, the record back to idle, write-only registers read zero, ID and VERSION unchanged, NO_UNIT and BAD_OPCODE answers, PDJ_ADDR written with 0x1FF reads 0xFF, and the pair of reads at bin 255 returns zero and wraps PDJ_ADDR to 0 |
| `p_clamp` | P_INIT 3.95 at 320 MBd, then 16.25 at 79.3 MBd after a loop restart | both runs lock after the clamp to P_MIN and P_MAX |
| `train_fail` | power-up training under 1.5 ns of data jitter, then a training started by CONTROL.train_start with 10 ps | STATUS.training_failed and FLAGS.training_failed set after the first run, the flag cleared by the host, the second run trains |
| `record_clock_loss` | a record cut by a 5 us ADC clock stop | RECORD_STATUS and descriptor word 2 say CLOCK_LOSS after the clock returns |
| `record_slips` | a record of 58 blocks across the over-rate slips of a transmitter 100 ppm fast, read out after the stream, then a record on the idle input cut by a clk_sample reset | the record checks of `record_readout`, with the descriptor's slip and deferral counts and the block of its first slip equal to the model, at least one slip in the record, and descriptor word 2 RESET after the clk_sample reset |
| `clock_stop` | ADC clock stopped for 20 us at line 2000 | during the stop a sample-domain read and write get CLOCK_ABSENT and a clk_reg read gets OK; retrain within 1 ms of the clock's return (also TRAIN_CYCLES); LOSS_COUNT 1, FLAGS.clock_loss and its pin set; the refused write left PHASE_GAIN unchanged |
| `reset_each_domain` | clk_sample, clk_capture_right, clk_sdram, clk_usb and clk_reg reset alone in turn, with accesses queued right behind each reset | each access answered RESET or OK with the old or reset value, none dropped, the loop restarted after the clk_sample reset |
| `reset_phase_sweep_0` to `_3` | a clk_sample reset and a clk_capture_right reset at each of two right-clock phases, phases 0 and 1 in part 0 up to 6 and 7 in part 3 | samples bit-exact after every reset (a one-cycle cross-side slip fails), answers as above |
| `table_toggle` | the 1,024 table codes written over the bridge, the generator switched on and off four times | table read-back, conditioning bit-exact through every switch |
| `acquire_offset` | start-up phase error of 0.375 UI at P = 4, then 0.125 UI at 80 MBd after a loop restart | two loop runs, lock in both |
| `pair_skew_wrap` | pairs whose eye centers lie at both ends of the delay range | PAIR_LOCK all ones, samples bit-exact |
| `record_readout` | block numbers from 0x12_FFFF_FFF8 with a sync every second block, then a snapshot, a histogram gate of 16 blocks and a record of about 10 blocks, all while the loop runs; after the stream 128 snapshot words, 80 bins of every class, two readouts, and a flash read, sector erase, page program and read-back | the checks of the new units above, the flash reads equal to the pattern, the erased and the programmed bytes, the next sector untouched, status busy right after the erase and the program |
| `profile_ssc` | 320 MBd with 0.5% down-spread at 40 kHz, PROFILE_PERIODS 2 and PROFILE_HYST 256, the estimator enabled at line 500 | the SSC profile check above |
| `pdj_p4_ssc` | 320 MBd behind a post-cursor of 0.1 with 0.5% down-spread at 33 kHz, a histogram gate of 16 blocks armed at line 2500; after the stream 112 histogram bins of every class and all 256 addresses of the pattern-dependent jitter bins | the histogram and bin checks above, PDJ_ADDR back at 0 after the 256 pairs of reads |
| `pdj_baud80_ssc` | as `pdj_p4_ssc` at 80 MBd, with a sync every fourth block and a gate of 32 blocks that holds sets keeping no boundary | as `pdj_p4_ssc` |
| `ring_host_trigger` | a ring record with the host trigger enabled (RECORD_MODE 0x81, RECORD_POST_BLOCKS 3), two host triggers 150 lines apart, then the descriptor page and four pages from word 16 | the ring checks above with the first trigger taken, source 4 and end reason TRIGGER, no wrap |
| `ring_lock_loss` | a ring record with the loss-of-lock trigger enabled (RECORD_MODE 0x11, RECORD_POST_BLOCKS 2) and lock windows of 128 sets, at 250 MBd with the input held at the top level from line 1100 | the ring checks above with source 1, the trigger's block from the model's lock detector |
| `lock_p4` | 320 MBd random PAM4 with the input held at one level from line 500 to 900, windows of 64 sets, reads of the lock registers at lines 400, 820 and 1450 | lock, a loss with cause RELEASE and a relock in the model, STATUS.locked and LOCK_STATUS as read, FLAGS.lock_lost set after the loss and cleared by the host, LOCK_LOSS_COUNT 1, `led[1]` rising, falling and rising again |
| `lock_baud80` | as `lock_p4` at 80 MBd | as `lock_p4` |
| `lock_flat` | the input held at code 0x81 from the start, without noise | no crossing in the model, no lock declared, STATUS.locked, LOCK_STATUS.locked and the last window's crossing count 0, LOCK_LOSS_COUNT 0, `led[1]` never high |
| `lock_half_rate` | the {0,3} clock pattern at 160 MBd with the 320 MBd loop and lock registers, LOCK_MIN_CROSS lowered to 96 of the window's 256 boundaries | no lock declared, every window failing only the adjacent-crossing test (A = 0 against C = 128), LOCK_STATUS.paired set and LOCK_STATUS.locked clear, STATUS.locked 0, LOCK_LOSS_COUNT 0, `led[1]` never high |
| `lock_clock_stop` | 320 MBd, locked by line 400, ADC clock stopped for 5 us at line 650 | during the stop STATUS.locked 0, FLAGS.lock_lost set and LOCK_LOSS_COUNT 1; a loss with cause CLOCK after the return and a relock before line 2000; `led[1]` fell before the clock returned |
| `lock_clock_stop_table` | as `lock_clock_stop` with TABLE_CONTROL.enable set from line 100, so the sets stay valid through the retraining | as `lock_clock_stop`, the relock coming from new windows on the table's output |
| `pdj_clock_full` | the clock-like pattern (0, 3, 0, 3) at 320 MBd without spread, a histogram gate of 72 blocks armed at line 600, CROSS_COUNT and MISS_COUNT read before the arm and after done | the histogram and bin checks above, PDJ_STATUS.full set and PDJ_SETS 4,095 (one count per bank and set), 256 counts per block of the gate in the bins read, at most the growth of CROSS_COUNT, MISS_COUNT unchanged |
| `interface_outcomes` | before the loop starts, values outside the legal ranges and the initial state read while run is clear; a snapshot, a gate and a record armed with the BSN source off, zero written to the four write-only controls, then the source enabled; the table on during the fill and through a host training run; after the stream a record cut by a BSN restart, every named address and each end of every unmapped range, and commands right behind and 0.5 us after a clk_sdram and a clk_sample reset | values stored as written and shown by NCO_P and NCO_B, no flag; the three units still armed after the zero writes and all starting at BSN_INIT; snapshot words of the table cycles equal to TABLE; the record's entries equal to the model at LOOP_DELAY and not at one set more or less; BSN_ERROR with BSN_MONITOR 0 or 65,535; NO_UNIT exactly where the register map names nothing; RESET right behind a reset write and OK 0.5 us after its response |
| `retrain_outcomes` | CONTROL.train_start with the table off under a fill, a gate of 8 blocks and a record; a 10 us ADC clock stop with writes sent just ahead of it and FLAGS.clock_loss cleared, snapshot reads and a record start during it; after the stream, opcode 3 under a running record | the fill ends with invalid set, the gate equals the model, the record ends with INVALID; the writes applied exactly when answered OK; FLAGS.clock_loss stays clear; snapshot registers OK and the record start CLOCK_ABSENT; NCO_STATUS.hold clear within 0.3 us of capture_valid rising; the record cut by opcode 3 ends with CLOCK_LOSS and counts no clock loss |
| `clock_stop_requests` | after the stream, with CONTROL.auto_retrain clear and the table on, a read of HIST_COUNT_HIGH, PDJ_COUNT or PROFILE_DATA_HIGH after the LOW or SUM read of a bin, or a write of RECORD_CONTROL.start, HIST_CONTROL.arm, BSN_INIT_LOW or PHASE_GAIN, each sent on an idle bus and met by a 2.2 us ADC clock stop 0 to 1,200 ns later (every 4 ns from 100 to 400 ns and every 150 ns beyond), 84 delays for each of the seven | every request answered OK or CLOCK_ABSENT; after the return, one answered OK has acted (address stepped, record or gate armed, value read back) and one answered CLOCK_ABSENT has left no trace; each kind gets both answers |
| `bsn_restart_monitor` | the table on and the loop running; 160 records, each from a fresh source start with a sync every block and cut about two blocks later by BSN_CONTROL written 1 again, with BSN_INIT at the first number or 1, 1,000 or 2^40 ahead of the number due, 40 restart times 4 ns apart for each | every record ends with BSN_ERROR; BSN_MONITOR and descriptor word 12 read 0 for a restart that the trace shows landing anywhere but exactly 64 sets after the last block start, and the step's count for one that lands there; each kind of BSN_INIT lands exactly there at least once and at 5 or more of the sets 1 to 10 into a block, and together they cover every set from 1 to 10 |
| `reset_record_readout` | clk_sdram reset during a record of 24 blocks; after the stream a readout of the cut record, a readout right behind a clk_sdram reset, a clk_sdram reset right behind a readout, a clk_usb reset right behind a readout and a record on the idle input | the cut record ends with RESET and its block in RECORD_END_BSN, its descriptor still says RUNNING with counts at the last row change and the data of the model; the readout behind the reset gets a RESET header alone or normal data; the readout ahead of the reset carries the first readout's words up to its trailer count, zeros after it and a RESET trailer; the clk_usb reset comes after the trailer; the later record ends with STOP |
| `train_late_patterns` | power-up training with the ramp applied 420 ns after `adc_spi_cs_n` rises, then host-started runs with the ramp at 600 ns, every pattern at 780 ns, and the deskew, marker and normal patterns at 780 ns with the ramp at 220 ns | every run passes within 235.3 us (TRAIN_CYCLES at most 11,766) with STATUS 0x303, FLAGS.training_failed clear, PAIR_LOCK all ones and FIFO_OFFSET 1 to 11; each pattern applied at its delay |
| `train_stop_sweep` | ADC clock stops of 1.5, 3.5 and 6 us at 20, 80 and 140 us after the deskew frame, the first in the power-up run and the others in host-started runs, auto_retrain set | PAIR_LOCK 0 and capture_valid low during each stop; the run after each return passes within 436.5 us (TRAIN_CYCLES at most 21,825) with STATUS 0x303, PAIR_LOCK all ones, FLAGS.training_failed clear and LOSS_COUNT one up per stop; every marker frame at least 145.6 us after its deskew frame |
| `train_stop_marker` | as `train_stop_sweep`, with stops of 6, 3 and 1.5 us at 1, 5 and 9 us after the marker frame, in the word alignment | as `train_stop_sweep` |
| `train_reset_sweep` | RESET_CONTROL.capture_right written 3, 10 and 17 us after the deskew frame, the first in the power-up run, and RESET_CONTROL.sample 12 us after it | PAIR_LOCK 0 and capture_valid low right after each write; the next run passes with sample_valid rising within 436.5 us of the write's answer, STATUS 0x303, PAIR_LOCK all ones, FLAGS clear and no clock loss; every marker frame at least 145.6 us after its deskew frame |
| `snapshot_status_sweep` | the table on with a constant code, a sync in every block, then 24 snapshot arms 36 blocks apart, each followed 25.4 us later by SNAPSHOT_STATUS and SNAPSHOT_BSN_LOW read in turn, 20 reads 120 ns apart, with the reads 11 ns later against the arm in every train | every status read 0x8 or 0x1, never 0x8 after 0x1, both in every train; SNAPSHOT_BSN_LOW 0 before an armed read and the first sync block after the arm after a done read; over all trains no clk_reg cycle without a status read from 60 ns before the last armed read to 60 ns after the first done read, placed against the fill's last cycle (a gap of 30 ns or more fails) |
| `over_rate_run_clear` | P_INIT 0x1FE80000 and B_INIT 0x04000000 on a constant input with the table on, 75 runs of about 1,194 sets 17 us apart, each cleared 14.925 us after its start, the clear stepped 5 ns over -45 to +25 ns and the start over five phases 20 ns apart; OVER_RATE_BSN, FLAGS and NCO_STATUS read after each clear, then FLAGS.over_rate cleared | a move of OVER_RATE_BSN to the block of the run's set 1,193 exactly when FLAGS.over_rate reads 1 and `flag_over_rate` rises in the trial; runs 3 or more sets past set 1,193 move it and runs 3 or more sets short of it do not, and the sweep holds both |
| `acquire_start_sweep` | a 320 MBd PAM4 table with lane offset and gain errors frozen into its codes, and 135 loop runs from B_INIT 10.5, each started a step later after a restart of the table pointer and read 13.6 us after its run write | in every run STATUS.locked 1 and NCO_P within 0.004 samples of 4.0, read at least 13 us after set 0; set 0 on at least 56 of the 64 table cycles with no two neighbours left out |

Every case ends with reads of the closing status, SDRAM_STATUS, an unmapped SDRAM address
(NO_UNIT) and an unknown opcode (BAD_OPCODE). A case that fails can be judged again from its
folder without simulating, with `python3 tb/run_cases.py --judge FOLDER CASE`, and
`LAWU_TB_BUILD` moves the build and case folders away from `build/tb`.

## Results

The release 1.5 run is `.ci/run` in a fresh clone of 3fa8334 (the RTL of ec62933) with an
empty HOME, beside the release's full-size, full-length, ring and model runs: 48 of 48 cases
passed, `acquire_start_sweep` in 138 s, and the crossing-to-NCO latency was at most 16
cycles in every case (13 to 15 in the summary of `retrain_outcomes`, 14 to 15 when its kept
trace is judged again, a difference that was not traced). The table below is from earlier.

The last run with every case timed below: the release run of commit 1ed98d2 (release 1.2), `.ci/run` in a fresh clone
with an empty HOME (`python3 tb/run_cases.py -j 6` inside it), beside the release's
full-length, coverage and netlist runs on a 15-core machine, wall time 387 s for the 28
cases. Every case passed, every SDRAM model saw its initialization
and refreshes with no error, the flash model reported no error, and the crossing-to-NCO
latency was 14 to 16 cycles. The first build of release 1.2 (a810951) passed the same way in
515 s, the release 1.1 run of f200840 in 701 s,
and the first build of release 1.1 (b2ef15a) in 346 s with fewer runs beside it. Each part
of the reset sweep trains from power-up again, so the four parts take more core time than
the single case did, but they run side by side. The release 1.0 run of 77ccd5a passed its 26
cases in 671 s on the earlier machine.

| Case | Result | Time | Latency (cycles) |
|---|---|---|---|
| `reset_phase_sweep_0` | PASS | 172 s | 15 |
| `reset_phase_sweep_1` | PASS | 172 s | 14 to 15 |
| `reset_phase_sweep_2` | PASS | 167 s | 14 to 15 |
| `reset_phase_sweep_3` | PASS | 171 s | 14 to 15 |
| `right_phase_sweep` | PASS | 193 s | 15 |
| `reset_each_domain` | PASS | 110 s | 14 to 15 |
| `clock_stop` | PASS | 62 s | 14 to 15 |
| `record_readout` | PASS | 33 s | 15 |
| `reset_record_readout` | PASS | 33 s | 14 to 15 |
| `profile_ssc` | PASS | 35 s | 14 to 15 |
| `pdj_p4_ssc` | PASS | 46 s | 14 to 15 |
| `pdj_baud80_ssc` | PASS | 46 s | 14 to 15 |
| `power_up_train` | PASS | 26 s | 15 |
| `p4_ssc` | PASS | 25 s | 14 to 15 |
| `tx_fast_100ppm` | PASS | 25 s | 14 to 16 |
| `baud80_ssc` | PASS | 25 s | 14 to 15 |
| `lane_offsets` | PASS | 25 s | 15 |
| `levels_b3p4` | PASS | 22 s | 14 to 16 |
| `levels_bm0p6` | PASS | 22 s | 14 to 16 |
| `levels_p16` | PASS | 21 s | 14 to 16 |
| `register_sweep` | PASS | 23 s | 15 |
| `p_clamp` | PASS | 24 s | 14 to 15 |
| `train_fail` | PASS | 43 s | 15 |
| `record_clock_loss` | PASS | 42 s | 14 to 15 |
| `record_slips` | PASS | 26 s | 14 to 16 |
| `table_toggle` | PASS | 28 s | 15 |
| `acquire_offset` | PASS | 24 s | 14 to 15 |
| `pair_skew_wrap` | PASS | 21 s | 15 |

In the release 1.0 run (not compared again on release 1.1), in `baud80_ssc` 4 of the 512
NCO_B reads caught `B` at or above 16 (up to 16.057), and every
read equalled the model's `B >>> 2`. In `register_sweep` the lane sums matched the model over
the interval that starts 41 cycles after the step began, and lane 3 saturated. In `train_fail`
PAIR_LOCK read 0 after the failed run. In `record_clock_loss` the retraining after the stop
took 11,015 clk_reg cycles. In `levels_bm0p6` the loop deferred the boundary at 15.4 in 1,839
sets, as the grid requires, and in `levels_b3p4` in only 4. In `record_slips` the record held
58 blocks with 2 slips, and its descriptor's slip count and first-slip block matched the model.

`reset_phase_sweep` ended with FLAGS.over_rate set until the over-rate grace was added: after
the first clk_capture_right reset the loop held for 221 us with `P` at 3.9997 samples, so it
deferred a boundary every few sets until `B` stood at -0.9996, and the first correction on the
returning data slipped the NCO. The slip now counts in SLIP_COUNT without setting the flag,
because it falls within OVER_RATE_GRACE updates of the hold's end (Main path, Over-rate slip).

In `profile_ssc` the buffer froze at set 10,814 with a depth of 11,318 and a period of
2,000 sets (PROFILE_PERIOD 512,000), and every result register matched the model. In
`record_readout` the record held 7 blocks (336 words), the histogram gate 1,024 sets with
3,094 counts, all of them in the bins read, and the snapshot started at block 0x12FFFFFFFC.
In `reset_record_readout` the cut record's descriptor counted 1,008 words (the row change at
SDRAM word 1,024) of the 24 blocks the packer sent, the readout right behind the clk_sdram
reset got a RESET header, the readout ahead of a clk_sdram reset delivered no word before it,
and the clk_usb reset came after the readout's trailer. These figures are from the
testbench's first run on commit a448df5. The first answers came 60, 38 and 370 ns after the
releases, and 22 us after the clk_sdram reset that cut a readout, because the readout still
had its zeros and trailer to send.

`pdj_p4_ssc` and `pdj_baud80_ssc` passed on the upgrade's RTL of commit 0f4a05b, in 51 s and
57 s, in a run of all 28 cases at `-j 4` in which every case passed (581 s). Their gates
opened at sets 3,162 and 3,290 of the run and held 1,024 and 2,048 sets, and every crossing
of a gate reached a bin (3,072 and 1,570, a share of 1.000). The window stayed open, so
PDJ_STATUS.full read 0 and PDJ_SETS the gate's length, and five sets of the 80 MBd gate kept
no boundary. The class 0 means per `second` symbol show the
post-cursor as the specification's model run does.

| Case | `second` = 0 | 1 | 2 | 3 |
|---|---|---|---|---|
| `pdj_p4_ssc` | +0.032 UI | +0.020 UI | -0.007 UI | -0.038 UI |
| `pdj_baud80_ssc` | +0.027 UI | +0.014 UI | -0.008 UI | -0.035 UI |

The bin check fails on the shipping image, which answers NO_UNIT at 0x122A to 0x122E, with
"256 of the 256 bin reads went unanswered". A copy of the `pdj_p4_ssc` folder with one PDJ_SUM
answer raised by one fails under `--judge` with "pdj: 1 of 256 bins differ from the model,
first bin 35 (class 2, third 0, second 3) read sum -239 count 16, expected sum -240 count 16".
`tools/tests/test_pdj_check.py` keeps bad reads of this kind as tests of the check.

The lock cases were first run on commit 5519000, all 33 cases at `-j 8` on a loaded
machine in 440 s of wall time. The five lock cases passed in 33 to 73 s each, and every
other case passed the lock detector check as well, 28 of them with the reset values of the
LOCK registers. `register_sweep` failed only on its ten accesses to RECORD_MODE through
RECORD_TRIGGER_BSN_HIGH (0x1218 to 0x121D), which the record packer does not answer yet.
The windows of the lock cases hold 64 sets, so the sets below are window ends.

| Case | Lock | Loss | Relock | LOCK_BSN of the relock |
|---|---|---|---|---|
| `lock_p4` | set 191 | set 767, RELEASE | set 1,151 | 0x500000092 |
| `lock_baud80` | set 191 | set 767, RELEASE | set 1,151 | 0x500000093 |
| `lock_flat` | none | none | none | 0 |
| `lock_clock_stop` | set 191 | set 641, CLOCK | set 18,581 | 0xB21 |
| `lock_clock_stop_table` | set 255 | set 641, CLOCK | set 856 | 0xC09 |

A loss from the clock-loss request is listed at the last set taken before it. Without the
table the relock waits for the retraining, some 17,900 sets, while with the table it comes
three windows after the request. The crossing-to-NCO latency was 14 to 15 cycles in the lock
cases, and `lock_flat` had no crossing at all. A copy of the detector that declares lock one
window late failed `lock_p4` with "lock detector: cycle 18994 (237984.8 ns) lock_locked
expected 1 got 0, set taken in cycle 18990", a top level that hands the detector the BSN plus
one failed it on the LOCK_BSN_LOW and LOSS_BSN_LOW reads ("data 0x84 is not the model's
lock:LOCK_BSN_LOW at that time [131]"), and a gate without its clock and request terms failed
`lock_clock_stop` on the STATUS read during the stop, FLAGS.lock_lost, LOCK_LOSS_COUNT and
`led[1]`.

`lock_half_rate` was added with the adjacent-crossing test. On commit 86125c3 it passed in
22.6 s, with the other lock cases and `ring_lock_loss` passing beside it: the model declared
nothing, every window had A = 0 against C = 128, and LOCK_STATUS read 0x100 (paired) at the
lock read. The RTL before the test (commit 8257e2a, whose detector has no adjacent-crossing
sum) failed it with "lock detector: cycle 18994 (237984.8 ns) lock_locked expected 0 got 1,
set taken in cycle 18990", STATUS.locked reading 0x400, LOCK_STATUS 0x1 and `led[1]` rising,
while the other six cases passed on it, because the new bits are 0 in every read they make.

The cases of the interface outcomes and the closing bin window were added after release 1.2,
in commit faa766d. In `make -k -j6 test` on commit c07e235, rebased on the plan
of release 1.3, with the machine's load near 50 from other runs (1,236 s for all 31 cases),
`pdj_clock_full` passed in 103.5 s, `retrain_outcomes` in 265.2 s, and `interface_outcomes`
failed as its listed miss, with every other check passing, because the 20 registers of
release 1.3 answer NO_UNIT. `register_sweep` failed for the same registers. On the quieter
machine before the rebase the three took 41, 67 and 55 s.

| Case | Figure |
|---|---|
| `pdj_clock_full` | gate opened at set 1,306 and held 4,608 sets; window closed at PDJ_SETS 4,095 with PDJ_STATUS.full set, 16,380 counts in bins 35 and 156; 18,432 histogram counts, CROSS_COUNT up by 20,620 between the reads around the gate |
| `interface_outcomes` | SNAPSHOT_BSN, HIST_FIRST_BSN and RECORD_START_BSN all 0x5000; 608 of 704 snapshot words read from cycles with the table on; record of 9 blocks matching the model only at LOOP_DELAY 12; BSN_MONITOR 65,535 after the restart |
| `retrain_outcomes` | 1,175 invalid cycles in the fill; 1 of the 6 writes ahead of the stop answered OK, 5 CLOCK_ABSENT, SUM_INTERVAL equal to the one answered OK; NCO_STATUS.hold clear 200 ns after capture_valid rose, after the stop and after the training run; the record cut by opcode 3 ended with CLOCK_LOSS |
| `baud80_ssc` | 512 of 512 NCO_B reads each from a later set than the one before |

With the RTL changed so that the slots see the close of the window one cycle late,
`pdj_clock_full` fails with "pdj: 2 of 256 bins differ from the model, first bin 35 (class 2, third 0,
second 3) read sum -1679 count 0, expected sum -1718 count 8190".

The ring cases first ran on commit dc22799, in a run of all 35 cases at `-j 6` beside
other work in which every case passed. In `ring_host_trigger` (46.8 s) the ring started at
block 0x7_FFFF_FFFE, took the first host trigger in block 4 and ignored the second, and
ended with TRIGGER after 8 blocks, whose trigger BSN 0x8_0000_0002 crosses bit 32. In
`ring_lock_loss` (40.2 s) the model's detector declared the loss at set 1,407, the ring took
it in block 13 and ended after 16 blocks, as RECORD_TRIGGER_BLOCK and the descriptor said.
The crossing-to-NCO latency was 15 cycles and 14 to 15 cycles. A copy of the lock case's
folder with RECORD_TRIGGER_BLOCK read as 12 fails under `--judge` with "ring:
record_trigger_block reads 12, expected 13". On the longer host case that came before commit
1db80bc, a copy with that read one higher failed with "ring: RECORD_TRIGGER_BLOCK 10 is not a
block that the first trigger write could reach, [9]", and one with a data word of the ring
readout changed with "ring: 1 of 624 data words differ from the model, first word 288".

The training-race cases first ran on the RTL of commit c27a052, where all four fail on every
point but one. After each clock stop, in the sweep or in the word alignment, the next run wrote
its marker frame 3.1 us after its deskew frame and failed with STATUS 0x30A, FLAGS 0x5,
PAIR_LOCK 0 and FIFO_OFFSET 0, and since a failed run is not retried, the capture stayed
invalid until the next point's train_start. The runs after the three capture_right resets
wrote their marker frames 167.4 us after the deskew frame, longer than a sweep, and still
failed with STATUS 0x30A and PAIR_LOCK 0, while the run after the sample reset passed, with
sample_valid 347.8 us after the write's answer. In `train_late_patterns` all four runs failed
with STATUS 0x30A, PAIR_LOCK 0xFFFFFFFF and FIFO_OFFSET 4, the run with the ramp at 220 ns
among them. A copy of that case's folder with the ramp of the first run logged
20 ns late fails under `--judge` with "training point p0: the ramp frame at 215.795 us was not
applied 420 ns after adc_spi_cs_n rose".

With the capture mend of commit 25ccb6d merged, the four cases passed at `-j 1` in 75 s
(`train_late_patterns`), 116 s (`train_stop_sweep`), 119 s (`train_stop_marker`) and 164 s
(`train_reset_sweep`) on a machine shared with other runs. Every marker frame came 191.0 us
after its deskew frame and every FIFO_OFFSET read 5.

| Case | TRAIN_CYCLES of the runs that follow a point | Capture output valid after the stop or reset |
|---|---|---|
| `train_late_patterns` | 11,091 to 11,101 | |
| `train_stop_sweep` | 19,490, 16,488, 13,490 | 390.0, 329.9, 270.0 us after the return |
| `train_stop_marker` | 11,811, 11,610, 11,412 | 236.4, 232.4, 228.4 us after the return |
| `train_reset_sweep` | 20,727 at power-up, then 11,091 each | 406.6, 399.6, 392.6 and 374.7 us after the write's answer |

A run that follows a reset counts TRAIN_CYCLES from its own start, after the wait for the
other engine, which is why the reset case judges the time at the pins as well.

### Race sweeps

`snapshot_status_sweep` and `over_rate_run_clear` each aim at a race that lasts a single
cycle, so one trial hits it only by chance. We therefore sweep the host's timing in steps
smaller than that cycle and judge every step. During a sweep the host stalls are off and
every command is placed by a fixed delay from the one before, so the trials keep their
spacing to the picosecond and the run is the same every time. Both cases use the constant
input of `lock_flat` and a constant table, so the loop has nothing to follow and the lock
rule is not applied. The fixed delays suit the command latency of the present bridge and
register bus. If that latency moved by about 400 ns, a train would no longer span the end of
its fill and the case would fail on that, not pass silently.

Both cases failed on the RTL of commit c27a052, as commit 857f163 tests it. The over-rate
case then used P_INIT 0x1FFC0000, whose slip of set 1,215 set over-rate while the loop started
from P_INIT. Since the loop starts from its restart value, the case uses P_INIT 0x1FE80000
and the slip of set 1,193, the constant-table example of Interface (Loop and NCO). In a run of seven cases at `-j 2` they failed for their listed reason
in 53.0 s and 77.2 s, while `table_toggle`, `lock_flat`, `record_readout`,
`interface_outcomes` and `tx_fast_100ppm` passed beside them. Alone at `-j 1` they took
60.6 s and 81.5 s.

| Case | Figure on c27a052 |
|---|---|
| `snapshot_status_sweep` | trains 18 and 19 read SNAPSHOT_STATUS 0x0 between 0x8 and 0x1, 26.42 and 26.43 us after the arm; each fill ended 26.21 us after its arm; 240 status reads, no gap over 22.0 ns from 134 to 299 ns after the fills' last cycles |
| `over_rate_run_clear` | 40 of 75 trials moved OVER_RATE_BSN, 8 of them (run phases 20, 40 and 80 ns, clears -15 to +5 ns) with FLAGS 0x0 and no rise of `flag_over_rate`, every one after a run of 1,216 sets; 7 trials short of the slip, 17 past it and 51 within 2 sets of it |

The first failure of the second case reads "over-rate sweep: trial 24 (run phase 20 ns,
clear +0 ns) OVER_RATE_BSN moved to 0x700000412 after 1216 sets, but FLAGS reads 0x0 and
flag_over_rate did not rise". Copies of the folders of a run in which both cases passed, on
RTL that mends both races, fail the other verdicts under `--judge` with one answer changed: a SNAPSHOT_BSN_LOW of 0 after a read of done, the block
before a read of armed, a read of done among the armed ones, a train without a read of
armed, seven trains taken out (a gap of 34.4 ns), FLAGS lost or set without a move of
OVER_RATE_BSN, a block one too high, no move after 1,219 sets and a move after 1,212. With
the clears only at +5, +15 and +25 ns, no trial fell three sets or more on either side of
the slip and the case failed on that.

`clock_stop_requests` and `bsn_restart_monitor` were added in commit d0bb1c0 and first run
on it, whose RTL is that of c27a052, at `-j 2` in 65 s and 63 s. Both fail there. In
`clock_stop_requests` all 588 requests were
answered OK or CLOCK_ABSENT and every check read was answered OK, but 78 requests answered
CLOCK_ABSENT had acted by the time the clock was back. They lie at delays of 196 to 280 ns,
where the answer changes from CLOCK_ABSENT to OK. The first problem reads "clock stop 216 ns
after a bsn_init_low request (point 31): answered CLOCK_ABSENT, then read 0x5a32d6d7,
expected 0x1c001fa5 as before the request".

| Request | OK | CLOCK_ABSENT | CLOCK_ABSENT and acted | Delays of those |
|---|---|---|---|---|
| HIST_COUNT_HIGH read | 39 | 45 | 14 | 212 to 276 ns |
| PDJ_COUNT read | 42 | 42 | 11 | 212 to 276 ns |
| PROFILE_DATA_HIGH read | 37 | 47 | 19 | 196 to 280 ns |
| RECORD_CONTROL start | 46 | 38 | 10 | 196 to 260 ns |
| HIST_CONTROL arm | 44 | 40 | 8 | 220 to 264 ns |
| BSN_INIT_LOW write | 42 | 42 | 11 | 216 to 256 ns |
| PHASE_GAIN write | 42 | 42 | 5 | 228 to 260 ns |

No request answered OK failed to act. In `bsn_restart_monitor` every one of the 160 records
ended with BSN_ERROR. The restarts landed 1 to 15 or 59 to 63 sets after the last block start,
and 16 of them exactly 64 sets after it, each kind of BSN_INIT at least once. The 16 exact
restarts were counted as the rule says, while all 144 misplaced ones were counted as well, with
BSN_MONITOR and descriptor word 12 reading 0x00010000, 0x1, 0x2, 0x3E8, 0x3E9 or 0xFFFF. The
first problem reads "bsn restart 0: block start 63 sets after block 0x700000001 with BSN
0x700000000, BSN_MONITOR 0x00010000, expected 0x00000000". On the record packer of commit
11d2d30 merged with d0bb1c0, `bsn_restart_monitor` passed in 59 s with the same 160 landings,
and `clock_stop_requests` failed as before. On the sample registers and units of commit
0ae6225, which follows 11d2d30, merged with 26c5e27, both passed (58 s and 56 s at `-j 2`) with
the same answers per kind and the same landings, no request answered CLOCK_ABSENT having
acted, and `interface_outcomes` and `retrain_outcomes` passed beside them. All eight new
cases pass in the CI run of release 1.4 (7d93664), and `tb/known_misses.toml` lists none.
`tools/tests/test_stop_and_restart_checks.py` keeps bad answers of both kinds as tests of the
two checks.

### Acquisition from run start

A run start restarts `P` at P_INIT + 0.244%, and when the phase error at the first update
lies near half a UI that frequency error can carry the phase over the detector's wrap before
the loop pulls in. A loop that slips cycles there winds up its ramp integrator and runs off.
The other checks do not see it, because the RTL runs off exactly as the model does, no
transition is missed and the mean residual stays small. `acquire_start_sweep` therefore judges each run at
the pins, STATUS.locked and NCO_P, once Interface (Lock, tracking and latency) takes the loop
as locked. Whether a start runs off depends on the data that set 0 meets, so the case starts
its runs on the cycles of a 64-cycle table. The host's writes land with a cycle or so of
spread, so the table cycle of each start is read from the trace, and the case asks for at
least 56 of the 64 with no two neighbours missing. A window of two or more start cycles is
then always met, a single cycle not always.

The case was first run on commit 6816587, whose RTL is that of release 1.4 (0aae141), at
`-j 1` in 110 s. It fails there in the 11 runs whose set 0 met table cycles 40 to 42, 53, 54
and 63, the cycles at which `lawu.datapath` of that release runs off from B_INIT 10.5, while
the bit-exact, lock and lock detector checks pass. The first problem reads "acquire sweep:
trial 12 (set 0 on table cycle 53): STATUS.locked 0, NCO_P 0x2236c289 (4.2767 samples) 13.33
us after set 0". Merged with the loop of commit e834c17, whose ramp path waits while the loop
acquires, the case passed at `-j 2` in 113 s, and merged with commit e600b1c in 119 s, beside
`acquire_offset` and `p_clamp`. Set 0 met the same 59 table cycles each time (none of 2, 5,
11, 32 and 55), and the STATUS reads were issued 13.32 to 13.35 us after set 0.

| Table cycle at set 0 | Runs on 0aae141 | NCO_P read on 0aae141 |
|---|---|---|
| 40, 41, 42 | 4 | 4.2124 to 4.2227 samples |
| 53, 54 | 4 | 4.2656 to 4.2767 samples |
| 63 | 3 | 4.2430 samples |
| the other 53 met | 124 | within 0.004 samples of 4.0, locked |

## Known limits

`acquire_start_sweep` starts every run from one B_INIT at 320 MBd and the nominal gains, with the
transmitter at the rate of P_INIT. The restart after RESTART_HOLDS hold entries is not swept,
because a retrain takes some 210 us and the host cannot place the returning data against the
NCO, and 80 MBd, the gain 20% low and a transmitter lower in the down-spread are not swept at
the top level either.

The race sweeps show that the window was reached only through their results. In
`over_rate_run_clear` the race needs the clear in the edge of the slip and a pulse that falls
between two clk_reg edges, and on c27a052 the second held in three of the five run phases
only. The five phases give the run start each of the five clk_reg cycles of the 100 ns in
which the two clocks return to the same phase, but the slow drift of the clocks is not
controlled, so a change of the command path could move the hits to other trials or, in
principle, out of the sweep. The coverage figure of `snapshot_status_sweep` places the reads
by their answers, which follow the reads' clk_reg edges at a fixed latency, so it would not
see a bus whose answer latency varies.

The clock-to-output of the bridge model is fixed at 6 ns. The random stalls exercise flow
control but not the bridge's worst-case timing. The `reset_each_domain` and
`reset_record_readout` cases cannot place an access exactly in the first cycle after a reset
ends, because commands cross the bridge first. They queue accesses right behind each reset
instead and report how soon after the release the first one was answered. The right capture clock's phase is moved through the
delay of the ECLKBRIDGECS model, which is how the simulation can show a different phase
between the two CLKDIVF outputs. A reset of clk_usb inside a readout's data can only
come from a loss of the bridge clock, which the testbench cannot produce, so the clk_usb reset
is queued right behind a readout and must wait for its trailer. The SSC profile estimator is
judged on its result registers after one freeze, and its buffer words are left to its unit
testbench, because reading them takes 4,096 register reads.

The training-race cases (`train_*`) place each clock stop and reset from the rise of
`adc_spi_cs_n` after a pattern frame. A clock stop lands at that time exactly, while a
RESET_CONTROL write first crosses the bridge and starts the reset about 0.25 us later. The
ADC model changes its code at the next word after a pattern's delay, so the pins carry the
pattern up to 12.5 ns after it, and the largest delay used is 780 ns. A late deskew pattern is
judged only by the run's outcome. The first tap of the sweep may then see the old pattern,
which would move a center by half a tap at most and shows only in PAIR_TAP, which these
cases do not compare.

Two checks are weaker than they look. The NCO status offset is found by search, so while
`nco_p` stays constant several offsets fit and the check says little. The loop part of the
latency figure rests on the bit-exact match, because the trace cannot show by itself which
set first carries an error. The lock rule also judges the sets after the stream, when the ADC
model sends its idle code, and at 80 MBd a run that ends soon after its relock showed misses
there (`lock_baud80` with 1,700 lines), so that case runs to 2,800 lines. The lock rule is not applied in the reset cases, where most sets
see no data. The records made after the stream in `reset_record_readout` and `record_slips` run on the
idle input without a trace, so only their descriptors are judged.

`pdj_clock_full` closes the window at the top level, but without spread, because under
down-spread a set that keeps three boundaries moves the clock-like pattern to the other bin of
each bank. No top-level gate holds a slip or deferral, so the clearing of the symbol history
and a window closed under down-spread are left to the unit testbench of the jitter bins
(`tb/unit/hist/test_pdj.py`), as are bin reads while the unit is busy. That testbench checks the bins against its own reference,
written from the specification, and against `lawu.pdj`.

The two ring cases keep under 30 blocks, far from the 349,525 of the ring, so neither wraps.
The wrap, the oldest block after it and the readout across word 2^24 - 1 are left to the
ring writer's unit testbench and to `make ring-run` (`tb/full_length/README.md`). The slip
and clock-loss triggers, the INVALID and RUN_CLEARED fills and the precedence of two sources
in one set are not reached by a case. The packer shows the trigger only to the block, so the
lock case checks LOCK_TRIGGER_LAG only as far as it moves the trigger across a block start.

`clock_stop_requests` can't tell at the pins whether a stop met the request while the sample
side held it. It relies on the fine delays, 4 ns apart, a third of a clk_sample cycle, and
fails unless every kind gets both answers, so that its delays run through the change from
CLOCK_ABSENT to OK, where the sample side holds the request. The ADC model stops the clock at
the end of the cycle in progress, so the stop itself moves in whole clk_sample cycles and the
fine delays set its phase against the host's clocks. `bsn_restart_monitor` takes the set at
which each restart landed from the trace (`cond_block_start` and `cond_bsn`), because no
register shows where in a block a write took effect. A restart sent by the host lands within
about five sets either way of its aim, so the case steps the restart's time by 4 ns and
fails when a kind of BSN_INIT never lands exactly 64 sets after the last block start or lands
at fewer than five of the sets 1 to 10 into a block. Which of those sets a kind reaches is
left to that spread. Its block-number check follows the trials instead of one
enable. The trace must hold a block start with each fresh start's BSN_INIT, regular blocks
from there up to the restart's block start, which carries the restart's BSN_INIT, and a sync
with every block start. The blocks after each restart and the `set_*` copies of the block
signals are not compared in that case.

## Resets of each domain and where they are tested

Every domain is reset alone in mid-traffic at the top level, and the access in the first
cycle after the reset ends is placed in the unit testbenches, where the ports can be driven
directly.

| Domain | Top level (mid-traffic) | First cycle after the reset, unit testbench |
|---|---|---|
| clk_sample | `reset_each_domain`, `reset_phase_sweep_0` to `_3`, `interface_outcomes` (commands right behind and 0.5 us after the reset) | record (a start written in the first cycle), ring record (a RECORD_MODE write), lock detector (a LOCK_WINDOW read, also while the gate's request waits), histograms (a read), profile (a status read), BSN source (a read), snapshot (an arm during the reset, a read after) |
| clk_capture_right | `reset_each_domain`, `reset_phase_sweep_0` to `_3` | capture unit testbench |
| clk_reg | `reset_each_domain` | snapshot (a read in the first clk_reg cycle), flash port (a read after a reset in mid-transfer), host testbench, lock gate (clock_present set in the first cycle), lock registers (a LOCK_LOSS_COUNT read) |
| clk_sdram | `reset_record_readout` (during a record and around readouts), `interface_outcomes` (commands right behind and 0.5 us after the reset) | record and ring record (an SDRAM_STATUS read in the first cycle, and for the ring an arm right after the reset), readout (a reset in the data) |
| clk_usb | `reset_each_domain`, `reset_record_readout` (right behind a readout) | readout (a reset during the readout, driven into the reset controller) |

## Unit testbenches of the lock detector and the ring record

`tb/unit/lock` (`make unit-py-lock`) drives `lock_detector` from a stimulus file, one
clk_sample cycle a line, and judges it against `lock_reference.py`, a window model of its
own written from the specification. Every register read is compared with the reference, and
`locked` and `lock_loss` must follow it at one fixed delay per cause. Every window term is
tried at its limit and one past it. Because no register shows `A`, each case of the
adjacent-crossing count is run twice, with the other crossings filled up to exactly 8 A and
to 8 A + 1, so that LOCK_STATUS.paired tells a count one too high or one too low. The cases
cover runs within a set, the last valid slot of sets of one to four slots, the carry over
sets without a valid slot and over a window end, and its clearing at a run start, a
clock-loss request (with sets inside it) and a reset. A half-rate stimulus, with crossings
on alternate boundaries only at one, two and four valid slots a set, must never lock while
every other term passes. `test_reference.py` checks the reference against hand-worked
counts and against `lawu.lock` on random sets. `tb_lock_gate.sv` runs
the detector and `lock_gate` on their own clocks through clock stops, returns with `L` still
at 1, a window that closes on the last edge before a stop or the first edge after it, two
stops in a row and each domain's reset. `tb_lock_registers.sv` covers STATUS.locked,
FLAGS.lock_lost and LOCK_LOSS_COUNT in the register file, with the count preset near its end.
`test_lock_proofs.py` proves by induction with Yosys' SAT solver that the bad-window count is
0 whenever lock is not held, which is why planted fault 9 is equivalent, and sees a copy that
also counts bad windows while unlocked fail the proof. From commit 15ae1ce, where the tests
met the merged RTL and model, they pass, and with the proof all 21 tests of
`make unit-py-lock` pass on 4d1836d (5 s). `tb_lock_gate.sv` feeds the gate from the
detector's `locked_held`, as the top level does.

`tb/unit/host/tb_sample_levels.sv` (`make unit-py-host`) runs `loop_nco`, the lock detector,
the gate and the register file on clocks of 80 MHz and 49.97 MHz (a period of 20.014 ns), so
that successive trials fall at every phase of `clk_reg`. In 40 trials each, the loop's run is
cleared in the edge that registers the over-rate slip, and the detector's run in the set after
the window that declares lock, which leaves NCO_STATUS.over_rate or `L` set for one cycle.
FLAGS.over_rate and `flag_over_rate`, and STATUS.locked, FLAGS.lock_lost and LOCK_LOSS_COUNT,
must follow every one of these pulses. Fed with the detector's `L` and the loop's `over_rate`
directly, as before the held copies, the same bench saw 9 and 16 of the 40 pulses.

`tb/unit/record/tb_ring.sv` (`make unit-ring`) runs the packer, the record FIFO, the SDRAM
controller, the readout engine and the SDRAM model on a ring record: every trigger source and
the mask, two sources in one set, the post count, the immediate ends, the writer's own clock
loss trigger, the requests that meet, the resets and the readout wrap to word 16. Its records
are a few blocks long, so they never reach the top of the space. `make unit-ring-wrap`
(outside CI) records past the top through the same path, with no force and no build
parameter: a ring that wraps at a block boundary with the trigger in block 349,525, one cut
inside a block after the wrap, and one that keeps block 0 with RECORD_POST_MAX. Each takes
about 0.28 s of simulated time.

On commit 5c4090e the three wrap records took 452 s of wall time on one core (1.33 s
simulated), and every check passed except RECORD_WORDS in the two wrapped rings, which read
176 after 16,777,392 data words written and 96 after 16,777,312. The ring section now states
that RECORD_WORDS counts modulo 2^24 in ring mode, and on commit 7a0e991 all three wrap
scenarios passed in 431 s. The ring at a block boundary kept 16,777,200 words from address
208 with its trigger block 349,525 at word 16, and the ring cut after the wrap kept
16,777,168 words from address 160, 16 of them in the cut block.
