ADC capture
===========

The capture unit (``adc_capture``) receives the ADC's 32 data pairs, the frame pair and the
forwarded 160 MHz clock, trains every pair and delivers the 16 samples of each 80 MHz cycle
in clk_sample. The pairs sit on both sides of the device. Sub-buses 0 and 1 (pairs 0 to 15),
the frame and the forwarded clock are on the left in banks 7 and 6, and sub-buses 2 and 3
(pairs 16 to 31) are on the right in bank 2.

Each pair passes through a DELAYF into an IDDRX2F that gears it 4:1, so a pair gives one
4-bit word per 80 MHz cycle. Each side has its own ECLKSYNCB and CLKDIVF (DIV 2.0). The
forwarded clock enters the left PCLK pin G3 and drives the left ECLKSYNCB directly and the
right ECLKSYNCB through the edge clock bridge (ECLKBRIDGECS), so neither edge clock uses
fabric routing. The left CLKDIVF gives clk_sample and the right one clk_capture_right. Every
IDDRX2F takes its SCLK from the divider of its own side.

The two 80 MHz clocks have the same frequency but a phase that changes at every restart of
the dividers. The right words therefore enter clk_sample through a 16-entry gray-pointer
FIFO in distributed RAM, and the left words wait in a matching delay line. Training sets the
FIFO's read offset so that both halves of every output cycle come from the same ADC cycle.

A sequencer in clk_reg runs the training. It talks to three engines, one per side and one
for the cross-side steps in clk_sample, through toggle handshakes whose results are read
only after the done toggle has been synchronized. A clock-loss monitor in clk_reg watches
both divided clocks.

Only the checks that must see every word run in every pair at once: the stability of the
word at each tap of the sweep and the all-pairs check. Everything else visits one pair at a
time through a probe in the side engine, which selects the raw word and the stability flag
of one pair. These are the eye tracker, the stepping of each delay line to its center, the
marker search and the choice of the one-word delays. This keeps the pair logic to about 35
LUT4 and 22 flip-flops, and a retrain still takes less than a quarter of the 1 ms allowed.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``adc_dco``
     - in
     - pin
     - forwarded 160 MHz clock, LVDS, edges in the middle of the bits
   * - ``adc_fco``
     - in
     - pin
     - frame pair, 1 in bit times 0 and 1 of every cycle
   * - ``adc_data[31:0]``
     - in
     - pin
     - data pair ``p`` carries bit ``p mod 8`` of sub-bus ``p / 8``
   * - ``adc_spi_sclk``, ``adc_spi_cs_n``, ``adc_spi_mosi``
     - out
     - clk_reg
     - ADC control SPI, mode 0, clk_reg / 8 (6.25 MHz)
   * - ``adc_spi_miso``
     - in
     - clk_reg
     - ADC control SPI read data, sampled on the rising SCLK edge
   * - ``clk_sample``, ``clk_capture_right``
     - out
     -
     - left and right CLKDIVF outputs, 80 MHz
   * - ``rst_sample_n``, ``rst_capture_right_n``, ``rst_reg_n``
     - in
     - own clock
     - domain resets, asserted asynchronously
   * - ``sample_code[15:0][7:0]``
     - out
     - clk_sample
     - ADC codes of the cycle, sample 0 first in time
   * - ``sample_valid``
     - out
     - clk_sample
     - the codes of this cycle are trained, aligned ADC data
   * - ``train_start``
     - in
     - clk_reg
     - pulse, starts a training run
   * - ``auto_retrain``
     - in
     - clk_reg
     - level, retrain after power-up, every clock return and every capture-domain reset
   * - ``spi_host_start``, ``spi_host_frame[15:0]``
     - in
     - clk_reg
     - pulse and frame of a host SPI transfer
   * - ``spi_busy``, ``spi_rx_frame[15:0]``
     - out
     - clk_reg
     - host transfer pending or running, last frame received in a host transfer
   * - ``capture_valid``, ``clock_present``, ``training_busy``
     - out
     - clk_reg
     - STATUS bits
   * - ``clock_loss_event``, ``training_failed_event``, ``train_done_event``
     - out
     - clk_reg
     - one-cycle pulses
   * - ``train_cycles[31:0]``, ``pair_lock[31:0]``, ``fifo_offset[3:0]``, ``pair_tap[33:0][31:0]``
     - out
     - clk_reg
     - TRAIN_CYCLES, PAIR_LOCK, FIFO_OFFSET and PAIR_TAP register contents

