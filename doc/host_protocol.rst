Host protocol
=============

The host reaches every register through a USB bridge chip with a 16-bit synchronous FIFO
bus (FT600 style). The bridge clocks the bus with its own 100 MHz ``usb_clk``, which enters
the FPGA through a PLL that removes the clock's insertion delay, so the pin logic runs on
``clk_usb`` with its edges on the pin clock. The host writes commands of four words and reads
back one response of four words per command, except for the readout, whose response
carries the SDRAM contents. Commands cross to ``clk_reg`` through an 8-entry gray-pointer
FIFO, a bus master executes them strictly one at a time, and responses return through a
second 8-entry FIFO. Registers in ``clk_sample`` and in ``clk_sdram`` are reached from the
bus master through a request and acknowledge handshake each, both carrying a sequence bit.
The readout data take a path of their own from the SDRAM controller to the pins, through a
512-word FIFO from ``clk_sdram`` to ``clk_usb``, and the pin side splices them into the
response stream in command order.

Every command gets exactly one response, responses come back in command order, and no
command is dropped or answered twice, also across opcode 3 and RESET_CONTROL.usb. Only a
board reset or a loss of either PLL drops commands and responses in flight (see Resets).

Bus pins
--------

===================  =========  ===========================================================
Pin                  Direction  Function
===================  =========  ===========================================================
``usb_clk``          in         100 MHz bus clock from the bridge
``usb_data[15:0]``   inout      data, driven by the bridge while ``usb_oe_n`` is low and by
                                the FPGA while it writes
``usb_be[1:0]``      inout      byte enables, driven 11 by the FPGA on writes, ignored on
                                reads
``usb_rxf_n``        in         low while the bridge holds a word for the FPGA
``usb_txe_n``        in         low while the bridge can take a word from the FPGA
``usb_rd_n``         out        low to take words from the bridge
``usb_oe_n``         out        low to let the bridge drive the bus
``usb_wr_n``         out        low to give a word to the bridge
``usb_reset_n``      out        low only while the board reset is applied or the system
                                PLL is unlocked
``usb_wakeup_n``     out        held high
===================  =========  ===========================================================

Word transfers
--------------

Everything is sampled on rising edges of ``usb_clk``, and the FPGA's outputs change just
after rising edges.

* A word moves from the bridge to the FPGA at every rising edge at which ``usb_oe_n``,
  ``usb_rd_n`` and ``usb_rxf_n`` are all low. The bridge then presents its next word.
* A word moves from the FPGA to the bridge at every rising edge at which ``usb_wr_n`` and
  ``usb_txe_n`` are both low.
* The FPGA lowers ``usb_oe_n`` one cycle before ``usb_rd_n``, and raises both together.
* Between the two directions there is always one cycle in which neither side may drive.
  The FPGA stops driving in the cycle in which it returns to idle and lowers ``usb_oe_n``
  at the earliest one cycle later. It raises ``usb_oe_n`` at least one cycle before it
  drives.
* The FPGA writes a word in every cycle while it has one, which gives the specification's
  200 MB/s. It learns from its registered ``usb_txe_n`` only in the following cycle whether
  a word was taken, so it keeps the word it offered last beside the next one. The registered
  ``usb_txe_n`` selects between them on the way to the pins: after a refusal the same word
  is offered again, otherwise the next one. So ``usb_txe_n`` may rise or fall at any edge
  without a word being lost, repeated or reordered, and every cycle with ``usb_txe_n`` low
  carries a word while the FPGA has one.
* A waiting response is sent before more command words are read, and the words of one
  response, a readout's included, are sent without reading in between. The FPGA stops
  reading when its command FIFO has fewer than two free entries. An entry holds a whole
  command of four words, and the FIFO has eight.
* ``usb_be`` is not looked at on reads, so every word taken is a whole command word.
* Nothing holds ``usb_data`` while neither side drives it, and no pull is fitted. The FPGA
  looks at the bus only at the edges at which it takes a word, so a floating or unknown
  bus is legal at every other time.
* The FPGA learns in the cycle after the last word of a response that it was taken,
  releases the bus in the cycle after that and lowers ``usb_oe_n`` in the next one, so with
  ``usb_rxf_n`` low the first word of the next command is taken at the fourth rising edge
  after the one that took the response's last word. It reads later while another response waits, while its command FIFO has fewer
  than two free entries and while a reset command has fenced the reads.
* While clk_usb is in reset (board reset, either PLL unlocked, RESET_CONTROL.usb)
  ``usb_rd_n``, ``usb_oe_n`` and ``usb_wr_n`` are high and ``usb_data`` and ``usb_be`` are
  released, from the moment the reset is asserted.

A read of ``ID`` with tag 1 looks like this at the pins, one row per ``usb_clk`` cycle and
each word being taken at the rising edge that ends its row:

