Operation
=========

The lab runs the module from a host over the USB bridge. The host reads and writes registers
with opcodes 1 and 2 and reads a record out of the SDRAM with opcode 4 (Host protocol), and
everything below is done that way. Inside the module a register access takes about half a
microsecond, so polling a status register costs the module nothing. The sequences follow the
order of a session, from power-up to a record and a field upgrade.

In the tables, W writes the value shown, R reads the register and compares it with the check,
and Poll reads it until the check holds, giving up after the limit shown. Register and field
names are those of the register map.

Bring-up
--------

When the board reset is released and the system PLL locks, every domain leaves its reset and
the capture trains by itself, because CONTROL.auto_retrain is set at reset. Training puts the
ADC in its test patterns over the ADC control SPI, centres every pair in its eye, aligns the
words and the two halves of the device, and returns the ADC to normal data. It takes about
0.2 ms. The SDRAM controller meanwhile runs the SDRAM's 100 us power-up sequence.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - R
     - ID
     -
     - 0x4C435231
   * - 2
     - R
     - VERSION
     -
     - the version of the image that runs (0x00000100 for release 1.0, 0x00000101 for 1.1, 0x00000102 for 1.2, 0x00000103 for 1.3, 0x00000104 for 1.4)
   * - 3
     - R
     - STATUS
     -
     - pll_locked and usb_pll_locked set, the four ``*_in_reset`` bits clear
   * - 4
     - Poll
     - STATUS
     -
     - capture_valid set and training_busy clear, within 1.5 ms
   * - 5
     - R
     - PAIR_LOCK
     -
     - 0xFFFFFFFF
   * - 6
     - R
     - FLAGS
     -
     - training_failed clear
   * - 7
     - R
     - TRAIN_COUNT, TRAIN_CYCLES
     -
     - at least 1, and below 50,000 (1 ms)
   * - 8
     - R
     - FIFO_OFFSET
     -
     - 1 to 11
   * - 9
     - Poll
     - SDRAM_STATUS
     -
     - initialized set, within 400 us
   * - 10
     - W
     - FLAGS
     - 0x00000007
     - the session starts with no sticky flag

The ADC's own settings, if it needs any, are written through ADC_SPI before the loop is started.
A write of ADC_SPI sends one 16-bit frame with the ADC's read/write bit in bit 15, the ADC
register address in bits 14:8 and the data in bits 7:0, and ADC_SPI bit 31 reads busy while it
is sent. Register 0x0D belongs to the training and must not be written by the host. After
changing the ADC's output settings the host retrains with CONTROL = 0x00000003, which starts a
run and keeps auto_retrain set (a write of 0x00000001 would clear it).

A training run that passes or fails clears training_busy in the same cycle in which it sets
capture_valid or training_failed, so a read at the end of the run always shows one of the three.
When step 4 or 5 fails, STATUS.training_failed and FLAGS.training_failed are set and no data is
released. PAIR_LOCK shows which pairs locked, and the PAIR_TAP entry of each pair gives its tap,
eye width, bit slip and word delay. A pair fails when its eye is narrower than 8 taps or its
words can't be aligned. There is no automatic retry. CONTROL = 0x00000003 starts the next run.

Loop registers per baud rate
----------------------------

The loop registers are written while LOOP_CONTROL.run is clear. The values below are those of
Loop design (Register values), with P_INIT the nominal UI length in samples times 2^27 and
PROFILE_HYST the estimator's hysteresis for the rate. Every other sample-domain register
keeps its reset value, including B_INIT = 0, from which the loop acquires whatever the
signal's phase.

==============  =============  =============  =============
Register        320 MBd        160 MBd        80 MBd
==============  =============  =============  =============
P_INIT          0x20000000     0x40000000     0x80000000
PHASE_GAIN      0x00000792     0x0000080B     0x00000A0E
FREQ_GAIN       0x00001C89     0x00003CA4     0x00009799
RAMP_GAIN       0x000017AB     0x0000324B     0x00007DBB
PROFILE_HYST    0x00000100     0x00000200     0x00000400
==============  =============  =============  =============

