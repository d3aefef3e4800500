Record format
=============

The record keeps, for every boundary set while it runs, the four slot symbols and the
boundary position of the set. That is everything a host needs to rebuild the recovered clock
and the decided symbol stream of up to 0.28 s of signal. The record is written to the SDRAM
and read back through the bridge after it has ended.

Set entry
---------

Each set ``n`` gives one 24-bit entry.

=====  ==========  ==============================================================
Bits   Field       Content
=====  ==========  ==============================================================
1:0    symbol 0    ``s_0`` of the set when slot 0 is valid, else 0
3:2    symbol 1    ``s_1`` when slot 1 is valid, else 0
5:4    symbol 2    ``s_2`` when slot 2 is valid, else 0
7:6    symbol 3    ``s_3`` when slot 3 is valid, else 0
23:8   phase       recorded phase ``phi_n``
=====  ==========  ==============================================================

Four consecutive entries ``e0`` to ``e3`` (sets ``4j`` to ``4j + 3``) form the 96-bit value
``E = e3 << 72 | e2 << 48 | e1 << 24 | e0``, which is stored as three words, ``E[31:0]``
first, then ``E[63:32]`` and ``E[95:64]``. So word 0 holds all of ``e0`` and the low byte of
``e1``, and the phase of ``e3`` sits in the top 16 bits of word 2. Each word is written once
the later of its two entries has arrived, so a group cut by the end keeps word 0 when it has
two entries and words 0 and 1 when it has three.

Recorded phase
--------------

The recorded phase is the boundary position ``B_n`` of the set, the first boundary not yet
emitted, in samples from sample 0 of its cycle. It has the record_phase format (Q6.10, two's
complement):

  ``phi_n = B_n >>> 17``

with ``B_n`` in the nco_b format. One LSB is 1/1024 of a sample (0.76 ps at 1.28 GS/s).
``B`` is never below -1, because a lower value makes the NCO slip, and stays below 17.2,
because the last kept boundary of a set lies below 16, ``P`` is at most 16.2 and a single
phase correction is below one sample. The format's range of -32 to 32 is therefore never
reached. For example ``B = -0.02`` is recorded as -21 (0xFFEB) and ``B = 12.5`` as 12800
(0x3200).

We record ``B`` itself rather than the phase as a fraction of the UI. The fraction wraps at
every UI, and a deferred boundary moves the wrap by one slot, which the host can't see.

Slot count
~~~~~~~~~~

The number of valid slots of set ``n`` follows from two consecutive phases:

  ``m_n = round(((phi_{n+1} - phi_n) / 1024 + 16) / P)``

with ``P`` the UI length in samples. The host can take ``P`` from the descriptor (the UI
length at the start of the record) or from a running mean of the phase steps. Slots 0 to
``m_n - 1`` are valid.

The rule is exact because ``B_{n+1} - B_n + 16 = m_n P_n + dB_n``, where ``dB_n`` is the
phase correction of the update, PHASE_GAIN x ``e`` / 2^15 samples. ``P_n`` differs from the
host's ``P`` by at most 0.5%, which moves four slots by 0.02 UI. The phase detector output
``e`` never exceeds half a UI plus half a sample, 8.6 samples at most, so ``dB_n`` stays
below one sample while PHASE_GAIN is at most 3,800 (the loop design uses at most 2,574).
Both errors together stay below 0.28 UI, so the rounding never meets a half.

A result of 5 marks an over-rate slip. The NCO dropped one UI after slot 3, so slots 0 to 3
are valid and one symbol is missing between slot 3 of set ``n`` and slot 0 of set ``n + 1``.
No other case gives 5, because ``m_n`` is at most 4, and with corrections below one sample a
slip can only follow a set that kept four boundaries.

Example
~~~~~~~

At ``P = 4.0`` a deferral and two phase corrections give the following sets.

===  =======  ==============================  =====  =========  ========  =============
Set  ``B``    Boundaries kept                 Fifth  ``phi``    ``m_n``   Wrapped UI
===  =======  ==============================  =====  =========  ========  =============
0    +0.02    0.02, 4.02, 8.02, 12.02         none   20         4         5
1    -0.02    -0.02, 3.98, 7.98, 11.98        15.98  -21        4         3
2    +0.02    0.02, 4.02, 8.02, 12.02         none   20
===  =======  ==============================  =====  =========  ========  =============