=====  =====  ====  ====  =====  ====  ==========================================
Cycle  rxf_n  oe_n  rd_n  txe_n  wr_n  Bus
=====  =====  ====  ====  =====  ====  ==========================================
0      0      0     1     0      1     bridge drives w0
1      0      0     0     0      1     w0 = 0x1001 taken
2      0      0     0     0      1     w1 = 0x0000 taken
3      0      0     0     0      1     w2 = 0x0000 taken
4      0      0     0     0      1     w3 = 0x0000 taken
5      1      0     0     0      1     nothing taken
6      1      0     0     0      1     nothing taken
7      1      1     1     0      1     released, the command executes
n      1      1     1     0      0     FPGA drives w0, 0x1001 taken
n+1    1      1     1     1      0     0x0000 offered, not taken
n+2    1      1     1     0      0     0x0000 again, taken
n+3    1      1     1     0      0     0x5231 taken
n+4    1      1     1     0      0     0x4C43 taken
n+5    1      1     1     0      1     released
=====  =====  ====  ====  =====  ====  ==========================================

Without the refusal in cycle ``n+1`` the four words would leave in cycles ``n`` to ``n+3``.

Commands and responses
----------------------

Words travel in the order w0, w1, w2, w3.

====  ===================================================================================
Word  Command
====  ===================================================================================
w0    opcode in bits 15:12, bits 11:8 reserved (send zero, ignored), tag in bits 7:0
w1    address
w2    write data, bits 15:0
w3    write data, bits 31:16
====  ===================================================================================

====  ===================================================================================
Word  Response
====  ===================================================================================
w0    opcode of the command in bits 15:12, status in bits 11:8, tag of the command in
      bits 7:0
w1    address of the command
w2    read data, bits 15:0
w3    read data, bits 31:16
====  ===================================================================================

The read data words are zero for a write and for every status other than OK.

======  =================================================================================
Opcode  Command
======  =================================================================================
1       read
2       write
3       reset the ``clk_reg`` domain, answered before the reset takes effect
4       readout of the SDRAM (Readout below)
others  answered BAD_OPCODE, nothing is done
======  =================================================================================

======  ============  ===================================================================
Status  Name          Meaning
======  ============  ===================================================================
0       OK            done
1       RESET         the logic behind the address is in reset, nothing was done
2       CLOCK_ABSENT  sample-domain address while the ADC clock is absent, nothing was
                      done
3       NO_UNIT       address not mapped, nothing was done
4       BAD_OPCODE    unknown opcode, nothing was done
======  ============  ===================================================================

The FPGA has no time-out and no sync word. A command of which fewer than four words have
arrived waits for the rest as long as it takes, and the next words that the host sends
complete it and are executed with it. A host that has sent ``k`` words of a broken command
therefore sends ``4 - k`` more and discards that response. Only a board reset or a loss of
either PLL drops a partial command.

A read or a write is checked in this order. An address in 0x1000 to 0x1FFF gets CLOCK_ABSENT
while the ADC clock is absent, then RESET while clk_sample or its handshake is in reset, and
only then NO_UNIT when it is not mapped. An address in 0x2000 to 0x2FFF gets RESET while
clk_sdram or its handshake is in reset, before NO_UNIT. An address in 0x0000 to 0x0FFF never
gets RESET or CLOCK_ABSENT, because it is served in clk_reg without a handshake, the
snapshot and the flash port included, and a clk_reg reset fences the commands behind it. So
a write to a read-only sample register while the ADC clock is absent is answered
CLOCK_ABSENT. Opcode 3 is always answered OK and ignores its address and data words, opcode
4 is answered OK or RESET (Readout), and an opcode other than 1 to 4 gets BAD_OPCODE. Every
response repeats the opcode and tag of its command in w0 and the command's whole 16-bit
address in w1, so BAD_OPCODE for opcode 0 carries opcode 0, and NO_UNIT for 0xF000 carries
0xF000. The reserved bits 11:8 of a command are ignored, the command executes as if they
were zero, and its response carries the status there. A status appears only in w0 of a
response, and for a readout in w0 of its header and its trailer. Every unit is built, so
NO_UNIT comes only from the unmapped addresses below, and no register lists the units.
VERSION tells the images apart.

Addresses
---------

================  ==============  =========================================================
Range             Domain          Access path
================  ==============  =========================================================
0x0000 to 0x0FFF  ``clk_reg``     register bus: the register file, the snapshot
                                  (0x0040 to 0x0046) and the flash port (0x0050 and
                                  0x0051), answered in a few ``clk_reg`` cycles
0x1000 to 0x1FFF  ``clk_sample``  handshake to the sample-domain register block
0x2000 to 0x2FFF  ``clk_sdram``   handshake to the SDRAM controller's register port
0x3000 to 0xFFFF  none            always NO_UNIT
================  ==============  =========================================================

