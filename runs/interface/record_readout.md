# Record and readout outcomes in the unit testbenches

Fifteen outcomes of the interface on the record packer, the SDRAM writer and the readout had
no test or only part of one (questions 6, 7, 73, 111, 113, 118, 119, 120, 122, 124, 125, 165,
169, 170 and 186 in `answers.md`). We added them to the record path testbench (nine
scenarios and more checks in two others) and the readout testbench (five scenarios and the
header-to-trailer bound in `full rate`), each written from the interface, the register map
and the host protocol. Two of them fail on the design as it stands.

A stop that reaches the packer in the very cycle of the sync at which an armed record would
start should leave the packer idle without a record or give a record of one block
(Interface, Where requests meet). The packer reads idle, but the record's header has already
gone to the writer:

```
ERROR stop at the sync: descriptor never completed
ERROR stop at the sync: record register 1 reads 0000062c after a stop at offset 0, the last record left 00000624
ERROR stop at the sync: record register 6 reads 00000000 after a stop at offset 0, the last record left 00000001
ERROR stop at the sync: a descriptor was written after a stop at offset 0
```

RECORD_START_BSN has moved to the new block, RECORD_BLOCKS and RECORD_WORDS read 0, and
SDRAM_STATUS.writing stays set. In an earlier order of the scenarios the next record then
had its descriptor written one word out of place (start_bsn_low holding start_p), so the
scenario now runs last, before a clk_sdram reset. Stops from three cycles before to three
cycles after the sync cycle were tried one at a time in a copy of the testbench, and only
the sync cycle itself misbehaves.

| Stop, cycles from the sync | -3 | -2 | -1 | 0 | +1 | +2 | +3 |
|---|---|---|---|---|---|---|---|
| Outcome | idle | idle | idle | idle, header at the writer | one block | one block | one block |

The readout scenarios added before `clk_usb reset in readout` moved its reset, and the
readout port check then saw a grant one clk_sdram cycle after the reset had withdrawn the
request, followed by the burst's eight words. This is the case of design review finding 42.
Moving the reset by one data word at a time in a copy of the testbench gave the grant at 4
of 24 positions (0, 1, 12 and 13 words later). The SDRAM model found no illegal command.

```
ERROR clk_usb reset in readout at 519815000: grant without a request, address 000000
```

Both faults are fixed (design review findings 56 and 57). A stop in the sync cycle now keeps
the record from starting, and `stop at the sync` passes with idle at offsets -16 and 0 and one
block at +16. The SDRAM controller checks the readout request again as the column command
goes out. `clk_usb reset in readout` now steps the reset over 24 positions one data word
apart. With the fix it passes, and 3 positions see the allowed grant into the reset (a reset
landing just after the edge that raised the grant). Without it, the same sweep fails with 2
grants to a request that was already low at the edge before.

Every other new check passes. The record of an OVERFLOW end is complete, with 520 words in
10 blocks. A record ended by itself reaches state 3 about 23 cycles after its last set, and a
start at that set is ignored. The readout bound of 512 n + 60 cycles holds with 8,220 cycles
for 16 pages and 541 to 543 cycles for one page, also with a record armed. A 250 us hold of
`usb_txe_n` stopped the reads after 55 grants, kept a queued read in the bridge chip and then
completed the readout.

| Testbench | Scenarios before | Scenarios now | Failing |
|---|---|---|---|
| record path | 17 | 26 | `stop at the sync` |
| readout | 10 | 15 | `clk_usb reset in readout` |

From an empty build folder, `make -j2 unit-record unit-readout` took 62 s before and 72 to
83 s after, almost all of it in the Verilator builds.

Each new check was seen to fail once on a planted wrong expectation or stimulus, and the
corrupted data and descriptor words now fail 23, 22 and 13 scenarios. Not checked here are
the start answered CLOCK_ABSENT while the ADC clock is absent (question 113), the snapshot
and the histogram gate armed for the same sync (question 125) and a readout cut by a board
reset or a bridge PLL loss (question 123), since those need the top level.

The coverage build of the record testbench (the `--coverage-line` build that
`tb/coverage/unit.sh` makes) passes all 17 scenarios of the commit before these checks, and
with them gives the same results as the plain build.
