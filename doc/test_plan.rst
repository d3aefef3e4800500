Test plan
=========

We verify the module the way a board sees it. An ADC model drives the 32 data pairs, the
forwarded clock and the frame, two x16 SDRAM models answer the controller, a bridge model
plays the host on the 16-bit FIFO bus, and an SPI model sits on each of the ADC control and
flash ports. Every check is made at those pins, through register commands and readouts,
and never inside the design. The rules come from three documents only: Interface of
lawu-cdr, Register map and Host protocol.

Figures used throughout
-----------------------

These figures are derived from the three documents and are used by the pass rules below.

=======================================  ===============================  =======================================
Figure                                   Value                            Derived from
=======================================  ===============================  =======================================
clk_reg                                  50 MHz, 20 ns                    adc_spi_sclk is clk_reg / 8 = 6.25 MHz
clk_sample                               80 MHz, 12.5 ns                  16 samples per cycle at 1.28 GS/s
clk_sdram                                133.33 MHz                       sdram_clk
clk_usb                                  100 MHz, 10 ns                   usb_clk
Block                                    64 clk_sample cycles, 0.8 us     1,250 blocks are 1 ms
Domain reset                             16 clk_reg cycles, 320 ns        RESET_CONTROL
ADC SPI frame                            16 sclk periods, 2.56 us         160 ns per sclk period
Snapshot                                 8,192 words, 2,048 cycles        SNAPSHOT_ADDR bits 12:0, 4 samples a word
Retrain limit                            50,000 clk_reg cycles            1 ms at 50 MHz
Bridge rate                              200 MB/s                         one 16-bit word per usb_clk cycle
Readout of ``n`` pages                   ``512 n + 8`` words              Host protocol (Readout)
CROSS_COUNT wrap                         13.4 s                           2^32 at four crossings per cycle
=======================================  ===============================  =======================================

Base state
----------

Unless a row says otherwise, a test starts from the base state: a board reset, both PLLs
locked (STATUS bits 8 and 9 set), the ADC model sending PAM4 at 320 MBd with pair skews
inside the training range, the capture valid (STATUS.capture_valid set), BSN_CONTROL.enable
set and LOOP_CONTROL.run set. "Read" and "write" mean a host command with a fresh tag, and
every response is checked for its opcode, tag, address and status before its data are used.