The registers themselves are listed in the register map. A few rules hold for all of them.
A write to a read-only register is answered OK and changes nothing. A read of a write-only
register returns zero with OK, and a write of zero to one (RESET_CONTROL, SNAPSHOT_CONTROL,
RECORD_CONTROL, HIST_CONTROL) does nothing. Every address inside a region that the register
map does not name is answered NO_UNIT, for reads and writes alike: 0x000D to 0x000F,
0x0032 to 0x003F, 0x0047 to 0x004F and 0x0052 to 0x0FFF, then 0x1007, 0x100C to 0x100F,
0x101C to 0x101F, 0x1028 to 0x103F, 0x1063 to 0x107F, 0x1090 to 0x109F, 0x10C0 to 0x10FF,
0x1140 to 0x11FF, 0x1208 to 0x120F, 0x121E to 0x121F, 0x122F, 0x123D to 0x123F, 0x124E to
0x13FF and 0x1800 to 0x1FFF, and 0x2002 to 0x200F and 0x2020 to 0x2FFF (a model test compares
this list with the register map). Fields shorter than 32 bits
read back zero-extended, except those whose register description says sign-extended, and
the bits that each writable register keeps are listed in the interface (Registers). A write
to ``ADC_SPI`` while a transfer is in progress waits until the transfer has finished and
then starts the new one, so its response can take up to one SPI frame (131 ``clk_reg``
cycles, 2.62 us). A host frame written during a training run waits for the end of the run, so
a second ``ADC_SPI`` write then holds the register bus, and every command behind it, for the
rest of the run (Interface, ADC inputs).

A ``clk_reg`` read takes about 0.4 us from its first command word to its last response word
in the unit testbench, and a sample-domain or ``clk_sdram`` read about 0.1 us more. A sample
unit answers within 5 ``clk_sample`` cycles, and a read of a unit register reaches the
handshake one cycle after its unit's answer. A ``TABLE`` read takes four ``clk_sample``
cycles (50 ns) longer than another sample read, because it holds the table address steady
for seven cycles before it takes the data, so conditioning must return table data within
six cycles of a steady address (it takes two). With ``usb_rxf_n`` and ``usb_txe_n`` low and
no command ahead of it, every read or write is answered within 1 us of its first command
word, except for the waits below.

===============================================  ==========================================
Wait                                             Longest extra time
===============================================  ==========================================
``ADC_SPI`` write while a frame runs             one frame, 131 ``clk_reg`` cycles (2.62 us)
``ADC_SPI`` write while an earlier host frame    the rest of the training run and one frame,
waits for a training run                         up to 437 us
``FLASH_CONTROL`` write, ``FLASH_DATA`` write    the rest of the transfer, at most 64
or read while a transfer runs                    ``clk_reg`` cycles (1.28 us)
sample-domain command at the start of a          the pause of ``clk_sample``, about 0.5 us
training run
sample-domain command meeting an ADC clock       answered CLOCK_ABSENT at most about 1.15 us
stop                                             after the last ``adc_dco`` edge
command behind a readout                         until the readout's trailer has left
command behind opcode 3 or                       the reset and the read fence, about 1 us
``RESET_CONTROL.usb``
===============================================  ==========================================

Register bus
------------

The ports of this section and of Readout lie inside the module and serve its unit
testbenches. A test at the pins sees them only through the answers to commands,
SDRAM_STATUS.reading (which follows ``readout_active``) and the READ bursts on the SDRAM pins.

The bus master drives one register bus in ``clk_reg``. The register file sits on it inside
the bridge, and the other ``clk_reg`` units (the snapshot and the flash port) connect
through the ``ext_*`` ports, which the top ORs over the units. The same kind of port,
clocked by ``clk_sdram``, leaves the far end of the ``clk_sdram`` handshake as the
``sdram_*`` ports for the SDRAM controller.

=======================  =====  =====  ==================================================
Port                     Dir    Width  Function
=======================  =====  =====  ==================================================
``ext_strobe``           out    1      one cycle per access
``ext_write``            out    1      the access is a write, held from the strobe until
                                       the next access
``ext_address``          out    16     register address, held like ``ext_write``
``ext_wdata``            out    32     write data, held like ``ext_write``
``ext_wait_request``     in     1      combinational from address and write flag, the
                                       strobe waits while it is high
``ext_hit``              in     1      registered on the strobe, the unit owns the address
``ext_rdata``            in     32     registered on the strobe, zero for a write and for
                                       an address the unit does not own
``sdram_*``              as     as     the same seven signals in ``clk_sdram``
                         above  above
=======================  =====  =====  ==================================================

The master looks at the wait request before the strobe and reads hit and data in the cycle
after it. An access that no unit hits is answered NO_UNIT. Because every unit returns zero
read data for an address it does not own, the units' words can simply be ORed. A write
takes effect at the strobe.

On the ``clk_sdram`` side a small port at the sink end of the handshake waits for
``sdram_wait_request`` to fall, strobes, and sends the answer in the cycle after the strobe
with the hit and the read data. A ``clk_sdram`` read therefore takes two or three
``clk_sdram`` cycles for the request to cross, two for the access and two or three
``clk_reg`` cycles for the answer, about 0.1 us more than a ``clk_reg`` read.

Readout
-------

The readout command streams SDRAM words to the host at up to 200 MB/s. Its w1 holds the
number of pages minus one, a page being 256 SDRAM words (1 to 65,536 pages), and w2 and
bits 7:0 of w3 hold the 24-bit start word address, bits 15:8 of w3 being ignored. The
response is a header that repeats w0 with the status and w1 with w2 and w3 zero, then
``512 (w1 + 1)`` data words, and a trailer that repeats the header's w0 and w1 and carries
in w2 and w3 bits 8:0 the number of SDRAM words delivered intact. The status is OK or RESET,
never another, and appears in the header and the trailer only. Record format (Readout) gives
the cases and an example, and this section describes how the bridge carries the readout.