In decimal the gains are 1938, 7305 and 6059 at 320 MBd, 2059, 15524 and 12875 at 160 MBd
and 2574, 38809 and 32187 at 80 MBd. The reset values are those of 320 MBd, except
PROFILE_HYST, whose reset value suits 80 MBd. For another rate the host computes the gains
with the formulas of Loop design and keeps them inside Register ranges of the specification.

Starting the loop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - W
     - LOOP_CONTROL
     - 0x00000000
     - only when a loop already runs, for example to change the rate
   * - 2
     - W
     - P_INIT, PHASE_GAIN, FREQ_GAIN, RAMP_GAIN, and the LOCK_* registers of Lock detector
     - from the tables
     -
   * - 3
     - W
     - LOOP_CONTROL
     - 0x00000001
     -
   * - 4
     - R
     - NCO_STATUS
     -
     - running set, hold clear, over_rate clear
   * - 5
     - Poll
     - STATUS
     -
     - locked set, within 0.1 ms

The loop settles within about 10 us (about 630 updates with the gain 20% low), so its lock can
be checked a millisecond later. Clearing run returns the NCO to P_INIT and B_INIT and clears
SLIP_COUNT, DEFER_COUNT and the over-rate flag, and setting it clears CROSS_COUNT and
MISS_COUNT.

Lock detector
-------------

STATUS.locked and ``led[1]`` show whether the recovered clock follows the signal (Lock
detector). The detector judges windows of 512 sets (6.4 us), declares lock after three good
windows in a row and a loss after four bad ones. Its registers are written with the loop
registers, from this table, and the reset values are those of 320 MBd.

==============  =============  =============  =============
Register        320 MBd        160 MBd        80 MBd
==============  =============  =============  =============
LOCK_WINDOW     0x00000200     0x00000200     0x00000200
LOCK_MIN_CROSS  0x000003AE     0x000001D7     0x000000EB
LOCK_MAX_ERROR  0x00060000     0x000C0000     0x00180000
LOCK_MAX_MISS   0x00000020     0x00000010     0x00000008
LOCK_MAX_KEPT   0x00000880     0x00000440     0x00000220
LOCK_COUNTS     0x00000403     0x00000403     0x00000403
==============  =============  =============  =============

In decimal LOCK_MIN_CROSS is 942, 471 and 235, LOCK_MAX_ERROR 393,216, 786,432 and
1,572,864, LOCK_MAX_MISS 32, 16 and 8 and LOCK_MAX_KEPT 2,176, 1,088 and 544. They follow
from the boundaries ``B`` that the NCO keeps in a window of ``N`` sets at the nominal UI,
N x 16 x baud / 1.28 GHz (2,048, 1,024 and 512 for N = 512):

- LOCK_MAX_KEPT is 17 B / 16, and 2^18 - 1 where that is larger (windows of more than 61,680
  sets at 320 MBd), which is still above any ``K``. Down-spread only lowers the count, while a
  loop that has settled on half or a quarter of the signal's UI keeps 2 B or more.
- LOCK_MAX_MISS is B / 64. No locked window of the model missed a transition.
- LOCK_MAX_ERROR is a mean ``|pd_error|`` of 3/64 UI per set, N x 2^12 x UI x 3/64 with the
  UI in samples. Locked windows of the model reach 0.033 UI.
- LOCK_MIN_CROSS lies between a signal with 0.55 transitions per UI at the bottom of a 0.5%
  down-spread (0.55 x 0.995 B crossings) and random PAM4 at half the set rate (0.375 B), the
  same number of binomial spreads from each: 7.9, 5.6 and 4.0 spreads at 320, 160 and 80 MBd.

For another rate or window length the host forms ``B`` and applies the same rules.