Bring-up and training
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - train.1
     - Board reset with the ADC clock stopped, then read every clk_reg register.
     - Read data and status of each.
     - ID 0x4C435231, VERSION 0x00000100, CONTROL 0x00000002, and 0x00000000 for ADC_SPI,
       SNAPSHOT_* and FLASH_*, all with status OK. FLAGS 0 and LOSS_COUNT 0, since a clock
       absent from power-up is no loss. STATUS 0x00000330 (both PLLs locked, clk_sample
       and clk_capture_right held in reset until the clock arrives).
   * - train.2
     - Base state, then read every sample register before any write.
     - Read data.
     - P_INIT 0x20000000, PHASE_GAIN 0x00000792, FREQ_GAIN 0x00001C89, RAMP_GAIN
       0x000017AB, LEVEL_SHIFT 0x00000006, LEVEL_INIT 0xFFFFD000, 0xFFFFF000, 0x00001000,
       0x00003000, CLASS_WEIGHT 4, 4, 8, 4, 8, 4, 4, 8, 4, 8, 4, 4, LANE_GAIN 0x00004000,
       SUM_INTERVAL 0x00000010, BSN_SYNC_PERIOD and HIST_BLOCKS 0x000004E2,
       PROFILE_PERIODS 0x00000010, PROFILE_HYST 0x00000400. The other writable registers
       read 0.
   * - train.3
     - A read of ID with tag 1, the bridge refusing the second response word once.
     - The bus pins cycle by cycle.
     - Command words 0x1001, 0x0000, 0x0000, 0x0000 taken. usb_oe_n falls one cycle
       before usb_rd_n and both rise together. Response 0x1001, 0x0000, 0x5231, 0x4C43,
       with the refused word offered again in the next cycle and usb_be 11 on every
       word. One idle bus cycle at each turn, and usb_oe_n high at least one cycle before
       the FPGA drives.
   * - train.4
     - Power-up with a clean ADC and CONTROL at its reset value.
     - STATUS, TRAIN_COUNT, led[0].
     - Training starts by itself. capture_valid and led[0] 1 within 237 us of reset_n
       rising, TRAIN_COUNT 1, STATUS.training_failed 0.
   * - train.5
     - Write CONTROL.train_start with skews inside the range.
     - STATUS, PAIR_LOCK, PAIR_TAP, TRAIN_COUNT, TRAIN_CYCLES, CONTROL.
     - training_busy rises and falls, capture_valid 1, training_failed 0, PAIR_LOCK
       0xFFFFFFFF, TRAIN_COUNT up by exactly 1, CONTROL reads 0x00000002. PAIR_TAP tap at
       most 127, bit_slip 0 to 3, eye_width at least 8 on every data pair, TRAIN_CYCLES at
       most 11,766 (235.3 us), with the pairs of each side within one word of each other.
   * - train.6
     - One data pair held at a constant level, then train_start.
     - STATUS, FLAGS, PAIR_LOCK, TRAIN_COUNT.
     - STATUS.training_failed 1, FLAGS.training_failed 1, capture_valid 0, the pair's
       PAIR_LOCK bit 0. TRAIN_COUNT unchanged.
   * - train.7
     - Left and right sides skewed by whole words against each other.
     - FIFO_OFFSET, PAIR_TAP word_delay.
     - FIFO_OFFSET between 1 and 11 and the data exact. The value also depends on the
       phase at which the dividers start, so it is not predicted.
   * - train.8
     - A known ramp of ADC codes on all 16 sample positions, then a snapshot.
     - SNAPSHOT_DATA.
     - Every word equals the driven codes in order, sample ``n`` driven on sub-bus
       ``n mod 4`` in bit time ``n / 4`` as offset binary codes.
   * - train.9
     - Stop adc_dco for 100 us in the base state.
     - STATUS.clock_present, FLAGS.clock_loss, flag_clock_loss, led[2], LOSS_COUNT, a
       sample read every 10 us.
     - clock_present 0, FLAGS.clock_loss 1, LOSS_COUNT up by exactly 1, every sample read
       answered CLOCK_ABSENT with data zero. clock_present falls 0.75 to 0.88 us after the
       last edge, and flag_clock_loss and led[2] go high two clk_reg cycles after it.
   * - train.10
     - Restart adc_dco after train.9 with CONTROL.auto_retrain set.
     - TRAIN_COUNT, TRAIN_CYCLES, STATUS.
     - TRAIN_COUNT up by 1, capture_valid 1, TRAIN_CYCLES at most 50,000, counted from
       the first beat of the returning clock, about 0.1 us after its first edge.
   * - train.11
     - As train.10 with auto_retrain clear.
     - STATUS.capture_valid, TRAIN_COUNT.
     - TRAIN_COUNT unchanged. capture_valid stays 0 until a train_start.
   * - train.12
     - Gaps of 0.2, 0.5 and 0.9 us in adc_dco.
     - LOSS_COUNT, FLAGS.clock_loss.
     - 0.2 and 0.5 us: both unchanged. 0.9 us: LOSS_COUNT up by 1 and FLAGS.clock_loss 1.
   * - train.13
     - Write ADC_SPI 0x00001234, the SPI model answering 0xA55A on adc_spi_miso.
     - adc_spi_* pins, ADC_SPI read during and after.
     - adc_spi_cs_n low for one frame of 16 sclk periods of 160 ns, mode 0, mosi 0x1234
       MSB first. Bit 31 reads 1 during the frame, 0 after, and bits 15:0 read 0xA55A
       after. cs_n falls 80 ns before the first rising sclk edge and rises with the last
       falling one, 80 ns after the last rising edge.
   * - train.14
     - Two ADC_SPI writes back to back.
     - Pins and the second response's time.
     - Two frames in write order without overlap. The second response arrives after the
       first frame ends and at most 3 us after the second write was sent.
   * - train.15
     - Power-up and host-started runs with the ADC applying the ramp 420, 600 and 780 ns
       after adc_spi_cs_n rises, and one run with the deskew, marker and normal patterns
       780 ns late.
     - STATUS, FLAGS, PAIR_LOCK, TRAIN_CYCLES, FIFO_OFFSET after each run.
     - Every run passes. STATUS 0x00000303, FLAGS.training_failed 0, PAIR_LOCK 0xFFFFFFFF,
       TRAIN_CYCLES at most 11,766 (235.3 us) and FIFO_OFFSET 1 to 11.
   * - train.16
     - With auto_retrain set, stop adc_dco for 1.5 to 6 us at 20, 80 and 140 us after the
       deskew frame of a run.
     - PAIR_LOCK and STATUS during the stop, the SPI frames of the next run, then STATUS,
       FLAGS, LOSS_COUNT, PAIR_LOCK and TRAIN_CYCLES.
     - PAIR_LOCK 0 and capture_valid 0 during the stop. The next run's marker frame comes at
       least 145.6 us after its deskew frame, and the run passes with TRAIN_CYCLES at most
       21,825 (436.5 us), PAIR_LOCK 0xFFFFFFFF, FLAGS.training_failed 0 and LOSS_COUNT up by
       one per stop.
   * - train.17
     - As train.16 with the stops at 1, 5 and 9 us after the marker frame.
     - As train.16.
     - As train.16.
   * - train.18
     - With auto_retrain set, write RESET_CONTROL.capture_right 3, 10 and 17 us and
       RESET_CONTROL.sample 12 us after the deskew frame of a run.
     - As train.16, and the time from each write's response to sample_valid rising.
     - As train.16, with sample_valid rising within 436.5 us of the response and LOSS_COUNT
       unchanged.