Pins
----

All pairs are LVDS inputs with the 100 ohm internal termination (``DIFFRESISTOR=100``). Only
the true pin (PIO A or C) is named, and the complement pin follows it. The SPI pins are
LVCMOS25 in bank 7. The left side uses 24 of the 32 pins of bank 7 and 16 of the 33 pins of
bank 6. The right side uses 32 of the 34 pins of bank 2 and leaves the upper-right PLL input
pair (C18/D17) free.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bank
     - True pins, in index order
   * - ``adc_dco``, ``adc_fco``
     - 7
     - G3 (PCLKT7_1), F2
   * - ``adc_data[7:0]``, sub-bus 0
     - 7
     - F4, E5, A2, B2, C1, D2, H4, H5
   * - ``adc_data[15:8]``, sub-bus 1
     - 6
     - G2, H2, J4, J3, K2, H1, K4, L4
   * - ``adc_data[23:16]``, sub-bus 2
     - 2
     - E16, D18, E18, F17, G16, H18, J17, K16
   * - ``adc_data[31:24]``, sub-bus 3
     - 2
     - C20, D20, E20, F20, G19, J18, J19, J20
   * - ``adc_spi_sclk``, ``adc_spi_cs_n``, ``adc_spi_mosi``, ``adc_spi_miso``
     - 7
     - B5, C5, C4, B4

Words and samples
-----------------

The IDDRX2F gives four bits per SCLK cycle, Q0 oldest. Each pair keeps its last seven bits
and takes a 4-bit window from them that is 0 to 3 bits late (the bit slip). An optional
one-word delay then holds the word for one more cycle. With both applied, every pair of a
side delivers the bits of bit times 0 to 3 of the same ADC cycle in the same clk cycle.

Sample ``n`` of a cycle is built from bit time ``floor(n / 4)`` of sub-bus ``n mod 4``, where
pair ``8 * subbus + b`` gives bit ``b``. For example, sample 6 is sub-bus 2 at bit time 1,
so its bit 5 comes from word bit 1 of pair 21. Samples 0, 1, 4, 5, 8, 9, 12 and 13 come from
the left delay line and the others from the FIFO. The output register holds the assembled
samples, and ``sample_valid`` is registered with them.

Training
--------

A training run goes through the steps below. The ADC patterns are selected with SPI writes
to ADC register 0x0D. Durations are those of the design, in clk_reg cycles (20 ns) or
sample cycles (12.5 ns).

.. list-table::
   :header-rows: 1
   :widths: 4 20 12 44 20

   * - #
     - Step
     - ADC pattern
     - What is done
     - Duration
   * - 1
     - clock restart
     -
     - DDR reset on, edge clocks stopped, DDR reset off, edge clocks started, 9 cycles apart
     - 27 + 65 clk_reg
   * - 2
     - sweep
     - deskew (0x01)
     - every DELAYF from tap 0 to 127 in parallel, 64 words checked per tap, then each
       pair in turn stepped to its center ``c``
     - 11,770 + 2 x (sum of ``c``) sample
   * - 3
     - word alignment
     - marker (0x02)
     - bit slip and marker phase found one pair at a time, one-word delays chosen per
       side, both loaded into the pairs
     - 1,230 sample
   * - 4
     - all-pairs check
     - marker
     - 64 cycles, every data pair and the frame checked
     - 73 sample
   * - 5
     - FIFO start
     - ramp (0x03)
     - read count set behind the write pointer at the nominal offset
     - 81 sample
   * - 6
     - cross-side alignment
     - ramp
     - right-half shift measured over 16 cycles, read offset corrected
     - 21 sample
   * - 7
     - ramp verification
     - ramp
     - 64 cycles of a continuous ramp
     - 81 sample
   * - 8
     - release
     - normal (0x00)
     - capture_valid set 65 clk_reg cycles after the SPI frame
     - 65 clk_reg

Each SPI frame takes 131 clk_reg cycles, and each handshake adds about 8 clk_reg cycles.
After each side step the sequencer reads the pair results in 17 more clk_reg cycles, one
pair per cycle.