In the bit-exact model at 320, 160 and 80 MBd, with 0.5% down-spread at 25 and 40 kHz, ISI,
noise and random jitter, lock is declared 19.2 to 25.6 us after the loop starts, with the
nominal gain and with the gain 20% low, for random PAM4, a sequence with 0.55 transitions per
UI, JP03A, JP03B, the staircase 0,1,2,3,2,1 and random data with 14% and 20% outer symbols
(lock run of commit ef459fc). A loss is declared 20 to 29 us after the signal is removed or
held at one level. When the ADC clock stops, STATUS.locked falls one clk_reg cycle after
clock_present, 0.77 to 0.90 us after the last ``adc_dco`` edge (Interface, ADC inputs), which
the model does not cover. A signal at half or twice the set rate, the four dense patterns at
half the rate among them, a signal 7.5% above the set rate, and signals at 70 and 330 MBd
outside the NCO's range never read as locked.

The defaults keep false losses at or below 10^-8 a day for every signal above, counting the error,
crossing, miss, outer-symbol and adjacent-crossing terms. The argument rests on the window
statistic's distance from its limits, which the host can watch as LOCK_PEAK_ERROR against
LOCK_MAX_ERROR. The model's locked windows stay below 71% of the limit, so a peak above about
80% (0x0004CCCC at 320 MBd) means a signal worse than the model's, for which the false-loss
figure does not hold.

Random PAM4 that never repeats a symbol is such a signal, although it meets the conditions
of Lock detector. The lanes' level trackers settle away from the levels on it, the mean
``|pd_error|`` is 0.042 to 0.065 UI, and in the model lock is lost within 20 modulation
periods at 160 and 80 MBd.

Lock and over-rate
------------------

STATUS.locked is the module's lock bit. A locked loop times the crossing of every transition,
misses none, and holds its UI length inside the range of the signal, and the host can check
those directly, taking two readings of each counter 10 ms apart and their difference modulo
2^32.

================  ==============================================================================
Register          Check of a locked loop
================  ==============================================================================
NCO_STATUS        running set, hold clear
MISS_COUNT        unchanged between the two readings
CROSS_COUNT       grows by about three quarters of the UIs for random PAM4, that is by about
                  2.4 million in 10 ms at 320 MBd
NCO_P             between P_INIT and P_INIT / (1 - spread) give or take the loop's noise, for
                  example 0x20000000 to 0x20292A74 at 320 MBd with 0.5% down-spread (NCO_P / 2^27
                  is the UI in samples)
================  ==============================================================================

A histogram gate gives the finer check. The counts of every class should lie around bin 256,
with their mean within 26 bins (0.05 UI) of it.

The over-rate flag reports a signal faster than a quarter of the sample rate (320 MBd). The NCO
then drops a UI, counts it in SLIP_COUNT and sets NCO_STATUS.over_rate, FLAGS.over_rate and the
flag_over_rate pin, and OVER_RATE_BSN_LOW and OVER_RATE_BSN_HIGH keep the block of that slip
while the BSN source runs. For example, a transmitter 100 ppm above 320 MBd slips once every
2,500 sets, and the flag is set at its first slip after the loop has settled. A slip in the
first 1,024 updates (12.8 us) after a start, or after the capture data return from a clock stop
or a retrain, counts in SLIP_COUNT but sets no flag, so a non-zero SLIP_COUNT with the flag
clear comes from acquisition. DEFER_COUNT counts boundaries deferred to the next cycle, which is
normal near 320 MBd.

The flag is cleared by stopping the loop first, because loop_nco sets FLAGS.over_rate again
for as long as its own flag stands.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - R
     - SLIP_COUNT, OVER_RATE_BSN_LOW, OVER_RATE_BSN_HIGH
     -
     - the count and the block of the slip, for the lab's log
   * - 2
     - W
     - LOOP_CONTROL
     - 0x00000000
     -
   * - 3
     - W
     - FLAGS
     - 0x00000002
     -
   * - 4
     - R
     - FLAGS
     -
     - over_rate clear, then the loop is started again

Block numbers
-------------

