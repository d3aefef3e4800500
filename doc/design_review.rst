=============
Design review
=============

Each row is a fault found by working a concrete case through the plan or the specification.
It gives the failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Severity is one of: breaks a requirement, costs margin, minor. A row is
fixed when the design carries the fix, and open while the fix or its unit is not built. The
results of the covering tests and runs are in their own records. The tests named are
testbench cases, unit tests under ``tb/unit``, model tests in ``model/tests`` or runs kept
in ``runs``.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1
     - The far-side FIFO comes up one clk_sample cycle early or late at power-up or after a
       clock return. Every word then joins left samples of cycle ``n`` with right samples of
       cycle ``n - 1``, which no bit or word check can see. At ``P = 4`` the right lanes decide
       symbols from 4 UI earlier.
     - breaks a requirement
     - Cycle alignment with the ADC's ramp pattern sets FIFO_OFFSET, at every training run.
     - ``right_phase_sweep``, ``power_up_train``
     - fixed
   * - 2
     - At 320 MBd with down-spread ``P`` reaches 4.0. With ``B = 0.003`` a correction of -0.01
       gives a boundary below 0 that no slot carries, and a transmitter 100 ppm fast adds a
       fifth boundary every 2,500 cycles. 80 MBd with 0.5% spread needs ``P = 16.08``, above
       16.0, and a cycle without a boundary had no candidate.
     - breaks a requirement
     - Boundaries lie in [-1, 16), at most four per cycle, a fifth deferred. ``P`` covers 3.98
       to 16.2 with 0 to 4 boundaries. A faster signal slips one UI, counted and flagged.
     - ``p4_ssc``, ``tx_fast_100ppm``, ``baud80_ssc``, test_loop.py, test_datapath.py
     - fixed
   * - 3
     - At ``P = 4.000`` with ``B = 0.4`` the symbol centres land on lanes 2, 6, 10 and 14 in
       every cycle, so 12 of 16 level trackers, including every crossing lane, never update. A
       3 LSB lane offset then biases a class by 0.025 UI.
     - breaks a requirement
     - Every lane updates its levels from its own samples on flat runs.
     - ``lane_offsets``, test_datapath.py
     - fixed
   * - 4
     - Random PAM4 has transitions at 3/4 of the boundaries, so a detector that sums the
       crossings present runs at 0.75 of the gain, and the TIE at 0.5% and 40 kHz rises from
       0.017 to 0.023 UI.
     - breaks a requirement
     - The detector divides the weighted sum by the sum of the weights present.
     - runs/tie, test_loop.py
     - fixed
   * - 5
     - nextpnr refuses an edge clock on fabric routing, and a PLL in a right corner clashes
       with the bridge's PLL input and would relock after every clock stop.
     - breaks a requirement
     - The forwarded clock enters a left PCLK pin and reaches the right banks through
       ECLKBRIDGECS. The reference uses the upper-left PLL input of bank 0.
     - runs/capture_ring
     - fixed
   * - 6
     - With the record FIFO at write pointer 300 and read pointer 290, a reset of clk_sdram
       alone rewrites 290 words, and every later block number, taken from position, is six
       blocks off. The surviving port keeps accepting transfers, and the restarted controller
       takes an open row as idle.
     - breaks a requirement
     - Both ends of every two-clock FIFO and handshake are reset together and refuse
       transfers. A reset ends the record. FIFO entries carry a block-start bit checked at
       48-word spacing. The controller precharges all banks after its reset.
     - ``reset_each_domain``, record unit testbench (resets of clk_sample and of clk_sdram
       alone in mid-record, with an access in the first cycle after)
     - fixed
   * - 7
     - The host reads a sample register while the ADC clock is stopped. A time-out answers
       an error, and when the clock returns the late acknowledge answers the next request with
       the wrong word. A write reported as failed can still take effect.
     - breaks a requirement
     - While the loss flag is set, sample requests are refused at once with CLOCK_ABSENT.
       Each request carries a sequence bit, so a stale acknowledge is discarded.
     - ``clock_stop``
     - fixed
   * - 8
     - A 0, 3 alternating pattern at ``P = 4.0`` puts the same classes in the same slots, so
       their banks do a read-modify-write in every cycle and a readout never finds a free read
       port.
     - costs margin
     - Histograms acquire over a gate and are read and cleared while frozen. Reads during a
       gate return zero with busy set.
     - histogram unit tests (a clock-like pattern hitting one bin of every slot in every set,
       reads as zero while busy)
     - fixed
   * - 9
     - 768 bins of sum and count in two words each need 12 EBR, more than a tenth of the 64
       EBR in lanes and histograms.
     - costs margin
     - One 36-bit word per bin and bank. The count of memories is corrected by row 15 below.
     - upgrade resource figures of release 1.1 (f200840) from the whole-design synthesis:
       lanes and histograms together grew by 4 EBR from release 1.0 (release notes,
       Release 1.1)
     - fixed
   * - 10
     - A 512 x 36 memory is one DP16KD, so the record FIFO and the loop trace were miscounted
       (106 EBR instead of 102). The snapshot memory, written at 80 MHz and read at 50 MHz,
       matched none of the named crossing structures.
     - minor
     - Counts corrected, and a dual-clock memory read only after a synchronized done flag
       added to the crossing structures. The built design has 99 EBR: the plan's 102 without
       the loop trace (2) and the two bridge FIFOs (in distributed RAM), with a 17th
       reciprocal ROM for lane 7's third interval unit.
     - runs/full (EBR count of commit fcb3e33), crossing list in Clocks and resets, snapshot
       unit tests (fill and done across the crossing, resets of each domain alone)
     - fixed

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 11
     - With ``P = 4`` and ``B = 5.5`` the true crossing is at 7.0 on an edge from 6 to 8.
       Lane 5's samples 5 and 6 are both at the old level, so nothing is timed. At 80 MBd an
       error of two samples already fails the same way.
     - breaks a requirement
     - The crossing search covers every interval between the two symbol centres, nearest to
       the prediction first.
     - test_crossing_two_intervals_from_prediction and test_crossing_rank_order in
       test_datapath.py, ``acquire_offset``
     - fixed
   * - 12
     - A reset of one sample-rate domain alone restarts the far-side FIFO one cycle off. The
       clock never stopped, so no cycle alignment runs, valid is high and no flag is raised,
       while half the samples belong to the wrong cycle.
     - breaks a requirement
     - After any reset that restarts the far-side FIFO, valid stays low and the cycle
       alignment is repeated.
     - ``reset_phase_sweep``
     - fixed
   * - 13
     - A DELAYF tap wrap plus a bit slip known only modulo four bits leaves two pairs of one
       side a whole word apart, and every check on the pair alone passes.
     - breaks a requirement
     - Each pair's word offset is found from the marker pattern, a one-word delay per pair
       corrects it, and all 32 pairs are checked before the far-side FIFO offset is set.
     - ``pair_skew_wrap``
     - fixed
   * - 14
     - At ``P = 4.0`` with ``B`` going +0.02, -0.02, +0.02, a recorded phase read as a wrapping
       UI fraction gives five and then three symbols instead of four and four.
     - breaks a requirement
     - The recorded phase is the signed ``B`` (record_phase format), and the host counts
       ``m_n = round((B_{n+1} - B_n + 16) / P)``. A count of 5 marks a slip.
     - test_record_slots in test_datapath.py, and the record unit testbench, which checks
       every packed phase against the sets it drove
     - fixed
   * - 15
     - The plan counts 12 classes x 64 patterns of three preceding symbols, 768 bins. If the
       three symbols are those up to and including the symbol just before the boundary, the
       class already fixes the last of them, and only 12 x 16 = 192 bins exist. A bank then
       holds 192 words, one EBR, and the upgrade needs 4 EBR. If they are the three symbols
       before that one, the 768 bins are real. Each bank needs its own read and write port in
       every cycle, so banks can't share a memory, a 768-word bank takes two EBR and the
       upgrade 8. Lanes and histograms use 17 + 48 = 65 EBR, so a tenth is 6.5.
     - breaks a requirement under the second reading
     - The reading is settled: the three symbols before a transition's new symbol include its
       from-level, which the class already fixes, so 192 bins and 4 EBR (Field upgrade). The
       other reading's 8 EBR would miss the tenth, and its arithmetic is kept there.
     - upgrade resource figures of release 1.1 (f200840) against the whole-design synthesis:
       4 EBR for the banks; known-jitter model run of 192 of 192 bins (runs/pdj)
     - fixed

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 16
     - A readout through register reads moves 4 bytes of data in 16 bytes of bridge traffic,
       at most 50 MB/s against the 200 MB/s required. The bridge's pin side also writes a
       word only every second cycle, which caps any stream at 100 MB/s.
     - breaks a requirement
     - A streaming readout command (opcode 4). The pin side must send a word in every cycle
       and resend refused words in order.
     - readout unit testbench: 8,192 words in 8,192 clk_usb cycles (200 MB/s) with no stalls,
       30% txe_n refusals with nothing lost or repeated, and 64 MiB in 33,554,432 cycles in
       its long run; the Rumur model of the write path
     - fixed
   * - 17
     - A sample-register poll is outstanding when the ADC clock stops. A request that is
       never dropped waits for the clock, and the ADC_SPI write that would restart the clock
       waits behind it in command order, so the bridge deadlocks.
     - breaks a requirement
     - An outstanding request is given up 8 clk_reg cycles after the loss by resetting both
       ends of the handshake and answered CLOCK_ABSENT. The sample side can't have acted
       without acknowledging, so nothing was done.
     - ``clock_stop``, with a request raised in the last cycles before the stop
     - fixed
   * - 18
     - The host sends the reset command (opcode 3) and at once a read of ID. The bridge may
       have taken the read into the command FIFO before clk_reg is reset, and since both ends
       of the FIFO are reset together the read is lost and never answered. A RESET_CONTROL.usb
       write does the same. This breaks the rule that no command is dropped.
     - breaks a requirement
     - The pin side fences its reads: when the third word of a reset command arrives, only
       the fourth is fetched, and nothing more is read until the link goes down or clk_usb
       is reset, so later commands wait in the bridge chip (Host protocol, Resets).
     - testbench case ``reset_each_domain``, which sends commands right behind each reset
     - fixed
   * - 19
     - The host resets clk_reg during the power-up training. The ADC stays on its deskew
       pattern, the capture stays invalid and the loop holds, and no run starts again
       because the clock never stopped.
     - costs margin
     - After a clk_reg reset a run starts when the capture output is invalid and
       auto_retrain is set. Every run sets the pattern at its start and restores normal data
       at its end.
     - ``reset_each_domain``, with the clk_reg reset inside a training run
     - fixed
   * - 20
     - clk_sdram is reset in mid-record. The writer's word count is lost with it, so the
       descriptor the plan promises can't be completed and the end of the data is unknown.
     - costs margin
     - The writer updates the descriptor's counts at every row change, a descriptor still
       marked running was cut by a reset, and the packer keeps the BSN of the reset.
     - record unit testbench, clk_sdram reset in mid-record (the descriptor stays running
       with the count of the last row change, 1,008 words, and those words match)
     - fixed
   * - 21
     - A readout during a record, in another row of the same bank, costs a row change for
       every burst. Eight record words then take 8 + 8 + 8 + 8 + 3 = 35 cycles, 0.23 words per
       cycle against the 0.45 that the record needs, and the record FIFO overflows.
     - breaks a requirement
     - A readout command ends an armed or running record before it streams.
     - readout unit testbench, readout during a record (the record stops at the next block
       and its descriptor and data read correctly at the pins)
     - fixed
   * - 22
     - With eight copies of the table and two reads each, all 16 ports are busy in every
       enabled cycle, so a host write of TABLE while enable is set has no port and is lost
       or steals a generator read.
     - minor
     - Every cycle reads 16 consecutive entries, so the table is held as eight blocks of 64 x 16,
       each serving two lanes on one port and the host on the other.
     - ``table_toggle``
     - fixed
   * - 23
     - The plan's pin counts are low: bank 3 holds 26 + 4 + 2 = 32 of 33, not 29, banks 6
       and 7 hold 40 of 65, not 39, and 166 of 205 pins are used, not 161.
     - minor
     - Corrected in the specification. Everything still fits.
     - port check of runs/full
     - fixed