The ADC must apply a new pattern within 800 ns (64 sample cycles) of ``adc_spi_cs_n``
rising. The command that follows a pattern write reaches its engine 60 to 80 ns after that
edge, and the engine waits 64 sample cycles and then the depth of its own data path before
it looks at the words. A side engine lets tap 0 of the sweep and the word alignment settle
for 72 cycles (64 and the 8 that every tap gets). The merge engine holds the FIFO start for
80 cycles (64 and 16 for the FIFO and the left delay line), because the cross-side step
measures as soon as its command arrives. The all-pairs check and the ramp verification
follow a step on the same pattern and need no wait of their own. In the unit testbench
(commit cf992de), with every pattern on the last pin 784 to 791 ns after ``adc_spi_cs_n``
rose, the sweep and the word alignment took their first words about 220 ns later and the
cross-side step about 400 ns later.

A pair fails the training when it finds no eye of at least 8 taps, no consistent alignment,
or fails the check. A side fails when its marker phases do not fit the one-word delay. The
cross-side steps fail on an inconsistent or unusable offset or on a ramp error. Any failure
ends the run with ``training_failed_event``, leaves ``capture_valid`` and ``sample_valid``
low and keeps PAIR_LOCK, which shows the pairs that locked. Each step also has a time-out of
20,000 clk_reg cycles (400 us).

Eye search
~~~~~~~~~~

In deskew mode every data pair toggles every bit, so a stable word is 0101 or 1010 (the
frame gives a rotation of 1100). At every tap each pair checks 64 words. A valid word is
fixed by its top three bits, so a pair only compares those with the previous word's instead
of keeping the first word. A tap passes when every word had the right pattern and held. An
eye tracker shared by the pairs of a side then visits one pair per cycle through the probe
and keeps, in distributed RAM, its current and its longest run of passing taps with the
same word. The check goes on while the tracker visits, so the word it records is the one
that passed. Each entry is read into a register and written back one cycle later, so a tap
takes 18 cycles of the tracker on the left and 17 on the right. A run stops where the word
changes, because the sampling point has then moved into the next bit.

After the last tap every DELAYF is reloaded to tap 0. The engine then reads each pair's
center ``c = start + length / 2`` from the tracker and steps that pair alone by ``c`` taps,
two cycles per tap. The centering takes ``55 + 2 c`` cycles summed over the pairs of a side,
between 0.7 us and 55 us (all 17 centers at tap 127), and about 27 us in the unit
testbench.

The 128 taps (25 ps each in the simulation model) cover a little more than one bit
(3.125 ns), so an eye can straddle the end of the range. The pair then takes the longer of
the two visible parts. For example, a pair whose eye is centered at tap 2 sees passing taps
from 0 to about 62 and from about 67 to 127, takes the lower part and settles at tap 31.
Its margin to the nearer edge is then about a quarter of a bit instead of half a bit.

Word alignment
~~~~~~~~~~~~~~

In marker mode the ADC sends code 0xFF in one cycle out of eight and 0x00 otherwise, so
every data pair sees exactly one 1111 word every 8 cycles. The engine searches one pair at a
time. It points the probe at the pair, waits two cycles until the probe holds the pair's
last seven bits, and then looks for 1111 in the four windows over 64 cycles. The window that
matches gives the bit slip, and a free-running 3-bit cycle counter of the side gives the
marker phase. A pair is aligned when it found 8 matches with one slip and one phase. The
frame pair looks for 1100 in every cycle instead and has no phase. The phases stay
comparable between pairs searched at different times, because the marker and the counter
both repeat every 8 cycles. A side searches its 17 pairs in 1,139 cycles (14.2 us) and
keeps slip, result and phase of each in distributed RAM.

Pairs of one side can land in two neighbouring phases. This happens when two pairs train
a bit apart across the end of the tap range and the bit slip wraps from 0 to 3. For example,
pair 3 is centered at tap 2 and pair 4, 0.1 ns later, just below tap 0. Pair 3 takes the
lower part of its eye (tap 31) and pair 4 the upper part of the next bit (tap 95), so pair 4
samples one bit later. If pair 3 needs slip 0, pair 4 would need one bit less. It takes
slip 3 instead, and its words come out one cycle later than those of pair 3. The side then
finds its phases in {v, v + 1} (mod 8) and gives every pair at phase v (here pair 3) the
one-word delay. Phases spread over more than two neighbouring values fail the side. Once
the delays are chosen, the engine loads slip, word delay and the pair's training result
(eye and alignment found) into each pair in turn, in 17 cycles.

