=====================
Interface of lawu-cdr
=====================

The module is seen from outside through its pins, through the registers that the host reads
and writes over the FIFO bridge, and through the record that it leaves in the SDRAM. This
document gives all three, with the outcome wherever two requests can meet on one address or
resource, so that the module can be verified from it alone. Host protocol, Record format and
Pin and bank plan are included at the end and belong to this interface. Record format gives
the record in the SDRAM, the 16-word descriptor in words 0 to 15 and blocks of 48 data words
from word 16 on, and the words of the readout command.

The behaviour behind the registers is in the specification, and a testbench takes its
expected values from the bit-exact Python model (``model/lawu``) rather than from rules
retyped here. For the same ADC input and the same register writes, the module and the model
agree bit for bit in the record (every data word and the descriptor), the histogram bins,
the profile words and result registers, the snapshot words, MEAN_SUM and POWER_SUM, and in
NCO_P, NCO_B, NCO_R, LEVEL, SLIP_COUNT, DEFER_COUNT, CROSS_COUNT and MISS_COUNT, which hold
the model's value of one set broadcast while the read was in flight.

Ports
=====

Every port of lawu_cdr_top has a pin and an I/O standard in the constraint files. The pin of
each port, its drive settings and its pin function are given in Pin and bank plan, included
below. LVDS inputs are listed by their P side, which is the only side that is a port.

===============  =====  =====  ========  ========  ===========================================================
Port             Dir    Width  Bank      Standard  Function
===============  =====  =====  ========  ========  ===========================================================
adc_dco          in     1      7         LVDS      forwarded 160 MHz DDR clock on a PCLK pair, edges in the
                                                   middle of the bits
adc_fco          in     1      7         LVDS      frame, 1100 in every cycle
adc_data         in     32     2, 6, 7   LVDS      pair ``p`` carries bit ``p mod 8`` of sub-bus ``p / 8`` at
                                                   320 Mb/s, pairs 0 to 15 on the left (banks 6 and 7) and 16
                                                   to 31 on the right (bank 2)
adc_spi_sclk     out    1      7         LVCMOS25  ADC control SPI clock, clk_reg / 8 (6.25 MHz), mode 0
adc_spi_cs_n     out    1      7         LVCMOS25  ADC control SPI chip select, active low
adc_spi_mosi     out    1      7         LVCMOS25  ADC control SPI data out, MSB first
adc_spi_miso     in     1      7         LVCMOS25  ADC control SPI data in
ref_clk          in     1      0         LVCMOS33  25 MHz board reference on the upper-left PLL input
reset_n          in     1      1         LVCMOS33  board reset, active low
sdram_clk        out    1      1         LVCMOS33  SDRAM clock, 133.33 MHz
sdram_cke        out    1      1         LVCMOS33  clock enable
sdram_cs_n       out    1      1         LVCMOS33  chip select of both devices
sdram_ras_n      out    1      1         LVCMOS33  command
sdram_cas_n      out    1      1         LVCMOS33  command
sdram_we_n       out    1      1         LVCMOS33  command
sdram_ba         out    2      1         LVCMOS33  bank address
sdram_addr       out    13     0, 1      LVCMOS33  row and column address
sdram_dqm        out    4      0, 1      LVCMOS33  byte masks, two per device
sdram_dq         inout  32     0, 1      LVCMOS33  data, bits 15:0 on one device and 31:16 on the other
usb_clk          in     1      3         LVCMOS33  100 MHz from the bridge chip on the lower-right PLL input
usb_data         inout  16     3         LVCMOS33  bridge data
usb_be           inout  2      3         LVCMOS33  byte enables
usb_rxf_n        in     1      3         LVCMOS33  the bridge holds host data, active low
usb_txe_n        in     1      3         LVCMOS33  the bridge has room for data to the host, active low
usb_rd_n         out    1      3         LVCMOS33  read strobe
usb_wr_n         out    1      3         LVCMOS33  write strobe
usb_oe_n         out    1      3         LVCMOS33  the bridge drives the data bus
usb_reset_n      out    1      3         LVCMOS33  bridge reset, low while the board reset is asserted
usb_wakeup_n     out    1      3         LVCMOS33  held high
flash_cs_n       out    1      8         LVCMOS33  configuration flash chip select
flash_mosi       out    1      8         LVCMOS33  flash data out (the clock goes through USRMCLK and is not a
                                                   port)
flash_miso       in     1      8         LVCMOS33  flash data in
led              out    4      3         LVCMOS33  0 capture valid, 1 locked, 2 clock loss seen, 3
                                                   heartbeat
flag_clock_loss  out    1      3         LVCMOS33  FLAGS.clock_loss
flag_over_rate   out    1      3         LVCMOS33  FLAGS.over_rate
===============  =====  =====  ========  ========  ===========================================================

The pin settings that a board-level testbench sees are the 100 ohm internal termination of
every LVDS pair and the pull-up on ``reset_n``. No other input has a pull, so ``adc_spi_miso``,
``flash_miso``, ``usb_rxf_n``, ``usb_txe_n`` and the released data pins float unless the board
drives them. Drive and slew of the outputs are in Pin and bank plan and do not change any
logic level.

ADC inputs
----------

Sample ``n`` of a cycle (0 the oldest) travels on sub-bus ``n mod 4`` in bit time
``floor(n / 4)``, and pair ``8 s + b`` carries bit ``b`` of sub-bus ``s``. For example, bit 5 of
sample 6 is bit time 1 on pair 21. The codes are offset binary (0x80 is mid-scale), and the
TABLE entries and the snapshot words hold codes in the same form. Bit time 0 is not tied to a
rising or a falling ``adc_dco`` edge. Training finds the word boundary from the ADC's marker
pattern, so either edge may carry it. ``adc_fco`` must repeat 1100 in every cycle (the ADC
model sends it high in bit times 0 and 1), and any phase of it is accepted. The frame is
checked only during training. A frame that is absent or breaks the pattern fails the run
(STATUS.training_failed set, capture_valid stays low), and one that breaks later is not
noticed.

During a run the ADC must send the test patterns that the run selects with SPI writes of its
register 0x0D, and apply each within 800 ns of ``adc_spi_cs_n`` rising.

=====  ========  =========================================  =====================================
Value  Pattern   Code of sample ``n`` of the ADC stream     Used for
=====  ========  =========================================  =====================================
0x01   deskew    0x55 when ``floor(n / 4)`` is even, else    delay tap sweep
                 0xAA
0x02   marker    0xFF when ``n mod 128 < 16``, else 0x00     bit slip and word alignment
0x03   ramp      ``n mod 256``                              cycle alignment of the two sides
0x00   normal    ADC data                                   operation, restored at the end
=====  ========  =========================================  =====================================

A run takes 181.3 to 235.3 us (207.6 to 222.2 us in the testbenches), up to 436.5 us when it
follows a run that was abandoned in mid-step, because it starts only once the command that was
cut off has ended. A step that never completes fails the run after 400 us. Each pair's delay
line has 128 taps of about 25 ps, a little more than one bit, and the bit slip and an optional
one-word delay cover the rest, so any static skew passes while the pairs of one side lie within
one word (12.5 ns) of each other after their bit slips and every pair shows an eye of at least
8 taps (200 ps). A pair with no such eye, for example one held at a constant level, or a pair
two words away from the rest of its side fails the run. The right side may lead or lag the left
by whole cycles as long as the far-side FIFO read offset (FIFO_OFFSET, in cycles) ends within 1
to 11. It starts from 4 and moves by the measured shift, and it depends on the phase at which
the dividers start as well as on the skew, so a test checks only that it lies in that range and
that the data are exact. The testbenches pass with skews spread over 900 ps and 40 ps of edge
jitter, with eye centres at both ends of the delay range, and with the right side delayed by 0
to 10.9 ns.

CONTROL.auto_retrain is set at reset, so after a board reset a run starts by itself once the
clock is present, and capture_valid rises within about 237 us of ``reset_n`` rising with the
PLLs locked. A run also starts after every clock return and every reset of clk_sample,
clk_capture_right or clk_reg. With auto_retrain clear capture_valid stays low after such an
event until the host writes train_start or sets auto_retrain again, which starts the run
that is pending, and the old taps are never reused. The 1 ms limit on
a retrain is checked as TRAIN_CYCLES at most 50,000. It counts from the first beat of the
returning clock, about 0.1 us after its first edge, and so includes the 0.25 us before
clock_present rises.

The clock-loss monitor watches both divided clocks. Each shows a beat edge every four
clk_sample cycles (50 ns), and a clock is lost when no beat edge has come for 38 clk_reg
cycles (760 ns). STATUS.clock_present therefore falls about 0.75 to 0.88 us after the last
``adc_dco`` edge (807 to 833 ns in the testbenches). FLAGS.clock_loss and LOSS_COUNT change
one clk_reg cycle after clock_present falls, and ``flag_clock_loss`` and ``led[2]`` one cycle
later still. The clock counts as present again after four beat edges of each clock, about
0.25 us after it returns. Any ``adc_dco`` that keeps a beat edge within 760 ns counts as
present, but only 160 MHz is specified. A gap shorter than 0.7 us is never seen. It is not
counted, no flag is set and the samples around it are lost or wrong without any mark. A gap
of 0.7 to 0.8 us may or may not be seen, and a longer one always is. The ADC is not expected
to produce gaps that short.