The snapshot, the histogram gate and the record all start at a sync of the BSN source, so the
source is enabled before any of them is armed. An armed unit waits for a sync as long as it
takes. The example numbers blocks from zero with a sync every millisecond (1,250 blocks of
0.8 us).

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - W
     - BSN_INIT_LOW, BSN_INIT_HIGH
     - 0x00000000, 0x00000000
     -
   * - 2
     - W
     - BSN_SYNC_PERIOD
     - 0x000004E2
     -
   * - 3
     - W
     - BSN_CONTROL
     - 0x00000001
     -
   * - 4
     - R
     - BSN_LOW, then BSN_HIGH
     -
     - the current block, BSN_HIGH latched by the read of BSN_LOW

Every write of BSN_CONTROL = 1 starts the numbering again from BSN_INIT. The BSN counts
clk_sample cycles and stops with the ADC clock, so after a clock stop it no longer counts
time, and the host starts it again with a new BSN_INIT when it needs that.

Snapshot
--------

The snapshot keeps 2,048 cycles (32K samples) of ADC codes from the next sync on.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - W
     - SNAPSHOT_CONTROL
     - 0x00000001
     -
   * - 2
     - R
     - SNAPSHOT_STATUS
     -
     - 0x00000008 (armed)
   * - 3
     - Poll
     - SNAPSHOT_STATUS
     -
     - done set, within one sync period plus 26 us
   * - 4
     - R
     - SNAPSHOT_STATUS, SNAPSHOT_BSN_LOW, SNAPSHOT_BSN_HIGH
     -
     - invalid clear, and the BSN of a sync block
   * - 5
     - W
     - SNAPSHOT_ADDR
     - 0x00000000
     -
   * - 6
     - R
     - SNAPSHOT_DATA, 8,192 times
     -
     - word ``w`` holds samples ``4 (w mod 4)`` to ``4 (w mod 4) + 3`` of cycle ``w / 4``,
       the first in bits 7:0
   * - 7
     - R
     - SNAPSHOT_STATUS
     -
     - parity_error clear, otherwise SNAPSHOT_PARITY_ADDR names the first bad word

Histograms
----------

A gate of ``N`` blocks counts the residual of every crossing of ``64 N`` sets in its class and
bin. The bin of a residual ``r`` in UI is ``256 + 512 r``, so the 512 bins cover -0.5 to +0.5 UI
and the end bins also take the residuals beyond. The classes are numbered as in Main path
(Class). The example takes a gate of 1,250 blocks
(1 ms).

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - W
     - HIST_CONTROL
     - 0x00000002
     - clears every bin
   * - 2
     - Poll
     - HIST_STATUS
     -
     - busy and done clear, within 100 us (the clear takes 6.5 us)
   * - 3
     - W
     - HIST_BLOCKS
     - 0x000004E2
     -
   * - 4
     - W
     - HIST_CONTROL
     - 0x00000001
     -
   * - 5
     - R
     - HIST_STATUS
     -
     - 0x00000001 (busy)
   * - 6
     - Poll
     - HIST_STATUS
     -
     - 0x00000002 (done, not busy), within one sync period plus ``N`` x 0.8 us
   * - 7
     - R
     - HIST_FIRST_BSN_LOW, HIST_FIRST_BSN_HIGH, HIST_LAST_BSN_LOW, HIST_LAST_BSN_HIGH
     -
     - the first block is a sync block and the last is ``N - 1`` later
   * - 8
     - W
     - HIST_ADDR
     - class x 512 + first bin
     -
   * - 9
     - R
     - HIST_COUNT_LOW, then HIST_COUNT_HIGH, once per bin
     -
     - the count is HIST_COUNT_HIGH x 2^32 + HIST_COUNT_LOW, and HIST_ADDR steps with each
       pair

From HIST_ADDR = 0, 6,144 pairs of reads give all 12 classes in order. An arm or a clear
while the unit is busy is ignored, which is why step 2 waits. A gate without a clear before
it adds to the counts already held.

Record and readout
------------------