All-pairs check
~~~~~~~~~~~~~~~

With the slips and word delays applied, the marker must appear in all data pairs of a side in
the same cycle. Over 64 cycles each data pair must show only 0000 and 1111, exactly 8 times
1111, and 1111 exactly when any other pair of its side does. The frame must read 1100 in every
cycle. This check runs in every pair at once, but the markers are counted once per side. A
pair that never disagreed with the others has seen exactly as many markers as the side
counted. A pair is locked (its PAIR_LOCK bit) after its eye, alignment and check have passed.

Cross-side alignment
~~~~~~~~~~~~~~~~~~~~

Neither the delay lines nor the word alignment can see a whole-cycle shift between the
sides. The FIFO can come up one cycle early or late, because its pointer synchronizer adds
2 or 3 cycles depending on the phase of the two clocks and because the right divider may
start on a different edge clock period. In ramp mode sample ``n`` of the ADC stream is
``n mod 256``, so an aligned cycle has sample 2 one above sample 1. The merge engine measures
``d = sample2 - sample1 - 1`` (mod 256) over 16 cycles. All 16 values must agree and ``d``
must be a multiple of 16. Then ``d / 16``, read as a signed 4-bit number, is the number of
cycles the right half is ahead, and it is added to the read offset. For example,
``d = 0xF0`` means the right half lags by one cycle, and the offset is reduced by one so that
the FIFO is read one entry nearer the write pointer.

The offset must stay within 1 to 11. Below 1 the entry being written could be read, and
above 11 an entry could be overwritten while it is read. The left delay line (7 cycles) is
set so that the nominal offset of 4 lies near the low end of the measured spread. In the
unit testbench the final offsets were 5 to 7.

The ramp verification then checks 64 cycles. The word alignment puts sample ``16 c`` of the
ADC stream at position 0 of an output cycle, so an aligned ramp cycle holds the codes
``16 c + n`` at positions 0 to 15. The engine checks that every low nibble equals its
position, that every high nibble equals that of sample 0, and that this is one above the
high nibble of the previous cycle. That is the same as every sample being one above the
previous one, inside the cycle and from sample 15 to sample 0 of the next cycle, with the
alignment to 16 checked as well, and it took the merge engine from 354 to 196 LUT4 with
the carries counted as two.

Input timing budget
-------------------

Each data pair is sampled by its own IDDRX2F on both edges of its side's edge clock, after a
DELAYF that training sets. The forwarded clock has its edges in the middle of the bits, but
we do not rely on that. Training measures every pair's eye in taps and puts the sampling
point in its middle, so a static offset between a pair and its edge clock costs nothing as
long as the delay line can reach it. Only what moves or blurs the edges closes the eye.

The edge clocks take these routes in the routed design of release 1.0 (commit 77ccd5a, seed
3), where ``make io-check`` finds all 33 data and frame pairs in IDDRX2 I/O cells on the
edge clocks below. nextpnr times neither route, so their insertion delays are not known, but
they are static and training takes them out.

=====  ====================================================  ============  =====================
Side   Route of ``adc_dco``                                  Pairs         SCLK
=====  ====================================================  ============  =====================
left   G3 (PCLKT7_1), ECLKSYNCB of bank 7, edge clock of     16 and frame  left CLKDIVF,
       banks 7 and 6                                                       ``clk_sample``
right  G3, ECLKBRIDGECS, the bridge's ECLKSYNCB, edge        16            right CLKDIVF,
       clock of bank 2                                                     ``clk_capture_right``
=====  ====================================================  ============  =====================

The figures are below. Database figures are the speed-8 entries of the Trellis timing
database. The pin window is the data sheet's figure for a centered GDDRX2 receiver at 400
MHz, as the ECP5 and ECP5-5G High-Speed I/O Interface technical note quotes it (Receive
Centered Interface). We take it to contain the IDDRX2F setup and hold and the edge clock
tree of the left side's route. The Trellis database has no DELAYF entry and we found no
document that gives the step, so the 25 ps of the simulation model is assumed.

