Event-ended record
==================

A long unattended measurement needs the signal just before the recovered clock lost it,
not the first 0.28 s after the start. In ring mode the record therefore runs as a ring over
the whole record space and ends a set number of blocks after the first trigger, keeping the
blocks before it. The record format, the packer, the FIFO and the writer are those of a
linear record, and only the places named here change.

Mode and triggers
-----------------

RECORD_MODE.ring selects ring mode and RECORD_MODE.mask the trigger sources. Both are read
when a record starts and hold for that record. A value written in the cycle of the start
counts for that record. A trigger is taken only in a recorded set of a running ring record,
and only the first one counts. The record then runs on for RECORD_POST_BLOCKS whole blocks
after the trigger's block and ends with TRIGGER at the first set of the block after them,
which is not recorded. With a trigger in block ``T`` of the record (counted from 0) and
``P`` the value of RECORD_POST_BLOCKS when the trigger is taken, the last recorded block is
``T + P``. The ring holds 349,525 blocks and a TRIGGER end leaves whole blocks, so
RECORD_POST_BLOCKS stores at most RECORD_POST_MAX = 349,524, which still keeps the
trigger's block.

==========  ===========  =============================================================  ======
Code        Source       Taken in                                                       Mask
==========  ===========  =============================================================  ======
1           LOCK_LOSS    the set that the packer registers when the detector's          bit 4
                         ``lock_loss`` reaches it, LOCK_TRIGGER_LAG sets after the set
                         that closed the deciding window
2           SLIP         the set whose update slipped (the set whose slip the record's
                         slip count includes first)                                     bit 5
3           CLOCK_LOSS   the block in progress at the writer when ``clock_lost``        bit 6
                         reaches it
4           HOST         the set in which RECORD_CONTROL.trigger reaches the packer     bit 7
5           INVALID      the set that ends the record                                   none
6           RUN_CLEARED  the set that ends the record                                   none
==========  ===========  =============================================================  ======

When two sources come in one set, the lowest code is taken. A later trigger is ignored, and
it neither restarts nor shortens the count.

A clock loss, invalid capture and a cleared run leave no signal to record, so they end a
ring record at once, with their own end reasons CLOCK_LOSS, INVALID and RUN_CLEARED, as in a
linear record. A reset of clk_reg alone clears clock_present, which the writer takes as a
clock loss, so it ends a ring with CLOCK_LOSS too. When no trigger has been taken before, INVALID and RUN_CLEARED always fill the
trigger fields with their own source and block, and CLOCK_LOSS does so when mask bit 6 is
set. Every other end (STOP, BSN_ERROR, OVERFLOW, SPACING, RESET) ends a ring record as it
ends a linear one and keeps the trigger fields as they are, with source 0 when no trigger
was taken. FULL never ends a ring record. In the packer's order of precedence TRIGGER comes
after BSN_ERROR and before STOP.

An immediate end in the first 11 sets of a block has written no burst of that block, so the
trigger's block then holds no data. With ``touched`` the blocks that hold at least one word
of the record, word 5 plus 1 when the words kept are not a multiple of 48, the trigger's
block holds data when ``T < touched``. A record that ends before its first burst keeps no
word, and the host reads no data.

Space
-----

The record space is exactly 2^24 words (16 + 48 x 349,525 = 16,777,216), so no word is
spare. Moving the data up by one block would cost a block of every ring record and a second
data origin in the writer and the readout, so ring mode reuses named descriptor words
instead, and the data area is the same as in a linear record. Data word ``w`` of a ring
record (``w`` counted from its start) lies at SDRAM word address ``16 + (w mod 16,777,200)``,
so block ``j`` of the record lies at ``16 + 48 (j mod 349,525)`` and the ring wraps from word
2^24 - 1 to word 16 at a block boundary.

A record that ends inside a block has written the bursts of that block up to its end over
the head of the oldest block, so the oldest block kept is the one after it. With ``W`` the
data words written (whole bursts) and ``K`` = 349,525:

=================================  ==================================  =====================================
Case                               Oldest block kept (address)         Data words kept
=================================  ==================================  =====================================
not wrapped, ``W`` <= 48 ``K``     16                                  ``W``
wrapped, ``W`` a multiple of 48    ``16 + 48 ((W / 48) mod K)``        48 ``K``
wrapped, otherwise                 ``16 + 48 (ceil(W / 48) mod K)``    ``48 (K - 1) + (W mod 48)``
=================================  ==================================  =====================================

The record is wrapped once ``W`` exceeds 48 ``K``, that is once a data word has been written
at an address that the record had already written.

Descriptor in ring mode
-----------------------

A ring record uses the descriptor of the record format with five words changed.

