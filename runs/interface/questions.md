# Questions that the interface documents left open

Read: Interface of lawu-cdr (interface.rst), Register map (registers.rst), Host protocol
(host_protocol.rst), and the customer's requirements. Of other documents only the include lines at the end of the specification were looked at, to add the plan. Each item names
the document and section where the answer was expected, then what the testbench needs.
Count by document where the answer was expected: IF 56, RM 87, HP 61, 204 in all.
Abbreviations: IF = Interface of lawu-cdr, RM = Register map, HP = Host protocol.

## A. References out of the three documents

1. (IF, Ports) Pin, drive settings and pin function are deferred to "Pin and bank plan, included below". Is the included pin plan part of the interface that verification may rely on, and which of its settings are observable at the pins (LVDS input termination, pull-ups or pull-downs on adc_spi_miso, flash_miso, usb_rxf_n, usb_txe_n, slew and drive of sdram_* and usb_*)? Needs: the settings the board-level testbench must model, in the interface.
2. (IF, Registers) The legal values of the loop registers are in "the specification (Register ranges)". Needs, per register (P_INIT, B_INIT, PHASE_GAIN, FREQ_GAIN, RAMP_GAIN, LEVEL_SHIFT, LEVEL_INIT, CLASS_WEIGHT, LANE_OFFSET, LANE_GAIN): the legal range and the outcome of a write outside it (stored as written, clamped, masked to the field, or refused with a status, and which status).
3. (IF, Where requests meet) Training starts and ADC SPI frames are deferred to "ADC capture (Requests that meet)". Needs in the interface: CONTROL.train_start during training (restart, ignored, queued), train_start while the ADC clock is absent, train_start in the cycle a clock return starts an automatic retrain, and an ADC_SPI frame sent during training.
4. (HP, Commands and responses) Opcode 4 refers to "the record format document (Readout)" for its command and response words. Needs here: the readout command fields (start address unit and width, length unit: pages or words, maximum), the header and trailer words, every readout status and the trailer count field.
5. (HP, Readout) "Record and SDRAM controller, Read port" is cited for when reads are granted. Needs: the grant rule seen from the host, that is the longest time from a readout command to its first data word while a record is armed or running (the text says "at the latest at the first set of the next block"; how many usb_clk cycles is that at most).
6. (HP, Where requests meet) "record format, Readout" is cited for RECORD_CONTROL.start behind a readout. Needs: the outcome stated in the interface, and whether a start that arrives after readout_active has fallen again is accepted.
7. (RM, RECORD_STATUS) Field reason (11:8) has no code list. Needs: the number of every end reason (STOP by host, STOP by readout, ADC clock loss, loop stop, SDRAM full, record FIFO overflow, sample reset, SDRAM reset) and what sets it.
8. (IF, introduction) "The behaviour behind the registers is in the specification." A pin-level testbench must predict histogram bins, profile words, sums and loop registers. Needs: either the rules in the interface or a statement that expected values come from the bit-exact model and at which interface points (registers, record) the model and the module must agree bit for bit.
9. (HP, Where requests meet) "by loop_nco's rule" names an internal module. Needs: the over-rate rule in interface terms (the grace in cycles or UIs, what counts as a slip, when NCO_STATUS.over_rate sets and clears).
10. (RM, whole map) The formats nco_p, nco_b, nco_r, loop_gain, class_weight, level, lane_offset, lane_gain, mean_sum and pd_error are named but never defined. Needs: width, signedness and binary point of each, and the physical unit (UI, sample periods, ADC LSB).
11. (HP, Register bus and Readout) ext_*, sdram_*, readout_active, read_request, read_address, read_grant, read_valid and read_data are described as ports but are internal to the module. Are they part of the interface to verify? Needs: which of them a pin-level test may observe, or their pin-level equivalent (for example SDRAM_STATUS.reading for readout_active).
12. (IF, introduction) The record left in the SDRAM is named as one of the three views that "this document gives", but its layout is in an included record document. Needs: the word layout of a block (48 words for 64 cycles), where symbols and the 16-bit phase sit, the descriptor words and the SDRAM word address of the first record word.
13. (HP, Model check) The model check section names a repository file and a make target. Is it part of the interface? It gives no outcome a pin-level test can use beyond the three rules already stated in Clock absence.

## B. Ports: ADC LVDS and capture