=====================================================  ======================  ==========================================
Item                                                   Value                   Source
=====================================================  ======================  ==========================================
bit time at 320 Mb/s                                   3,125 ps
IDDRX2F setup, hold (DI to ECLK)                       284, 98 ps              database, ``IOLOGIC:MODE=IDDRX2F``
ECLK pulse width, minimum                              1,250 ps                database, same entry
LVDS input buffer                                      437 ps                  database, ``PIO:IOTYPE=LVDS``
sampling window at the pins, setup and hold            320, 320 ps             data sheet, through the technical note
DELAYF step and range                                  25 ps, 128 taps         assumed
ADC data to DCO skew, static                           plus or minus 200 ps    assumed
ADC skew drift after training                          plus or minus 50 ps     assumed
ADC data jitter against DCO, peak to peak              100 ps                  assumed
DCO duty cycle                                         48 to 52%               assumed
board skew, pair to pair and pair to clock             plus or minus 100 ps    assumed
ISI and crosstalk on the board, peak to peak           50 ps                   assumed
extra jitter of the bridge route, right side           30 ps                   assumed
drift of the bridge route against the data, right      50 ps                   assumed
=====================================================  ======================  ==========================================

The static terms need only range. The ADC and board skews, the buffer and the two clock
routes add a fixed offset to each pair, and 128 taps of 25 ps (3,200 ps) span more than one
bit, so every offset can be reached modulo a bit, and the word alignment takes care of whole
bits. This holds for any step of at least 3,125 / 128 = 24.4 ps. With a smaller step some
pairs would see only part of their eye.

The eye that training sees is the bit less everything that moves an edge from one word to
the next. On the left that is 100 ps of ADC jitter, 125 ps from the duty cycle (a 52% high
time moves the bits sampled on falling edges by 0.02 x 6,250 ps against the others, and one
tap serves both), 50 ps of ISI and the 640 ps window, 915 ps in all. The right side adds the
bridge's 30 ps.

=======================================  ===============  ===============
Step                                     Left             Right
=======================================  ===============  ===============
eye seen by training                     2,210 ps (88)    2,180 ps (87)
less the 8 taps that training needs      2,010 ps (80)    1,980 ps (79)
half the eye after centering             1,105 ps         1,090 ps
less half a tap                          1,092 ps         1,077 ps
less drift after training                1,042 ps         977 ps
=======================================  ===============  ===============

Tap counts are in parentheses. The last row is the operating margin on each side of the
sampling point. The second row is how much more the unknown terms could close the eye
before a pair fails training, about two thirds of a bit. The ECLK half period of
3,125 ps is well above the 1,250 ps minimum.

The eye straddling the end of the tap range is the worst case (Eye search). The pair then
keeps the longer visible part, at least half the eye, and its margin to the nearer edge is
half of that part. On the left that is 2,210 / 4 = 552 ps, or 490 ps after the half tap and
the drift, and on the right 545 ps and 432 ps. The unit testbench drives skews spread over
900 ps with 80 ps of peak-to-peak jitter, well inside these figures.

ADC control SPI
~~~~~~~~~~~~~~~

The SPI runs at clk_reg / 8, so SCLK has a period of 160 ns. ``adc_spi_mosi`` changes with
the falling SCLK edge and the ADC takes it on the rising edge 80 ns later, which leaves
about 80 ns of setup and of hold at the ADC, because the three outputs come from fabric
flip-flops of one clock with routed clock-to-pin times of 4.93 to 5.57 ns (release 1.0,
commit 77ccd5a, seed 3).
``adc_spi_cs_n`` falls 80 ns before the first rising edge.

The read side is the tight one. The ADC drives ``adc_spi_miso`` after the falling SCLK edge,
and the first synchronizer flip-flop samples it two clk_reg cycles (40 ns) after the edge
that lowered SCLK. The ADC's output delay is assumed at 20 ns.

=================================================  ========  ==========================
Item                                               ns        Source
=================================================  ========  ==========================
clk_reg edge to the ``adc_spi_sclk`` buffer         4.93      routed
LVCMOS25 output buffer                             1.77      database
slow slew rate, extra                              2.0       assumed
board, both ways                                   1.0       assumed
ADC output delay after SCLK falls                  20.0      assumed
LVCMOS25 input buffer                              0.88      database
``adc_spi_miso`` buffer to the first flip-flop      4.37      routed
total against 40 ns                                34.95
=================================================  ========  ==========================