Review of the changed data path
===============================

The data path changed after the second review (per-slot crossing search, half-open level
claims, the latency definition), and it was reviewed again in the same way. The review also
worked through and found sound the window of samples -9 to 24, every format's range, the
interpolation error (at most 18.8 LSB), the rank rule, the lag of ``1 / P`` (2e-4 UI), the
loop at LOOP_DELAY 11, the hold, the gain with few crossings, and that a miss needs a level
change of about sigma / 64. It took LEVEL_LAG as 4. The built lanes need 6, which row 44
reviews.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 24
     - At ``P`` above 16 a cycle without a boundary has ``B`` up to 16.2 (16.06 in sets with
       ``m = 0`` at 80 MBd), and a register holding the low 32 bits of ``nco_b`` reads it as
       about -15.9.
     - minor
     - NCO_B reads ``nco_b >>> 2`` (Q.25), which holds 16.2 without wrapping.
     - testbench case ``baud80_ssc``: 512 NCO_B reads equal to the model's ``B >>> 2``, four
       of them at ``B`` of 16 or more (up to 16.057)
     - fixed
   * - 25
     - The plan counts the latency from cycle ``n + 1`` and gets 13 cycles. A crossing in
       window samples -9 to -1 (``B`` in [-1, 0), or large ``P``) has both samples in cycle
       ``n - 1``, which the capture register held two cycles earlier. The worst case is
       therefore 15 cycles of LATENCY_LIMIT (16), with one spare.
     - costs margin
     - The latency is counted from the first cycle in which the capture register holds both
       samples (Main path, Latency). Any added stage on the loop path would break the limit.
     - the latency check of every testbench case
     - fixed
   * - 26
     - With level claims clipped to the set's own cycle, some lanes are never claimed while
       the grid stands still. At ``P = 4.000`` and ``B = 3.4`` lane 0, which holds the second
       sample of every slot-3 crossing, stays at LEVEL_INIT, and at ``P = 16`` and ``B = 0``
       lanes 9 to 15 do. The slot-3 residual of class 1 to 0 is then biased by +0.198 UI,
       against +0.0145 UI with the fix.
     - breaks a requirement
     - Claims use half-open spans [``p_k``, ``q_k``) over the whole window, and a lane takes
       only its first claim in a set, so consecutive sets tile the sample stream.
     - test_level_claims in test_datapath.py, testbench cases ``lane_offsets`` (``P = 4.000``,
       ``B = 0.4``), ``levels_b3p4``, ``levels_bm0p6`` (``P = 4.000``, ``B`` = 3.4 and -0.6)
       and ``levels_p16`` (``P = 16``), each with all 64 LEVEL values equal to the model and
       none at LEVEL_INIT
     - fixed
   * - 27
     - The level step floors, so the levels settle half an LSB low, and rising and falling
       transitions between the same levels split by about 0.006 UI.
     - minor
     - The step rounds to nearest (Main path, Level update).
     - test_level_claims in test_datapath.py, which checks the rounded step, and testbench
       case ``lane_offsets``
     - fixed
   * - 28
     - The frequency and ramp paths reach ``B`` through ``m P`` with ``m = 16 / P``. With
       the 320 MBd register values at 80 MBd both paths run at a quarter of their design
       gain, and no rule for scaling them with the baud rate was written.
     - minor
     - Loop design (Register values) gives the rule. FREQ_GAIN and RAMP_GAIN scale with
       ``P / 16``, all three gains are divided by the chance ``c = 1 - 4^-m`` that a set holds
       a transition, and the values for 320, 160 and 80 MBd are tabulated.
     - test_register_values_fit_every_baud in test_loop.py, the TIE runs at 320 and 80 MBd in
       runs/tie, testbench case ``baud80_ssc``, test_jitter_transfer.py (the linear peak at
       320, 160 and 80 MBd within 0.05 dB and 3% of 3.95 dB at 805 kHz and 4.63 dB at
       263 kHz, the bit-exact peak at 160 and 80 MBd within 0.3 dB), and the jitter transfer
       run in runs/tie
     - fixed
   * - 29
     - No register range was stated. A P_INIT outside P_MIN to P_MAX is not clamped during
       the holds at the start of a run, P_INIT = 1.0 overflows ``inv_p``, B_INIT = -2 at
       ``P = 16`` reaches window sample -10, and a PHASE_GAIN above about 4,140 can slip a UI
       at 80 MBd during acquisition.
     - minor
     - The specification (Register ranges) gives the legal values, and what the design does
       outside them.
     - none, the ranges bind the host
     - fixed
   * - 30
     - No outcome was stated for TABLE access while the generator is enabled, for
       SUM_CONTROL.start during an interval, for SUM_INTERVAL = 0, or for a counter reaching
       its end.
     - minor
     - Stated as the RTL behaves, in Host protocol (Where requests meet) for TABLE and in
       Interface (Where requests meet) for the sums and counters.
     - unit tests test_table_path, test_table_write_meets_read, test_sums and
       test_restart_clears_done of the conditioning, testbench case ``table_toggle``. Every
       counter the host reads is driven to its end in a unit test: test_loop_counters
       (SLIP_COUNT, DEFER_COUNT), test_host_counters (CROSS_COUNT, MISS_COUNT, LOSS_COUNT,
       TRAIN_COUNT), test_bsn_counters (the BSN across 2^64), test_record_counters
       (BSN_MONITOR stopping at 65,535, RECORD_BLOCKS, a record across the BSN wrap),
       test_hist_counters (bins at 2^36 - 1, the 38-bit HIST_COUNT), the capture unit
       testbench (TRAIN_CYCLES at 2^32 - 1), and the histogram, profile and snapshot unit
       tests for their address wraps and saturating counts. MEAN_SUM and POWER_SUM cannot
       overflow at the longest interval.
     - fixed
   * - 31
     - Three sentences of the main-path rules contradicted the update rule. They said that
       ``m = 0`` happens only above ``P = 16``, that ``B'`` is negative on a deferral, and that
       ``B`` lies at or after sample -1.
     - minor
     - The wording now follows the update rule, which the model and the RTL implement.
     - the loop unit test (``nominal``, ``slow_ui``, ``stress``), which follows the update
       rule
     - fixed