A record keeps, for every set, the four slot symbols and the boundary position, from the
first set of a sync block until it is stopped. It fills the SDRAM in 0.28 s (349,525 blocks)
and then ends by itself with FULL. The loop runs and the BSN source is enabled before the
start. The example records ``b`` blocks.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - R
     - SDRAM_STATUS
     -
     - initialized set, writing and reading clear
   * - 2
     - W
     - RECORD_CONTROL
     - 0x00000001
     -
   * - 3
     - R
     - RECORD_STATUS
     -
     - state 1 (armed) or 2 (running)
   * - 4
     - W
     - RECORD_CONTROL
     - 0x00000002
     - when the lab has what it needs
   * - 5
     - Poll
     - RECORD_STATUS
     -
     - 0x00000103 (ended, reason STOP), within 10 us
   * - 6
     - R
     - RECORD_START_BSN_LOW to RECORD_BLOCKS
     -
     - a sync block, the end block, BSN_MONITOR zero, RECORD_BLOCKS = ``b``
   * - 7
     - Poll
     - SDRAM_STATUS
     -
     - writing clear, within 10 us
   * - 8
     - R
     - RECORD_WORDS
     -
     - 48 ``b``
   * - 9
     - opcode 4
     - readout of ``n = ceil((16 + 48 b) / 256)`` pages from word 0
     - w1 = ``n - 1``, w2 = w3 = 0
     - header, 512 words per page, trailer with status OK and a count of ``256 n``

The readout words are the SDRAM words from word 0, each as bits 15:0 and then bits 31:16.
The first 16 SDRAM words are the descriptor. Word 0 is the magic 0x4C524543, word 2 the end
reason (1 for STOP), words 5 and 6 give ``b`` and ``48 b``, and word 12 (the BSN monitor)
is zero. The data follow from SDRAM word 16, 48 words per block, and the Record format
document says how the host unpacks the sets and counts the valid slots of each. For example,
a record of 7 blocks holds 336 data words and is read with 2 pages, and a full record takes
65,536 pages and 0.34 s.

A record also ends without a stop. RECORD_STATUS.reason then names the cause (Record format,
Descriptor), for example INVALID after the capture lost its training or CLOCK_LOSS after an
ADC clock stop. A readout command sent while a record runs ends it with STOP first.

Ring record
~~~~~~~~~~~

For a long unattended measurement the record runs as a ring and ends a set number of blocks
after the first trigger, so the SDRAM holds the 0.28 s up to and just after the event
(Specification, Event-ended record). The example keeps 1,024 blocks (13 ms) after a loss of
lock or a slip, with the lock detector set up as in Lock detector.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - W
     - RECORD_MODE
     - 0x00000031
     - ring, triggers on a loss of lock (bit 4) and a slip (bit 5); add bit 6 to have a
       clock loss named as the trigger and bit 7 for RECORD_CONTROL.trigger
   * - 2
     - W
     - RECORD_POST_BLOCKS
     - 0x00000400
     - at most 349,524
   * - 3
     - W
     - RECORD_CONTROL
     - 0x00000001
     - then RECORD_STATUS state 1 or 2 as for a linear record
   * - 4
     - Poll
     - RECORD_STATUS
     -
     - state 3 with reason 10 (TRIGGER), or another reason for an end that leaves no signal
   * - 5
     - R
     - RECORD_TRIGGER, RECORD_TRIGGER_BLOCK, RECORD_TRIGGER_BSN_LOW and HIGH
     -
     - the source and block of the trigger, for the lab's log
   * - 6
     - opcode 4
     - readout of one page from word 0
     -
     - the descriptor: word 1 0x00000101, word 2 with the end reason, the trigger source in
       bits 11:8 and the wrap in bit 17, word 6 the words kept, word 10 ``T`` and word 11 the
       oldest block's address
   * - 7
     - opcode 4
     - readout of ``ceil(kept / 256)`` pages from word 11
     -
     - the first ``kept`` data words, oldest block first

The readout wraps from the last SDRAM word to word 16, so the data come back in order across
the end of the record space. The trigger's block lies ``touched - 1 - T`` blocks before the
newest block kept, with ``touched`` word 5 plus 1 when ``kept`` is not a multiple of 48, and
it holds data only when ``T < touched``. After a clock loss, an invalid capture or a cleared
run the ring ends at once with that reason and the trigger fields still name it.