The bus master answers a readout command at once with a response of opcode 4 and status OK,
which holds the start address in place of the read data, and then takes no further command
until the pin side has taken that response from the response FIFO. The pin side begins the
readout when the response reaches the head of the FIFO and the bus has been turned round
for it:

* If the readout path is in reset at that moment, the pin side sends the header with
  RESET, the start address replaced by zeros, and nothing more.
* Otherwise it sends the header with OK and starts the readout engine in ``clk_sdram``
  through a request and acknowledge handshake of its own. The engine raises
  ``readout_active`` and acknowledges, and the pin side then takes the response from the
  FIFO, so a command behind the readout is executed with ``readout_active`` already high.

``readout_active`` ends an armed or running record and lets the SDRAM controller grant
reads (Record and SDRAM controller, Read port). The engine reads bursts of 8 words from the
start address rounded down to a multiple of 8, wrapping from the last word to word 16, the first data word, and
writes them to the readout FIFO, 512 words in one block RAM. It asks for a burst only while
512 - 32 = 480 words or fewer are in the FIFO or granted and still on their way, so a host
that holds ``usb_txe_n`` high for any time only stops the reads. ``readout_active`` falls
when the last word is in the FIFO.

The pin side sends every FIFO word as bits 15:0 and then bits 31:16, one 16-bit word per
``usb_clk`` cycle while ``usb_txe_n`` is low and the FIFO holds data, and then the trailer.
The first data word follows the last header word by about 15 cycles while the first burst
is read. When a record is running it must end first, at the first set of the next block,
and its trailer and descriptor must reach the SDRAM, which adds at most about 150
``usb_clk`` cycles (the readout unit testbench measured 187 cycles from the command against
49 with no record). An armed record returns to idle at once, whatever BSN_SYNC_PERIOD is,
and adds nothing. After that the reads deliver about
66 million SDRAM words per second against the 50 million that the pins take, so the FIFO
stays ahead of the pins and a readout of ``n`` pages, ``512 n + 8`` words, takes about
``512 n + 25`` cycles from its first header word without stalls. A test allows ``512 n +
60`` cycles from the first header word to the last trailer word while ``usb_txe_n`` stays
low, no record has to end and the SDRAM is initialized, which leaves room for a refresh and
a row change before the FIFO has filled. A whole 64 MiB takes 0.34 s.

==================  =====  =====  ===========================================================
Port                Dir    Width  Function
==================  =====  =====  ===========================================================
``readout_active``  out    1      a readout runs in the engine, from the start until its
                                  last word is in the FIFO
``read_request``    out    1      a burst is wanted, held with ``read_address`` until
                                  ``read_grant``
``read_address``    out    24     word address of the burst, a multiple of 8
``read_grant``      in     1      one cycle, the burst was taken
``read_valid``      in     1      one cycle per word, the eight words of every granted burst
                                  in order
``read_data``       in     32     the word, with ``read_valid``
==================  =====  =====  ===========================================================

All six are in ``clk_sdram`` and meet the read port of the SDRAM controller. The readout
path (the start handshake, the engine and the readout FIFO) is reset as one, whenever
``clk_sdram`` or ``clk_usb`` is reset. The pin side watches the path from the header on. If
the path goes into reset before the last SDRAM word has been taken from the FIFO, the
words still to come are sent as zeros, the trailer carries RESET, and its count is the
number of SDRAM words taken from the FIFO before the reset. The path is held in reset for
at least 32 ``clk_usb`` cycles, so the pin side can't miss it, and it comes out empty, so no
word of a cut readout reaches a later one.

While the FIFO is empty the pin side simply waits, and commands sent meanwhile stay in the
bridge chip. The wait is bounded because the controller grants reads once any record has
ended, which it does at the latest at the first set of the next block or when the ADC clock
or the loop stops. Only a reset from outside the command stream (the board reset or a loss
of the bridge clock) can cut a readout that never gets its data.

No readout command is refused. The 24-bit start address covers the whole SDRAM, a start that
is not a multiple of 8 is rounded down, and w1 = 0 asks for one page, so a readout never has
a length of zero. A readout returns whatever the SDRAM holds, with status OK, whether or not
a record was written there. Words beyond RECORD_WORDS hold older data, and after power-up
the SDRAM contents are undefined. A readout that begins while the SDRAM initializes
(SDRAM_STATUS.initialized clear, up to 100.2 us after power-up or a clk_sdram reset) sends
its header and waits for the initialization before its first data word.

The FPGA has no time-out on ``usb_txe_n``. While the host holds it high the words wait, the
reads stop once the FIFO is full, every later command waits in the bridge chip, and no status
ever reports it. The readout goes on where it stopped when ``usb_txe_n`` falls.

A board reset or a loss of the bridge PLL in mid-readout ends the response without a
trailer, and no word marks the cut. The FPGA then holds no partial command or response, so
the host recognizes the cut by the missing words. Within a readout no gap longer than about
100 us arises while ``usb_txe_n`` is low, the longest being the SDRAM initialization, so
the host takes a readout that has delivered nothing for 1 ms as cut, discards what it has,
and sends its next command, which is answered normally. After a board reset the bridge chip
is reset as well by ``usb_reset_n``.