Review of the lane array organised by interval
==============================================

The lane array was rebuilt so that the crossing search and the interpolation run in the
lanes (Lanes and slots). The plan of that rebuild was reviewed in the same way, by working
cases through it on paper and through the model, while its RTL was being written. The
review found sound that the spans of one set never overlap (``p_{k+1} - q_k`` is 0 or 1 over
about 54 million sets from P_MIN to P_MAX and ``B`` in [-1, 16)), that intervals reach exactly
-9 to 23, the gap case, the rank choice (upper when ``hi + lo <= 2 f``, no mismatch in 200,000
trials), the formats of ``delta``, ``N`` and ``D``, the deferral, the latency arithmetic and
the EBR and multiplier counts. It did not check the LUT estimates or the full-chip timing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 32
     - The plan gave each lane two interval units. At ``P = 16.08`` (80 MBd with 0.5% spread)
       and ``B = -0.55`` a set keeps two boundaries with spans [-9, 7) and [7, 24), so lane 7's
       intervals -9, 7 and 23 are all searched, and a crossing in -9 and one in 23 must both
       be timed. This happens for every ``P`` above 16.0015 with ``B`` near -0.5.
     - breaks a requirement
     - Lane 7 holds a third unit (Lanes and slots).
     - lane unit test with intervals -9, 7 and 23 in the spans of one set, model test
       test_spans.py
     - fixed
   * - 33
     - The deltas were to be registered at the end of the broadcast cycle and used two cycles
       later, when they already hold the next set.
     - breaks a requirement
     - The deltas are formed from the set's own registered samples and levels in the cycle
       the units use them, or delayed with them.
     - every lane unit test and testbench case, bit-exact
     - fixed
   * - 34
     - Picking the slot's pair in every unit in the cycle in which the look-ahead decision
       arrives makes one path from the lane decisions through the centre and back out to 33
       units, the kind of path that held the first build below 80 MHz.
     - costs margin
     - The centre registers each slot's pair and direction, and the units pick theirs a
       cycle later.
     - out-of-context run of the lane array (runs/ooc)
     - fixed
   * - 35
     - The reciprocal ROM feeding a multiplier with a register after it measured 9.66 ns alone
       (4.10 ns clock to output), above the 8.3 ns aim in every unit.
     - costs margin
     - The ROM's output register is used and the product is registered in the multiplier.
     - out-of-context run of the lane array (runs/ooc)
     - fixed
   * - 36
     - The plan sent 23 product bits per unit to the slots. Because ``N' <= D'`` the product is
       below 2^18, and bits 17:4 give ``u`` exactly for every pair.
     - minor
     - Only the bits needed are sent.
     - lane unit tests, bit-exact
     - fixed
   * - 37
     - Interval 15 needs lane 0's sample 16 and interval -1 its sample 0 in the same set
       (``P = 5.333``, ``B = -0.5`` puts slot 0 at ``f = -1`` and slot 3 at ``f = 15``), so
       lane 15 reads two samples of lane 0, which in a row of lanes sits at the far end.
     - costs margin
     - Each unit takes the upper sample's deltas from the lane that holds it, and the
       lanes are free to be placed as a ring.
     - lane unit test with crossings in intervals -1 and 15
     - fixed
   * - 38
     - One more cycle of loop delay (LOOP_DELAY 12) costs about 3 degrees of phase margin
       (40.4 to 37.2 nominal, 43.2 to 40.6 with the gain 20% low), raises the peaking from
       3.54 to 3.95 dB and leaves no spare cycle against LATENCY_LIMIT.
     - costs margin
     - The loop design point was checked again at 12 cycles and kept, and Loop design gives
       the new figures. The TIE moves by at most 0.0002 UI.
     - runs/tie, test_loop.py, the latency check of every testbench case (14 to 16)
     - fixed
   * - 39
     - The specification still described two reciprocal EBR, the first build's search and the
       old resource and upgrade figures.
     - minor
     - Rewritten with the rebuild (Lanes and slots, Resources, Field upgrade).
     - none, documentation
     - fixed