Profile estimator
-----------------

The estimator folds the loop's UI length over successive modulation periods and freezes a
buffer after PROFILE_PERIODS accepted periods. It runs while the loop runs and
PROFILE_CONTROL.enable is set.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - W
     - PROFILE_PERIODS
     - 0x00000010
     - 16 periods, the reset value
   * - 2
     - W
     - PROFILE_HYST
     - from the baud table
     -
   * - 3
     - W
     - PROFILE_CONTROL
     - 0x00000001
     -
   * - 4
     - Poll
     - PROFILE_STATUS
     -
     - locked set, within 3 ms
   * - 5
     - Poll
     - PROFILE_STATUS
     -
     - ready set, within PROFILE_PERIODS + 4 modulation periods after step 4
   * - 6
     - R
     - PROFILE_PERIOD, PROFILE_CENTER, PROFILE_DEPTH, PROFILE_EXTREMES, PROFILE_RESIDUAL_POWER,
       PROFILE_RESIDUAL_PEAK
     -
     - the results of the frozen buffer
   * - 7
     - W
     - PROFILE_STATUS
     - 0x00000002
     - releases the buffer, so that the next one can freeze

The modulation rate is 80 MHz x 256 / PROFILE_PERIOD and the relative depth is PROFILE_DEPTH x
256 / PROFILE_CENTER. For example, 0.5% down-spread at 40 kHz and 320 MBd gives a PROFILE_PERIOD
near 512,000 (40.0 kHz) and a PROFILE_DEPTH near 11,300, which against a centre of about 4.01
samples (538 million) is 0.54%, the depth that the loop tracks at 40 kHz. PROFILE_EXTREMES gives
the bins of the longest and the shortest UI, and the residual registers show how much phase
error the loop left over the profile. The bin words themselves are read from PROFILE_ADDR = 0
with 2,048 pairs of PROFILE_DATA_LOW and PROFILE_DATA_HIGH, before the release.

Writing an upgrade to flash
---------------------------

The configuration flash is laid out for the ECP5 dual boot (Flash port, Flash map and boot).
The image in use is the primary at address 0, release 1.0 is the golden image from
0x200000, and the jump sector at the top of the flash sends the device to the golden image
when the primary fails to load. The host writes the flash through two registers.
FLASH_CONTROL sets the chip select (bit 0) and the byte count of the next transfers minus
one (bits 2:1), and each FLASH_DATA write sends that many bytes from bit 31 down. The flash
operations are the following register sequences, with ``AAAAAA`` the 24-bit flash address.

=================  ============================================================================
Operation          Register accesses
=================  ============================================================================
write enable       W FLASH_CONTROL 0x1, W FLASH_DATA 0x06000000, W FLASH_CONTROL 0x0
read status        W FLASH_CONTROL 0x3, W FLASH_DATA 0x05000000, R FLASH_DATA (bit 0 write in
                   progress), W FLASH_CONTROL 0x0
sector erase       write enable, W FLASH_CONTROL 0x7, W FLASH_DATA 0x20AAAAAA, W FLASH_CONTROL
                   0x0, then read status until bit 0 is clear
page program       write enable, W FLASH_CONTROL 0x7, W FLASH_DATA 0x02AAAAAA, 64 writes of
                   FLASH_DATA with four bytes each (the lowest address in bits 31:24),
                   W FLASH_CONTROL 0x0, then read status until bit 0 is clear
read               W FLASH_CONTROL 0x7, W FLASH_DATA 0x03AAAAAA, then W FLASH_DATA 0 and
                   R FLASH_DATA for every four bytes, and W FLASH_CONTROL 0x0 at the end
=================  ============================================================================

A FLASH_DATA write made while a transfer runs waits on the bus until it ends, so the host
never has to poll FLASH_CONTROL.busy.