Loop and NCO
------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - loop.1
     - Write P_INIT and B_INIT, LOOP_CONTROL.run 0, read NCO_P, NCO_B and NCO_R twice
       100 us apart.
     - Read data, NCO_STATUS, led[1].
     - Both reads equal, NCO_STATUS.running 0. NCO_P reads P_INIT, NCO_B reads B_INIT
       >>> 2 with its sign, NCO_R 0, and LEVEL reads LEVEL_INIT.
   * - loop.2
     - Set run with PAM4 input, read CROSS_COUNT and MISS_COUNT at 10 us intervals.
     - Counts, NCO_STATUS.
     - running 1. CROSS_COUNT starts from 0 at the run and rises by at most 4 per
       clk_sample cycle, 3,200 per 10 us. MISS_COUNT starts from 0.
   * - loop.3
     - Clear run after a run with slips and deferrals.
     - SLIP_COUNT, DEFER_COUNT.
     - Both read 0 while run is clear.
   * - loop.4
     - Write PHASE_GAIN, FREQ_GAIN, RAMP_GAIN, LEVEL_SHIFT and CLASS_WEIGHT while running.
     - Responses, read back, NCO_STATUS.
     - Every write answered OK and read back as written, running stays 1. The cycle in
       which each applies is free.
   * - loop.5
     - Write P_INIT, B_INIT and LEVEL_INIT while running, then clear and set run.
     - NCO_P, NCO_B, LEVEL.
     - No effect while run is set. After run is cleared the registers read the new
       P_INIT, B_INIT >>> 2 and LEVEL_INIT, and the next run starts from them.
   * - loop.6
     - Input above the rate the loop can follow, until a slip.
     - NCO_STATUS, FLAGS, flag_over_rate, SLIP_COUNT, OVER_RATE_BSN, BSN_LOW before and
       after.
     - NCO_STATUS.over_rate 1, FLAGS.over_rate 1, SLIP_COUNT at least 1, OVER_RATE_BSN
       between the two BSN reads. With a constant TABLE, P_INIT 0x1FE80000 and B_INIT
       0x04000000, SLIP_COUNT reads 1 from 2.3 to 8.6 us after run is set, and over-rate
       sets at 14.9 us.
   * - loop.7
     - Write 1 to FLAGS.over_rate while run is set, then clear run and write it again.
     - FLAGS, NCO_STATUS.
     - FLAGS.over_rate reads 1 after the first clear and 0 after the second.
       NCO_STATUS.over_rate 0 once run is clear.
   * - loop.8
     - Down-spread of 0.5% at 25, 30 and 40 kHz.
     - NCO_P, the record's phase, PROFILE_DEPTH.
     - Locked from 13 us after run is set, MISS_COUNT unchanged from then on. NCO
       registers, record and profile results equal the model for the same input.
   * - loop.9
     - A phase step in the table pattern.
     - The cycle of the first NCO change.
     - The latency is not visible at the pins. In a record started at the same sync as a
       snapshot, the correction due to the first crossing after the step first moves the
       phase of the set 12 sets later.
   * - loop.10
     - Out-of-range values into every loop register.
     - Response status, read back.
     - Every write answered OK and read back with only the bits that Interface
       (Registers) lists, nothing clamped.
   * - loop.11
     - A repeated table pattern at exactly P_INIT's rate, run started at every table cycle in
       turn, with a B_INIT near half a UI from the pattern's boundaries.
     - STATUS.locked and NCO_P 13 us after set 0 of each run, NCO_R while the loop acquires.
     - Locked, NCO_P within 0.1% of P_INIT, in every run. NCO_R reads 0 until 256 updates
       that are not holds have passed after the restart.

NCO_P, NCO_B, NCO_R and LEVEL are read one at a time, and two reads never come from the same
cycle, so the testbench never treats NCO_P and NCO_B as one set.

Block numbers
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - bsn.1
     - BSN_INIT 0x00000000_FFFFFF00, enable, then read BSN_LOW and BSN_HIGH every 100 us.
     - BSN.
     - Each step between reads is 125 blocks within 1. BSN_HIGH turns 1 once BSN_LOW
       passes 0xFFFFFFFF.
   * - bsn.2
     - Read BSN_LOW, wait 1 ms, read BSN_HIGH across a carry.
     - BSN_HIGH.
     - BSN_HIGH holds the value latched by the BSN_LOW read.
   * - bsn.3
     - BSN_SYNC_PERIOD 4, arm a snapshot, a gate and a record several times.
     - SNAPSHOT_BSN, HIST_FIRST_BSN, RECORD_START_BSN.
     - Every start BSN lies on a sync, that is BSN_INIT plus a multiple of 4.
   * - bsn.4
     - BSN_INIT 2^64 - 2.
     - BSN after 10 us.
     - The BSN wraps from 2^64 - 1 to 0 and goes on by one per block.
   * - bsn.5
     - Clear enable, write BSN_INIT and BSN_SYNC_PERIOD while enabled, write a period of 0.
     - BSN and the start BSNs.
     - Enable cleared: the BSN holds and no sync comes. BSN_INIT applies at the next
       enable, BSN_SYNC_PERIOD at once to the running count. A period of 0 reads back 1.
   * - bsn.6
     - Stop the ADC clock for 100 us during a record.
     - BSN before and after, BSN_MONITOR.
     - The BSN goes on from the block in progress with no gap. The record ends with
       CLOCK_LOSS and BSN_MONITOR 0.