Clock absence
-------------

While ``clock_present`` from the capture is low, every sample-domain command is refused at
once with CLOCK_ABSENT. When the ADC clock stops under a request that the bus master has
already raised, the master waits. If the sample side answers, the command completes with OK.
If ``clock_present`` falls first, the master waits ABSENT_GRACE_CYCLES (8) more ``clk_reg``
cycles for a late answer, then resets both ends of the handshake and answers CLOCK_ABSENT.
This is safe because the sample side applies a write, and the address step of a read, in the
same edge that sends its answer, and the answer needs only ``clk_reg`` to arrive, so a write
that was applied has always been answered before the master gives up.

A request that the sample side had taken but not yet answered is dropped unapplied, in the
sample register block and in every unit behind it. The handshake reset arrives while the
clock is stopped, and its synchronizer holds it for the first three ``clk_sample`` edges after
the return. The block passes it to the units (``unit_cancel``), and in those edges nothing of
the request takes effect, whatever state the stop left it in: no register write, no
read-address step, no latch of a high half by a low read, no arm, start, stop, trigger or
release. A host can therefore repeat a command that was answered CLOCK_ABSENT. For example,
a read of HIST_COUNT_HIGH answered CLOCK_ABSENT leaves HIST_ADDR where it was, so the repeated
read returns the same bin.

This relies on the capture lowering ``clock_present`` only after the ADC clock has really
stopped. If ``clock_present`` falls while ``clk_sample`` still runs, a write can be applied
in the window between the handshake reset request and its arrival, and be reported as
CLOCK_ABSENT. At the pins this needs an ``adc_dco`` whose beat edges come more than 760 ns
apart while it still runs, that is below about 10 MHz, or one whose edges resume 0.7 to
1.1 us after they stopped, while the master is giving up. A testbench keeps out of it by
running ``adc_dco`` at its specified 160 MHz and stopping it for 2 us or more.

A command that meets a stop is therefore answered CLOCK_ABSENT on the pins at most about
1.15 us after the last ``adc_dco`` edge, unless its unit answered first. That is 0.88 us for
``clock_present`` to fall, 8 ``clk_reg`` cycles (0.16 us), and about 0.1 us for the response
to cross into ``clk_usb`` and leave on the bus with ``usb_txe_n`` low. After the clock returns, sample-domain commands are answered
OK as soon as ``clock_present`` is high again, about 0.25 us later, also while the retrain
runs (Interface, ADC clock stop).

Resets
------

==========================  ==============================================================
Reset                       Effect seen by the host
==========================  ==============================================================
opcode 3                    answered OK, then every ``clk_reg`` register (the capture's
                            included), both host FIFOs and the sample and ``clk_sdram``
                            handshakes are reset for 16 ``clk_reg`` cycles
``RESET_CONTROL.usb``       answered OK, then ``clk_usb``, both host FIFOs and the readout
                            path are reset for 16 ``clk_reg`` cycles
``RESET_CONTROL.sample``    answered OK, ``clk_sample`` and the sample handshake are reset
                            for 16 ``clk_reg`` cycles starting at the write
``RESET_CONTROL.sdram``     answered OK, ``clk_sdram``, the ``clk_sdram`` handshake and the
                            readout path are reset for 16 ``clk_reg`` cycles starting at
                            the write
``RESET_CONTROL`` others    answered OK, the named domain is reset for 16 ``clk_reg``
                            cycles starting at the write
board ``reset_n``           everything is reset, no command survives
bridge PLL loses lock       ``clk_usb``, both host FIFOs and the readout path stay in reset
                            until it locks. The commands in the command FIFO and a partial
                            command are dropped without being executed, the command being
                            executed completes but its response is dropped, and so are the
                            responses not yet sent and the rest of a readout.
                            ``usb_reset_n`` stays high, and the host sees the loss only as
                            missing responses.
system PLL loses lock       as the board reset: every domain is reset and ``usb_reset_n``
                            is low until the PLL has locked again, so the bridge chip is
                            reset as well and no command in flight is answered
==========================  ==============================================================

The resets that would cut off their own response (opcode 3 and ``RESET_CONTROL.usb``) wait
until the response FIFO has been emptied onto the pins before they start. The pin side
fences its reads behind such a command, so the commands sent after it wait in the bridge
chip and are read once the reset is over. It recognizes the command when its third word
arrives (opcode 3, or a write of RESET_CONTROL with the usb bit set), at which point the
fourth word is the only one in flight, fetches that word one transfer at a time if the
bridge stalls, and reads nothing more until the link has gone down (clk_reg reset) or its
own domain has been reset (clk_usb reset). The host may therefore send commands right
behind a reset command. A response that meets a reset of the response FIFO is dropped
with it.

While ``clk_sample`` or its handshake is in reset, sample-domain commands are answered
RESET. The first command after both ends are out of reset is answered OK, and reads then
return the reset values. ``clk_sdram`` commands follow the same rule with the ``clk_sdram``
handshake, and a readout whose path is in reset when the pin side begins it gets a RESET
header alone (Readout). The ``STATUS`` bits ``*_in_reset`` show each domain's reset as seen
in ``clk_reg``, two or three ``clk_reg`` cycles late.