That leaves 5.05 ns. A bit later than 40 ns would be taken one SPI bit late, so an ADC with an
output delay above 25 ns needs the sampling moved one clk_reg cycle later.

Timing budget of a retrain
--------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Time (us)
   * - clock restart and ready wait
     - 92 clk_reg
     - 1.8
   * - four SPI frames
     - 524 clk_reg
     - 10.5
   * - sweep
     - 11,715 sample
     - 146.4
   * - centering, ``c`` summed over the pairs of a side
     - 55 + 2 x (sum of ``c``) sample
     - 0.7 to 54.7, 27 in the testbench
   * - word alignment, check
     - 1,303 sample
     - 16.3
   * - FIFO start, cross-side alignment, verification
     - 183 sample
     - 2.3
   * - release wait
     - 65 clk_reg
     - 1.3
   * - handshakes, 6 commands
     - about 50 clk_reg
     - 1.0
   * - result reads after the 3 side steps
     - 51 clk_reg
     - 1.0
   * - total
     -
     - 181.3 to 235.3, 207.6 to 215.3 in the testbench

The sweep dominates with 128 taps of 91 sample cycles on the left (8 to settle, 64 checked,
18 for the tracker and one to step), and tap 0 settles 64 cycles longer. The centering
depends on where the eyes lie, and the worst case has every center at the top of the range.
The unit testbench (commit cf992de) gave TRAIN_CYCLES of 10,372 to 10,756 (207.4 to 215.1
us) and capture valid 207.6 to 215.3 us after the first returning clock edge, against the
specification's 1 ms.

A run that follows an abandoned one can take longer, because it starts only after every
engine has finished its last command (Requests that meet). The longest command is the sweep
with its centering, at most 16,089 sample cycles (201.1 us), so such a run ends at most
436.5 us after the clock returns or the reset ends.

Clock loss and restart
----------------------

A 3-bit counter runs without reset on each divided clock, and its top bit (a 10 MHz beat)
is synchronized into clk_reg. A clock is absent when its beat has not moved for 38 clk_reg
cycles (760 ns). The loss is therefore seen at most about 880 ns after the last edge, and the
simulation saw it after 807 to 833 ns. The counters have no reset on purpose, so a domain
reset is never taken for a loss.

On a loss ``clock_present`` falls, ``clock_loss_event`` pulses and the sequencer clears
``capture_valid`` at once. The same signal clears the release synchronizer of clk_sample
asynchronously, so every cycle captured after the clock returns has ``sample_valid`` low,
even though clk_sample was stopped when the loss was seen. The output register still holds
the last cycle captured before the stop, and consumers take it, valid and correct, at the
first edge after the return. From then on the loop sees invalid samples and holds.

The first beat edge after a loss marks the clock's return, and TRAIN_CYCLES counts from
there. The clock is present again after 4 beat edges on both clocks, and with
``auto_retrain`` set a training run starts, after any command that the loss cut off has
ended. Its first step restarts both sides' clocking in this order, with 9 clk_reg cycles
between steps:

1. assert RST of both CLKDIVF and of every IDDRX2F,
2. assert STOP of both ECLKSYNCB,
3. release RST while the edge clocks are stopped,
4. release STOP, so that both dividers start from reset on their first edge.

This is the receive-side synchronization of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note as we read it. The same restart begins every training run, so clk_sample
and clk_capture_right stop for about 0.5 us at the start of each run. A stop shorter than
760 ns may go unseen, and the ADC is not expected to produce one.

Resets
------