Snapshot
--------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - snap.1
     - Arm, wait for done, set SNAPSHOT_ADDR to 0 and read SNAPSHOT_DATA 8,192 times.
     - SNAPSHOT_STATUS, SNAPSHOT_BSN, the data.
     - armed 1 and done 0 after the arm, then done 1 and armed 0. SNAPSHOT_BSN is a sync
       block. Word ``i`` holds samples 4 (i mod 4) to 4 (i mod 4) + 3 of cycle i / 4 from
       the first cycle of that block, the first in bits 7:0, equal to the ADC model's
       codes. SNAPSHOT_ADDR reads i + 1 after each read. parity_error and invalid 0.
   * - snap.2
     - Read SNAPSHOT_DATA while armed.
     - Read data.
     - Zero for every read.
   * - snap.3
     - Write SNAPSHOT_ADDR 0x1FFF and 0xFFFFFFFF.
     - Read back, the next SNAPSHOT_DATA read.
     - 0x00001FFF for both, bits 31:13 being ignored, and the next read steps
       SNAPSHOT_ADDR to 0.
   * - snap.4
     - Arm again during a fill.
     - SNAPSHOT_STATUS, SNAPSHOT_BSN.
     - Ignored. The fill in progress ends as usual with the BSN of its own sync.
   * - snap.5
     - Arm with BSN disabled, and arm with the ADC clock stopped.
     - SNAPSHOT_STATUS.
     - Both stay armed with done 0, the first until a sync follows an enable, the second
       until a sync after the clock returns.
   * - snap.6
     - Stop the ADC clock for 10 us during a fill.
     - SNAPSHOT_STATUS, the data.
     - done after 2,048 written cycles with invalid 1, and the cycles before the stop
       equal the ADC codes.
   * - snap.7
     - Table enabled during a fill.
     - The data.
     - The cycles from the enable on hold the TABLE codes.
   * - snap.8
     - A parity error.
     - parity_error, SNAPSHOT_PARITY_ADDR.
     - Not possible at the pins. parity_error and SNAPSHOT_PARITY_ADDR read 0 after every
       fill, and the error path is left to the snapshot unit testbench.

Histograms
----------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - hist.1
     - Write HIST_CONTROL.clear, then read every bin of classes 0 to 11.
     - HIST_STATUS, HIST_COUNT_LOW and HIGH.
     - busy 1 then 0, done 0, every count 0.
   * - hist.2
     - HIST_BLOCKS 8, arm, wait for done.
     - HIST_STATUS, HIST_FIRST_BSN, HIST_LAST_BSN.
     - busy 1 until done, then busy 0 and done 1. HIST_FIRST_BSN is a sync block and
       HIST_LAST_BSN is 7 more.
   * - hist.3
     - After hist.2, read HIST_COUNT_LOW and HIGH from HIST_ADDR 0 to the end of class 11.
     - Counts, HIST_ADDR.
     - HIST_ADDR steps by one after each HIGH read, and HIGH holds bits 37:32 of the sum
       latched by the LOW read. Every count equals the model's for the gate's sets, and the
       total is at most the change of CROSS_COUNT across the gate.
   * - hist.4
     - Read HIST_COUNT_LOW and HIGH during a gate.
     - Read data, HIST_ADDR.
     - Zero for every read, and HIST_ADDR steps by one after each HIGH read.
   * - hist.5
     - Arm again, and clear, during a gate.
     - HIST_FIRST_BSN, HIST_LAST_BSN, counts.
     - Both ignored. One gate of exactly HIST_BLOCKS blocks, counts not cleared.
   * - hist.6
     - Default HIST_BLOCKS, arm.
     - Time from the gate's first block to done.
     - 1,250 blocks, 1 ms.
   * - hist.7
     - Write HIST_BLOCKS during a gate, write 0, gate with the loop stopped, gate across a
       clock stop, a bin at its limit.
     - HIST_STATUS and counts.
     - The gate keeps its length, the new value applies to the next, and 0 gives one
       block. With the loop stopped the gate runs its length and counts nothing. Across a
       clock stop it pauses and ends after its blocks. A bank bin stops at 2^36 - 1, too
       long to reach at the pins.

SSC profile
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - prof.1
     - PROFILE_PERIODS 4, enable, 0.5% down-spread at 30 kHz, loop running.
     - PROFILE_STATUS, results.
     - locked 1 from the third crossing, ready 1 within 8 modulation periods of the
       enable (267 us). PROFILE_DEPTH and PROFILE_PERIOD within the depth and rate
       rules of Interface (SSC profile), and the bin words within its shape rule.
       PROFILE_EXTREMES equals the model's for the same input.
   * - prof.2
     - Read PROFILE_DATA_LOW and HIGH from PROFILE_ADDR 0, 2,048 times.
     - Data, PROFILE_ADDR.
     - PROFILE_ADDR steps by one after each HIGH read, HIGH holds bits 35:32 latched by the
       LOW read. 0x3FF steps to 0x400 (bin 1023 frequency to bin 0 residual) and 0x7FF
       to 0, and the words equal the model's.
   * - prof.3
     - Read the frozen buffer twice while the other buffer accumulates.
     - Data.
     - Both passes equal.
   * - prof.4
     - Write 1 to PROFILE_STATUS.ready.
     - PROFILE_STATUS.
     - clearing 1 then 0. At the next freeze ready is 1 and frozen has changed.
   * - prof.5
     - Write 1 to ready while ready is 0.
     - PROFILE_STATUS.
     - Unchanged.
   * - prof.6
     - Both buffers full without release, enable cleared while frozen, PROFILE_PERIODS
       and PROFILE_HYST written while running, run cleared during accumulation.
     - PROFILE_STATUS, data.
     - Without a release the second buffer goes on past PROFILE_PERIODS and freezes at
       the first accepted crossing after the release, nothing lost. Enable or run cleared:
       frozen buffer, ready, results and locked kept, the accumulating buffer cleared at
       the next enable. PROFILE_PERIODS applies at once to the accumulating buffer,
       PROFILE_HYST from the next set.