ADC control SPI
---------------

The SPI runs in mode 0 with 16-bit frames, MSB first, at clk_reg / 8 (160 ns per bit). At
idle and while clk_reg is in reset, ``adc_spi_cs_n`` is high and ``adc_spi_sclk`` and
``adc_spi_mosi`` are low. ``adc_spi_cs_n`` falls with bit 15 on ``adc_spi_mosi``, the first
rising clock edge follows 80 ns later, ``adc_spi_mosi`` changes on falling edges, and ``adc_spi_cs_n`` rises together
with the sixteenth falling edge, 80 ns after the last rising edge. Frames sent back to back
are at least one clk_reg cycle (20 ns) apart. ``adc_spi_miso`` passes a two-flop
synchronizer and is taken 40 ns after each falling edge (for bit 15, 40 ns after
``adc_spi_cs_n`` falls), so the ADC must drive each bit within about 35 ns of the falling
edge.

ADC_SPI bits 15:0 read all 16 bits received in the last host frame, the first in bit 15,
whatever the frame was. A read during a transfer returns busy set and the bits of the frame
before. busy reads one from the first command after the write until the frame has ended.
Frames of a training run have priority and are not kept in ADC_SPI. The training writes
register 0x0D with bit 15 low. A host frame written during a run waits until the run has
ended, with busy set all that time.

SDRAM pins
----------

After every release of the clk_sdram reset (power-up, board reset, RESET_CONTROL.sdram) the
controller holds the command inhibit for 13,334 clk_sdram cycles (100 us), then issues a
precharge of all banks, two auto refreshes 9 cycles apart and a load mode register with
0x033 on ``sdram_addr`` and bank 0 (bursts of 8, sequential, CAS latency 3).
SDRAM_STATUS.initialized sets with the mode register command, 13,356 cycles (100.2 us) after
the reset has ended, and the readout unit testbench saw it at 104.2 us after power-up. A
refresh is due every 1,000 cycles (7.5 us) and waits at most for the job in progress (7.58 us
measured at most).

SDRAM word address ``a`` (24 bits) goes to column ``a[8:0]``, bank ``a[10:9]`` and row
``a[23:11]``. Both devices take every command, and word bits 15:0 travel on
``sdram_dq[15:0]`` with masks 1:0 and bits 31:16 on ``sdram_dq[31:16]`` with masks 3:2. The
FPGA never uses auto precharge, and it precharges all banks at every row change.

``sdram_clk`` is clk_sdram inverted, so the SDRAM's rising edge lies in the middle of each
command and data word. Commands and write data leave 2.84 to 3.21 ns after a clk_sdram edge
and the SDRAM clock edge follows at 6.31 to 6.68 ns. Read data are taken four clk_sdram
cycles after the READ left its pin register, which a CAS latency 3 part meets with an access
time of up to 5.4 ns, an output hold of at least 2.7 ns and up to 0.6 ns of board delay for
the clock out and the data back. These are the assumed figures of the specification's SDRAM
interface budget.

While clk_sdram is in reset, and in the power-up wait that follows it, ``sdram_cke`` is high,
``sdram_cs_n`` and the command strobes are high (command inhibit), the masks are high, bank
and address are zero, the data pins are released and ``sdram_clk`` runs. The pin registers
have no reset of their own and take these levels at the first clk_sdram edge, so before the
system PLL delivers clk_sdram the pins are not specified and ``sdram_clk`` does not toggle. Once
initialized, idle cycles carry NOP (``sdram_cs_n`` low, the strobes high) with the masks low.

Bridge, flash and indicator pins
--------------------------------

``usb_reset_n`` goes low at once while ``reset_n`` is low or the system PLL is unlocked, and
rises at the first clk_reg edge after the board reset has passed its three-flop synchronizer,
80 ns after ``reset_n`` rises with the PLL locked. It is not stretched, and no domain reset
or bridge PLL loss touches it. ``usb_wakeup_n`` is a constant high. The bridge may present
words at any time, since the FPGA reads only once its clk_usb side and the command FIFO are
out of reset. ``reset_n`` is not filtered. Any low level resets the whole module at once, the
release passes the synchronizer, and once both PLLs are locked the first command sent is
answered within 1 us of ``reset_n`` rising. A sample-domain command sent that early is
answered CLOCK_ABSENT until the ADC clock has been present for about 0.25 us. The time that
the PLLs take to lock is the device's.

The flash clock runs at clk_reg / 2 (25 MHz) only during a transfer and idles low, in mode 0
with the most significant bit first. It leaves through USRMCLK, so a simulation takes it from
the net ``u_flash.u_usrmclk.mclk`` of the USRMCLK model (``sim/ecp5/usrmclk.sv``).
``flash_cs_n`` is the inverse of FLASH_CONTROL.select, one clk_reg cycle after the write, and
high while clk_reg is in reset, when the clock and ``flash_mosi`` are low. It is independent
of the transfers, so its setup and hold around the clock are the time between the host's
commands (at least one command, about 0.4 us). A FLASH_CONTROL write or a FLASH_DATA read
during a transfer is held on the bus until the transfer has ended, so chip select and the
byte count never change within a transfer and a read always returns a whole one. FLASH_DATA
is cleared as each transfer starts, so after a transfer of ``n`` bytes the bits above bit
``8 n - 1`` read zero. The module neither checks nor filters flash commands and protects no
address. In an upgrade the host rewrites only the primary slot (0x000000 to 0x1FFFFF), and
the golden slot (0x200000 to 0x3FFFFF) should be locked by the flash's own block protection
once it holds release 1.0 (specification, Flash map and boot).

The LEDs and flags are active high, and each follows its source one clk_reg cycle late.

================  ==================================================================
Pin               High while
================  ==================================================================
``led[0]``        STATUS.capture_valid is set
``led[1]``        STATUS.locked is set (Specification, Lock detector)
``led[2]``        FLAGS.clock_loss is set, so it clears with that bit
``led[3]``        bit 24 of a free-running clk_reg counter is set, a heartbeat of
                  0.671 s period and 50% duty that starts low after a clk_reg reset
flag_clock_loss   FLAGS.clock_loss is set
flag_over_rate    FLAGS.over_rate is set
================  ==================================================================

All six are low at once during a board reset, a loss of the system PLL lock and a clk_reg
reset (opcode 3), and afterwards until their source sets again. No other reset touches them.

Registers
=========

The register bus has 16-bit word addresses and 32-bit data. Addresses 0x0000 to 0x0FFF are
in clk_reg, 0x1000 to 0x1FFF in clk_sample and 0x2000 to 0x2FFF in clk_sdram. The register
map follows the two tables below. The rules for unlisted bits, read-only and write-only
registers and unmapped addresses are in Host protocol (Addresses).

Formats
-------

A sample period is one ADC sample, 1/1.28 GHz = 0.78125 ns. A conditioned LSB is half an ADC
code at unity gain.

============  ====  ======  ========  ==========================================================
Format        Bits  Signed  Fraction  One unit and where it is seen
============  ====  ======  ========  ==========================================================
adc_code      8     no      0         ADC code, offset binary (TABLE, SNAPSHOT_DATA)
lane_offset   8     yes     0         ADC code (LANE_OFFSET)
lane_gain     16    no      14        gain, so 0x4000 is unity (LANE_GAIN)
level         16    yes     6         conditioned LSB (LEVEL, LEVEL_INIT)
nco_p         32    no      27        sample period per UI (P_INIT, NCO_P, PROFILE_CENTER)
nco_b         34    yes     27        sample period (B_INIT holds bits 31:0, NCO_B reads bits
                                      33:2, so NCO_B counts 2^-25 sample periods)
nco_r         32    yes     35        sample period per UI per set (NCO_R)
loop_gain     16    no      0         mantissa (PHASE_GAIN, FREQ_GAIN, RAMP_GAIN)
class_weight  4     no      0         weight (CLASS_WEIGHT)
pd_error      18    yes     12        sample period (PROFILE_RESIDUAL_PEAK)
mean_sum      32    yes     0         conditioned LSB (MEAN_SUM)
power_sum     48    no      0         conditioned LSB squared (POWER_SUM_LOW and HIGH)
resid_ui      16    yes     14        UI (the residual that selects a histogram bin)
record_phase  16    yes     10        sample period (the phase of each record entry)
============  ====  ======  ========  ==========================================================

With ``e`` the detector's error of a set in sample periods, an update moves ``B`` by
PHASE_GAIN x ``e`` / 2^15, ``P`` by FREQ_GAIN x ``e`` / 2^25 and ``R`` by RAMP_GAIN x ``e``
/ 2^31, all in sample periods, and ``R`` is added to ``P`` in every update.

Writable registers
------------------