A ``RESET_CONTROL`` reset starts at the write's strobe and lasts 16 ``clk_reg`` cycles (320
ns), and both ends of its crossing are out of reset about 0.1 us after that, so a domain is
back about 0.45 us after the strobe. The write's response leaves the pins after the strobe,
so a command whose first word the host sends 0.5 us or more after the last word of that
response is answered OK. A command to that domain that is already in the command FIFO when
the write executes, that is one sent right behind the write without waiting for its
response, is answered RESET, and a STATUS read sent that way shows the domain's
``*_in_reset`` bit set. A command sent in between gets either, the order is free. So RESET
and a set ``*_in_reset`` bit are seen only with commands sent back to back. In the top-level
testbench the first response after the release of a ``clk_sample``, ``clk_capture_right`` or
``clk_sdram`` reset left the pins 10 to 76 ns after it. A ``clk_sample`` reset written while
the ADC clock is stopped lasts until the clock returns, and its commands get CLOCK_ABSENT
meanwhile.

A write with several bits set resets the named domains from the strobe, and ``clk_usb``
after the response. The commands fenced behind it are read only after the ``clk_usb`` reset,
by which time the others have ended, so they are answered OK.

Commands fenced behind opcode 3 are read about 0.3 us after the reset ends. The clock-loss
monitor restarts with ``clk_reg`` and reports the ADC clock present again only after about
0.25 us of beat edges, so a sample-domain command sent right behind opcode 3 is answered
OK or CLOCK_ABSENT, the order is free. One sent 1 us or more after the response is answered
OK. The restart counts no loss. The ``clk_reg`` addresses answer OK as soon as the fence
lets their command in.

The ``clk_sdram`` handshake and the readout path each have a reset pair that the bridge
forms from the domain resets ``rst_reg_n``, ``rst_sdram_n`` and ``rst_usb_n``, which it
takes as inputs together with ``clk_sdram``. Both ends of a pair are asserted as soon as either domain's
reset is, ``clk_reg`` or ``clk_sdram`` for the handshake and ``clk_sdram`` or ``clk_usb``
for the readout path, and each end is released by a reset synchronizer on its own clock.
Each end then refuses transfers until it has seen the other end out of reset, as in the
other host crossings. A ``clk_reg`` reset does not reach the readout path, because opcode 3
waits until every response ahead of it, a readout's trailer included, has left the pins.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Host write of ``LOOP_CONTROL.run`` in the cycle in which the loop's status changes
       (hold, slip, over-rate)
     - The write takes effect in the cycle of its answer, and the status change is neither
       lost nor delayed. NCO_STATUS.over_rate clears when run goes to 0 (Interface, Loop and
       NCO), so a clear answered in the edge that registers the slip leaves it set for one
       ``clk_sample`` cycle. FLAGS.over_rate and ``flag_over_rate`` are set all the same,
       because the level that crosses to ``clk_reg`` holds every rise for three cycles.
   * - Write of one to a ``FLAGS`` bit in the cycle in which the flag is set again
     - The flag stays set.
   * - ``FLAGS.over_rate`` cleared while NCO_STATUS.over_rate is set
     - Set again in the next cycle, so it can only be cleared after run has gone to 0.
   * - ``FLAGS.clock_loss`` cleared while the ADC clock is still absent
     - It stays clear. The flag is set once per loss, by the loss itself, so it sets again
       only at the next loss after the clock has returned, and LOSS_COUNT counts each loss
       once. Bits 31:3 of a FLAGS write are ignored.
   * - Read of a counter or status in the cycle of an event
     - Order free. The read returns the value of that cycle, before or after the event.
   * - Read of ``POWER_SUM_LOW`` and ``POWER_SUM_HIGH``
     - Two separate reads, not atomic. Both halves belong to one interval while no interval
       ends between them.
   * - Two ``ADC_SPI`` writes back to back
     - The second waits for the first transfer to end.
   * - ``CONTROL.train_start`` while training runs
     - The run goes on to its end, passed or failed, and the start is held until then. A new
       run follows in the next clk_reg cycle, so after a pass capture_valid is high for that
       one cycle only, and TRAIN_CYCLES of both runs counts from the start command.
   * - ``CONTROL.train_start`` while the ADC clock is absent or a capture domain is in
       reset
     - Held, and the run starts as soon as the clock is present, both domains are out of
       reset and every capture engine has finished the command that it was given last.
   * - ``CONTROL.train_start`` in the cycle in which a clock return starts an automatic
       retrain
     - One run serves both when the start arrives before the run's first cycle, at the
       latest in the cycle in which clock_present rises. A start in the run's first cycle
       or later is held as during a run, and a second run follows the first. The order is
       free.
   * - ``CONTROL.auto_retrain`` cleared while an automatic run is in progress
     - The run goes on to its end, passed or failed. Later clock returns and resets start no
       run until the host writes train_start or sets auto_retrain again.
   * - ``FLAGS.training_failed`` cleared while a run that will fail is in progress
     - The flag is set again when that run fails. Every failed run sets it, whether the host
       or a clock return or reset started it.
   * - Readout command while an ``ADC_SPI`` frame or a flash transfer started by an earlier
       command runs
     - No interaction. The frame or transfer runs on in ``clk_reg`` and ends normally during
       the readout, and an ``ADC_SPI`` or ``FLASH_*`` command sent after the readout waits in
       the bridge chip until the readout's trailer has left.
   * - ``ADC_SPI`` write during a training run
     - Answered OK at once, and the frame waits until the run has ended, with busy set, so
       that the host can't change the ADC pattern under the training. A second write waits
       on the register bus until that frame has ended. A run abandoned by a clock loss or a
       capture-domain reset has ended, so the frame goes out before the run that follows.
   * - ``TABLE`` write while the table generator reads the same entry
     - The write wins. The capture cycle at the conditioning input in the cycle after the
       write is the first to read the new value.
   * - ``TABLE`` read while the table generator is enabled
     - Read back as usual. The host has a port of its own on the table, and the data follow
       the address by two ``clk_sample`` cycles.
   * - Sample-domain command meeting a ``clk_sample`` reset
     - Cannot overlap, since the reset is itself a command. Commands after it get RESET, then
       OK.
   * - Sample-domain command meeting an ADC clock stop
     - OK if the sample side answered it before the bus master gave it up, 8 ``clk_reg``
       cycles after ``clock_present`` fell, and then it has taken effect. Otherwise
       CLOCK_ABSENT, and nothing of it is done, in the sample register block or any unit,
       also after the clock returns (Clock absence).
   * - Command queued behind opcode 3 or ``RESET_CONTROL.usb``
     - Waits in the bridge chip behind the read fence and is answered after the reset. A
       sample-domain command right behind opcode 3 may be answered CLOCK_ABSENT (Resets).
   * - Command read behind a readout command
     - Executed once the readout has begun, with ``readout_active`` already high. A read of
       SDRAM_STATUS then shows reading set unless the engine has already read every word.
       Its response follows the readout's trailer.
   * - Command sent while a readout's words are being written
     - Stays in the bridge chip until the trailer has left, because the pin side reads
       nothing within a response.
   * - ``RESET_CONTROL.sdram`` read behind a readout command
     - Executed as the readout begins, so the readout sends zeros from the reset on and a
       RESET trailer with the count of SDRAM words taken before it (none, or a few, when the
       write follows directly).
   * - Readout command read behind ``RESET_CONTROL.sdram``
     - Header alone with RESET while the path is still in reset when the pin side begins
       the readout, which it usually is, otherwise a normal readout. Both outcomes are
       complete responses.
   * - Opcode 3 or ``RESET_CONTROL.usb`` behind a readout
     - Waits until the readout's trailer has left the pins, then resets.
   * - ``RECORD_CONTROL.start`` behind a readout command
     - Reaches the packer after ``readout_active`` does, so it is ignored (Record format,
       Readout). A start sent after the readout's trailer has been taken is accepted,
       because ``readout_active`` falls before the trailer leaves and reaches the packer
       within three ``clk_sample`` cycles.
   * - Two readout commands back to back
     - The second begins after the first one's trailer. Its engine start waits until the
       first one's engine is idle, which it is by then because all its words have been
       taken from the FIFO.