Record and readout
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - rec.1
     - RECORD_CONTROL.start, wait 100 blocks, RECORD_CONTROL.stop.
     - RECORD_STATUS, record registers, SDRAM_STATUS.
     - state 1, then 2 at the next sync with SDRAM_STATUS.writing 1, then 3 after the
       stop. RECORD_START_BSN is a sync block, RECORD_END_BSN at least 99 more,
       BSN_MONITOR 0, SDRAM_STATUS.spacing_error 0, reason 1 (STOP). RECORD_END_BSN equals
       RECORD_START_BSN + RECORD_BLOCKS, and RECORD_WORDS equals 48 x RECORD_BLOCKS and
       descriptor word 6.
   * - rec.2
     - Readout of the record of rec.1 with usb_txe_n low throughout.
     - Response words, timing.
     - Header with opcode 4 and OK, repeating the command's w1, with w2 and w3 zero.
       ``512 n + 8`` words for ``n`` pages, each SDRAM word sent as bits 15:0 and then
       bits 31:16, one word per usb_clk cycle after the first data word, at most
       ``512 n + 60`` cycles from the first header word to the last trailer word. Pages
       minus one in w1, start address in w2 and w3 bits 7:0, trailer count in w2 and w3
       bits 8:0. The descriptor in words 0 to 15 and the data from word 16 equal the
       model's record.
   * - rec.3
     - As rec.2 with usb_txe_n toggled at random, and held high for 1 ms in the middle.
     - Response words.
     - Every word exactly once and in order, the same words as rec.2.
   * - rec.4
     - Start while armed and while running.
     - RECORD_START_BSN, state.
     - Ignored, RECORD_START_BSN unchanged.
   * - rec.5
     - Stop while armed, stop while idle.
     - RECORD_STATUS.
     - Armed goes to 0 (idle) without a record, idle stays 0.
   * - rec.6
     - A read of SDRAM_STATUS right behind a readout command.
     - Response order and data.
     - Its response follows the readout's trailer, with reading set unless every word had
       been read.
   * - rec.7
     - Two readout commands back to back.
     - Responses.
     - The second header follows the first trailer, and both are complete.
   * - rec.8
     - Readout from an address that is not a multiple of 8, and one that runs past the last
       SDRAM word.
     - Data.
     - Starts at the address rounded down to a multiple of 8, and wraps from the last word
       to word 0.
   * - rec.9
     - Record until the SDRAM is full, start while ended, start without BSN, record across
       a clock stop.
     - RECORD_STATUS, registers.
     - Full: state 3, reason 2 (FULL) after 349,525 blocks, no wrap. A start while ended
       arms (state 1). Without BSN the record stays armed. Across a clock stop: state 3,
       reason 8 (CLOCK_LOSS) once the clock is back, descriptor trailer words
       0xFFFFFFFF.
   * - rec.10
     - Full length outside CI: 0.28 s record, then a 64 MiB readout.
     - BSN_MONITOR, RECORD_BLOCKS, readout time.
     - missing 0 and repeated 0, 240 MB/s sustained, readout in about 0.34 s.

Flash
-----

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - flash.1
     - FLASH_CONTROL select 1 and bytes 3, FLASH_DATA 0x9F000000, the flash model
       answering an identification of three bytes.
     - flash_cs_n, flash_mosi, FLASH_CONTROL.busy, FLASH_DATA.
     - flash_cs_n low, 32 clocks, 0x9F first, busy 1 then 0, FLASH_DATA bits 23:0 hold
       the three bytes with the last in bits 7:0. A 25 MHz clock in mode 0, taken from
       ``u_flash.u_usrmclk.mclk``.
   * - flash.2
     - bytes 0 to 3 in turn.
     - Clock count per transfer.
     - 8, 16, 24 and 32.
   * - flash.3
     - Two FLASH_DATA writes back to back.
     - Pins, the second response.
     - Two transfers in write order without overlap, and the second response after the
       first transfer ends.
   * - flash.4
     - Clear select, and write FLASH_CONTROL during a transfer.
     - flash_cs_n.
     - flash_cs_n follows select one clk_reg cycle after the write, and a FLASH_CONTROL
       write during a transfer is held until the transfer ends.
   * - flash.5
     - Opcode 3 during a transfer.
     - flash_cs_n, busy, FLASH_DATA.
     - flash_cs_n high and the flash clock and flash_mosi low at once, the transfer cut,
       and after the reset FLASH_CONTROL and FLASH_DATA read 0 with busy clear.

Conditioning and table generator
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - cond.1
     - Write all 1,024 TABLE entries with a pattern, then read them.
     - Read data.
     - Bits 7:0 equal the pattern and bits 31:8 read 0, also when written as ones.
   * - cond.2
     - A constant per lane in the table, enable, one sum interval.
     - MEAN_SUM.
     - Lane ``i`` sums the codes of entries ``16 j + i``, conditioned by the rule of
       Interface (Conditioning and sums), for example 2 x (code - 128) per sample at unity
       gain and zero offset.
   * - cond.3
     - Enable, clear, enable again, a sum interval started at a fixed delay after each rise.
     - MEAN_SUM of both intervals.
     - Equal, because the pointer restarts at entry 0 at every rise of enable.
   * - cond.4
     - Write a TABLE entry while the generator reads it.
     - The sums of the intervals before and after the write.
     - The new value is used from the cycle after the write.
   * - cond.5
     - Read TABLE while enabled.
     - Read data.
     - The written value, status OK.
   * - cond.6
     - Write LANE_OFFSET and LANE_GAIN of each lane.
     - Read back, MEAN_SUM, POWER_SUM.
     - Read back as written, LANE_OFFSET sign-extended. MEAN_SUM and POWER_SUM follow the
       conditioning rule of Interface (Conditioning and sums) and equal the model's.