Faults found while building the remaining units
===============================================

These were found by the unit and top-level testbenches and by working cases through the
interfaces while the remaining units were built. Each is fixed and covered as given.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 40
     - The loop holds for 221 us behind a clk_capture_right reset with ``P`` at 3.9997. The
       held NCO defers a boundary almost every set until ``B`` stands at -0.9996, and the
       first correction on the returning data takes ``B`` below -1. The NCO slips and sets
       the sticky over-rate flag, although the transmitter runs at its nominal rate.
     - breaks a requirement
     - Slips while the loop holds, and within OVER_RATE_GRACE (1,024) updates after run is
       set or a hold ends, drop the UI and count but don't set the flag (Main path, Over-rate
       slip).
     - testbench case ``reset_phase_sweep``, test_over_rate.py, loop unit test
       ``over_rate_grace``
     - fixed
   * - 41
     - A unit of the sample register port applies a write in the edge of its strobe and
       answers a cycle later. If the ADC clock stops between the two, the host is answered
       CLOCK_ABSENT for a write that took effect.
     - breaks a requirement
     - Every clk_sample unit applies a write in the edge that ends its answer cycle
       (Interface, Register ports of the units).
     - histogram and profile unit tests of the answer-cycle timing
     - fixed
   * - 42
     - A clk_usb reset during a readout resets the readout engine while its burst request
       waits for the grant. The SDRAM controller granted anyway, with the address already
       dropped, and put a read of an idle bank on the pins.
     - breaks a requirement
     - The controller starts a read only while the request is still raised.
     - readout unit testbench, ``clk_usb reset in readout``, with the SDRAM model's bank-state
       check
     - fixed
   * - 43
     - Synthesis merges registers with equal inputs. The four SDRAM byte masks, driven alike,
       became one flip-flop that can't sit in four I/O cells, and the full-size run stopped at
       packing.
     - minor
     - The mask registers are instantiated per pin, as the output enables already were.
     - the full-size runs of runs/full
     - fixed

Faults found in the release checks
==================================

The release checks (the I/O placement check, the crossing check, the interface read by an
engineer who had not written it, and a review of LEVEL_LAG by working cases through the model)
found the following.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 44
     - LEVEL_LAG is 6 where the review of the changed data path took 4. A LANE_OFFSET write
       applies at once and no ADC drift rate is specified, so the fastest level change is a
       step. Every lane's offset steps from minus to plus the ``lane_offsets`` values (up to
       10 codes) at set 8,000, at 320 and 80 MBd with 0.5% down-spread, ISI, noise and random
       jitter.
     - none
     - No change. A level takes a median of 440 to 990 sets to make 63% of a step, so two
       more sets of lag add under 0.5%. Lags 4 and 6 decide the same symbols (3 wrong of
       11,970 at 320 MBd at every lag from 2 to 8, caused by the step itself, none at 80 MBd)
       and differ by at most 0.0001 UI in a class mean and 0.0004 UI in the smoothed TIE.
     - test_level_lag.py, runs/level_lag
     - no fault
   * - 45
     - ``sdram_cke`` and ``usb_be`` had no driver in the routed design. Their registers were
       written only in the reset branch, which synthesis turns into an undefined constant, so
       the pins would float on a board. Every RTL simulation saw the reset value.
     - breaks a requirement
     - CKE is written in every cycle and leaves through an instantiated OFS1P3DX in its I/O
       cell. The byte enables are the constant 11.
     - ``make io-check`` on every routed result, which fails on an undriven or unconnected
       output, and ``make netlist-smoke``, which failed on the netlist of 5b13ce9 (the SDRAM
       model saw no initialization) and fails on any output driven by an undefined constant
     - fixed
   * - 46
     - The bridge timing budget failed on the committed seed of fcb3e33: the pin registers
       sat in the fabric 40 rows from bank 3, for an input path of 13.58 ns and an output
       path of 10.31 ns against the 10 ns cycle.
     - breaks a requirement
     - The bridge's input registers are placed in their I/O cells, and a placement region
       keeps the bridge's pin side next to bank 3 (Host protocol, Timing budget).
     - ``make io-check`` on the release runs (77ccd5a, b2ef15a and f200840, seed 3): every
       bridge input in its I/O cell, output path 9.69, 9.71 and 8.72 of 10 ns on assumed
       bridge figures
     - fixed, margin depends on the placement
   * - 47
     - The test plan written from the interface, the register map and the host protocol
       alone left 204 questions open, and ten of the answers showed the documents
       disagreeing with the RTL (for example a readout said to end an armed record with STOP,
       which the packer returns to idle, and NCO_P said to read 0 while run is clear).
     - minor
     - Every question is answered in those documents as the RTL behaves, and the ten
       statements are corrected (runs/interface).
     - the test plan, the unit tests of findings 55 to 59 and the tests of every other
       answered outcome, which found finding 82 (runs/interface)
     - fixed
   * - 48
     - The capture side engines loaded their stage registers in every cycle from the pair
       memories, whose read address was the sequencer's clk_reg result index while the engine
       was idle. That made 306 unsynchronized clk_reg paths into clk_sample and
       clk_capture_right registers (worst 5.30 ns on fcb3e33). The values were reloaded before
       use, so nothing went wrong, but nothing bounded it either.
     - minor
     - The engine reads through its own probe index only, and the result port has a read of
       its own on the clk_reg index.
     - ``make crossings`` on the release run (77ccd5a, seed 3: 2,515 paths, none without a
       row), the capture unit testbench and every case
     - fixed
   * - 49
     - Yosys's FSM pass re-encoded the capture sequencer's command codes and the engines'
       state registers, so 145 crossing paths came from or went to flops with no name and no
       source line, which the crossing check cannot map to a row.
     - minor
     - The five registers are kept as written (``fsm_encoding`` none). The two
       ``merge_code`` flops still take a LUT's name, so the map names them by their source
       line.
     - ``make crossings`` on the release run
     - fixed