Every write to a writable register is answered OK, none is refused, and only the bits in the
table are kept. A field reads back zero-extended, except LEVEL_INIT and LANE_OFFSET, which
read back sign-extended from their top bit. For example, LEVEL_SHIFT written 0x0000001F reads
0x0000000F, LANE_OFFSET written 0x00008000 reads 0x00000000 and written 0x000000F0 reads
0xFFFFFFF0. The module is specified only within the legal values, and nothing clamps or
flags a value outside them.

=========================================  ==========  ===================  =========================================
Register                                   Bits kept   Legal values         Outside them
=========================================  ==========  ===================  =========================================
P_INIT                                     31:0        P_MIN to P_MAX,      ``P`` starts outside the clamp and stays
                                                       0x1FD70A3D to        there through the holds at the start of a
                                                       0x8199999A (3.98 to  run, and at 1.0 sample or less the
                                                       16.2 samples)        reciprocal of ``P`` overflows
B_INIT                                     31:0        0xF8000000 to        a first boundary below -1 puts a symbol
                                                       0x7FFFFFFF (-1 to    centre outside the lanes' window
                                                       just below 16)
PHASE_GAIN                                 15:0        at most 3,800        a phase step can reach a sample, which
                                                                            breaks the slot count of the record, and
                                                                            above about 4,140 the loop can slip a UI
                                                                            at 80 MBd while it acquires
FREQ_GAIN, RAMP_GAIN                       15:0        the values of Loop   the loop's shape and margins change, and
                                                       design for the baud  scaled together with PHASE_GAIN the
                                                       rate                 gains stay stable up to about 2.3 times
                                                                            their design values
LEVEL_SHIFT                                3:0         0 to 15              none
LEVEL_INIT, LANE_GAIN                      15:0        any                  none
CLASS_WEIGHT                               3:0         0 to 15              none
LANE_OFFSET                                7:0         -128 to 127          none
LOOP_CONTROL, TABLE_CONTROL, BSN_CONTROL,  0           0 or 1               none
PROFILE_CONTROL
CONTROL                                    1:0         bit 0 reads 0        none
SUM_CONTROL                                0           bit 1 is read only   none
SUM_INTERVAL                               15:0        1 to 65,535          0 gives an empty interval
BSN_INIT_LOW, BSN_INIT_HIGH, HIST_BLOCKS   31:0        any, HIST_BLOCKS 1   HIST_BLOCKS 0 is stored and counts as 1
                                                       to 2^32 - 1
BSN_SYNC_PERIOD                            31:0        1 to 2^32 - 1        0 is stored as 1 and reads 1
HIST_ADDR                                  12:0        any                  classes 12 to 15 read zero
PDJ_ADDR                                   7:0         any                  bins 192 to 255 read zero
PROFILE_PERIODS                            7:0         1 to 255             0 counts as 1
PROFILE_HYST                               18:0        any                  none
PROFILE_ADDR                               10:0        any                  none
SNAPSHOT_ADDR                              12:0        any                  none
FLASH_CONTROL                              2:0         bit 31 is read only  none
ADC_SPI                                    15:0        any frame            bits 15:0 read the received frame
FLASH_DATA                                 31:0        any                  reads the received bytes
TABLE                                      7:0         any code             bits 31:8 read zero
=========================================  ==========  ===================  =========================================

P_INIT must be written at least 20 clk_sample cycles before LOOP_CONTROL.run is set, which
two register commands always are, because the first 32 sets take the reciprocal of ``P`` from
P_INIT.

.. include:: registers.rst

Register ports of the units
===========================

The sample register block passes every request in 0x1200 to 0x12FF to the clk_sample units
over one register port (the BSN source, the record packer, the histograms, the profile
estimator and the lock detector), and answers NO_UNIT when no unit claims the address. A
unit answers within 15 clk_sample cycles and applies a write in the edge of its answer, the
same edge in which the block answers the host, so a clock stop never leaves a write applied
but unanswered. The block registers a unit's read data and answers a read one cycle after
the unit. The address step that a read of HIST_COUNT_HIGH, PDJ_COUNT or PROFILE_DATA_HIGH
makes, and the latch of the high half that a read of BSN_LOW, HIST_COUNT_LOW, PDJ_SUM,
PROFILE_DATA_LOW, RECORD_TRIGGER_BSN_LOW, LOCK_BSN_LOW or LOSS_BSN_LOW makes, are therefore
applied one cycle after the unit's answer, again in the edge in which the block answers.
The block never strobes a unit again within two cycles of such an answer. While the
``clk_sample`` end of the register handshake is in reset, the block holds ``unit_cancel``
high, and every unit drops the request in progress with nothing of it applied (Host
protocol, Clock absence). If the unit that claimed
the address has not answered 64 cycles after the request, the block answers NO_UNIT, so that
a faulty unit cannot hold the register bus. Whether a write answered that way took effect
is unknown, but no built unit comes near the limit. The slowest answer is a read of
HIST_COUNT_LOW, five cycles after the request, so a mapped address never gets NO_UNIT.

The snapshot and the flash port sit on the clk_reg register bus beside the register file,
and the SDRAM controller's registers are reached through a request and acknowledge
handshake to clk_sdram built like the clk_sample one (Host protocol).

Loop and NCO
============

``P`` (NCO_P) is the UI length in sample periods, so P_INIT for a baud rate ``f`` is
round(2^27 x 1.28 GHz / ``f``), 0x20000000 (4.0) for 320 MBd and 0x80000000 (16.0) for
80 MBd. ``B`` (NCO_B) is the position of the first boundary not yet emitted, in sample periods
from sample 0 of its set's cycle, and ``R`` (NCO_R) is the ramp integrator. In operation
``B`` stays within -1 to 17.2, and NCO_B, which reads ``B`` x 2^25 as a signed number, covers
-64 to 64, so it never wraps. Lane ``l`` is sample position ``l`` of every cycle, and LEVEL
``4 l + s`` is its level of symbol ``s``, symbol 0 being the lowest.

While LOOP_CONTROL.run is clear the loop sits in its initial state, and the registers show
it. NCO_P reads P_INIT, NCO_B reads B_INIT >>> 2 with its sign, NCO_R reads 0 and every
LEVEL reads LEVEL_INIT of its symbol, each a few clk_sample cycles after a write. So after
a reset NCO_P reads 0x20000000 and LEVEL reads LEVEL_INIT, although the register map gives 0
as their reset value. A run starts from this state. SLIP_COUNT and DEFER_COUNT are held at
zero while run is clear, CROSS_COUNT and MISS_COUNT are cleared as the run starts,
NCO_STATUS.over_rate is clear, and the levels of every run start from LEVEL_INIT.

A set is a hold entry when one of its three conditioned cycles (the one before, its own and
the next) is invalid, that is when capture_valid is low and the table generator is off. The
first 11 updates of every run are holds as well, and NCO_STATUS.hold is set while the current
update is one. A hold keeps ``P`` and ``R``, but from the 256th hold entry in a row
(RESTART_HOLDS) on, each one restarts them at P_INIT + 0.244% and 0 (Specification, Loop and
NCO). The holds that open a run are restarts too, so NCO_P reads P_INIT + 0.244% from set 1
until the loop moves it. After a restart NCO_R reads 0 until 256 updates (ACQUIRE_UPDATES)
that are not holds have passed, because the ramp path waits while the loop acquires. In every hold ``B`` moves on at ``P``, so deferrals and slips still
happen and are counted, while CROSS_COUNT and MISS_COUNT stay put, because an invalid set
decides no symbols. While the ADC clock is stopped, clk_sample stops and nothing moves. The
cycles after its return stay invalid until the retrain has ended, so the loop holds through
them, restarts ``P`` and ``R`` and acquires from there when the data return.

A transition from symbol ``a`` to symbol ``s`` has class ``3 a + s - 1`` when ``s > a`` and
``3 a + s`` otherwise, so classes 0 to 11 (the index of CLASS_WEIGHT and the class field of
HIST_ADDR) are the transitions 0 to 1, 0 to 2, 0 to 3, 1 to 0, 1 to 2, 1 to 3, 2 to 0,
2 to 1, 2 to 3, 3 to 0, 3 to 1 and 3 to 2.

Deferral, slip and over-rate
----------------------------

In every set the NCO keeps the boundaries ``B + k P`` below 16 for ``k`` = 0 to 3, ``m`` of
them. When all four are kept and ``B + 4 P`` is still below 16, the fifth is deferred to the
next set and DEFER_COUNT counts it. The next ``B`` is ``B + m P - 16`` plus the phase
correction, and when that lies below -1 the NCO drops one UI (it adds ``P``) and SLIP_COUNT
counts it. A slip sets NCO_STATUS.over_rate only when its own update and the 1,024 updates
before it (OVER_RATE_GRACE, 12.8 us) were not holds, so the earliest slip that can set it is
that of set 1,035 of a run, or of the 1,024th update after a hold. NCO_STATUS.over_rate then
stays set until run is cleared, and FLAGS.over_rate is set again in every cycle while it is.
OVER_RATE_BSN takes the BSN of the block of that slip and keeps it until NCO_STATUS.over_rate
rises again in a later run or clk_sample is reset. Clearing FLAGS.over_rate leaves it as it
is.