The primary slot takes the new image's bitstream file, built with a VERSION of its own, the
golden slot the bitstream file of release 1.0, and the jump sector the 4 KiB file
``build/flash/jump_sector.bin`` with the jump to 0x200000 (Flash port, Flash map and boot).
``make flash-image PRIMARY=<new image> GOLDEN=<release 1.0>`` writes that file with
``tools/flash_image.py``, and also ``build/flash/dual_boot.bin``, the whole 32 Mbit flash, in
which every region holds exactly the bytes the host writes there. A region is written as
erase, program and read-back.

1. Erase the region's sectors, from its start to the end of its data (0x000000 to 0x1D6FFF
   for an uncompressed image in the primary slot, 471 sectors).
2. Program the region page by page from its start (7,531 pages for an uncompressed image).
3. Read the region back and compare it with its file. On any difference, go back to step 1.

The first upgrade after release 1.0 moves the flash from the shipped layout (release 1.0 at
address 0 and a jump back to 0) to the dual-boot one. It writes three regions, in this
order, so that address 0 or the jump always leads to an image that loads.

=====  ==================================  ===================================================
Step   Region                              If power fails in this step
=====  ==================================  ===================================================
1      golden slot, 0x200000 up to the     release 1.0 at address 0 still loads
       end of the golden data
2      jump sector, the last 4 KiB sector  release 1.0 at address 0 still loads, and the jump
                                           is read only when the primary fails
3      primary slot, 0x000000 up           the primary fails its CRC, the jump sends the device
                                           to release 1.0 in the golden slot
=====  ==================================  ===================================================

Then the golden slot is locked in the flash's block protection where the part offers the
upper half, and every later upgrade writes only the primary slot (step 3). After the last
read-back the host starts the new image with a power cycle, the board's PROGRAMN pulse or a
JTAG refresh, brings the module up as at power-up and reads VERSION. The new image's value
(0x0105 for release 1.5) means it runs, and 0x0100 means the device fell back to the golden
image, in which case the host writes the primary slot again.

A power loss at any step leaves a loadable image behind address 0 or the jump, and the board
always powers up into one of them. This fallback follows our reading of the ECP5 dual boot
and multiple boot technical note (Dual Boot and Multiple Boot Feature). The jump sector's
bytes were checked against the format of Flash port (Flash map and boot) and against
``ecpmulti``, but neither the fallback nor the jump sector has been tried on a board. To check
a jump sector read back from the flash, save its 4,096 bytes and run
``tools/flash_image.py --check <file>``, which prints the golden address or names the first
wrong byte.

Clock stops and resets
----------------------

When the ADC clock stops, for example while the lab reprograms the ADC, STATUS.clock_present
clears, FLAGS.clock_loss and the flag_clock_loss pin are set and LOSS_COUNT counts the stop.
Sample-domain commands are then answered with CLOCK_ABSENT and do nothing, while the loop
holds. A running record ends with CLOCK_LOSS, and a histogram gate or a snapshot pauses
with the clock. When the clock returns the capture retrains by itself, and the loop runs on
from its held phase. The retrain holds the loop for about 210 us, after which the held UI
length can be a whole spread depth off, so the loop restarts its UI length at P_INIT +
0.244% and its ramp integrator at 0, keeps the ramp path off for its first 256 updates and
acquires again within 13 us of the returning data (Specification, Loop and NCO). Its other registers are kept.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 14 50

   * - Step
     - Access
     - Register
     - Value
     - Check
   * - 1
     - Poll
     - STATUS
     -
     - capture_valid set, within 1 ms of the clock's return
   * - 2
     - R
     - TRAIN_CYCLES, LOSS_COUNT
     -
     - below 50,000, and one more than before the stop
   * - 3
     - R
     - LOOP_CONTROL, NCO_STATUS
     -
     - run still set, hold clear
   * - 4
     - W
     - FLAGS
     - 0x00000001
     - clears clock_loss once the stop is logged

RESET_CONTROL resets one domain alone, and opcode 3 resets clk_reg. After a reset of
clk_sample every sample-domain register is back at its reset value and the capture retrains,
so the host waits for STATUS.capture_valid and then writes the loop registers and starts the
loop again as above. The host protocol (Resets) gives what each reset does to the commands
around it.