Review of the field upgrade plan
================================

The plan of the pattern-dependent jitter upgrade (Field upgrade) was reviewed before any of
its RTL, by working these cases through it: 80 and 320 MBd, a set with four transitions
whose history lies in the previous set, a bin that saturates, a gate across a hold and a slip, a
clk_sample reset in mid-gate, one bin updated by the same slot in consecutive cycles and a
read during a gate. The review found sound the history and slip alignment (no from-level
mismatch in about 1.1 million crossings of model runs at both rates with down-spread, at
+100 ppm with 12 slips, and across a hold), the widths of the sums and counts, the fill rate
and window time (about 1.0 million sets), the forwarding of the bin pipeline (a cycle model
against a reference for hits one, two and three cycles apart), and the block RAM, latency,
pin and clock budgets. It found the following.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 50
     - PDJ_SETS did not say which cycles count. A 16-block gate with the loop stopped
       counts 0 in one reading and 1,024 in another, and a counter ahead of stage C would
       end three sets after the set that closed the window.
     - minor
     - It counts in stage C, once per gate cycle with ``set_strobe`` high while the window
       is open.
     - jitter-bin unit testbench (``test_gates_without_valid_sets``,
       ``test_window_closes_with_sets_in_flight``)
     - fixed
   * - 51
     - PDJ_ADDR is write-only only because the committed cases write every read-write
       sample register, so the host cannot read it back, and after a clk_sample reset in
       mid-gate it returns to 0 unseen.
     - minor
     - Make it read-write with the RTL and leave it out of the loop registers that every case
       writes, as TABLE already is.
     - ``register_sweep`` (PDJ_ADDR written with 0x1FF reads 0xFF, and the read pair at bin
       255 returns zero and wraps it to 0), jitter-bin unit testbench (``test_register_map``)
     - fixed
   * - 52
     - The resource table listed the per-slot rows beside their four-slot row, so its column
       added to 1,300 LUT4 against the stated 1,096, and a synthesized sketch of the planned
       logic took about 1,430 LUT4.
     - minor
     - The per-slot rows are marked as shares, and the plan takes about 1,450 LUT4, 54% of
       the tenth of the customer's estimate.
     - ``tools/unit_resources.py`` on the built design: residual_hist grew by 1,416 LUT4 and
       4 EBR (commit 0f4a05b)
     - fixed
   * - 53
     - The interface gives no outcome for the window closing on the last set of a gate, a
       PDJ_SUM read in the cycle that busy falls, or a clear while full.
     - minor
     - Add an interface section for the bins with those outcomes when the RTL is built (a
       read in the first idle cycle sees every update, a clear reopens the window, a close on
       the last set leaves full and done set).
     - Interface (Pattern-dependent jitter bins), jitter-bin unit testbench
       (``test_read_as_busy_falls``, ``test_window_closes_on_the_last_set``,
       ``test_clear_in_the_answer_edge``)
     - fixed
   * - 54
     - The history table cleared the history on an invalid set "(loop hold, ...)", but the
       first LOOP_DELAY - 1 updates of every run are loop holds on valid sets, so clearing on
       the hold would throw away good history.
     - minor
     - The history clears on ``set_ok`` low only.
     - jitter-bin unit testbench (``test_documented_sequences``, 80 MBd after a run start,
       and ``test_hold_and_slip``), top-level case ``pdj_baud80_ssc``
     - fixed

Faults found by the interface unit tests
========================================