Model check
-----------

This section records how the request protocol was checked. It adds no outcome at the pins
beyond those of Clock absence and Resets.

The sample-domain request protocol is model-checked with Rumur. The model is
``tb/unit/host/req_ack.m``, and ``make model`` runs it outside CI, together with two copies
that each carry a planted fault and must fail. The model has one bus master, one sink and one
register with two values, the smallest size at which a late answer, an ADC clock stop and
a domain reset can meet one request. The sink stands for the sample register block and the
unit behind it together. Every synchronizer is a copy that may happen at any time while its
clock runs, and one sink step is one ``clk_sample`` edge. A handshake reset clears both ends
of the handshake at once, but reaches the sink only at its next ``clk_sample`` edge, which
comes before the sink end is released. The model checks that an answer taken by the master
belongs to its own request, that a write answered OK was applied and one answered
CLOCK_ABSENT or RESET never was, that the register keeps its value after a request was given
up, that a read returns the value of its own access, that the sink never holds a request
nobody raised, and that every request can still end. It explores 696 states (commit 0ae6225).

We took three rules of the design from it, and each counterexample is now a case in the
host unit testbench:

* The sample side applies a write in the same edge that sends its answer. Otherwise a clock
  stop between the two leaves a write done but unanswered.
* A request that the sample side has taken but not answered is dropped, with nothing of it
  applied, in the first ``clk_sample`` edge in the handshake reset (``case_stop_after_accept``
  and ``case_stop_sweep``, which stops the clock in every state of the block and its units).
  Without this a write left in the answer state lands when the clock returns, after the host
  was told CLOCK_ABSENT.
* The bus master gives up only after the answer bit it sees has caught up with the last one
  sent, which the 8-cycle grace ensures (``case_stop_after_answer``). Without it an
  answer on its way is lost and an applied write is reported CLOCK_ABSENT.

The model leaves out the command and response FIFOs and the pins, whose order follows from
there being one request at a time, the data widths, the read pipeline, and all timing. The
grace is modelled as its effect, and the capture's monitor is assumed to report the clock
absent only after it has stopped.