Sums
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - sum.1
     - SUM_INTERVAL 16, start.
     - SUM_CONTROL.done, MEAN_SUM, POWER_SUM.
     - done after 16 blocks (12.8 us). MEAN_SUM and POWER_SUM equal the sums of the
       conditioned samples of each lane over the 1,024 cycles, as the model gives them.
   * - sum.2
     - SUM_INTERVAL 0, start.
     - done, sums.
     - done set in the first read after the start (two clk_sample cycles), every sum 0.
   * - sum.3
     - A start during an interval.
     - done, sums.
     - done clears, and the sums keep the last completed interval until the new one ends.
   * - sum.4
     - A table pattern that changes between intervals, all lanes read while done is set.
     - MEAN_SUM of all lanes.
     - All from one interval.
   * - sum.5
     - SUM_INTERVAL 65535.
     - Time to done.
     - 65,535 blocks, 52.4 ms.
   * - sum.6
     - SUM_INTERVAL written during an interval, a clock stop during an interval.
     - done, sums.
     - SUM_INTERVAL written during an interval applies at the next start. Across a clock
       stop the interval pauses, the invalid cycles add zero, and done rises after its
       cycles.

Resets and clock stop
---------------------

Every reset is applied alone, once in idle and once in mid-traffic on each port, and an
access is made in the first cycle after it ends.

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - reset.1
     - reset_n low for 10 us during traffic on every port.
     - All outputs.
     - usb_reset_n low, SDRAM pins idle (sdram_cke high, commands inhibited, masks high,
       sdram_dq released), flash_cs_n high, usb_rd_n, usb_oe_n and usb_wr_n high with
       usb_data and usb_be released, adc_spi_cs_n high, adc_spi_sclk, adc_spi_mosi, led
       and both flags low, usb_wakeup_n high. Registers read their reset values
       afterwards.
   * - reset.2
     - Opcode 3 with commands queued behind it.
     - Responses, FLAGS, LOSS_COUNT, TRAIN_COUNT.
     - Answered OK, then the queued commands answered in order, none dropped or repeated.
       FLAGS, LOSS_COUNT and TRAIN_COUNT read 0, CONTROL 0x00000002.
   * - reset.3
     - RESET_CONTROL.sample, then a sample read in every command slot.
     - Statuses, STATUS.sample_in_reset.
     - Answered OK. A sample read sent right behind the write is answered RESET, and a
       STATUS read sent that way shows sample_in_reset 1. Every sample read sent 0.5 us or
       more after the write's response is answered OK with reset values.
   * - reset.4
     - RESET_CONTROL.sdram during a record and during a readout.
     - SDRAM pins, 0x2000 reads, the readout.
     - Answered OK. SDRAM pins idle during the reset, 0x2000 reads answered RESET, then OK.
       The readout sends zeros from the reset on and a RESET trailer with the count of
       words taken before it. A running record: RECORD_STATUS state 3 with reason 9
       (RESET), the SDRAM descriptor as at the last row change (reason 0), and
       RECORD_WORDS and RECORD_DESCRIPTOR 0 after the reset. The data written are kept.
   * - reset.5
     - RESET_CONTROL.usb with commands queued behind it.
     - Responses.
     - The write's response is sent, then the queued commands are answered after the
       reset in order.
   * - reset.6
     - RESET_CONTROL 0x0000000F.
     - STATUS bits 4 to 7.
     - All four domains reset together for 16 clk_reg cycles, the usb one after the
       response.
   * - reset.7
     - RESET_CONTROL.capture_right.
     - STATUS, PAIR_LOCK, capture_valid.
     - capture_valid and led[0] fall, a training run follows and PAIR_LOCK is 0 until it
       passes, capture_valid back within 237 us. LOSS_COUNT, FLAGS.clock_loss and
       clock_present unchanged.
   * - reset.8
     - Unlock the bridge PLL for 10 us during a command stream.
     - STATUS.usb_pll_locked, responses.
     - The bridge pins idle during the unlock, usb_reset_n high. Commands not yet executed
       are lost, the one executing completes without a response, and commands sent after
       the relock are answered OK. STATUS.usb_pll_locked reads 1.
   * - reset.9
     - Stop the ADC clock under a sample write whose answer is on its way, and under one
       not yet taken. Also under unit writes, reads that step an address or latch a high
       half, a record start and a histogram arm, at every clk_sample edge from the take to
       the answer.
     - Response status, the register, address, high half or state after the clock returns.
     - OK and applied if the sample side answered before the bus master gave up.
       Otherwise CLOCK_ABSENT and nothing of it done, also after the return. The testbench must keep adc_dco out of the window in which a
       write can be applied and still reported CLOCK_ABSENT by stopping adc_dco for 2 us
       or more and never running it below 10 MHz.