14. (IF, Ports, adc_data) The order of the 16 samples of a cycle over the four sub-buses and the four bit times is not given. Is sample index 4 x sub-bus + bit time, or 4 x bit time + sub-bus, and which dco edge (rising or falling) carries bit time 0? Needs: the map from (pair, bit time) to (sample index, bit).
15. (IF, Ports, adc_fco) "1100 in every cycle": which bit time carries the first 1, and does the frame's rising edge mark sample 0 of the cycle? What does the capture do when the frame pattern is wrong or absent (training_failed, no capture_valid)? Needs: the alignment rule for the ADC model.
16. (IF, Ports) Coding of the 8-bit ADC sample (offset binary or two's complement). Needed for TABLE bits 7:0, SNAPSHOT_DATA bytes and the conditioning sums.
17. (IF, Ports) What must the ADC send during training (a test pattern set over ADC_SPI, or live data), and how long does a training run take at most? Needs: the input the testbench must drive and the time bound.
18. (IF, Ports) Which pair-to-pair skew, and which left-to-right skew, must training absorb (in ps or DELAYF taps), and what is one DELAYF tap in ps? Needs: the skew envelope for a passing test and one beyond it that must set training_failed.
19. (IF, Ports, adc_dco) Tolerated frequency range and jitter of adc_dco. Which frequency counts as "clock present", and which gap length is a clock stop (STATUS.clock_present says "within the last microsecond")? Needs: the latest time after the last dco edge at which clock_present, FLAGS.clock_loss and flag_clock_loss must be set, and the earliest at which they may be.
20. (IF, Ports, adc_dco) A gap shorter than 1 us: is it counted in LOSS_COUNT, does it set FLAGS.clock_loss, and does it corrupt samples without any flag?
21. (RM, PAIR_LOCK) 32 bits for 32 data pairs. Where is the lock of the frame pair reported? Is PAIR_LOCK cleared when a training starts or kept until it ends?
22. (RM, PAIR_TAP) 0x0010 to 0x0031 is 34 words but there are 33 pairs (32 data, frame at 32). What does 0x0031 return, OK with zero or NO_UNIT?
23. (RM, PAIR_TAP and PAIR_LOCK) Are these read live during training or frozen at the end of the last run?
24. (RM, FIFO_OFFSET) Width, unit (clk_sample cycles or words) and range of the far-side read offset, and its expected value for a given left-to-right skew.
25. (RM, STATUS) When does training_failed clear: at the next train start, at the next successful run, or by a clk_reg reset only?
26. (RM, CONTROL) With auto_retrain reset to 1, does a training run start by itself after board reset, and how long after reset_n rises does capture_valid rise with a clean ADC input?
27. (RM, TRAIN_COUNT) Does it count failed runs too, and runs cut by a reset?
28. (RM, TRAIN_CYCLES) What is "the first returning clock edge" (the first dco edge, or clock_present rising)? What does it read after a failed run, while a run is still in progress, and for a run that never ends (wrap or saturate at 2^32 - 1)?
29. (Requirements vs IF) Retraining within 1 ms after the ADC clock returns: is the pass rule TRAIN_CYCLES at most 50,000 clk_reg cycles, measured from which event, and does it include the 1 us clock_present delay?
30. (RM, CONTROL.auto_retrain = 0) After a clock return with auto_retrain clear, does capture_valid come back without training (old taps), or stay low until train_start?

## C. Ports: ADC SPI, SDRAM, USB, flash, LEDs, flags, clocks

31. (IF, Ports, adc_spi_*) Mode 0 and MSB first are given. Needs: cs_n setup before the first sclk rise and hold after the last, in sclk periods, the idle level between frames, the gap between back-to-back frames, and whether bits 15:0 of ADC_SPI read back all 16 received bits or only 7:0 of a read frame.
32. (RM, ADC_SPI) Does a read of ADC_SPI during a transfer return the previous frame, a partial frame or the frame being sent? Does busy rise in the response to the write that starts it?
33. (IF, Ports, sdram_*) Needs the power-up sequence (wait, precharge, refresh count, mode register word with CAS latency and burst length), the refresh interval, and the time from reset release to SDRAM_STATUS.initialized, so a pin-level SDRAM model can check them.
34. (IF, Ports, sdram_*) Needs the map from a 24-bit SDRAM word address to bank, row and column, and the word order across the two x16 devices, to compare SDRAM contents with the record.
35. (IF, Ports, sdram_clk) Phase of sdram_clk against the command and data pins, and the read capture delay assumed. Needs: the window a pin model with board delays must respect.
36. (IF, Ports) Are the SDRAM idle levels also held during the board reset and before the system PLL locks, and what does sdram_dqm hold while idle?
37. (IF, Ports, usb_reset_n) Does it follow reset_n directly or is it stretched, and for how long? From which usb_clk edge after reset may the bridge present words?
38. (HP, Bus pins, usb_be) On words from the bridge, is a word with usb_be = 01 or 10 still taken as a whole command word?
39. (HP, Commands and responses) A host that sends fewer than four words and stops: does the FPGA wait forever for the rest? There is no timeout or sync word. Needs: how the host restores command framing after a broken command (only board reset?).
40. (HP, Word transfers) "The FPGA stops reading when its command FIFO has fewer than two free entries": are entries commands or 16-bit words? Needs the unit to test back pressure on usb_rd_n.
41. (HP, Word transfers) Do usb_rd_n, usb_oe_n and usb_wr_n stay high and usb_data and usb_be stay released during a clk_usb reset and while the bridge PLL is unlocked?
42. (IF, Ports, flash_*) The flash clock leaves through USRMCLK. Needs: its frequency, SPI mode, cs_n setup and hold, and how a simulation testbench sees the clock (which signal of the USRMCLK primitive to probe), because it is not a port.
43. (RM, FLASH_CONTROL) Does flash_cs_n follow the select bit directly, so that the host keeps select set across several FLASH_DATA transfers of one flash command? What happens when select is cleared while busy?
44. (RM, FLASH_CONTROL) Is a FLASH_CONTROL write while busy held like a FLASH_DATA write, or applied at once (bytes changed under a running transfer)?
45. (RM, FLASH_DATA) A read during a transfer: waits, partial data, or the previous transfer's bytes? After a transfer of fewer than four bytes, are the upper bits zero or kept from the previous transfer?
46. (IF, Ports, flash_*) Is any protection given against erasing or overwriting the shipping image, which must stay the fallback? Needs: a rule (protected range refused with a status) or a statement that the host is responsible.
47. (IF, Ports, led) Polarity of led[3:0], the heartbeat period and duty, and whether led[2] "clock loss seen" is FLAGS.clock_loss (cleared with it) or a separate sticky bit. Is led[1] NCO_STATUS.running?
48. (IF, Ports, flag_*) Polarity, delay from the FLAGS bit to the pin, and level during board reset and a clk_reg reset.
49. (IF, Ports, ref_clk and reset_n) Minimum reset_n low time, whether reset_n is filtered, and the time from reset_n rising to the first command answered OK (PLL lock included). Needs a bound in us.
50. (HP, Resets) The system PLL losing lock (STATUS.pll_locked) has no row. Needs: which domains reset, what the host sees, and whether commands in flight are answered.

## D. Register map rules

51. (HP, Addresses) "An address inside a region that names no register is answered NO_UNIT": does this cover every unlisted address within a listed region (0x000B, 0x000D to 0x000F, 0x0032 to 0x003F, 0x0047 to 0x004F, 0x0052 to 0x0FFF, 0x1007, 0x100C to 0x100F, 0x101C to 0x101F, 0x1028 to 0x103F, 0x1063 to 0x107F, 0x1090 to 0x109F, 0x1140 to 0x11FF, 0x1208 to 0x120F, 0x1218 to 0x121F, 0x122A to 0x122F, 0x123D to 0x13FF, 0x1800 to 0x1FFF, 0x2002 to 0x200F, 0x2020 to 0x2FFF) for reads and writes alike?
52. (HP, Addresses) For rw registers with fields shorter than 32 bits, what is stored from a write with bits beyond the field set, and what reads back? Example: LEVEL_SHIFT written 0x0000001F.
53. (HP, Addresses) For sign-extended registers (B_INIT, LEVEL_INIT, LANE_OFFSET), are the written upper bits ignored? Example: LANE_OFFSET written 0x00008000 reads 0xFFFF8000 or 0x00008000, given a 16-bit field?
54. (HP, Addresses) A write of zero to a write-only control register (RECORD_CONTROL, HIST_CONTROL, SNAPSHOT_CONTROL, RESET_CONTROL) does nothing: confirm.
55. (RM, PROFILE_STATUS) The register is rw. Which bits are writable besides ready, and what does a write of 0 to ready do?
56. (RM, FLAGS) Are bits above 2 ignored on write? Is FLAGS.clock_loss set again in the next cycle when cleared while the clock is still absent (as over_rate is)?
57. (RM, RESET_CONTROL) Is a write with bit sample set while clk_sample is already in reset answered OK and does it extend the reset?
58. (RM, STATUS) Are bits 8 and 9 (pll_locked, usb_pll_locked) ever readable as 0, given that clk_reg and clk_usb need the PLLs to answer?

## E. Loop and NCO

59. (RM, LOOP_CONTROL) At run 0 to 1, which values are loaded (nco_p from P_INIT, nco_b from B_INIT, nco_r zero, levels from LEVEL_INIT)? What do NCO_P, NCO_B, NCO_R and LEVEL read while run is 0: reset values (NCO_P reads 0 although P_INIT is 0x20000000) or the initial state?
60. (RM, NCO_B) "nco_b >>> 2 (Q.25), so that B up to 16.2 reads without wrapping": in what unit is B (samples, UI), what is its range, and what does NCO_B read beyond it?
61. (RM, P_INIT) What UI length does 0x20000000 stand for (four samples per UI?), so that the testbench can set P_INIT for a given baud rate?
62. (RM, NCO_STATUS.hold) Which samples are invalid (capture not valid, clock stop, table disabled)? During hold, are all integrators frozen, and do CROSS_COUNT and MISS_COUNT stop?
63. (RM and IF) There is no register that says the loop has locked. Needs: an observable lock criterion (for example NCO_P within x of the input rate for y cycles) to start the "after lock" measurement.
64. (Requirements vs IF) Residual RMS TIE below 0.02 UI after lock is a model requirement. Is there a pin-level pass rule for tracking (NCO_P against the programmed spread, PROFILE_DEPTH against 0.5%, the record's phase)? Needs the observable, the tolerance and the settling time.
65. (RM, SLIP_COUNT and DEFER_COUNT) What input produces a slip or a deferral (a rate above 320 MBd, a boundary within how many samples of a cycle end)? Needs an input that must give a count of exactly one.
66. (RM, CLASS_WEIGHT) The map from index 0 to 11 to the pair of levels of a transition. Needed to program weights and to read HIST_ADDR.class.
67. (RM, LEVEL and LEVEL_INIT) Are lanes the 16 sample positions of a cycle? While run is 0, does LEVEL read LEVEL_INIT? Are the levels reloaded at every run rise?
68. (IF, Where requests meet, any sample register) "The set from which a loop, detector or lane setting applies is free": does "lane setting" cover LANE_OFFSET and LANE_GAIN, and is the change applied in all 16 lanes in the same cycle?
69. (RM, LOOP_CONTROL) Run cleared while a record, a histogram gate or a profile accumulation runs: what does each do (end with which reason, keep counting, abandon)?
70. (HP, Where requests meet) Over-rate: OVER_RATE_BSN records the first slip that set the flag. Is it held until FLAGS.over_rate is cleared, until run goes to 0, or overwritten at every new over-rate event?
71. (Requirements vs IF) Crossing-to-NCO latency of at most 16 cycles: is there a pin-level way to measure it (a table step and the cycle NCO_B or the record phase reacts), or is it verified only inside the module?

## F. Block numbers

72. (RM, BSN_CONTROL) Is the block that starts with BSN_INIT a sync block? Is a sync at every block where (BSN - BSN_INIT) mod BSN_SYNC_PERIOD = 0, or where BSN mod BSN_SYNC_PERIOD = 0?
73. (RM, BSN_CONTROL) Enable cleared while running: does the BSN hold, reset, or stop counting, and what happens to a snapshot, gate or record armed for the next sync? Enable written 1 while already 1: restart at BSN_INIT or nothing?
74. (RM, BSN_INIT and BSN_SYNC_PERIOD) Written while enabled: applied at the next enable, the next sync, or at once?
75. (RM, BSN_SYNC_PERIOD) A write of 0: refused, ignored, or taken as 2^32?
76. (RM, BSN_LOW) Which block does the read return (the block in progress in the answer's cycle)? What does it read before enable? Does BSN wrap from 2^64 - 1 to 0, and is a sync placed there by the rule of question 72?
77. (Requirements vs IF) Across an ADC clock stop, does the BSN continue from where it stopped (no missing number) or jump by the stopped time? What happens to the block in progress when the clock stops?
78. (RM, BSN_MONITOR) What input can make a missing or repeated block number at the pins, so that the monitor can be seen to work? Do the 16-bit counts saturate or wrap?

## G. Snapshot

79. (RM, SNAPSHOT_CONTROL) Fill length: is it exactly 32,768 samples (2,048 cycles, 32 blocks) from the first sync after the arm?
80. (RM, SNAPSHOT_DATA) Are the samples the raw ADC codes before the table generator, or the conditioning input after it? With the table enabled, what does the snapshot hold?
81. (IF, Where requests meet, snapshot memory) Arm during a fill (armed = 1): does the fill restart at the next sync, continue, or is the arm ignored?
82. (RM, SNAPSHOT_CONTROL) Arm while BSN is disabled or the ADC clock is absent: armed forever? Is there any way to disarm short of a reset?
83. (RM, SNAPSHOT_STATUS.invalid) Which cycle is invalid (capture not valid, clock stop during fill), and what do the stored samples of such a cycle hold?
84. (RM, SNAPSHOT_DATA) Does a read while done is clear still step SNAPSHOT_ADDR? Does the index wrap from 8191 to 0? Are SNAPSHOT_ADDR bits 31:13 ignored on write?
85. (RM, SNAPSHOT_STATUS.parity_error) There is no way to inject a parity error from the pins. How is the error path verified, and what does SNAPSHOT_PARITY_ADDR read when there was no error? Does it keep the first error until the next arm?
86. (HP, Resets) A clk_reg reset during a fill: is the fill completed, abandoned, and is done cleared? A clk_sample reset during a fill: is done set with partial data or left clear?
87. (IF, Where requests meet) An ADC clock stop during a fill: does the fill wait, end early with done, or mark invalid and go on?
88. (RM, SNAPSHOT_*) Can the snapshot registers answer CLOCK_ABSENT or RESET (for example if the memory's read port is on clk_sample)?

## H. Histograms

89. (RM, HIST_ADDR) The rule from a crossing's residual to a bin (which residual, scale, offset of bin 0), and what happens to a residual outside the 512 bins (end bin or dropped). Needed to predict any count.
90. (RM, HIST_CONTROL.arm) Does an arm add to the counts already present, or clear first? Does the gate start at the first sync after the arm and last exactly HIST_BLOCKS blocks?
91. (RM, HIST_CONTROL.clear) How many cycles does a clear take? Does it clear done? What happens when arm and clear are written together?
92. (IF, Where requests meet, histogram banks) A read of HIST_COUNT_LOW or HIGH while busy returns zero. Does it still latch HIGH and step HIST_ADDR?
93. (RM, HIST_ADDR) Does the automatic step wrap within a class (bin 511 to 0) or run into the next class, and what is read at class 12 to 15 (zero with OK, or NO_UNIT)?
94. (RM, HIST_COUNT_*) A bank bin at 2^36 - 1: wrap or saturate?
95. (RM, HIST_BLOCKS) A write while busy: does it change the running gate? A write of 0?
96. (IF, Where requests meet) A gate while the loop is stopped, the ADC clock stops, or BSN is disabled: counts nothing, ends early, or stays busy? Can an armed gate be cancelled?
97. (RM, HIST_FIRST_BSN and HIST_LAST_BSN) Read during a gate: last completed gate or the running one?
98. (RM, HIST_*) Is the total over all bins and classes of one gate equal to the change of CROSS_COUNT over the gate's blocks? That would give a numeric pass rule.
99. (IF, Where requests meet) Arm in the cycle in which busy falls at the end of a gate: accepted or ignored?

## I. SSC profile estimator

100. (RM, PROFILE_PERIOD) "Mean accepted period in sets": what is a set? What are the deviation d and the error e, in which units?
101. (RM, PROFILE_STATUS.locked) When does locked set and clear (number of crossings, hysteresis), and which modulation periods are accepted (25 to 40 kHz only)?
102. (RM, PROFILE_STATUS) After PROFILE_PERIODS accepted periods the buffer freezes. If the other buffer is not released and cleared by then, is new data dropped, or does the estimator stop?
103. (IF, Where requests meet, profile buffers) A release in the same cycle in which the accumulating buffer completes: which buffer ends frozen, and is any data lost?
104. (RM, PROFILE_DATA_*) A read while ready is 0: zero or stale? Does the step of PROFILE_ADDR wrap from bin 1023 word 0 to bin 0 word 1, or to bin 0 word 0?
105. (RM, PROFILE_CENTER to PROFILE_RESIDUAL_PEAK) Are they valid only while ready is set, and do they change at each freeze?
106. (RM, PROFILE_CONTROL.enable) Cleared while locked, accumulating or with a buffer frozen: what is kept, what is cleared?
107. (RM, PROFILE_PERIODS and PROFILE_HYST) Written while running: applied at once or at the next buffer? Values 0 or above 255 for PROFILE_PERIODS?
108. (IF, Where requests meet) Loop run cleared or an ADC clock stop during accumulation: buffer abandoned, locked cleared?
109. (Requirements vs IF) What tolerance on PROFILE_DEPTH, PROFILE_PERIOD and PROFILE_EXTREMES against a programmed 0.5% down-spread at 25 to 40 kHz makes a pass?
110. (RM, profile words) A 36-bit bin accumulator at PROFILE_PERIODS = 255: can it overflow, and if so does it wrap or saturate?

## J. Record and readout

111. (RM, RECORD_CONTROL) Start and stop set in one write: which wins?
112. (RM, RECORD_STATUS.state) How is state 3 (ended) left? Is a start accepted while ended (the interface only names armed and running)?
113. (RM, RECORD_CONTROL.start) Start with BSN disabled, the loop stopped or the ADC clock absent: armed forever, refused, or ended at once with a reason?
114. (Requirements vs IF) At the end of the SDRAM (16M words, 0.28 s) does the record end with a reason, or wrap and overwrite (the readout wraps from the last word to word 0)?
115. (RM, RECORD_END_BSN and RECORD_BLOCKS) At a stop, is the block in progress written in part, padded, or dropped? Does RECORD_WORDS always equal 48 x RECORD_BLOCKS?
116. (RM, RECORD_STATUS.reason) Can a record FIFO overflow occur at all, and how can a test provoke it from the pins?
117. (RM, RECORD_STATUS) An ADC clock stop, a loop stop, a clk_sample reset and a clk_sdram reset during a record: state and reason after each, and what RECORD_WORDS and the descriptor then hold.
118. (RM, RECORD_DESCRIPTOR) Contents before any record, and during a record ("current or last"): live or written at the end?
119. (IF, Where requests meet, SDRAM) A readout command ends an armed record with STOP. Does that record leave state idle with no record (as a host stop while armed does) and keep the previous record's registers?
120. (HP, Readout) A readout with no record ever made, or beyond RECORD_WORDS: zeros, stale SDRAM contents, or an error status?
121. (HP, Readout) A readout while SDRAM_STATUS.initialized is 0 (right after RESET_CONTROL.sdram): does the engine wait, return zeros, or answer RESET?
122. (HP, Readout) "512 n + 8 words" for n pages: is a page 256 SDRAM words (512 bridge words), and are the 8 words the header and the trailer? Needs a latency tolerance for the "about 512 n + 25 cycles" rule.
123. (HP, Readout) Bridge PLL lock loss or board reset in mid-readout leaves a response with no trailer. How does the host detect this and recover framing?
124. (HP, Readout) usb_txe_n held high for a long time: is there any timeout, or do all later commands wait? Needs confirmation that no status is ever given.
125. (IF, Where requests meet) Snapshot, gate and record armed for the same sync: do all three start at that sync?

## K. Conditioning, table generator and sums

126. (RM, LANE_OFFSET and LANE_GAIN) The conditioning rule: order of offset and gain, rounding, saturation and output width. Is LANE_GAIN 0x4000 a gain of one?
127. (RM, TABLE) Which entry feeds which lane in which cycle? Is the pointer advanced by 16 entries per cycle, so the 1,024 entries last one block? Does it wrap at 1023?
128. (RM, TABLE) Is the pointer aligned to the block or the sync, or only to the rise of enable (IF says it restarts at entry 0 at every rise)?
129. (Requirements vs RM, TABLE) The requirement speaks of the table's "valid output". Is there a valid flag per entry or only TABLE_CONTROL.enable? Does the table drive the data path while the capture is not valid?
130. (RM, TABLE) Contents after a clk_sample reset: cleared to zero or kept? Bits 31:8 on write ignored and read as zero?
131. (RM, TABLE_CONTROL) Enable cleared in mid-sweep: does ADC data return in the next cycle?
132. (RM, TABLE and HP, Clock absence) Can the table be loaded while the ADC clock is absent? Every sample-domain command is refused then, so a table-only test needs the ADC clock. Confirm.
133. (RM, SUM_INTERVAL) The range is 1 to 65535, but IF gives the outcome of 0. Which holds? Are bits 31:16 ignored or stored?
134. (RM, SUM_CONTROL.start) "At the next cycle": the first summed cycle is how many clk_sample cycles after the write's answer? Does done rise exactly SUM_INTERVAL x 64 + k cycles later, and what is k?
135. (RM, MEAN_SUM) Width and format of mean_sum, whether each lane sums one sample per cycle, and whether POWER_SUM can overflow 48 bits at SUM_INTERVAL = 65535.
136. (IF, Where requests meet, SUM_*) SUM_INTERVAL written during an interval: applied to the running interval or the next start?
137. (IF, Where requests meet, SUM_*) Invalid samples (hold, clock stop) during an interval: summed, skipped, or the interval abandoned? What does done read after an ADC clock stop?
138. (IF, Where requests meet, SUM_*) A start in the cycle in which an interval ends: are the ending sums published or abandoned?

## L. Resets against every port

139. (HP, Resets, board reset_n) Needs the level of every output during reset and until the PLLs lock: adc_spi_*, flash_*, led, flag_*, usb_rd_n, usb_oe_n, usb_wr_n, usb_data and usb_be released, sdram_* idle.
140. (HP, Resets, opcode 3) On the ADC SPI port: is a transfer in progress cut, and are the pins idle (cs_n high, sclk low) during the reset?
141. (HP, Resets, opcode 3) On the flash port: a running transfer is cut by cs_n going high. Is the received data lost, and is busy clear after the reset?
142. (HP, Resets, opcode 3) "Every clk_reg register (the capture's included)": are the trained taps lost, so capture_valid falls and training reruns? What does that do to the loop, a running record, a gate and a profile?
143. (HP, Resets, opcode 3) FLAGS, LOSS_COUNT and TRAIN_COUNT clear, so do flag_clock_loss, flag_over_rate and led[2] fall? Does FLAGS.over_rate set again next cycle if loop_nco still holds its flag?
144. (HP, Resets, opcode 3) Snapshot during the reset: armed state, done, the memory contents and the BSN registers after it.
145. (HP, Resets, RESET_CONTROL.sample) Outcome for a running record (state, reason), a gate, a profile, a sum interval, BSN and an armed snapshot. Are the histogram and profile memories cleared, and do reads after the reset return zero?
146. (HP, Resets, RESET_CONTROL.sample) While the ADC clock is stopped, clk_sample does not run. Does the reset still complete in 16 clk_reg cycles, and what does STATUS.sample_in_reset show?
147. (HP, Resets, RESET_CONTROL.capture_right) What is clk_capture_right and what does its reset do at the ports: capture_valid falls? PAIR_LOCK bits 16 to 31 clear? Does a retrain start, and does LOSS_COUNT or FLAGS.clock_loss change?
148. (HP, Resets, RESET_CONTROL.sdram) A running record: ended with which reason, and does the packer see it? The SDRAM is not refreshed during the reset and is initialized again: are earlier record contents kept? Do RECORD_WORDS and RECORD_DESCRIPTOR return to zero?
149. (HP, Resets, RESET_CONTROL.usb) Do the bridge pins go idle at once after the response, and do commands queued in the bridge chip resume without loss?
150. (HP, Resets, bridge PLL loses lock) Commands already read into the command FIFO and responses in the response FIFO are reset. Are those commands executed, dropped, or answered after relock? HP, Commands says no command is dropped across a clk_usb reset, but Resets says a response that meets a reset of the response FIFO is dropped. Which holds?
151. (HP, Resets) "The first command after both ends are out of reset is answered OK": what is the longest time from the reset write's response to the first OK, in clk_reg cycles, for clk_sample, clk_sdram and clk_usb? Needed for "an access in the first cycle after each reset ends".
152. (HP, Resets) Can a clk_reg address ever answer RESET (for example during a clk_usb reset, or the snapshot during a clk_sample reset)?
153. (HP, Resets) Several RESET_CONTROL bits including usb: do the others start at the write and usb after the response, or all after the response?
154. (Requirements vs HP) "A port on a divided clock gets that clock or its phase at the boundary": adc_spi_sclk is clk_reg / 8. Is its phase reset by a clk_reg reset, so the first frame after reset starts at a known phase?

## M. ADC clock stop

155. (IF, Where requests meet) The loop holds on a clock stop. On return, does it resume from the held state or re-initialize from P_INIT and B_INIT? How long until NCO_STATUS.hold clears?
156. (IF, Where requests meet) The outcome of a clock stop for each unit: record (ended, reason), snapshot fill, histogram gate, profile, sum interval, BSN, table pointer.
157. (HP, Clock absence) A sample-domain command while the clock has stopped but clock_present is still high: the master waits. What is the longest wait before CLOCK_ABSENT (1 us detection plus 8 clk_reg cycles)?
158. (HP, Clock absence) The doc admits that a write may be applied and reported CLOCK_ABSENT when clock_present falls while clk_sample still runs. Which input at adc_dco can cause it (a slow clock below the detection rate?), so that the testbench keeps out of it or checks it?
159. (IF, Register ports of the units) The 64-cycle NO_UNIT timeout leaves it unknown whether a write took effect. Can a conforming unit ever reach it? Needs: a guarantee that no built unit times out, or the outcome.
160. (HP, Clock absence) Does STATUS, FLAGS, LOSS_COUNT and the flag pin change in the same clk_reg cycle as clock_present falls?

## N. Host protocol errors

161. (HP, Commands and responses) Precedence of statuses: an unmapped sample-domain address while the ADC clock is absent and clk_sample is in reset: CLOCK_ABSENT, RESET or NO_UNIT? Same for 0x2xxx during a clk_sdram reset.
162. (HP, Commands and responses) BAD_OPCODE for opcodes 0 and 5 to 15: does the response echo the address in w1? Is the opcode echoed in w0 as sent?
163. (HP, Commands and responses) Reserved bits 11:8 of w0 non-zero: ignored. Confirm the response then still carries the status in 11:8 and the command executes.
164. (HP, Commands and responses) Opcode 3 with a non-zero address or data: ignored? Opcode 3 response address field?
165. (HP, Commands and responses) Opcode 4 with an address beyond the SDRAM, not a multiple of 8, or a length of 0: which status?
166. (HP, Addresses) Bounds on response time for pass rules: the documents give "about 0.4 us", "about 0.1 us more" and "up to one SPI frame (about 3 us)". Needs a maximum per command type, and the maximum for a FLASH_DATA write that waits behind a running transfer.
167. (HP, Addresses) A read of a write-only register returns zero with OK: confirm the status.

## O. Requests meeting on one address or resource (not covered above)

168. (IF, Where requests meet, NCO_B ...) "Two reads never come from the same set": does a read of LEVEL for lane 0 and lane 1 come from different cycles too? Is there any way to read NCO_P and NCO_B of one cycle?
169. (IF, Where requests meet, record packer) A stop in the exact cycle of the sync at which an armed record would start: idle with no record, or a record of one block?
170. (IF, Where requests meet) A start in the cycle in which a record ends by itself.
171. (RM, HIST_ADDR and PROFILE_ADDR) A write of HIST_ADDR between reads of HIST_COUNT_LOW and HIGH: does HIGH keep the latched value? Same for PROFILE_ADDR.
172. (IF, Where requests meet, RESET_CONTROL) A clk_sdram reset in the middle of a SDRAM refresh or burst: any illegal command at the pins, or only idle from the next clk_sdram cycle?
173. (IF, Where requests meet) A train_start or clock return during a snapshot fill, gate or record: are they cut, marked invalid, or continued?
174. (HP, Where requests meet) FLAGS.training_failed cleared while a training that will fail is running: set again at the end?
175. (RM, CONTROL.auto_retrain) Cleared during an automatic retrain: is the run finished or abandoned?
176. (HP, Where requests meet) A readout command while an ADC_SPI or FLASH_DATA transfer is running: the bus master is free after the response, so do the SPI and flash transfers continue during the readout? Confirm no interaction.
177. (RM, OVER_RATE_BSN) Reads of LOW and HIGH while a new over-rate event may land: not latched like BSN. Can the halves come from different events?
178. (IF, Where requests meet) Snapshot read while a new arm is issued by a second host command: the order is fixed by the bus master, so reads after the arm return zero. Confirm that the reads before the arm's answer return the old fill.

## P. Added while writing the plan

179. (HP, Commands and responses) Which statuses can each opcode get? Can opcode 3 be answered anything but OK? Can opcode 4 be answered NO_UNIT or CLOCK_ABSENT, and does a status appear anywhere but in the header and the trailer?
180. (HP, Addresses and Clock absence) A write to a read-only sample register while the ADC clock is absent: CLOCK_ABSENT (as every sample command) or OK (as every write to a read-only register)?
181. (HP, Commands and responses) Does w1 of a NO_UNIT response echo the full 16-bit address for 0x3000 to 0xFFFF?
182. (IF, Register ports of the units) "A unit answers within 15 clk_sample cycles": may the testbench check that at the pins as a sample read latency bound, and what is the bound in us?
183. (HP, Resets) The STATUS bits *_in_reset show a reset "two or three clk_reg cycles late" and a reset lasts 16 clk_reg cycles (320 ns), while a command takes about 0.4 us. Can a host ever read sample_in_reset as 1, or get RESET for a command sent right behind RESET_CONTROL.sample? Needs: the window in which RESET must be seen, or a statement that it is observable only with commands sent back to back at full bridge rate.
184. (RM, SDRAM_STATUS.spacing_error) When does it clear: at the next record start, by a clk_sdram reset only?
185. (RM, SDRAM_STATUS.writing) Does writing fall at the stop or once the record FIFO has drained into the SDRAM? Can a readout that starts at once miss the last blocks?
186. (RM, RECORD_START_BSN to RECORD_BLOCKS) Updated at the start of a new record, during it, or at its end? A read during a record returns the previous record's values or the current one's?
187. (RM, HIST_STATUS.done) "A gate has ended since the last clear": does an arm clear done? If not, how does the host see the end of a second gate other than busy falling?
188. (RM, SNAPSHOT_STATUS.parity_error) Set by host reads only? Does SNAPSHOT_DATA return the stored word unchanged when its parity is wrong?
189. (HP, Bus pins) Is a keeper or pull on usb_data expected while neither side drives? A four-state testbench needs to know whether Z on the bus is legal.
190. (Requirements vs IF, Ports) Which outputs count as control outputs that must never be unknown after reset, and from which time after reset_n rises?
191. (HP, Clock absence) After the ADC clock returns, are sample commands answered OK as soon as clock_present rises, even while training runs and capture_valid is 0?
192. (RM, NCO_STATUS.hold) NCO_STATUS cannot be read while the clock is absent. Is there any sticky record that the loop held (the requirement "the loop holds, flags the loss"), or is FLAGS.clock_loss the only evidence?
193. (IF, Where requests meet, RESET_CONTROL) A write with the usb and sample bits set: sample starts at the write and usb after the response. Is a sample command fenced behind it answered RESET or OK?
194. (HP, Resets, RESET_CONTROL.sample) During a clk_sample reset, is the record FIFO flushed, and can words of a cut record reach the SDRAM after the reset?
195. (IF, Ports) usb_wakeup_n "held high": also during board reset?
196. (RM, FLAGS.training_failed) Set by every failed run, including automatic retrains after a clock return?
197. (RM, STATUS.clock_present) After a clock return, how soon does clock_present rise (one dco edge, or a full microsecond of edges)?
198. (HP, Readout) Does a readout that starts while a record is armed wait for the record to end at the next sync ("later when a record has to end first"), and what is the longest such wait in usb_clk cycles with BSN_SYNC_PERIOD at 2^32 - 1?
199. (RM, FLAGS.clock_loss) At power-up with the ADC clock absent, are clock_loss and LOSS_COUNT set, or only after the clock has once been present?
200. (HP, Commands and responses) NO_UNIT is also given when "its unit is not built". Which units can be left out of a build, and which addresses then answer NO_UNIT? Is there a register that tells the host which units are built?
201. (RM, STATUS) The reset value is 0x00000000, yet pll_locked and usb_pll_locked must be 1 whenever the host can read STATUS. What value must a reset-value check expect?
202. (HP, Readout) The readout command has a 16-bit address word, and the SDRAM has 16M words (a 24-bit word address). Where do the start address and the length go in the command, and what does w1 of the header echo?
203. (HP, Word transfers) Between the last response word of one command and the first command word of the next, how many idle cycles may the testbench expect at most?
204. (IF, Where requests meet, TABLE) A TABLE read takes seven clk_sample cycles longer than another sample read. Is there any bound on the latency of a TABLE read seen at the pins?