A constant TABLE with TABLE_CONTROL.enable set gives a deterministic case, because no set has
a transition, so ``P`` keeps the restart value that the first update gives it and ``B``
moves by ``m P - 16`` alone. With P_INIT = 0x1FE80000 (3.98828125, so ``P`` = 0x1FFBF100 or
3.99802 from set 1 on) and B_INIT = 0x04000000 (0.5) the model defers a boundary in every
set from set 58 on, slips first in set 184 with DEFER_COUNT at 127, slips again in sets 688
and 1,193, and the slip of set 1,193 sets over-rate, being the first after set 1,035. Set
``n`` is broadcast ``n`` cycles after the run starts, so SLIP_COUNT reads exactly 1 from 2.3
to 8.6 us after run is set, and over-rate sets at 14.9 us. A transmitter that is really too
fast does the same, with a slip every 2,500 sets at 100 ppm.

Lock, tracking and latency
--------------------------

STATUS.locked gives the lock detector's verdict (Lock detector). From the first update that
is not a hold, the phase error of the linear loop stays below 0.01 UI after 374 updates at the
design gains and after 504 with the gain 20% low. The bit-exact model on random PAM4 with ISI
takes up to 706 updates at 320 MBd and 951 at 80 MBd, so a test takes the loop as locked
13 us after run is set with valid data or after capture_valid returns. One exception is
known: at 80 MBd the lanes' level trackers, which start from LEVEL_INIT at every run start, can
hold the phase up to 0.014 UI from that of a settled loop until about 17 us after run is set. The testbench's lock rule is that no transition is missed (MISS_COUNT stays put) and
the mean residual lies within 0.05 UI. The residual TIE of 0.02 UI is a property of the loop
that the model shows (specification, Loop design), and at the pins a tracking test passes
when the record, the NCO registers, the histograms and the profile equal the model for the
same input. The tolerances of the profile results against a programmed spread are in the
specification (SSC profile estimator, Figures and tolerances).

The crossing-to-NCO latency can't be timed at the pins, because no read lands in a chosen
cycle. The record shows its loop part. The correction due to a crossing in set ``n`` first
moves the phase of set ``n + 12`` (LOOP_DELAY), and a snapshot and a record that start at the
same sync tie the sets to the samples. The two conditioning cycles ahead of the lanes are
not visible. The testbench checks the whole latency at the unit boundaries, 14 to 16 cycles.

Block numbers
=============

A write of BSN_CONTROL with enable set restarts the source, also when it is already enabled.
The next conditioned cycle starts block BSN_INIT, which carries a sync, and a sync follows
every BSN_SYNC_PERIOD blocks, so the syncs fall on BSN_INIT + ``k`` x BSN_SYNC_PERIOD and not
where the BSN is a multiple of the period. For example, BSN_INIT 0x100 and a period of 4 put
syncs on blocks 0x100, 0x104 and so on. Blocks are 64 clk_sample cycles, counted whether the
data are valid or not. The BSN wraps from 2^64 - 1 to 0 like any other step, and the syncs
go on counting across the wrap.

A read of BSN_LOW returns the block at the conditioning output in the cycle in which the
read is taken, the block in progress, and latches its bits 63:32 for BSN_HIGH. Before the
first enable it reads 0, and after enable is cleared it keeps the last block.

=====================================  =========================================================
Request                                Outcome
=====================================  =========================================================
enable cleared                         Counting stops at once, with no further block start or
                                       sync. An armed snapshot, gate or record waits. A running
                                       record ends with BSN_ERROR at the set where the next block
                                       start was due, without a count. A gate waits for its
                                       remaining blocks, which come only after the next enable.
                                       A snapshot fill runs to its end, since it counts cycles.
BSN_INIT written while enabled         used only at the next enable
BSN_SYNC_PERIOD written while enabled  applies at once to the running count, so the next sync
                                       comes when the blocks since the last sync reach the new
                                       value. If they have already passed it, none comes until
                                       the 32-bit count wraps (2^32 blocks, 57 minutes), so the
                                       host restarts the source after a change
BSN_SYNC_PERIOD written 0              stored as 1
ADC clock stop                         The count stops with clk_sample and goes on from the
                                       same cycle of the same block when the clock returns, so
                                       the numbers have no gap but no longer count time. The
                                       host restarts the source with a new BSN_INIT when it
                                       needs that.
=====================================  =========================================================

The source itself never skips or repeats a number, and the only step that the BSN monitor can
see at the pins comes from a restart while a record runs. That ends the record with
BSN_ERROR. When the restart's block start falls exactly 64 sets after the previous one (one
chance in 64 for a write that is not timed), the step is counted in BSN_MONITOR, the missing
numbers of a step beyond +1 (stopping at 65,535) or one repetition for a step of zero or
less. Otherwise the misplaced block start ends the record without a count. BSN_MONITOR
belongs to the last record and is cleared when the next one starts.

Snapshot
========

A write of SNAPSHOT_CONTROL with bit 0 set, while the snapshot is not armed, clears done,
invalid, parity_error, SNAPSHOT_PARITY_ADDR and both BSN registers and sets armed. The fill
starts with the first sync cycle after the arm has reached clk_sample. A sync in a cycle that
begins 80 ns or more after the arm's strobe is always taken, one less than 40 ns after it
never is, and in between either can happen. The fill takes exactly 2,048 cycles (32,768
samples, 32 blocks), the sync cycle as word indices 0 to 3 and the next 2,047 cycles after
it, whatever their validity. done rises, armed falls and SNAPSHOT_BSN and invalid appear
together within 150 ns of the last cycle.

The snapshot holds the codes at the conditioning input after the table override and before
offset and gain, so the ADC codes, or the TABLE codes while the table generator is on.
invalid is set when any of the 2,048 cycles was invalid (capture_valid low with the table
off). Such a cycle is stored as the capture delivered it, and the status does not say which
cycles were invalid.

Each sample is stored with even parity. A read of SNAPSHOT_DATA while done is set checks the
four samples that it returns, and the first error sets parity_error and puts the word index
of that read in SNAPSHOT_PARITY_ADDR. Both keep it until the next arm, and the data are
returned as stored. SNAPSHOT_PARITY_ADDR reads 0 while no error has been found. No pin can
cause a parity error, so the error path is tested in the snapshot unit testbench, which
corrupts a stored word through the memory's hierarchical name (``lane_memory[i].memory``).

==============================  ===========================================================
Request or event                Outcome
==============================  ===========================================================
arm while armed or filling      ignored, the fill in progress runs to its end
arm in the cycle done rises     ignored, because armed is still set in that cycle, and done
                                rises. An arm in any later cycle starts a new snapshot.
arm while BSN_CONTROL.enable    armed until a sync comes, which needs an enable, and only a
is clear                        reset of clk_sample or clk_reg disarms it
arm while the ADC clock is      held in clk_reg with armed set and passed on when the clock
stopped or clk_sample is in     returns and the reset has ended
reset
ADC clock stop during a fill    The fill pauses and goes on with the first returning cycle.
                                The cycles up to the end of the retrain are stored with
                                invalid set, and done follows the 2,048th cycle.
SNAPSHOT_DATA read, done clear  zero and no parity check, SNAPSHOT_ADDR still steps
clk_sample reset                A wait for a sync or a fill is abandoned, and done, armed,
                                invalid and both BSN registers read zero. SNAPSHOT_ADDR,
                                parity_error and SNAPSHOT_PARITY_ADDR keep their values.
clk_reg reset (opcode 3)        Every snapshot register and the fill return to reset, and a
                                fill in progress is abandoned.
==============================  ===========================================================

The memories keep their contents through both resets, but done is clear afterwards, so
nothing stored before a reset can be read. The snapshot registers sit on the clk_reg bus and
answer OK at any time, also while the ADC clock is stopped or clk_sample is in reset, and
never CLOCK_ABSENT or RESET.

Histograms
==========

Every timed crossing of a valid set inside a gate adds one to a bin of its class. With ``r``
the crossing's residual in UI (resid_ui format, 2^-14 UI), the bin is
``clamp((r >>> 5) + 256, 0, 511)``, so the bins are 1/512 UI wide, bin 256 holds residuals
from 0 to just below +1/512 UI, and residuals beyond +-0.5 UI count in the end bins. For
example ``r`` = 100 (+0.006 UI) goes to bin 259 and ``r`` = -3000 (-0.183 UI) to bin 162.
Each slot counts in a bank of its own, and a read returns the sum of the four banks, whose
expected value the model's ``hist`` module gives. A bank's bin stops at 2^36 - 1, after
859 s of one hit per set, and never wraps.