After release 1.1 the outcomes of the answered interface that had no test were checked in
the unit testbenches, each written from the interface, the register map and the host
protocol. They found the following.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 55
     - Host protocol, Clock absence gave about 1.05 us from the last ``adc_dco`` edge to the
       CLOCK_ABSENT answer, leaving out the response's crossing into ``clk_usb``. The answer
       reached the pins 1,114 ns after the last ``clk_sample`` edge.
     - minor
     - The document gives about 1.15 us and derives it.
     - host unit testbench, ``case_clock_stop_bound``
     - fixed
   * - 56
     - A stop that reaches the record packer in the cycle of the sync at which an armed
       record starts returned the packer to idle, but the record's header had already gone
       to the SDRAM writer. The descriptor never completed, SDRAM_STATUS.writing stayed set,
       and the next record's descriptor was written one word out of place.
     - breaks a requirement
     - A stop in that cycle keeps the record from starting, so the packer returns to idle
       without a record, one of the two outcomes that the interface allows.
     - record unit testbench, ``stop at the sync`` (stops from 16 cycles before to 16 after
       the sync)
     - fixed
   * - 57
     - The SDRAM controller checked the readout request when it chose the job, but granted
       the burst only after opening the row. A clk_usb reset in between withdrew the
       request, and the grant and the burst's eight words still came, at 5 of 24 reset
       positions one data word apart.
     - minor
     - The controller checks the request again as the column command goes out and drops the
       read if it is gone. A reset landing just after that edge still meets one grant,
       which goes to an engine held in reset (Specification, Read port).
     - readout unit testbench, ``clk_usb reset in readout`` at 24 reset positions
     - fixed
   * - 58
     - Host protocol (Where requests meet) served a train_start that arrives in the first
       cycle of a clock-return run with that run. The unit starts a second run after the
       first for it, as for any start during a run, and serves only a start that arrives
       in the cycle in which clock_present rises or earlier.
     - minor
     - The document gives the window as the unit has it. Both outcomes leave the capture
       trained, and the order is free.
     - capture unit testbench, ``start_at_clock_return`` and ``start_in_first_cycle``
     - fixed
   * - 59
     - The constraints set a pull only on ``reset_n``. Every other single-ended input and
       inout (``ref_clk``, ``usb_clk``, ``usb_rxf_n``, ``usb_txe_n``, ``flash_miso``,
       ``adc_spi_miso``, ``sdram_dq``, ``usb_data`` and ``usb_be``, 56 bits) kept the device's
       default pull-down, while the interface and the pin plan give them no pull.
     - minor
     - ``PULLMODE=NONE`` on those 56 bits.
     - ``make pin-plan`` (in CI), with planted pull, termination, drive and site errors in
       its own tests
     - fixed
   * - 82
     - Host protocol, Addresses lists 0x122A to 0x122F as unmapped, from before the jitter
       bins took 0x122A to 0x122E. Those five answer OK, as the register map gives them.
     - minor
     - The list follows the register map, which also maps 0x000B, 0x1218 to 0x121D and
       0x1240 to 0x124D since then.
     - ``interface_outcomes``, a model test that compares the list with the register map
       (fails on the old list)
     - fixed
   * - 83
     - The netlist smoke test of the candidate c66a87c never started its stream. The
       testbench reads LOOP_CONTROL.run through the loop's ``run`` net, and in the netlist
       the names ``run[0]`` and ``run[1]`` are aliases without a driver, while the three
       copies are flops under other net names (36, 262 and 74 loads in the netlist of
       cc44b11). That was first read as synthesis dropping two copies, and the change made
       for it (a keep on each copy's variable, 540ff03) merged the three copies into one
       flop with 364 loads.
     - costs margin
     - Each copy is an FD1P3DX instance, which synthesis does not merge, and the netlist
       testbench reads the copies at their flops. ``make synth`` fails when a listed copy
       is not a flop with loads, when a read bit has no driver or when a bit outside the
       inout pins has two drivers.
     - ``make synth`` (in CI; fails on the netlists of cc44b11 and 1bec523), netlist smoke
       test of the release 1.3 commit (passed on abc639c)
     - fixed

Review of the release 1.3 plan
==============================

The lock detector and the event-ended record were planned in Lock detector and Event-ended
record before any RTL. Rows 60 to 64 are faults found in the first plan, and rows 65 to 81
come from one reviewer who had no part in the plan and read the requirements and the two
written sections only, working concrete cases through them. Each fix is in the sections.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 60
     - clk_sample stops with the ADC clock, so a lock flop there freezes at 1. The pin shows
       lock through a whole reprogramming, and with TABLE_CONTROL.enable the sets after the
       return are valid and no loss is ever declared. The ring has the same gap, because the
       writer ends the record on a clock loss and no block can follow that trigger.
     - breaks a requirement
     - STATUS.locked, the pin and the loss count are formed in clk_reg and gated by
       clock_present, and the sample side is cleared by a handshake. Clock loss, invalid
       capture and a cleared run end a ring at once with the trigger fields.
     - lock unit testbench (gate cases), top-level clock-stop cases with and without the
       table, ring unit tests of each immediate end
     - fixed
   * - 61
     - With no crossings the weight is 0, there is no error, no hold, no miss and, at
       P_INIT 0x20000000, no slip or deferral, so a flat input reads as locked within 50 us.
     - breaks a requirement
     - A good window needs LOCK_MIN_CROSS crossings, to acquire and to keep lock.
     - model test and top-level case with the input held at one level
     - fixed
   * - 62
     - 20 modulation periods of twelve cases watch 7.8 ms. A detector with ten false losses a
       second passes that with a probability of 92%.
     - costs margin
     - The false-loss rate is argued from the worst window of each case against the release
       threshold with its tail extrapolated.
     - runs/lock
     - fixed
   * - 63
     - 16 + 48 x 349,525 = 2^24 leaves no spare word, and a readout wrapping to word 0 returns
       the descriptor in the middle of a ring. The full-length signal repeats every block, so
       an oldest-block address one block off reads the same bytes.
     - breaks a requirement
     - Ring mode reuses descriptor words 1, 2, 6, 10 and 11, the readout wraps to word 16,
       and the ring run feeds a signal that does not repeat within the ring.
     - ring unit tests at the wrap, the whole-size ring run with the oldest address planted
       one block off
     - fixed
   * - 64
     - The SDRAM engine ran at 176 and 172 MHz alone and missed 133.33 MHz at full size, and at
       188 and 180 MHz it reached 133.58 MHz: about 0.74 in both, so 140 MHz needs about 190.
     - costs margin
     - Every clk_sdram unit is timed alone against about 190 MHz on two seeds, and the ring's
       registers stay off the engine's command, data_ready and descriptor paths.
     - runs/ooc/sdram_engine.md, release 1.3 full-size runs
     - open
   * - 65
     - A signal 0.01% beyond P_MIN is followed by the phase path with a steady error of about
       0.005 UI, with no slip, hold or miss, so it read as locked. Slips start only about 1%
       beyond the clamp.
     - breaks a requirement
     - A set whose ``P`` equals P_MIN or P_MAX makes its window bad.
     - lock unit testbench (clamp), model run outside the clamp (runs/lock)
     - fixed
   * - 66
     - A 160 MBd signal with the 320 MBd registers puts every transition on every other
       boundary, with small error and no miss, and only the crossing count is lower. A
       LOCK_MIN_CROSS of 0 let a flat input pass, and a longer window without a larger count
       let a half-rate signal pass.
     - breaks a requirement
     - Lock is specified for at least 0.55 transitions per UI, LOCK_MIN_CROSS is derived from
       that per window and baud rate, and 0 is stored as 1.
     - runs/lock (wrong-rate cases), lock unit testbench (the stored minimum)
     - fixed
   * - 67
     - ``E`` is an absolute sum, so a window whose crossings come from few sets has a small
       ``E`` even at a large mean error.
     - costs margin
     - No change to the statistic. ``E`` and ``C`` thresholds are derived together, and the
       crossing minimum bounds the share of sets without a crossing.
     - runs/lock
     - fixed
   * - 68
     - With LOCK_WINDOW 1 and both counts 1, ``L`` can rise and fall within two sets, which
       the synchronizer into clk_reg misses, so a declared loss is never counted.
     - breaks a requirement
     - LOCK_WINDOW below 16 is stored as 16.
     - lock unit testbench
     - fixed
   * - 69
     - A clk_reg reset during a clock stop dropped the request, so the frozen ``L`` showed lock
       after the return.
     - breaks a requirement
     - ``pending`` has reset value 1, so the sample side is cleared after every clk_reg reset.
     - lock unit testbench (clk_reg reset with the clock stopped, with the table)
     - fixed
   * - 70
     - A second stop soon after a return could clear its request on the stale acknowledge of
       the first, and a return too short for the monitor raised no request at all.
     - breaks a requirement
     - A four-phase handshake: ``pending`` while clock_present is 0, a request only after the
       previous acknowledge has fallen, cleared only with clock_present set.
     - lock unit testbench (two stops in short succession)
     - fixed
   * - 71
     - The request reaches the sample side in its third cycle after a return, so a window can
       close on mixed sets first.
     - minor
     - The outcome is stated. Without the table such sets are holds.
     - lock unit testbench
     - fixed
   * - 72
     - LOCK_STATUS.locked is the detector's own bit and reads the frozen value after a return.
     - minor
     - Stated as such, and the host judges lock from STATUS.locked.
     - none needed beyond the register map
     - fixed
   * - 73
     - The set strobe during a cleared run, the set at which a register write counts, a fall
       and a clear of FLAGS.lock_lost in one cycle, and a torn 64-bit BSN read were undefined.
     - minor
     - Run is a level input, a write counts from the set after its strobe, the set wins, and a
       read of a low half latches the high half.
     - lock unit testbench
     - fixed
   * - 74
     - An immediate end in the first 11 sets of a block writes no burst of it, so its trigger
       block holds no data and its address is that of the oldest block.
     - breaks a requirement
     - The host rule ``T < touched`` says whether the trigger's block holds data.
     - ring unit tests (immediate end in the first sets of a block)
     - fixed
   * - 75
     - The two trigger entries could not both precede the next data word, and an end between
       them left a source without its block.
     - breaks a requirement
     - ``T`` goes first and the source last, and the writer takes the trigger only with the
       source.
     - ring unit tests
     - fixed
   * - 76
     - After a clock loss the detector declares its loss only when the clock is back, and the
       packer could take that as a LOCK_LOSS trigger after the writer had ended the ring.
     - breaks a requirement
     - A loss with cause CLOCK raises no ``lock_loss``.
     - lock unit testbench, ring unit tests
     - fixed
   * - 77
     - A clk_reg reset clears clock_present, so the writer ends a running record with
       CLOCK_LOSS before the packer's INVALID arrives, while Resets and clock stop and the
       interface's reset table said INVALID. This holds for linear records of every release.
     - minor
     - Both documents now say CLOCK_LOSS, and the ring section gives the same.
     - ring unit tests, interface test of the clk_reg reset's effect on a record
     - fixed
   * - 78
     - Word 5 and ``T`` count modulo 2^32, which wraps after 57 minutes, and a writer's own end
       drops the trailer with end_bsn, so a long ring ended by a clock loss had no exact BSN.
     - breaks a requirement
     - The writer counts the newest block's BSN in 64 bits and fills words 14 and 15 on its own
       ends.
     - ring unit tests (writer ends)
     - fixed
   * - 79
     - After a clk_sdram reset the host had no rule for a ring whose descriptor stopped at the
       last row change.
     - minor
     - The rule is stated: wrapped when word 6 exceeds 48 ``K`` - 512, and 11 blocks after the
       recorded end dropped.
     - none, a host rule
     - fixed
   * - 80
     - Two trigger entries with a nearly full FIFO, a write of RECORD_MODE in the start cycle,
       the end precedence of TRIGGER against BSN_ERROR and an empty ring were undefined.
     - minor
     - Trigger entries count as data words, a write in the start cycle counts, TRIGGER comes
       after BSN_ERROR and before STOP, and an empty ring is read as no data.
     - ring unit tests
     - fixed
   * - 81
     - RECORD_POST_BLOCKS stopped at 349,523, although 349,524 still keeps the trigger block.
     - minor
     - RECORD_POST_MAX is 349,524.
     - ring unit tests
     - fixed

Review of the lock window terms
===============================

The kept-boundary bound and the outer-symbol test were added to the lock window while its
defaults were set in the model, after the plan review. One reviewer with no part in them read
the requirements, Lock detector and the lock defaults of Operation, and worked about 1,350
model cases through them, at commit 200a883.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 84
     - A signal at half the set rate that changes at almost every one of its symbols read as
       locked: JP03A, JP03B, the staircase 0,1,2,3,2,1 and random PAM4 without a repeated
       symbol, at 160, 80 and 40 MBd on the registers of 320, 160 and 80 MBd, locked in 3 to
       5 of 6 runs of most patterns. The crossing count passes such signals from about 0.92
       transitions per UI, and K equals its value at the right rate.
     - breaks a requirement
     - The adjacent-crossing test (8 A >= C). At half the rate no crossing follows a crossing
       at the boundary before, so A is 0 whatever the pattern.
     - lock run (half-rate patterns), top-level case lock_half_rate, lock unit tests
     - fixed
   * - 85
     - The outer-symbol test put a condition on the signal that the section did not state, and
       the false-loss figure left it out: random PAM4 with 14% outer symbols never locked, and
       20% gave about 160 false losses a day at 80 MBd.
     - costs margin
     - 8 O >= C, the condition stated, and the false-loss figure taken over every term.
     - lock run (outer-symbol cases)
     - fixed
   * - 86
     - Random PAM4 without a repeated symbol at 320 MBd locked and then lost lock in 5 of 6
       runs, on the outer-symbol test (the lanes decide 21 to 26% outer symbols there).
     - costs margin
     - 8 O >= C. The outer-symbol test now passes, but the same signal fails on E at every
       rate (mean ``|pd_error|`` 0.042 to 0.065 UI), a level-tracker fault that is not fixed.
     - lock run
     - open
   * - 87
     - Operation's rule of 17 B/16 for LOCK_MAX_KEPT overflows its 18 bits at 320 MBd for
       windows of 61,681 sets or more.
     - minor
     - The rule is capped at 2^18 - 1.
     - none, a documented rule
     - fixed
   * - 88
     - Lock detector told the host to scale only LOCK_MIN_CROSS with the window, Operation four
       limits; with a 1,024-set window and LOCK_MAX_KEPT unscaled no rate locks.
     - minor
     - Every limit that scales with the window is named once.
     - none, a documented rule
     - fixed
   * - 89
     - The account of the kept-boundary bound did not match what it does: 320 MBd on the
       160 MBd registers ends at P near 4, and the bound also caps the rate at about 17/16 of
       the set rate (86 MBd on the 80 MBd registers never locks).
     - minor
     - The bound is described as a limit on signal rate over set rate, with its range.
     - lock run (off-rate cases)
     - fixed
   * - 90
     - The limits of LOCK_MAX_KEPT were not described: it cannot act at 320 MBd, and 0 means
       lock is never declared.
     - minor
     - Described in Lock detector.
     - none, a documented rule
     - fixed
   * - 91
     - LOCK_STATUS had no bit for a failed kept-boundary bound.
     - minor
     - LOCK_STATUS.kept, with paired for the adjacent-crossing test.
     - top-level case lock_half_rate (paired), lock unit tests
     - fixed
   * - 92
     - The register table of Lock detector stored a LOCK_WINDOW of 0 as 1, its text, the
       register map and the RTL store anything below 16 as 16.
     - minor
     - The table follows the text.
     - lock unit tests (window floor)
     - fixed
   * - 93
     - With LOCK_MIN_CROSS of 0 (stored as 1) a flat input at +64 codes with 4 codes of noise
       gave isolated good windows in 14 of 36 cases, so with LOCK_ACQUIRE of 1 it would lock.
     - minor
     - What the flat-input claim needs of the registers is stated.
     - none, a documented rule
     - fixed

Faults found after release 1.3
==============================

These faults were found after release 1.3 by driving the pins and the model against the
interface documents, and traced to their causes. Release 1.4 carries every fix. The rows from
102 on were found while these were fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 94
     - An ADC that applies the ramp 220 ns or more after ``adc_spi_cs_n`` rises failed the
       power-up run (STATUS 0x30A, FIFO_OFFSET 4), because the FIFO start waited 16 cycles and
       the cross-side step measured marker data. The sweep read tap 0 12 cycles after its
       command.
     - breaks a requirement
     - Every engine waits 64 sample cycles and the pin latency after a pattern change before it
       looks at the words (sweep, word alignment, FIFO start).
     - top-level case train_late_patterns, capture unit scenario late_patterns
     - fixed
   * - 95
     - A sample-domain request answered CLOCK_ABSENT could still act when the clock returned
       (a write applied, a bin address stepped, a record started or a gate armed), because the
       register block and the units finished a request that the handshake reset had given up.
     - breaks a requirement
     - The register block applies nothing while the handshake is in reset and passes the reset
       to the units as ``unit_cancel``, which clears their pending stages. Unit writes and the
       latch of a high half take effect in the answer edge.
     - top-level case clock_stop_requests, host unit case stop sweep, Rumur model of the
       handshake
     - fixed
   * - 96
     - SNAPSHOT_STATUS read 0 for one clk_reg cycle at the end of a fill, because armed fell a
       cycle before done rose.
     - breaks a requirement
     - armed is held through that cycle.
     - top-level case snapshot_status_sweep, snapshot unit test
     - fixed
   * - 97
     - A training run that followed one abandoned in its sweep or word alignment (clock stop or
       capture_right reset) took the late done of the cut-off command for its own and failed.
     - breaks a requirement
     - A run starts only once every engine has answered its last command.
     - top-level cases train_stop_sweep, train_stop_marker and train_reset_sweep, capture unit
       scenario abandoned_runs
     - fixed
   * - 98
     - A run clear in the edge of the over-rate slip left NCO_STATUS.over_rate set for one
       clk_sample cycle, which the level synchronizer into clk_reg missed about a third of the
       time, so FLAGS.over_rate and ``flag_over_rate`` stayed clear.
     - breaks a requirement
     - The crossing takes a copy whose rises last at least three clk_sample cycles.
     - top-level case over_rate_run_clear, host unit level test
     - fixed
   * - 99
     - After an ADC clock stop under 0.5% down-spread the loop could run off to a clamp (6 of
       the 512 stops of make stop-run on the loop of release 1.3), because the held P and R left a frequency error of up to the spread
       depth and a wound-up ramp, beyond the loop's pull-in.
     - breaks a requirement
     - From the 256th hold entry in a row the loop restarts at P_INIT + 0.244% with R = 0
       (Specification, Loop and NCO).
     - make stop-run (512 stops), model test test_clock_stop, loop unit test
     - fixed
   * - 100
     - BSN_MONITOR counted the step of a misplaced restart against the number due.
     - minor
     - A misplaced block start ends the record without a count.
     - top-level case bsn_restart_monitor, record counter unit test
     - fixed
   * - 101
     - The bridge output budget counted the board trace only once and allowed 6.31 ns from the
       clk_usb edge to the buffer. With the usb_clk trace the limit is 5.81 ns, which release
       1.3 missed on seed 3 (5.84 ns).
     - breaks a requirement
     - The limit is 5.81 ns, and every usb_data bit is one LUT4 behind its registers.
     - make io-check and the pin-cell check of make full
     - fixed
   * - 102
     - A run start from P_INIT with the transmitter at the bottom of a 0.5% down-spread could
       run to P_MIN (3 of 16 start phases at nominal gain, 5 of 16 with the gain 20% low).
     - breaks a requirement
     - The holds that open a run restart the loop as in row 99.
     - make stop-run
     - fixed
   * - 103
     - STATUS read busy, training_failed and capture_valid all clear for one clk_reg cycle at
       the end of a failed training run.
     - minor
     - STATUS.training_failed also takes the failure event.
     - host unit training status test
     - fixed
   * - 104
     - A run clear in the set after the window that declared lock left ``L`` set for one
       clk_sample cycle, which STATUS.locked, FLAGS.lock_lost and ``led[1]`` could miss.
     - minor
     - The lock gate takes a copy whose rises last at least three cycles, as in row 98.
     - host unit level test
     - fixed
   * - 105
     - A low read answered CLOCK_ABSENT could still latch its high half, so the repeated read
       returned a different high half.
     - minor
     - The latch waits for the answer edge, as in row 95.
     - host unit case stop sweep
     - fixed

Faults found after release 1.4
==============================

This fault was found after release 1.4 by driving the pins and the model from start phases
near the detector's wrap, and traced to its cause. It reopens rows 99 and 102, whose restart
stays, and release 1.5 carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 106
     - The loop ran off after a restart, at a run start and after a hold of a retrain's
       length, from start phases near half a UI: a repeated 256-symbol pattern at exactly
       P_INIT's rate took ``P`` to 5.2 samples in 2,000 sets and never locked. 52 of 16,384
       table starts and 11 of 511 retrain-length holds of make acquire-run ran off, and 11 of
       the 135 runs of acquire_start_sweep.
       The restart's 0.244% of frequency error carried the phase out of the detector's linear
       range (about 0.3 UI), and the third-order loop wound ``R`` up on the biased error.
     - breaks a requirement
     - After every restart the ramp path waits for ACQUIRE_UPDATES (256) updates that are not
       holds, so the loop acquires as a second-order loop (Specification, Loop and NCO).
     - top-level case acquire_start_sweep, model test test_acquisition, loop unit test
       test_ramp_waits_for_acquisition, make acquire-run, make detector-run
     - fixed