Host protocol errors
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 27 35

   * - Test
     - Drive
     - Observe
     - Pass rule
   * - host.1
     - Opcodes 0 and 5 to 15 to a writable register.
     - Responses, the register.
     - Status 4 (BAD_OPCODE), opcode and tag echoed, data 0, register unchanged.
   * - host.2
     - Reads and writes at 0x3000, 0xFFFF and each unlisted address.
     - Responses.
     - Status 3 (NO_UNIT), data 0, for every unlisted address inside a region as well,
       reads and writes alike.
   * - host.3
     - A write to ID and to each read-only register.
     - Responses, read back.
     - Status 0 (OK), value unchanged.
   * - host.4
     - Reads of RESET_CONTROL, SNAPSHOT_CONTROL, RECORD_CONTROL, HIST_CONTROL.
     - Responses.
     - Status 0, data 0.
   * - host.5
     - A sample write with the ADC clock stopped, then a read after it returns.
     - Responses.
     - Status 2 (CLOCK_ABSENT), data 0, register unchanged.
   * - host.6
     - A sample write during a clk_sample reset, then a read.
     - Responses.
     - Status 1 (RESET), data 0, register unchanged.
   * - host.7
     - 10,000 random commands with tags counting 0 to 255, random bridge stalls.
     - Responses.
     - One response per command, in command order, tags matching.
   * - host.8
     - Reserved bits 11:8 of w0 set in reads and writes.
     - Responses.
     - Executed as usual, with the status in bits 11:8 of the response.
   * - host.9
     - 40 commands sent with usb_txe_n high.
     - usb_rd_n.
     - Reading stops while the command FIFO has fewer than two free entries, and no command
       is lost. An entry is one command of four words.
   * - host.10
     - Fewer than four command words, then nothing.
     - Responses.
     - No response. The ``4 - k`` words sent next complete the command, and one response
       follows.
   * - host.11
     - An unmapped sample address with the ADC clock stopped and during a clk_sample reset.
     - Status.
     - CLOCK_ABSENT with the clock stopped, RESET during the reset, NO_UNIT otherwise.

Where requests meet
-------------------

These are the cases where two requests reach one address or resource. Where the order is
free, the testbench accepts either outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Expected outcome
   * - Histogram read during a gate
     - Zero, and HIST_ADDR steps after each HIGH read.
   * - Histogram arm or clear while busy
     - Ignored.
   * - Histogram arm in the cycle the gate ends
     - Free: ignored, or armed for the next sync.
   * - Record start during a readout
     - Ignored, because it reaches the packer after readout_active.
   * - Readout command during an armed or running record
     - A running record ends with STOP at the first set of the next block, an armed one
       returns to idle without a record and keeps the last reason, then the readout streams.
   * - Record start while armed or running
     - Ignored.
   * - Record stop while armed, and while idle
     - Armed returns to idle without a record, idle is unchanged.
   * - Record start and stop in one write, stop at the starting sync, start as a record ends
     - One write acts as a stop. A stop at the starting sync: free, idle without a record
       or a record of one block ending with STOP. A start as a record ends: free, ignored
       or armed.
   * - Snapshot arm during a fill
     - Ignored, the fill runs to its end.
   * - Snapshot reads against the fill
     - Zero while done is clear, so a read never sees a fill.
   * - Snapshot, gate and record armed for one sync
     - All three start with the same block, SNAPSHOT_BSN, HIST_FIRST_BSN and
       RECORD_START_BSN equal, when armed while BSN_CONTROL.enable is clear.
   * - Flash access during a readout
     - A flash command sent during the readout waits in the bridge chip until the trailer
       has left. A transfer started before it runs on and ends normally.
   * - FLASH_DATA write while a transfer runs
     - Held until the transfer ends, then started, in write order.
   * - Two ADC_SPI writes back to back
     - The second waits for the first transfer to end.
   * - CONTROL.train_start while training runs
     - The run ends, then a second run starts, TRAIN_CYCLES of both counted from the
       start command.
   * - TABLE write while the generator reads the same entry
     - The write wins, used from the cycle after.
   * - TABLE read while the generator is enabled
     - Read back as usual.
   * - TABLE_CONTROL.enable set again
     - The pointer restarts at entry 0.
   * - Sample register write against the logic that uses it
     - All 32 bits change in one clk_sample cycle. The set of loop, detector or lane
       settings it first applies to is free. P_INIT, B_INIT and LEVEL_INIT are used only
       while run is clear.
   * - Reads of NCO_B, NCO_P, NCO_R and LEVEL against the loop
     - Each read is one cycle's value, two reads never the same cycle.
   * - Counter or status read in the cycle of an event
     - Free, the value before or after the event.
   * - Counter at 2^32 - 1
     - Wraps to 0, none saturates.
   * - Counters at their ends that are not listed as 32-bit wrapping (TRAIN_CYCLES,
       BSN_MONITOR, bank and profile bins, BSN)
     - TRAIN_CYCLES stops at 2^32 - 1, the BSN wraps to 0, BSN_MONITOR missing stops at
       65,535 and repeated is 0 or 1, a bank bin stops at 2^36 - 1. A profile bin stops at
       255 samples and its sums never wrap.
   * - POWER_SUM_LOW and POWER_SUM_HIGH reads
     - Not atomic, one interval while no interval ends between them.
   * - Sum start during an interval
     - The interval is abandoned, done clears, the old sums stay until the new interval
       ends.
   * - Sum start in the cycle an interval ends
     - Free: the ending sums published or abandoned. done reads 0 until the new interval
       ends.
   * - Profile release while no buffer is frozen
     - Ignored.
   * - Profile release as the other buffer completes
     - The release is taken, the completing buffer freezes at its next accepted crossing
       with one period more, nothing lost.
   * - FLAGS write of one as the flag is set again
     - The flag stays set.
   * - FLAGS.over_rate cleared while the loop holds over-rate
     - Set again in the next cycle.
   * - FLAGS.clock_loss cleared while the clock is still absent
     - Stays clear until the next loss.
   * - LOOP_CONTROL.run written as the loop status changes
     - The write applies in the cycle of its answer, the status change is neither lost
       nor delayed.
   * - Sample command against an ADC clock stop
     - OK if the sample side answered before the bus master gave up, otherwise
       CLOCK_ABSENT and nothing done, in the register block or any unit.
   * - Sample command against a clk_sample reset
     - Cannot overlap. Commands after the reset get RESET, then OK.
   * - Command behind opcode 3 or RESET_CONTROL.usb
     - Waits in the bridge chip, answered after the reset.
   * - Opcode 3 or RESET_CONTROL.usb behind a readout
     - Waits until the trailer has left, then resets.
   * - RESET_CONTROL.sdram behind a readout
     - Zeros from the reset on, RESET trailer with the count of words taken before it.
   * - Readout behind RESET_CONTROL.sdram
     - Header alone with RESET, or a normal readout. Either is accepted.
   * - Command sent while readout words are being written
     - Waits in the bridge chip until the trailer has left.
   * - Two readouts back to back
     - The second begins after the first trailer.
   * - RESET_CONTROL with several bits
     - The domains reset together, the usb one after the response.
   * - Writes that change a running unit: SUM_INTERVAL, BSN_INIT, BSN_SYNC_PERIOD,
       BSN_CONTROL.enable, HIST_BLOCKS, PROFILE_PERIODS, PROFILE_HYST,
       PROFILE_CONTROL.enable, CONTROL.auto_retrain, FLASH_CONTROL, LOOP_CONTROL.run
       against a record, gate or profile
     - FLASH_CONTROL is held until the transfer ends. LOOP_CONTROL.run cleared ends a
       record with RUN_CLEARED, and a gate runs its length adding nothing. BSN_CONTROL.enable
       cleared stops the count and ends a running record with BSN_ERROR. BSN_INIT applies
       at the next enable, BSN_SYNC_PERIOD at once. HIST_BLOCKS in a gate applies to the
       next. SUM_INTERVAL applies at the next start, PROFILE_PERIODS at once and
       PROFILE_HYST from the next set. PROFILE_CONTROL.enable cleared keeps the frozen
       buffer and the results. CONTROL.auto_retrain cleared lets a running retrain end.