A write of HIST_CONTROL with arm set, while the unit is idle, arms it without clearing the
counts, so gates accumulate until a clear. The gate starts with the first sync set that
reaches the unit in the write's answer cycle or later, and takes HIST_BLOCKS at that point,
0 counting as 1. It holds exactly HIST_BLOCKS blocks, 64 sets each when the blocks are
regular. HIST_FIRST_BSN and HIST_LAST_BSN take the BSN of the sync block at the start, and
HIST_LAST_BSN follows every further block of the gate, so during a gate both show the gate in
progress and before its sync they show the last one. done sets as the gate ends and stays
set until a clear, and busy falls six cycles later, so the end of a second gate shows as busy
falling. A clear takes 512 cycles and busy stays set for six more (518 cycles, 6.5 us). It
clears done and leaves the BSN registers as they are.

HIST_ADDR holds the class in bits 12:9 and the bin in bits 8:0. A read of HIST_COUNT_HIGH
steps it by one and wraps from 0x1FFF to 0, so bin 511 of a class is followed by bin 0 of the
next, and classes 12 to 15 read zero with OK.

===============================  ===============================================================
Request or event                 Outcome
===============================  ===============================================================
arm or clear while busy          ignored, a gate in progress runs to its end
arm and clear in one write       the clear runs and the arm is ignored
arm in the cycle busy falls      either ignored or armed for the next sync, the order is free
HIST_COUNT_LOW read while busy   zero, and zero is latched for HIST_COUNT_HIGH
HIST_COUNT_HIGH read while busy  zero, and HIST_ADDR still steps
HIST_BLOCKS written while armed  applies to that gate when its answer cycle is no later than
                                 the sync
HIST_BLOCKS written in a gate    the gate keeps its length and the value applies to the next
gate with the loop stopped       The blocks still count, so the gate runs its length and
                                 counts nothing.
ADC clock stop in a gate         The gate pauses with clk_sample and goes on after the return.
                                 The invalid sets count towards its blocks and add nothing.
BSN source disabled              An armed unit waits for a sync, and a gate waits for its
                                 remaining block starts, both as long as it takes.
clk_sample reset                 A gate is lost, the registers return to their reset values,
                                 and the unit clears every bank, busy for 518 cycles.
===============================  ===============================================================

Only a reset of clk_sample cancels an armed unit or a gate. Every crossing that a gate counts
is also counted by CROSS_COUNT, so the total over all classes and bins is at most the change
of CROSS_COUNT between a read before the gate's sync and one after done. With a clock-like
table pattern (symbols 0 and 3 alternating, four samples per UI) and MISS_COUNT unchanged,
every UI boundary is a crossing, so a gate of ``N`` blocks counts 256 ``N``, within one at
either end, in classes 2 and 9.

Pattern-dependent jitter bins
=============================

Beside the histograms, every timed crossing of a gate whose three earlier symbols are known
adds its residual to a bin of its class and the two symbols before its from-level, the bin
``16 class + 4 third + second``. The residual is rounded to 2^-10 UI first,
``r' = min((r + 8) >>> 4, 2047)`` with ``r`` in resid_ui format, so ``r`` = 100 adds 6 and
``r`` = -3000 adds -187. A read returns the sum of the four slot banks, whose expected value
the model's ``pdj`` module gives, and the host forms the mean as ``PDJ_SUM / (1024
PDJ_COUNT)`` UI. The three boundaries after a run start, an invalid set or a slip have no
complete history and add nothing to the bins, while the histograms count them.

The bins share the histogram gate, clear and busy flag. A bank's count stops at 4,095, and
the first count to get there closes the window for every bin. The set that closed it is
added in every bank and no later set is, so every bin of a gate averages over the same sets.
PDJ_SETS counts the gate's sets, valid or not, up to the one that closed the window, and
PDJ_STATUS.full shows that it closed. Random PAM4 fills the window after about a million
sets (12.5 ms) and the clock-like pattern at 320 MBd after 4,095.

PDJ_ADDR holds the bin and reads back. A read of PDJ_SUM returns the sum of the four banks'
sums at PDJ_ADDR, sign-extended from 26 bits, five cycles after the request, and latches the
sum of their counts for the next read of PDJ_COUNT, which steps PDJ_ADDR by one and wraps from
0xFF to 0. Bins 192 to 255 read zero.

===================================  ==========================================================
Request or event                     Outcome
===================================  ==========================================================
PDJ_SUM read while busy              zero, and zero is latched for PDJ_COUNT
PDJ_COUNT read while busy            zero, and PDJ_ADDR still steps
PDJ_SUM read in the first cycle      every update of the gate, because the last one is written
after busy falls                     before busy falls
window closes on the last set of a   full and done are both set, and every bin holds that gate
gate                                 in full
gate after the window closed         the histograms count and the bins stay as they are until
                                     a clear
HIST_CONTROL.clear                   zeroes the bins, clears PDJ_SETS and full, and reopens the
                                     window
gate with the loop stopped           PDJ_SETS stays as it is, because no set reaches the unit
ADC clock stop in a gate             the invalid sets count in PDJ_SETS, add nothing, and the
                                     history starts again after the clock returns
clk_sample reset                     the bins, PDJ_SETS, full and the history are cleared, and
                                     PDJ_ADDR returns to 0
===================================  ==========================================================

SSC profile
===========

The estimator works on sets, one per clk_sample cycle (12.5 ns), and runs while
LOOP_CONTROL.run and PROFILE_CONTROL.enable are both set. For set ``n`` it takes the
deviation ``d_n`` of the UI length ``P`` from a centre ``C``, in units of 256 nco_p LSB
(2^-19 sample periods per UI, saturated to 20 bits), and the error ``e_n`` that the loop
applied in that update, in pd_error LSB (2^-12 sample periods), or zero when the update was
a hold. ``C`` starts as ``P`` of the first active set and then moves, every 65,536 sets, to
the mean of the last 65,536.

A period ends at every rising crossing of the deviation, smoothed over 256 sets, through
PROFILE_HYST (``H``, in ``d`` units). The reset value of 1,024 suits 80 MBd, and at 320 MBd
the host writes 256. A period of ``T`` sets fits when ``T`` lies within 1,024 to 65,535
(1.2 to 78 kHz), and it is accepted when it fits, the period before it fitted and the two
differ by at most 1/16 of the earlier one. The first crossing after the estimator becomes
active ends no period and the second ends one without a predecessor, so PROFILE_STATUS.locked
sets at the third crossing. It clears at a crossing that ends a period that is not accepted,
which also clears the accumulating buffer.

While locked, the phase of each set within the period picks one of 1,024 bins, and the first
set of each bin in a period adds ``d_n`` and ``e_n`` to that bin unless the update was a
hold. When the buffer holds PROFILE_PERIODS periods and the other buffer is free, it freezes
at the crossing that ends the last of them, and PROFILE_STATUS.ready rises 1,041 cycles
(13 us) later. With a steady profile ready therefore first rises about PROFILE_PERIODS + 3
modulation periods after the estimator becomes active, and at most PROFILE_PERIODS + 4
(0.5 ms at 40 kHz with the reset value of 16). The case profile_ssc, with PROFILE_PERIODS 2
at 40 kHz, froze 5.16 periods after the enable. PROFILE_PERIOD is then the mean accepted period in sets
with 8 fractional bits, so the modulation rate is 80 MHz x 256 / PROFILE_PERIOD, and the
relative depth is PROFILE_DEPTH x 256 / PROFILE_CENTER. For example, 0.5% down-spread at
40 kHz and 320 MBd gives a PROFILE_PERIOD near 2,000 x 256 = 512,000 and moves ``P`` from
4.0 to 4.0201 samples, a true depth of 10,538 ``d`` units.

A result passes against a programmed spread ``s`` at ``f_m`` when it meets the three rules
below. ``D`` = ``P_nom s / (1 - s) / 256`` is the true depth in ``d`` units, ``T`` = 80 MHz /
``f_m`` the true period in sets, ``N`` = PROFILE_PERIODS, ``sigma`` the noise of ``P`` per
set (taken as 128 ``d`` units at 320 MBd and 1,800 at 80 MBd) and ``sigma_T`` the spread of
single periods (16 sets at 320 MBd and 80 at 80 MBd).

* depth: ``|PROFILE_DEPTH / (rho D) - 1| <= 4 / 1024 + 6 sigma / (sqrt(N) rho D)``
* rate: ``|PROFILE_PERIOD / 256 - T| <= (3 sigma_T + 1) / N`` sets
* shape: the host divides each bin's sums by its count, fits the reference shape with an
  offset, a scale and the best circular shift, and the RMS misfit over the fitted
  peak-to-peak is at most ``s_track + 2 sigma / (sqrt(N) D) + 1 / 1024``

``rho`` is the ratio of the depth that the loop tracks to the true one, and ``s_track`` the
misfit of the tracked shape.

======  =========================  ==========================
SSC     triangle rho, s_track      sine rho, s_track
======  =========================  ==========================
25 kHz  1.045, 1.3%                1.020, 0.1%
33 kHz  1.059, 1.8%                1.035, 0.0%
40 kHz  1.071, 2.3%                1.052, 0.1%
======  =========================  ==========================