Set 1 defers its fifth boundary at 15.98, which opens set 2 after a correction of +0.04. The
formula gives ``round(((-21 - 20) / 1024 + 16) / 4) = round(3.990) = 4`` for set 0 and
``round(4.010) = 4`` for set 1, which is right. Reading the phase as a wrapping UI fraction
(0.005, 0.995, 0.005) would place set 1's first boundary at 3.98 and give 5 and then 3
symbols (last column).

Blocks
------

A block is 64 sets, that is 1,024 samples and one BSN, and fills exactly 48 words. A record
starts with the first set of a block that carries a sync. Block ``j`` of the record (``j``
from 0) occupies data words ``48 j`` to ``48 j + 47``, and its BSN is the start BSN plus
``j``. Nothing else in the record carries a BSN, so the block checks below guard the
numbering.

A stop takes effect at the first set of the next block, so a stopped record holds whole
blocks. Every other end reason can cut the last block short. The SDRAM is written in bursts
of 8 words, and the words of a burst that the end leaves incomplete are not written, so the
descriptor's word count is a multiple of 8 and its block count covers whole blocks only.

Data word ``w`` lies at SDRAM word address ``16 + w``. The SDRAM holds 2^24 words of 32
bits, so a record holds at most 349,525 blocks (16,777,200 data words), which is 0.2796 s at
80 MHz. A record that reaches this size ends with the end reason FULL.

Checks on the block numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record packer compares the BSN of every block it starts with the previous one. A step
other than +1 counts as missing (a larger step) or repeated (zero or negative), and either
ends the record with BSN_ERROR. A larger step adds the numbers it skipped to the missing
count, and a step of zero or less adds one to the repeated count. A block start that does
not come exactly 64 sets after the previous one also ends the record with BSN_ERROR, without
a count. Every record FIFO entry carries a block-start bit, set on the first word of a
block, and the SDRAM writer checks that block starts arrive exactly 48 data words apart,
counting from the first data word. A violation ends the record with SPACING. The second
check sits behind the FIFO and the clock crossing, so it covers what really reaches the
SDRAM.

Descriptor
----------

SDRAM words 0 to 15 hold the descriptor. The SDRAM writer writes it when the record starts,
updates words 5 and 6 every time it leaves a row (every 512 data words) and completes it
when the record ends. The same 16 words can be read as RECORD_DESCRIPTOR in the clk_sdram
registers.

====  ====================  ==============================================================
Word  Name                  Content
====  ====================  ==============================================================
0     magic                 0x4C524543 (ASCII LREC)
1     version               0x00000100
2     end_reason            end reason code (below), 0 while the record runs
3     start_bsn_low         BSN of block 0, bits 31:0
4     start_bsn_high        BSN of block 0, bits 63:32
5     blocks                whole blocks written
6     words                 data words written
7     end_phase             ``phi`` of the set after the last recorded set, sign-extended
8     slip_count            over-rate slips during the record
9     defer_count           deferred boundaries during the record
10    slip_bsn_low          BSN of the block of the record's first slip, bits 31:0
11    slip_bsn_high         BSN of the block of the record's first slip, bits 63:32
12    bsn_monitor           missing block numbers in bits 15:0, repeated in bits 31:16
13    start_p               UI length of set 0, nco_p format
14    end_bsn_low           BSN of the block in which the record ended, bits 31:0
15    end_bsn_high          BSN of the block in which the record ended, bits 63:32
====  ====================  ==============================================================

Words 7 to 12, 14 and 15 come from the record packer's trailer and read 0xFFFFFFFF until it
has arrived. When the writer ends the record on its own (FULL, SPACING, CLOCK_LOSS, RESET)
it drops the trailer, and those words keep 0xFFFFFFFF. Words 10 and 11 also read 0xFFFFFFFF
when no slip happened during the record.