====  ==============  =============================================================================
Word  Name            Content in ring mode
====  ==============  =============================================================================
1     version         0x00000101
2     end_reason      end reason in bits 3:0, trigger source in bits 11:8 (0 when none), 1 in bit
                      16, the wrap in bit 17
6     words           data words kept, a multiple of 8
10    trigger_block   block of the trigger counted from the record's start (``T``), modulo 2^32;
                      only a source other than 0 marks a trigger
11    oldest_address  SDRAM word address of the oldest block kept
====  ==============  =============================================================================

The first slip's BSN is not kept in ring mode. Words 0 to 7 are written at every row change
as in a linear record, so words 2 and 6 follow the ring while it runs. Words 10 and 11 read
0xFFFFFFFF until the record has ended. Word 5 counts the whole blocks written, modulo 2^32,
which wraps after 57 minutes. The BSNs of a ring therefore rest on words 14 and 15 (end_bsn),
which stay exact. When the writer ends a ring on its own (CLOCK_LOSS, SPACING, RESET) the
packer's trailer is dropped, so the writer fills words 14 and 15 itself with the BSN of the
newest block that holds data, which it counts in 64 bits from start_bsn.

The newest block that holds data has BSN ``end_bsn`` after a writer's own end. After an end
by the packer it has ``end_bsn`` when ``kept`` is not a multiple of 48 (the end cut that
block) and ``end_bsn - 1`` when it is (the end came at a block start, or before the cut
block's first burst). The oldest block kept is ``ceil(kept / 48) - 1`` blocks before the
newest. The trigger's block
is at ``16 + 48 (T mod K)``, and its BSN is the newest block's BSN less ``touched - 1 - T``,
taken modulo 2^32.

Readout
-------

The host reads the descriptor, then reads ``kept`` words from ``oldest_address`` with one
readout command of ``ceil(kept / 256)`` pages, and uses the first ``kept`` data words. A
readout address past the last word wraps to word 16, the first data word, so the stream runs
from the oldest block to the newest with no set missing or repeated across the wrap, and the
descriptor is never read in the middle of the data. The readout keeps its 200 MB/s, because the wrap costs no cycle.

Packer and writer
-----------------

The packer latches RECORD_MODE at the start and sends the ring bit in bit 35 of header entry
0 (start_bsn_low) and mask bit 6 in bit 35 of header entry 1 (start_bsn_high). It counts the
blocks of the record from 0. At the trigger it sends two FIFO entries of kind 3, ``T`` in the
first and the source in bits 3:0 of the second, in the first two write cycles that no data
word takes, so data words lie between them. The writer takes the trigger only with the
second entry, so a pair cut by an end never leaves a source without its block, and the
packer sets RECORD_TRIGGER when it writes the second entry. For INVALID and RUN_CLEARED the
pair goes ahead of the trailer. The pair counts in the FIFO like two data words, so a full
FIFO ends the record with OVERFLOW as for any entry. Entries still in the FIFO when the writer
ends a record on its own are dropped with the data, so after a CLOCK_LOSS end RECORD_TRIGGER
can name a trigger that the descriptor does not have, and the host takes the descriptor's.
In ring mode the trailer's two slip BSN entries are sent as in a linear record and dropped
by the writer.

A few details of the packer follow from the rules above. The start set is a recorded set, so
a trigger in it is taken with ``T`` = 0. For INVALID and RUN_CLEARED, ``T`` and the BSN are
those of the set that ends the record, so an end at a block start names the block after the
last recorded one, which holds no data. A write of RECORD_POST_BLOCKS whose answer cycle,
the cycle after its strobe, is the trigger's set counts for that trigger, as a write of
RECORD_MODE whose answer cycle is the start set counts for the record.
A pair that is still waiting when the record ends is sent after the data words in the delay
have drained and ahead of the trailer, one entry every other cycle as the trailer entries
go. RECORD_TRIGGER_BLOCK and RECORD_TRIGGER_BSN_LOW read 0xFFFFFFFF and 0 until the second
entry has been written, together with RECORD_TRIGGER. The clamp of RECORD_POST_BLOCKS
compares the whole 32-bit value written, so a write of 0x00080000 is stored as 349,524 and
not as 0.

The writer keeps the ring state in registers of their own: the data address with its
registered wrap compare, the block start address and burst count within the block, the
wrap bit and the trigger fields. They move in the column cycle of the data burst that moves
them, with compares registered beforehand, and are read only by the descriptor's row-change
and completion updates, so they stay off the engine's command, ``data_ready`` and descriptor
burst paths. The entries of kind 3 are taken by the mover and
never reach the staging buffer. When the writer ends a ring record with CLOCK_LOSS, it fills
the trigger fields itself as above, with ``T`` the number of block starts it has taken
minus one (0 before the first). Every writer end, RESET included, completes the descriptor
with the ring words. The ring adds no clock crossing: the host trigger is a clk_sample
register, the trigger entries pass the record FIFO, and ``clock_lost`` already crosses to the
writer.

A few details of the writer follow from the rules above. Trigger entries in a linear record,
and every pair after the first one of a ring record, are dropped by the mover. The row change
writes word 2 with the wrap bit and the trigger source that the writer holds at that burst,
and the reason stays 0 until the end. The newest block that holds data is the last one whose
first burst was written, so an end of the writer's own before the first burst leaves
start_bsn in words 14 and 15. RECORD_WORDS keeps counting the data words written, modulo
2^24 in ring mode, so only word 6 gives the words kept. For example, a ring cut by an invalid
set 24 words into record block ``K + 1`` has written ``W`` = 48 ``K`` + 72 words. Its
descriptor then holds 48 (``K`` - 1) + 24 = 16,777,176 in word 6, the wrap and source 5 in
word 2, ``K + 1`` in word 5 and 112 in word 11, because block ``K + 2`` at address
16 + 48 x 2 is the oldest one kept.

Registers
---------

=========  ==========================  ======  ===================================================
Address    Register                    Access  Content
=========  ==========================  ======  ===================================================
0x1210     RECORD_CONTROL.trigger      wo      bit 2, a host trigger
0x1218     RECORD_MODE                 rw      ring in bit 0, mask in bits 7:4
0x1219     RECORD_POST_BLOCKS          rw      blocks after the trigger's block, bits 18:0; a
                                               written word above 349,524, whatever its bits
                                               31:19, is stored as 349,524
0x121A     RECORD_TRIGGER              ro      source of the first trigger in bits 3:0, ring mode
                                               of the record in bit 8, for the current or last
                                               record, cleared at its start
0x121B     RECORD_TRIGGER_BLOCK        ro      ``T``, 0xFFFFFFFF when none
0x121C     RECORD_TRIGGER_BSN_LOW      ro      BSN of the trigger's block, bits 31:0; a read
                                               latches the high half
0x121D     RECORD_TRIGGER_BSN_HIGH     ro      bits 63:32
=========  ==========================  ======  ===================================================

RECORD_STATUS.reason gains code 10, TRIGGER. The packer fills RECORD_TRIGGER for the sources
that it takes. A CLOCK_LOSS trigger is known to the writer only, so RECORD_TRIGGER then reads
source 0 and the descriptor holds it.

Requests that meet
------------------

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
a trigger in the set of a stop's block      The stop ends the record at that set, which is not
start                                       recorded, so the trigger is not taken.
a trigger and a stop request in one set,    The trigger is taken. The record ends at the next
not at a block start                        block start with STOP, or with TRIGGER when
                                            RECORD_POST_BLOCKS is 0, because the count then ends
                                            it at the same set and TRIGGER comes before STOP.
a trigger in the cycle in which the ring    No interaction. The wrap is an address of the
wraps                                       writer, and ``T`` is counted by the packer.
a trigger during a refresh                  No interaction. The trigger entries wait in the
                                            FIFO like data words.
two sources in one set, a later one         The lowest code is taken, a later one is ignored.
a host stop before any trigger              The ring ends with STOP, source 0, trigger block
                                            0xFFFFFFFF, and the oldest block and words kept as
                                            in Space.
a host trigger while armed, idle or in a    Ignored.
linear record, or with mask bit 7 clear
an arm in the first cycle after a           As in a linear record, the record starts at the next
clk_sdram reset ends                        sync. The FIFO refuses entries until it has seen
                                            clk_sdram out of reset, and a record that starts
                                            before SDRAM_STATUS.initialized ends with OVERFLOW.
clk_sample reset alone                      The packer is reset and the writer ends the ring
                                            with RESET and the trigger fields it has.
clk_sdram reset alone                       The ring ends with RESET in RECORD_STATUS. The
                                            descriptor keeps RUNNING with words 2, 5 and 6 of
                                            the last row change, and up to 504 more words
                                            were written after it. The host takes the ring as
                                            wrapped when word 2 says so or word 6 exceeds
                                            48 ``K`` - 512, and drops the 11 blocks after the
                                            recorded end, which may have been overwritten.
                                            Words 10 and 11 read 0xFFFFFFFF.
clk_reg reset alone                         clock_present clears, so the writer ends the ring
                                            at once with CLOCK_LOSS, source 3 when mask bit 6
                                            is set and none was taken.
clk_capture_right reset alone               The capture becomes invalid, so the ring ends at
                                            once with INVALID and source 5 when none was taken.
clk_usb reset alone                         no effect on the record
==========================================  ===================================================