For ``N`` = 16 at 320 MBd, 0.5% and 40 kHz this allows 2.1% of depth and 0.15% of rate.

Each bin has a frequency word (bits 27:0 the signed sum of ``d``, bits 35:28 the number of
samples) and a residual word (bits 35:0 the signed sum of ``e``). A bin takes at most one
sample per period and stops at 255 samples, after which further samples are dropped, so
neither sum can overflow and nothing wraps. PROFILE_ADDR holds the word in bit 10 (0
frequency, 1 residual) and the bin in bits 9:0. A read of PROFILE_DATA_LOW returns bits 31:0
of that word of the frozen buffer and latches bits 35:32 for PROFILE_DATA_HIGH, whose read
steps PROFILE_ADDR by one, from 0x3FF (bin 1023, frequency) to 0x400 (bin 0, residual) and
from 0x7FF to 0. A write of PROFILE_ADDR between the two reads leaves the latched bits, and
the read of PROFILE_DATA_HIGH then steps the new address. While ready is clear
PROFILE_DATA_LOW reads and latches zero, and PROFILE_DATA_HIGH still steps the address.

The result registers change only when ready rises, all in the same cycle. They read zero
until the first freeze, and after a release they keep the results of the released buffer
until the next one is ready.

=====================================  ==========================================================
Request or event                       Outcome
=====================================  ==========================================================
release (PROFILE_STATUS write with     The frozen buffer is cleared in 1,024 cycles, with
bit 1 set) while ready                 clearing set, and then becomes free. ready clears and the
                                       results stay.
release while ready is clear           ignored
the accumulating buffer completes      No data are lost. It goes on accumulating, each bin
while the other one is frozen or       stopping at 255 samples, and freezes at the first
still clearing                         accepted crossing after the other buffer has become free,
                                       with more than PROFILE_PERIODS periods. PROFILE_PERIOD is
                                       the mean over all of them.
release in the cycle in which the      The release is taken and the other buffer starts
accumulating buffer completes          clearing, so the completing buffer does not freeze. It
                                       freezes at its next accepted crossing with one period
                                       more, and nothing is lost.
PROFILE_PERIODS written while running  Applies at once. The accumulating buffer freezes at its
                                       first accepted crossing at which its count of periods,
                                       the one just ended included, has reached the new value.
                                       Only bits 7:0 are kept and 0 counts as 1, so 256 counts
                                       as 1 too.
PROFILE_HYST written while running     Applies from the next set. The change can add or drop a
                                       crossing, and a period that is then not accepted clears
                                       locked and the accumulating buffer.
PROFILE_CONTROL.enable or              Folding stops. The frozen buffer, ready, the results and
LOOP_CONTROL.run cleared               locked keep their values, and a release still works. The
                                       accumulating buffer keeps its samples until the estimator
                                       is next active, when it is cleared and the state starts
                                       afresh with a new centre and locked clear.
ADC clock stop, or a retrain while     The retrain's sets are holds and fold nothing. At 25 to
the estimator is locked                40 kHz the period that spans them is longer than its
                                       neighbours by the 16,000 or more sets of the retrain, so
                                       it is not accepted. locked clears, the accumulating
                                       buffer is cleared, and the estimator locks again
                                       within about three periods after the data return. The frozen buffer and the
                                       results are kept.
clk_sample reset                       Every register returns to its reset value, both buffers
                                       are cleared in 1,024 cycles with clearing set and ready
                                       clear, and data reads return zero.
=====================================  ==========================================================

Record and readout
==================

A write of RECORD_CONTROL with start set arms the record packer in state 0 (idle) or 3
(ended), and the record starts with the first set of the next block that carries a sync.
That set must be valid, the loop must be running, and the record FIFO and the SDRAM writer
must be ready. Otherwise the packer stays armed, as long as it takes, for example while the
BSN source is disabled, LOOP_CONTROL.run is clear, the capture is not valid with the table
off, or clk_sdram is in reset. Only a stop, a readout command or a clk_sample reset ends the
wait. A start is ignored while a readout runs and when the same write sets stop, and while
the ADC clock is absent the start command itself is answered CLOCK_ABSENT. Record format
(included below) gives the words in the SDRAM, the descriptor and the readout. A record
never wraps. After 349,525 blocks (16,777,200 data words, 0.28 s) it ends with FULL, while a
readout wraps from the last SDRAM word to word 16, the first data word.

The registers of the current or last record change as follows.

==============================  ==================================================================
Register                        Changes
==============================  ==================================================================
RECORD_STATUS.state             0 idle, 1 armed, 2 running, 3 ended. A stop while armed returns
                                to 0, and a record that ends passes to 3 once its trailer has
                                been written to the record FIFO, about 20 cycles after the set
                                that ended it.
RECORD_STATUS.reason            set when a record ends and kept through the next arm and record
                                until that one ends
RECORD_START_BSN                at the first set of a record
RECORD_END_BSN                  at the set that ends a record, which is not recorded. After a
                                stop it is the first block not recorded, RECORD_START_BSN +
                                RECORD_BLOCKS. Until then it holds the previous record's value.
BSN_MONITOR                     cleared at the start, counted at a BSN_ERROR end
RECORD_BLOCKS                   cleared at the start, then one more for every whole block taken
                                by the record FIFO
RECORD_WORDS                    cleared when the record's header reaches the SDRAM writer, then
                                8 more for every data burst written to the SDRAM
RECORD_DESCRIPTOR               zero until a record has started since the last clk_sdram reset,
                                then the descriptor as the writer holds it, up to 18 clk_sdram
                                cycles late. Word 2 reads 0 and the trailer words 0xFFFFFFFF
                                while the record runs, and words 5 and 6 change after every 512
                                data words.
SDRAM_STATUS.writing            set from the header at the writer until the descriptor is
                                complete, so every data word and the descriptor are in the SDRAM
                                when it falls
SDRAM_STATUS.spacing_error      set at a SPACING end, cleared when the next record reaches the
                                writer and by a clk_sdram reset
==============================  ==================================================================

A stopped record holds whole blocks, so RECORD_WORDS is exactly 48 x RECORD_BLOCKS and
equals descriptor word 6. Every other end can cut the last block short. Only whole bursts of
8 words are written, so for INVALID, RUN_CLEARED, BSN_ERROR and OVERFLOW
48 x RECORD_BLOCKS <= RECORD_WORDS < 48 x (RECORD_BLOCKS + 1). When the writer ends the
record itself (FULL, SPACING, CLOCK_LOSS, or RESET after a clk_sample reset) it drops the
words that follow, so RECORD_WORDS can fall below 48 x RECORD_BLOCKS, and descriptor word 5
counts the whole blocks that reached the SDRAM.

======================================  =========================  ===============================
Event during a record                   RECORD_STATUS afterwards   Descriptor in the SDRAM
======================================  =========================  ===============================
RECORD_CONTROL.stop or a readout        3, STOP, at the first set  complete, reason 1
command                                 of the next block
LOOP_CONTROL.run cleared                3, RUN_CLEARED             complete, reason 4
invalid set (a retrain after            3, INVALID                 complete, reason 3
train_start, a clk_capture_right or
clk_reg reset)
BSN source restarted or disabled        3, BSN_ERROR               complete, reason 5
record FIFO full                        3, OVERFLOW                complete, reason 6
SDRAM full                              3, FULL                    reason 2, trailer words
                                                                   0xFFFFFFFF
block starts not 48 words apart         3, SPACING                 reason 7, trailer words
                                                                   0xFFFFFFFF
ADC clock stop                          3, CLOCK_LOSS, readable    reason 8, trailer words
                                        once the clock is back     0xFFFFFFFF
clk_sample reset                        0, and every record        reason 9, trailer words
                                        register reads zero        0xFFFFFFFF
clk_sdram reset                         3, RESET, RECORD_END_BSN   as at the last row change:
                                        the block in progress at   reason 0, words 5 and 6 up to
                                        the reset                  512 words short
======================================  =========================  ===============================

The data written before any end are kept, also through a reset of clk_sdram, and
RECORD_WORDS and RECORD_DESCRIPTOR read zero after such a reset. The record FIFO is reset with
either domain, so no word of a cut record reaches the SDRAM after the reset, apart from a
whole burst that the writer had already staged, which goes to its place in the cut record.
The FIFO overflows only when the writer can't write, in practice for a record started within
about 100 us of a clk_sdram reset or of power-up, before SDRAM_STATUS.initialized is set
(with the table generator on, a record can start that early). The FIFO then fills about 9 us
after the start and the record ends with OVERFLOW.

Conditioning and sums
=====================

Conditioning takes the 16 codes of each cycle, or the table's codes while
TABLE_CONTROL.enable is set, and gives lane ``i`` (sample ``i`` of the cycle) the 10-bit
signed value

  ``cond = clamp(floor((code - 128 + LANE_OFFSET[i]) x LANE_GAIN[i] / 2^13 + 1/2), -512, 511)``

in conditioned LSB. The offset is added before the gain, LANE_GAIN 0x4000 is a gain of one,
the rounding is half up, and only a gain above one can saturate. For example, code 0x90 with
LANE_OFFSET -4 gives 24 at unity gain and 36 with LANE_GAIN 0x6000.