======  ==============  ==================================================================
Code    End reason      Cause
======  ==============  ==================================================================
0       RUNNING         record in progress, or ended by a board reset
1       STOP            RECORD_CONTROL.stop, or a readout command
2       FULL            349,525 blocks written
3       INVALID         a set became invalid (capture not valid)
4       RUN_CLEARED     LOOP_CONTROL.run went to 0
5       BSN_ERROR       the BSN monitor saw a missing or repeated block number
6       OVERFLOW        the record FIFO was full when a word had to be written
7       SPACING         block starts not 48 data words apart at the SDRAM writer
8       CLOCK_LOSS      the ADC clock stopped
9       RESET           clk_sample or clk_sdram was reset alone
10      TRIGGER         a ring record ran its blocks after the trigger
======  ==============  ==================================================================

A descriptor that still says RUNNING while no record runs was cut by a reset of clk_sdram or
of the board. Its words 5 and 6 are then valid up to the last row change, at most 512 words
short, and RECORD_STATUS in the clk_sample registers holds the BSN of the reset.

Readout
-------

The host reads the SDRAM with the readout command (opcode 4) of the host protocol, after the
record has ended. A readout command that arrives while a record runs first ends it with
STOP, at the first set of the next block, and the data follow once the descriptor is
complete. A record that is armed but not yet started returns to idle at once without a
record, and RECORD_STATUS keeps the last record's reason. A RECORD_CONTROL.start that
arrives while a readout runs is ignored.

====  =================================================================================
Word  Readout command
====  =================================================================================
w0    ``{4'h4, 4'b0, tag[7:0]}``
w1    number of pages minus one, a page being 256 SDRAM words (1 to 65,536 pages)
w2    start word address, bits 15:0
w3    start word address, bits 23:16 in bits 7:0, bits 15:8 ignored
====  =================================================================================

The readout starts at the start address rounded down to a multiple of 8, because the SDRAM
is read in bursts of 8 words, and addresses past the last word wrap to word 16, the first
data word, so that a ring record reads back in order (Specification, Event-ended record). With status OK the
response is a header, ``512 x (w1 + 1)`` data words and a trailer, and with status RESET it
is the header alone. The data count is fixed by the command, so the host always knows where
the next response begins.

==========  ===========================================================================
Word        Readout response
==========  ===========================================================================
header w0   ``{4'h4, status, tag}``
header w1   w1 of the command
header w2   zero
header w3   zero
data        every SDRAM word from the start as its bits 15:0 and then its bits 31:16
trailer w0  ``{4'h4, status, tag}``, the status of the data
trailer w1  w1 of the command
trailer w2  number of SDRAM words delivered intact, bits 15:0
trailer w3  the same number, bits 24:16 in bits 8:0, bits 15:9 zero
==========  ===========================================================================

=====================  ============  ==========================================================
Case                   Status        Response
=====================  ============  ==========================================================
normal                 OK, OK        header, all data words, trailer with the full count
                                     ``256 x (w1 + 1)``
clk_sdram reset        OK, RESET     header, the words taken before the reset, zeros for the
during the data                      rest, trailer with the count of SDRAM words taken
                                     before the reset
readout path in reset  RESET         header alone
as the readout begins
=====================  ============  ==========================================================

The readout begins when its response reaches the bridge's pins, that is after the responses
of every command ahead of it, and the commands behind it are executed only after that (host
protocol, Readout). An SDRAM word that was delivered intact always arrives whole, both
halves, also when the reset falls between them. A reset of clk_usb during the data can
only come from a loss of the bridge clock, because RESET_CONTROL.usb waits for the trailer.
It takes the bridge pins and the response with it, so the host sees no more of that
readout, and the next readout starts clean. After a reset of clk_sdram the controller initializes the SDRAM again for
about 100 us, and a readout that begins meanwhile waits for it with its header already
sent.

For example, the command ``0x4007, 0x0000, 0x0000, 0x0000`` (tag 7, one page from word 0)
returns ``0x4007, 0x0000, 0x0000, 0x0000``, then 512 data words that start with descriptor
word 0 as ``0x4543, 0x4C52`` (the magic LREC), and the trailer ``0x4007, 0x0000, 0x0100,
0x0000``. The page holds the descriptor and data words 0 to 239. A whole record of ``b``
blocks needs ``ceil((16 + 48 b) / 256)`` pages from word 0, and a whole 64 MiB (65,536 pages)
takes 0.34 s at the bridge's 200 MB/s.