A capture-domain reset makes the sequencer abort what it is doing and drop
``capture_valid``. Because the FIFO restarts with any reset of either capture domain, the
data is released again only after a full training run, including the cross-side
alignment. Note that a single reset often finds the old offset again, so one passing test
does not show that the alignment is repeated. The unit testbench therefore checks the
offset step on every restart as well.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_sample_n``
     - Resets the left side engine and its pairs, the FIFO (both ends), the merge engine and
       the output register. ``sample_valid`` is low while it is asserted. ``capture_valid``
       falls, PAIR_LOCK bits 15 to 0 and FIFO_OFFSET read 0 while it is asserted. After it
       ends, a full training runs when ``auto_retrain`` is set.
   * - ``rst_capture_right_n``
     - Resets the right side engine and its pairs and the FIFO (both ends, so the merge
       engine and the output register too). ``sample_valid`` and ``capture_valid`` fall,
       PAIR_LOCK bits 31 to 16 and FIFO_OFFSET read 0 while it is asserted. After it ends,
       a full training runs when ``auto_retrain`` is set.
   * - ``rst_reg_n``
     - Resets the sequencer, the monitor and the SPI master, and with them both side
       engines, the merge engine and the FIFO, since each handshake is reset at both ends.
       An SPI frame in flight is cut short with ``adc_spi_cs_n`` high. ``sample_valid``
       falls. After the reset the sequencer trains as at power-up when ``auto_retrain`` is
       set, which also returns the ADC to normal mode.

No port of the unit takes a request while its logic is in reset. ``clock_present`` is not
affected by any reset other than ``rst_reg_n``.

Status
------

PAIR_TAP entry ``p`` (0 to 31 data, 32 frame) holds the tap, eye width, bit slip and word
delay of the last training run, in the PAIR_TAP format. It is updated after the sweep, the
word alignment and the check, so after a failed run it shows how far each pair got. The
slip and word delay are cleared at the first tap of the sweep, so after the sweep they read
0 until the word alignment has set them. Entry 33 reads 0.

The sequencer reads the entries after the synchronized done toggle, one pair per clk_reg
cycle, and shifts them into PAIR_TAP. The address goes from clk_reg straight to the read
port of the side engine's RAMs, which the engine addresses itself only while it runs a
command, so the read is a clk_reg path through RAM that is not written while it is read.
While the 17 entries are shifted in, PAIR_TAP holds a mix of old and new entries, and it
keeps that mix until the next step when the run is abandoned in those cycles.

PAIR_LOCK is cleared at the start of every run and set after the check. FIFO_OFFSET is the
read offset set by the cross-side alignment, and 0 while the FIFO is in reset.
TRAIN_CYCLES counts clk_reg cycles up to ``capture_valid``, from the origin that its register
description gives.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``train_start`` during a training run
     - The running training is not restarted. It runs to its end, passed or failed, and the
       request is held until then. A new run starts in the next clk_reg cycle, so after a
       pass ``capture_valid`` is high for that one cycle only. The TRAIN_CYCLES of both runs
       count from the start command.
   * - ``train_start`` while the clock is absent or a capture domain is in reset
     - It is held and runs as soon as the clock is present, both domains are out of
       reset and every engine has answered its last command.
   * - ``spi_host_start`` during a training run
     - The host frame waits until the run ends, so the host cannot change the ADC pattern
       under the training. ``spi_busy`` is high meanwhile.
   * - ``spi_host_start`` while ``spi_busy`` is high
     - Ignored.
   * - Clock loss or a capture-domain reset during a training run
     - The run is abandoned. The next run starts after the clock returns or the reset
       ends, once every engine has answered its last command, so an engine that was cut
       off in the middle of a command finishes it first. The next run can therefore take
       up to one sweep and centering longer (436.5 us instead of 235.3 us at most).
       ``training_busy`` is low while the sequencer waits.
   * - Training failure
     - No automatic retry. The next run starts on ``train_start`` or the next clock return.
   * - FIFO pointer drift of more than one entry while running
     - ``sample_valid`` falls in the same cycle, ``capture_valid`` follows, and a run starts
       when ``auto_retrain`` is set.

Verification
------------

The unit testbench (``tb_capture``) drives all 33 pairs with skews spread over 900 ps and
edge jitter of plus or minus 40 ps. Pairs 3 and 4 are set up for the wrap case above, one
bit later than the others so that the slip of pair 4 wraps whenever the dividers start on
the even phase. The testbench trains from power-up, stops the clock six times for 5 us with
the edges restarting at new phases and new bridge delays, and resets each capture domain
alone. After every run it checks PAIR_LOCK and compares 1,000 to 2,000 valid cycles against
the ADC stream with no gap or repeat. It fails when pairs 3 and 4 never needed the one-word
delay.