The table holds 1,024 codes in TABLE bits 7:0, and bits 31:8 are ignored on a write and read
as zero. Sample ``i`` of the ``j``-th cycle since enable rose is ``TABLE[(16 j + i) mod
1024]``, so entry ``16 j + i`` always feeds lane ``i``, the first enabled cycle takes entries
0 to 15, and the table repeats every 64 cycles, the length of a block. The pointer is tied to
the rise of enable alone, not to a block or a sync, and a snapshot shows where it stands
against the blocks. There is no valid flag per entry. While enable is set every cycle is
valid, also while the capture is not, but the table still needs the ADC clock, because
clk_sample stops without it and every sample-domain command is then answered CLOCK_ABSENT. A
write of TABLE_CONTROL takes effect in one clk_sample cycle. After enable is cleared the next
cycle at the conditioning input carries ADC codes again with the capture's valid flag. The
table has no reset, so its entries are kept through every reset while enable returns to 0.

Lane ``i`` sums sample ``i`` of every cycle. MEAN_SUM (mean_sum, 32 bits signed) is the sum
of ``cond`` and POWER_SUM (48 bits unsigned) the sum of ``cond`` squared, over the 64 x
SUM_INTERVAL cycles of an interval. Neither can overflow, because at 65,535 blocks the mean
sum stays within 512 x 4,194,240 = 2,147,450,880 of zero and the power sum below 2^18 x
4,194,240 = 1.1 x 10^12. A write of SUM_CONTROL with start set begins an interval with the
second conditioned cycle after the edge that answers the write, and done and every sum
change together three cycles after its last cycle, at the edge 64 x SUM_INTERVAL + 3
clk_sample cycles after the answer. An invalid cycle (capture_valid low with the table off)
adds zero to every sum but counts towards the interval, and nothing marks it.

==============================  ================================================================
Request or event                Outcome
==============================  ================================================================
SUM_INTERVAL written during an  The running interval keeps its length, and the value applies
interval                        from the next start.
start in the last cycles of an  A start answered within two cycles after the interval's last
interval                        cycle abandons it, and a later one finds it published. Either
                                way done reads zero until the new interval ends, and MEAN_SUM
                                and POWER_SUM hold either the ending interval's sums or the
                                earlier ones. The order is free.
ADC clock stop during an        The interval pauses with clk_sample and goes on when the clock
interval                        returns. The cycles up to the end of the retrain add zero,
                                done keeps its value through the stop and rises as usual.
clk_sample reset                The interval is lost, done and every sum read zero and
                                SUM_INTERVAL returns to 16. TABLE_CONTROL.enable clears and the
                                table keeps its entries.
==============================  ================================================================

Resets
======

A board reset, and a loss of the system PLL's lock, put every domain in reset at once. The
table gives the level of each output while it lasts. The other resets touch only the ports of
their own domain and the units behind them (below).

====================================  ============================================================
Output                                During a board reset
====================================  ============================================================
``usb_reset_n``                       low
``usb_rd_n``, ``usb_oe_n``,           high
``usb_wr_n``
``usb_data``, ``usb_be``              released
``usb_wakeup_n``                      high
``adc_spi_cs_n``                      high
``adc_spi_sclk``, ``adc_spi_mosi``    low
``flash_cs_n``                        high, with ``flash_mosi`` and the flash clock low
``led``, ``flag_clock_loss``,         low
``flag_over_rate``
``sdram_*``                           command inhibit with ``sdram_cke`` high, masks high, bank
                                      and address zero and ``sdram_dq`` released, from the first
                                      clk_sdram edge, and not specified before the system PLL
                                      runs
====================================  ============================================================

Every output is defined from the start of the reset, the SDRAM pins from the first clk_sdram
edge, and none is unknown afterwards except the released data pins, which float unless the
board drives them. A domain whose clock is stopped stays in reset until the clock runs, so
after a board reset with ``adc_dco`` absent STATUS reads 0x00000330 (both PLLs locked,
clk_sample and clk_capture_right in reset) and sample-domain commands are answered
CLOCK_ABSENT until the clock has been present for about 0.25 us. ``adc_spi_sclk`` runs only
within a frame and its divider restarts with every frame, so each frame, the first after any
reset included, has the timing of ADC control SPI against ``adc_spi_cs_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Reset
     - Pins
     - Units and registers
   * - opcode 3 (clk_reg)
     - An ADC SPI frame or flash transfer in progress is cut, ``adc_spi_cs_n`` and
       ``flash_cs_n`` rise at once, and the SPI clocks and data outputs go low. Every LED and
       flag is low until its source sets again. The SDRAM and bridge pins do not change.
     - Every clk_reg register returns to its reset value. FLAGS, LOSS_COUNT and TRAIN_COUNT
       read zero, CONTROL 0x00000002, ADC_SPI zero, FLASH_DATA, select and the byte count
       zero with busy clear, so the bytes of a cut transfer are lost. The snapshot registers
       return to reset and a fill is abandoned. The capture restarts and trains as at
       power-up, so capture_valid falls, the loop holds, a running record ends with
       CLOCK_LOSS (the SDRAM writer takes the cleared clock_present as a clock loss before the
       invalid sets reach the packer), a gate and a sum interval see invalid sets, and the profile estimator usually
       unlocks. clock_present falls and rises again about 0.25 us after the reset without a
       loss being counted. STATUS.locked, FLAGS.lock_lost and LOCK_LOSS_COUNT read zero, and
       the lock gate asks the detector to clear its state, so a detector that was locked
       declares a loss with cause CLOCK and STATUS.locked stays 0 until lock is declared
       anew. FLAGS.over_rate and ``flag_over_rate`` set again within a few
       cycles while NCO_STATUS.over_rate is still set, because the loop's flag is in
       clk_sample.
   * - RESET_CONTROL.sample
     - ``led[1]`` falls with STATUS.locked and ``led[0]`` with capture_valid. No other pin
       changes.
     - Every sample register returns to its reset value, so run clears and the NCO returns
       to its initial state, the BSN source stops (BSN_LOW reads 0) and OVER_RATE_BSN reads
       0. The record packer's registers read zero and a running record ends with RESET. The
       lock detector's registers and state return to reset, so STATUS.locked falls and, when
       it was set, FLAGS.lock_lost sets and LOCK_LOSS_COUNT counts one. A
       histogram gate is lost and every bank is cleared (busy for 518 cycles, counts read
       zero), both profile buffers are cleared (1,024 cycles), and a sum interval is lost.
       An armed or filling snapshot is abandoned. The far-side FIFO restarts, so
       capture_valid falls and a training run follows. While the ADC clock is stopped the
       reset lasts until it returns, STATUS.sample_in_reset reads 1 all that time, and
       sample-domain commands are answered CLOCK_ABSENT.
   * - RESET_CONTROL.capture_right
     - ``led[0]`` falls with capture_valid.
     - clk_capture_right is the clock of the right-side capture (pairs 16 to 31), which
       holds no register. The capture output becomes invalid at once, PAIR_LOCK bits 31:16
       and FIFO_OFFSET read 0 during the reset, and with auto_retrain set a training run
       follows, which clears PAIR_LOCK at its start and sets it again when it passes,
       within about 237 us, or 437 us when the reset cut off a run. The loop holds and a
       running record ends with INVALID. A locked detector declares a loss with cause
       RELEASE after LOCK_RELEASE windows of holds.
       clock_present, LOSS_COUNT and FLAGS.clock_loss do not change.
   * - RESET_CONTROL.sdram
     - From the next clk_sdram edge the pins carry command inhibit with the masks high and
       ``sdram_dq`` released, so a write burst in progress has its last beats masked and a
       read burst or refresh simply runs out. No other command reaches the pins. After the
       reset come 100 us of inhibit, a precharge of all banks, two refreshes and the mode
       register.
     - Commands to 0x2000 to 0x2FFF are answered RESET, then OK, and SDRAM_STATUS reads 0
       until initialized sets 100.2 us after the reset. A running record ends with RESET
       and an armed one waits (Record and readout). A readout in progress completes with
       zeros and a RESET trailer. The SDRAM keeps its contents.
   * - RESET_CONTROL.usb
     - After the write's response has left, ``usb_rd_n``, ``usb_oe_n`` and ``usb_wr_n``
       are high and ``usb_data`` and ``usb_be`` released for the reset.
     - The commands sent behind the write stay in the bridge chip and are read after the
       reset, none lost. The readout path is reset, which cuts nothing, because the write
       waits for the trailer of a readout ahead of it.
   * - bridge PLL loses lock
     - The bridge pins are idle as for RESET_CONTROL.usb until the PLL locks again.
       ``usb_reset_n`` stays high.
     - Commands and responses in the host FIFOs and a partial command are lost (Host
       protocol, Resets).

ADC clock stop
==============

When ``adc_dco`` stops, clk_sample and clk_capture_right stop with it and every sample unit
freezes where it is. The loss is declared as described in Ports (ADC inputs), and the units
then behave as below.