Resets against ports
--------------------

Each cell gives the outcome at that port while the reset in its row is applied in
mid-traffic, and the first access after it ends.

.. list-table::
   :header-rows: 1
   :widths: 12 14 11 14 14 11 12 12

   * - Reset
     - ADC LVDS and capture
     - ADC SPI
     - SDRAM
     - USB bridge
     - Flash
     - LEDs and flags
     - Registers
   * - reset_n
     - Trains by itself
     - cs_n high, sclk and mosi low
     - Idle, then initialized
     - usb_reset_n low, no command survives
     - flash_cs_n high
     - All low, usb_wakeup_n high
     - Reset values
   * - Opcode 3
     - capture_valid falls, trains as at power-up, record ends INVALID
     - Frame cut, cs_n high at once
     - Not reset, handshake reset
     - Answered first, queued commands wait
     - flash_cs_n high, transfer cut, FLASH_DATA 0, busy 0
     - All low, flag_over_rate set again while NCO_STATUS.over_rate is set
     - clk_reg reset values
   * - RESET_CONTROL.sample
     - capture_valid falls, retrain
     - Not reset
     - Record ends, descriptor reason 9, RECORD_STATUS 0
     - Not reset
     - Not reset
     - led[0] and led[1] fall
     - RESET, then OK with reset values, histogram and profile cleared
   * - RESET_CONTROL.capture_right
     - capture_valid falls, PAIR_LOCK 0 until the retrain passes
     - Not reset
     - Record ends with INVALID
     - Not reset
     - Not reset
     - led[0] falls
     - All OK, LOSS_COUNT unchanged
   * - RESET_CONTROL.sdram
     - Not reset
     - Not reset
     - Inhibit from the next edge, initialized again, record ends with RESET
     - Readout cut with zeros and a RESET trailer
     - Not reset
     - Not reset
     - 0x2000 range RESET, then OK
   * - RESET_CONTROL.usb
     - Not reset
     - Not reset
     - Readout path reset
     - Idle after the response, queued commands answered after
     - Not reset
     - Not reset
     - Not reset
   * - Bridge PLL unlock
     - Not reset
     - Not reset
     - Readout path reset
     - Idle, commands and responses in flight lost
     - Not reset
     - Not reset
     - Not reset
   * - System PLL unlock
     - As reset_n
     - As reset_n
     - As reset_n
     - As reset_n
     - As reset_n
     - As reset_n
     - As reset_n
   * - ADC clock stop
     - clock_present low, retrain if auto_retrain
     - Not affected
     - Record ends with CLOCK_LOSS
     - Not affected
     - Not affected
     - led[2] and flag_clock_loss set
     - Sample range CLOCK_ABSENT

Not covered
-----------

The plan is functional. The pin timing budgets of the bridge, the SDRAM and the ADC are
left to the interface budgets and the routed design, and the analogue limits of the LVDS
inputs to the board. The histogram bins, the profile words and the conditioning arithmetic
are predicted with the bit-exact model, whose rules the interface names. CROSS_COUNT
wrapping (13.4 s) and the full-length record are too long for CI and run outside it.