The register file runs in the testbench beside the unit, so STATUS, FLAGS, CONTROL,
TRAIN_COUNT and the other capture registers are read over the register bus as the host
reads them. CI runs six scenarios side by side (``make unit-capture``), each from its own
power-up. The clock stops and resets above follow the main scenario in the full run only.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Scenario
     - Checks
   * - main
     - capture_valid within 237 us of reset, TRAIN_CYCLES at its end, gaps of 0.2 and 0.68 us
       that go unseen and one of 0.82 us that is seen, the loss delay and the flag lag read
       cycle by cycle, a clock return with auto_retrain clear, and train_start held while
       the clock is absent
   * - failures
     - no frame at power-up, pair 21 held low in a run started by a clock return, pair 10
       two words late in a run started by train_start, with STATUS, FLAGS, TRAIN_COUNT,
       TRAIN_CYCLES, PAIR_LOCK and PAIR_TAP after each, a frame that breaks after training
       without being noticed, and train_start held while clk_capture_right is in reset
   * - restarts
     - a frame that breaks only in marker mode, then a start pulse in the cycle in which
       clock_present rises and one in the first cycle with training_busy high
   * - requests
     - an ADC_SPI write during the power-up run, train_start during a run with PAIR_TAP and
       PAIR_LOCK read while it goes on, and a start pulse in the second cycle of a run
   * - late_patterns
     - every pattern on the last pin 784 to 791 ns after ``adc_spi_cs_n`` rises, then the
       ramp alone 220 and 500 ns late, with the first word of the sweep and the word
       alignment taken after the pattern reached the pins and the ramp in both halves of
       the first cycle that the cross-side step measures
   * - abandoned_runs
     - host runs cut off by clock stops 1 and 40 us after the deskew write and 5 us after
       the marker write, and by a reset of clk_capture_right (3 and 10 us) or clk_sample
       (10 us) during the sweep, on skews that make the left centering about 23 us longer
       than the right one, each followed by a passing run within 437 us

Every scenario also checks the timing of every SPI frame and that PAIR_LOCK is zero in the
second cycle of every run. The SPI model drives each answer bit only from 35 to 45 ns after
its falling edge, so the host frame reads back right only when the bit is taken 40 ns after
the edge. A start in the cycle in which clock_present rises is served by the run, and one
in the first cycle with training_busy high gets a second run after the first, as Host
protocol (Where requests meet) gives it.

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO offset
     - Pairs with word delay
     - Loss seen (ns)
     - Valid after return (us)
   * - power-up
     - 6
     - 15 (pair 3 among them)
     -
     -
   * - six clock stops
     - 5 to 7
     - 0 to 15
     - 819 to 826
     - 207.60 to 215.27
   * - reset of clk_capture_right
     - 6
     - 0
     -
     -
   * - reset of clk_sample
     - 6
     - 0
     -
     -

These figures are from the full main scenario on commit cf992de. Pairs 3 and 4 trained a
word apart in 4 of the 9 runs, and every run gave exact data. In abandoned_runs the run that
followed the interruption gave valid data 230.7 to 405.5 us after the clock returned or the
reset ended, the longest after the stop 1 us into the sweep, which the old sweep and its
centering delayed by about 185 us. Two changed copies of the design were run from power-up
to see the checks fail. With the word delay forced off, the all-pairs check failed and no
data was released. With the FIFO offset correction removed, the ramp verification failed and
no data was released. With one pair inverted after training, the data checker reported the
mismatch.

Limits
------

- The models of the ECP5 primitives follow our reading of the Lattice documents. The design
  relies on Q0 of the IDDRX2F being the oldest bit and on DIRECTION low increasing the delay.
  A reversed bit order in silicon would pass the sweep and the marker but fail the ramp
  verification, so it cannot release wrong data.
- The tap size is taken as 25 ps. With much smaller taps the sweep would no longer cover a
  whole bit and some skews would find only part of an eye.
- Synthesized alone, the unit uses 2,335 LUT4 and 121 carry cells (2,577 LUT4 with each
  carry cell counted as two), 2,245 flip-flops and 65 distributed RAM blocks, just inside
  the estimate of 2,600 for the capture unit. The 33 pairs take about 1,150 LUT4 of it.
- nextpnr times no path on the 160 MHz edge clocks and reports no hold analysis, so
  neither is checked by the placed capture ring.