The ``clk_sdram`` handshake and the readout's start handshake are the same module with the
same sequence bit, and both ends of each are reset together, so the model covers them with
its clock stop left out. ``clk_sdram`` does not stop with the ADC clock, and ``clk_usb``
stops only when the bridge PLL loses lock, which resets the readout path as well. No
request on either is ever given up, so the grace and the handshake abort do not apply, and
a request ends with its answer or with a reset of both ends. The ``clk_sdram`` port applies
a write at its strobe, one cycle before the answer leaves, which the model's first rule would
forbid for the sample side. Here it is safe, because only a clock stop could separate the
two. A reset between them comes from ``clk_sdram``, since opcode 3 waits for the command
ahead of it, and it resets the SDRAM controller's registers too, which are all read-only.

Timing budget
-------------

The input registers of the pin side (``rxf_q``, ``txe_q`` and ``data_q``) carry
``syn_useioff`` and sit in the I/O cells of bank 3 (IREG), so an input pin sees only its pad
buffer and the register setup inside the FPGA. ``usb_rd_n`` and ``usb_oe_n`` come from
fabric flip-flops. Each ``usb_data`` bit leaves through one LUT4, instantiated in the RTL,
that picks the offered or the next word with ``txe_q`` on its fastest input, so its
clock-to-pin figure holds one LUT and two routes. Left to synthesis, ``offered && txe_q``
would be formed once and shared by the 16 bits, which puts a second LUT and route into the
path. ``usb_wr_n`` still leaves through that shared LUT. ``usb_be`` is the constant 11, and
only its enable is switched. A placement region (``bridge``, x 110 to 125, y 46 to 95) keeps
the bridge's pin side next to bank 3.

``clk_usb`` comes from the bridge PLL with its feedback taken from the distributed clock, so
we take its edges at the registers to sit on those of ``usb_clk`` at the FPGA pin. That pin
sees each edge one board trace after the bridge's own edge, from which the bridge's output
delay and setup time count. The bridge figures below are assumed, marked (a), and must be
confirmed against the FT600 data sheet's 245-mode timing table. The FPGA figures are the
routed ones of release 1.4 (commit 7d93664, seed 3, ``make io-check``) and the speed-8
figures of the Trellis timing database.

==================================================================  =====  ========
Item                                                                ns     Source
==================================================================  =====  ========
``usb_clk`` period                                                  10.0   bridge
bridge clock to output, data and flags                              7.0    (a)
board trace, each way, clock and data                               0.5    (a)
bridge setup before ``usb_clk``                                     1.0    (a)
LVCMOS33 input buffer                                               0.97   database
input register setup (IREG)                                         0.32   database
clock to buffer through the data LUT, worst bit (``usb_data[2]``)   4.65   routed
LVCMOS33 output buffer                                              2.19   database
==================================================================  =====  ========

Input path: the data reach the register 7.0 + 0.5 + 0.97 = 8.47 ns after the bridge's edge,
and the next edge reaches the register 10 + 0.5 ns after it, so the path needs
7.0 + 0.5 + 0.97 + 0.32 - 0.5 = 8.29 ns of the 10 ns and leaves 1.71 ns. For hold, a
bridge output hold of zero still gives the data 0.5 ns of trace and at least 0.92 ns of
input buffer, 0.92 ns after the clock edge at the register, which covers the register's
hold time of 0.26 ns.

Output path: 0.5 + 4.65 + 2.19 + 0.5 + 1.0 = 8.84 ns against 10 ns, met by 1.16 ns on the
assumed bridge figures. An output therefore has 10 - 0.5 - 2.19 - 0.5 - 1.0 = 5.81 ns from
the ``clk_usb`` edge to its buffer. The pin-cell check holds ``usb_data``, ``usb_wr_n``,
``usb_rd_n`` and ``usb_oe_n`` to that limit (``limit_ns`` of the port table), in
``make io-check`` and on every seed of ``make full`` that meets timing.

The worst bit's 4.65 ns are made up of 0.50 ns clock to output of ``txe_q`` in its I/O cell,
1.51 ns of route to the data LUT of ``usb_data[2]``, 0.18 ns through it and 2.46 ns to the
pad. The margin depends on where the placer puts each LUT inside the region. On the four
seeds of release 1.4 the worst bit took 4.99, 5.74, 4.65 and 5.34 ns, so the limit is met by
0.82, 0.07, 1.16 and 0.47 ns. On seed 2 the LUT of ``usb_data[9]`` sits 37 rows from its
pad, which costs 3.46 ns of route. The figure holds for the seed measured only.

The other outputs are shorter on seed 3: ``usb_wr_n`` 3.77 ns, ``usb_rd_n`` 1.55 ns and
``usb_oe_n`` 1.42 ns to their buffers, which gives an output path of 7.96 ns for
``usb_wr_n``. The enables of ``usb_data`` and ``usb_be`` reach their buffers 4.57 and
2.08 ns after the ``clk_usb`` edge, so the bus is driven or released at most 7.11 ns after
it with the 2.54 ns tristate buffer (database), well inside the idle cycle between the two
directions.