=====================  ========================================================================
Unit                   Outcome of the stop and the return
=====================  ========================================================================
sample registers       Answered CLOCK_ABSENT until clock_present rises, about 0.25 us after
                       the return, and OK from then on, also while the retrain runs and
                       capture_valid is low. Each training run stops clk_sample for about
                       0.5 us at its start, and a sample command that meets that pause
                       waits for it.
loop                   Holds with clk_sample. Its sets are holds until the retrain has ended,
                       and from the 256th of them on ``P`` and ``R`` restart at P_INIT +
                       0.244% and 0, while ``B`` runs on and never returns to B_INIT.
                       NCO_STATUS.hold clears within about 0.3 us after capture_valid
                       rises.
record                 ends with CLOCK_LOSS (Record and readout)
lock detector          STATUS.locked and ``led[1]`` fall in the cycle after clock_present
                       clears, and FLAGS.lock_lost and LOCK_LOSS_COUNT count that fall. After
                       the return the gate's request clears the detector, which declares a
                       loss with cause CLOCK and LOSS_BSN when it was locked, and lock comes
                       back only from new good windows (Specification, Lock detector).
snapshot               The fill pauses and marks the retrain's cycles invalid (Snapshot).
histogram gate         pauses and counts the invalid sets towards its blocks (Histograms)
profile estimator      unlocks and starts again (SSC profile)
sum interval           pauses and adds zero for the invalid cycles (Conditioning and sums)
BSN source             stops and goes on from the same cycle (Block numbers)
table generator        The pointer stops and goes on from the same entry. With the table on,
                       the cycles after the return are valid, so the loop does not hold
                       through the retrain.
=====================  ========================================================================

FLAGS.clock_loss, LOSS_COUNT and ``flag_clock_loss`` are the lasting evidence of a stop, and a
record that ran through it says CLOCK_LOSS. NCO_STATUS keeps no sticky hold, and after the
return NCO_STATUS.hold reads 1 until the retrain has ended. A clock that is absent from
power-up on is not counted as a loss, so FLAGS.clock_loss and LOSS_COUNT stay 0 until the
clock has been present once.

Where requests meet
===================

The host protocol (Where requests meet) gives the outcomes at the bridge, the register bus,
FLAGS, ADC_SPI, training starts, TABLE and the sample handshake, and the sections above those
of the snapshot, the histograms, the block numbers, the profile, the record, the sums, the
resets and the clock stop. The rows below cover the other resources. Where the order is
free, the testbench accepts either outcome.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Resource
     - Requests
     - Outcome
   * - any sample register
     - a host write and the logic that uses it
     - All 32 bits change in one clk_sample cycle. The set from which a loop, detector or
       lane setting applies is free. A lane setting (LANE_OFFSET, LANE_GAIN) changes only its
       own lane, so the 16 lanes change in 16 writes and never in one cycle. P_INIT, B_INIT
       and LEVEL_INIT are used only while run is clear.
   * - NCO_B, NCO_P, NCO_R, LEVEL
     - host reads and the running loop
     - Each read returns the value of one cycle. Two reads never come from the same set, so
       NCO_B and NCO_P read one after the other belong to different sets, and so do the
       LEVEL words of two lanes. No register gives two values of one set. The record holds
       ``B`` of every set and the descriptor ``P`` of its first set.
   * - TABLE_CONTROL.enable
     - enable set again
     - The table pointer restarts at entry 0 at every rise of enable.
   * - SUM_CONTROL, MEAN_SUM, POWER_SUM
     - a start during an interval, reads around the end of an interval
     - A start abandons the interval in progress and begins a new one, and done clears. The
       abandoned sums are never published, so MEAN_SUM and POWER_SUM keep those of the last
       completed interval until the new one ends. They change only at the end of an interval,
       all lanes in the same cycle, so reads made while done is set belong to one interval.
   * - SUM_INTERVAL
     - a start with SUM_INTERVAL = 0
     - An empty interval. The sums become zero and done is set two clk_sample cycles after
       the start.
   * - SLIP_COUNT, DEFER_COUNT, CROSS_COUNT, MISS_COUNT, LOSS_COUNT, TRAIN_COUNT
     - a count beyond 2^32 - 1
     - Every counter has 32 bits and wraps to zero, none saturates. SLIP_COUNT and
       DEFER_COUNT are cleared while LOOP_CONTROL.run is clear, CROSS_COUNT and MISS_COUNT
       when a loop run starts, and LOSS_COUNT and TRAIN_COUNT only by a clk_reg reset. At four
       crossings per cycle CROSS_COUNT wraps after 13.4 s, so the host reads it more often
       than that and takes differences modulo 2^32.
   * - TRAIN_CYCLES, RECORD_BLOCKS, BSN_MONITOR
     - a count at its end
     - TRAIN_CYCLES stops at 2^32 - 1 (86 s of clk_reg). RECORD_BLOCKS has 32 bits and
       wraps, which FULL keeps a record from reaching. BSN_MONITOR stops at 65,535. A record
       takes the BSN's wrap from 2^64 - 1 to 0 as a step of one.
   * - RESET_CONTROL
     - a write with several bits set
     - The domains named are reset together, each for 16 clk_reg cycles. The usb bit takes
       effect after the response to the write has been sent.
   * - snapshot memory
     - the fill, an arm and host reads
     - The arm clears done in clk_reg before the fill can start, and reads while done is
       clear return zero, so a read never sees a fill. An arm during a fill is ignored
       (Snapshot).
   * - histogram banks
     - a gate, a clear and host reads
     - An arm or a clear while busy is ignored. Reads while busy return zero, and a read of
       HIST_COUNT_HIGH still steps HIST_ADDR. An arm in the cycle in which busy falls is
       either ignored or armed, the order is free (Histograms).
   * - profile buffers
     - accumulation, the scan, a release and host reads
     - The host reads only the frozen buffer, which changes only after the host releases it.
       A release while no buffer is frozen is ignored.
   * - LOOP_CONTROL.run
     - cleared while a record, a gate, the profile estimator or a sum interval runs
     - No set follows, so a running record ends with RUN_CLEARED (reason 4) and an armed one
       stays armed. A gate goes on counting blocks, which go on without sets, and runs its
       length with nothing added. The profile estimator stops folding, keeps its frozen
       buffer and results, and starts afresh when it is next active. Sum intervals and the
       snapshot do not depend on the loop and go on.
   * - record packer
     - start and stop
     - A start while armed or running is ignored. A stop while armed returns to idle without
       a record, and a stop while idle is ignored. A write that sets both bits acts as a
       stop.
   * - record packer
     - a stop in the cycle of the sync at which an armed record would start
     - Either the packer returns to idle without a record, or the record starts and the stop
       ends it after one block with STOP. The order is free.
   * - record packer
     - a start while a record ends by itself
     - The start is ignored until the state has reached 3, about 20 cycles after the set that
       ended the record, and arms the packer from then on. The order is free.
   * - snapshot, histograms and record packer
     - armed for the same sync
     - Each starts with the first sync that reaches it after its arm, so all three start
       with the same block when every arm was answered at least 1 us before that block. The
       simplest way is to arm all three while BSN_CONTROL.enable is clear and then set it,
       because the first block carries a sync. SNAPSHOT_BSN, HIST_FIRST_BSN and
       RECORD_START_BSN then agree.
   * - snapshot fill, histogram gate, record
     - CONTROL.train_start, or a clock return that starts a retrain
     - With the table off the run makes the capture output invalid. A fill goes on and ends
       with invalid set, a gate goes on counting blocks and adds nothing for the invalid
       sets, and a running record ends with INVALID. With the table on the data stay valid
       and only the pause of about 0.5 us of clk_sample at the start of the run is seen,
       which the three simply wait out. A clock return always follows a stop, which has
       already ended a record with CLOCK_LOSS.
   * - OVER_RATE_BSN_LOW, OVER_RATE_BSN_HIGH
     - two reads and a new over-rate event
     - Both halves change only when NCO_STATUS.over_rate rises, at most once per loop run,
       so two reads within one run, or while run is clear, belong to one event.
   * - SNAPSHOT_DATA
     - reads and an arm sent as a later command
     - The bus master executes one command at a time, so reads answered before the arm
       return the old fill and reads after it return zero until the new fill is done.
   * - HIST_COUNT_HIGH, PROFILE_DATA_HIGH
     - HIST_ADDR or PROFILE_ADDR written between the LOW and the HIGH read
     - The HIGH read returns the bits latched by the LOW read and then steps the newly
       written address.
   * - SDRAM
     - a record and a readout command
     - The readout command ends a running record with STOP at the first set of the next
       block and returns an armed one to idle at once without a record, keeping the last
       record's registers and reason. Then it streams.
   * - flash SPI
     - a FLASH_DATA write while a transfer runs
     - Held on the bus until the transfer ends, then started. Transfers keep write order.

.. include:: host_protocol.rst

.. include:: record.rst

.. include:: pin_plan.rst

