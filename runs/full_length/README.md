# Full-length record in Verilator

The requirement is that full-length runs sustain 1.28 GS/s with no missing block number. We
ran a whole record on the pins of `lawu_cdr_top`: the forwarded ADC clock at 160 MHz, the
table generator as the signal (250 MBd PAM4, 200 symbols per 1,024 samples), the loop locked,
a record from a sync until the SDRAM was full, and the whole SDRAM read back through the
bridge. The bench, its script and its checks are described in `tb/full_length/README.md`.

On commit a448df5 the record ended FULL after 349,525 blocks, exactly the specification's
capacity, and all 32 checks passed. An earlier build of the integrated top gave the same
figures. Every block was read back intact, the BSN monitor stayed at zero, the block
numbers from 0x1_FFFF_0100 to 0x2_0004_5655 span exactly the blocks in the SDRAM, and every
one of the 22,369,599 set entries that has a successor steps as the slot-count rule says,
with the 69,904,997 decided symbols following the table throughout. The SDRAM model saw no
timing violation.

## Release 1.0

The data path changed after a448df5 (the lane array by interval, the detector taking the
classes a cycle early, the over-rate grace), so the whole record was run again: first on
commit 5b13ce9, whose RTL is that of fcb3e33, then on a clean checkout of the release commit
77ccd5a, and on 95f5e1d, whose RTL, testbench, models and bench are those of the release
(`git diff 95f5e1d 77ccd5a` touches only the README and the crossing map). On 5b13ce9 the
record ended FULL after 349,525 blocks from 0x1_FFFF_0100 to 0x2_0004_5655, all 32 checks
passed, the 22,369,599 set entries with a successor stepped as the slot-count rule says (worst
0.0004 UI), the SDRAM model saw no violation in 85,988 refreshes, and the readout delivered
16,777,216 words at 0.92 halves per clk_usb cycle. The run took 8,940 s beside other work.
On a clean checkout of the release commit (`make full-length`, `build/` empty) the record
again ended FULL after 349,525 blocks with the same block numbers, all 32 checks passed, the
69,904,997 decided symbols followed the table, and the whole SDRAM was read back intact. The
run took 8,193 s (8,275 s with the build and the checker's own tests) beside the release's
other runs. The run on 95f5e1d gave the same figures in 8,446 s. The reports are kept as
`report_5b13ce9.json`, `report_95f5e1d.json` and `report_77ccd5a.json`.

## Release 1.5

Release 1.5 (commit ec62933) changes only the loop's acquisition. `make full-length
PYTHON=/usr/bin/python3` on a clean checkout of ec62933, with `build/` empty and beside the
release's other runs on a loaded machine, passed all 32 checks in 7,055 s of simulation
(`full-length check passed`). Against release 1.4 every figure of the report is the same but
the descriptor's start P, 0x28F5C571 (0x28F5C567), where the loop has settled to a slightly
different P by the record's start, and the run time. The record ended FULL after 349,525
blocks, the bus was 48.2% busy, the longest refresh gap was 7.66 us and the readout delivered
all 16,777,216 words. The report is kept as `report_ec62933.json`.

## Release 1.4

Release 1.4 (commit 7d93664) changes the record packer's BSN monitor, its register writes and
the loop's start. `make full-length PYTHON=/usr/bin/python3` on a clean checkout of 7d93664,
with `build/` empty and beside the release's other runs, passed all 32 checks in 4,498 s of
simulation (`full-length check passed`). Against release 1.3 every figure of the report is
the same but three: the descriptor's start P is 0x28F5C567 (0x28F5C39A), because the loop now
starts from its restart value and has settled to a slightly different P by the record's
start, the worst slot-count error is 0.0005 UI (0.0004 UI), and the run time. The record
ended FULL after 349,525 blocks, the bus was 48.2% busy and the readout delivered all
16,777,216 words. The report is kept as `report_7d93664.json`.

## Release 1.3

Release 1.3 is commit abc639c. Its readout FIFO turns the read pointer back into binary in
two register stages, its record packer and SDRAM engine carry the ring record, and its top
holds the lock detector. `make full-length PYTHON=/usr/bin/python3` on a clean checkout of it,
with `build/` empty and beside the release's other runs, ended the record FULL after 349,525
blocks from 0x1_FFFF_0100 to 0x2_0004_5655 and passed all 32 checks: 22,369,599 set entries
stepped as the slot-count rule says (worst 0.0004 UI), 69,904,997 decided symbols followed
the table, the SDRAM model saw no violation in 85,992 refreshes (longest gap 7.66 us), the
bus was 48.2% busy during the record, and the readout delivered all 16,777,216 words. The
simulation took 4,873 s. The console line of the make target was lost when the shell that
started it ended, after the checks had written the report, so the pass is read from
`report_abc639c.json`. Against release 1.2 the figures differ only in the SDRAM, readout and
polling edge counts, by a few thousand cycles out of 86 million (bus share 48.23% against
48.24%); the cause of that difference was not traced. The run on cb5b6d1, before that stage, passed
all 32 checks as well (4,576 s).

## Release 1.2

Release 1.2 is commit 1ed98d2. Its record packer ends an armed record differently when a stop
meets the sync, its SDRAM controller drops a readout read whose request was withdrawn, and
its SDRAM engine decides `data_ready` from the staged count before the cycle's change.
`make full-length PYTHON=/usr/bin/python3` on a clean checkout of it, with `build/` empty,
passed 32 of 32 checks, and every check and figure of its report equals that of release 1.1:
the record ended FULL after 349,525 blocks, 48.2% of the SDRAM bus busy, and the whole SDRAM
was read back intact. The run took 4,971 s (31 s of build before it) beside the release's
coverage and netlist runs. The report is kept as `report_1ed98d2.json`.

The first build of release 1.2, commit a810951, which has every change but the one in
`data_ready`, passed the same run: 32 of 32 checks and every check and figure equal to
release 1.1, in 5,281 s beside the release's other runs. Its report is kept as
`report_a810951.json`.

## Release 1.1

Release 1.1 is commit f200840. `make full-length PYTHON=/usr/bin/python3` on a clean checkout
of it, with `build/` empty, passed 32 of 32 checks, and every check and figure of its report
equals that of b2ef15a below, the record ending FULL after 349,525 blocks and the whole SDRAM
read back intact. The run took 4,484 s (22 s of build before it) on a 15-core machine beside
the unit test runs of the interface outcomes. The report is kept as `report_f200840.json`.

The first build of release 1.1, commit b2ef15a, was run the same way before the level step of
the lanes and the gain registers changed the data path, and passed: the record ended FULL after 349,525 blocks from 0x1_FFFF_0100 to
0x2_0004_5655, all 32 checks passed, the 22,369,599 set entries with a successor stepped as
the slot-count rule says (worst 0.0004 UI), the 69,904,997 decided symbols followed the
table, the SDRAM model saw no violation in 85,988 refreshes, and the whole SDRAM was read
back intact at 0.92 halves per clk_usb cycle. Every figure of the report equals that of
release 1.0. The run took 4,314 s (4,347 s with the build and the checker's own tests) on a
15-core machine beside the release's other runs. The report is kept as
`report_b2ef15a.json`.

## How it was run

```
make full-length
# the same bench on a record stopped after about 1,500 blocks:
python3 tb/full_length/run.py --blocks 1500 --build build/full_length
```

One core, Verilator 5.046 with `-O3` and no threads (four threads ran 1.5 times slower on the
shared machine). Each run folder keeps the script, `events.log`, `progress.log` with the wall
time of every simulated millisecond, `readout.bin` and `report.json`. The reports of the full
run and of the 1,500-block run on the committed tree are kept here as `report_full.json` and
`report_blocks1500.json`.

| Run | Design | Record | Checks | Simulated | Wall |
|---|---|---|---|---|---|
| 1,500 blocks | working tree on 66176ac with the integrated top, before the profile estimator was connected | STOP, 1,501 blocks | 33 of 33 | 3.2 ms | 34 s |
| full | the same build | FULL, 349,525 blocks | 32 of 32 | 645 ms | 7,608 s |
| 1,500 blocks | commit a448df5 | STOP, 1,501 blocks | 33 of 33 | 3.4 ms | 47 s |
| full | commit a448df5 | FULL, 349,525 blocks | 32 of 32 | 645 ms | 7,441 s |
| full | commit 5b13ce9 (the data path of fcb3e33) | FULL, 349,525 blocks | 32 of 32 | 645 ms | 8,940 s |
| full | commit 95f5e1d (the RTL, testbench and model of release 1.0) | FULL, 349,525 blocks | 32 of 32 | 645 ms | 8,446 s |
| full | release 1.0, commit 77ccd5a | FULL, 349,525 blocks | 32 of 32 | 645 ms | 8,193 s |
| full | first build of release 1.1, commit b2ef15a | FULL, 349,525 blocks | 32 of 32 | 645 ms | 4,314 s |
| full | release 1.1, commit f200840 | FULL, 349,525 blocks | 32 of 32 | 645 ms | 4,484 s |
| full | first build of release 1.2, commit a810951 | FULL, 349,525 blocks | 32 of 32 | 645 ms | 5,281 s |
| full | release 1.2, commit 1ed98d2 | FULL, 349,525 blocks | 32 of 32 | 645 ms | 4,971 s |

Before the top was integrated we wired the same record, SDRAM and readout units into a copy
of the top kept outside the repository. That copy passed the 1,500-block run and reached FULL
in a whole record (RECORD_STATUS 0x203 after 279.6 ms of record), and its readout was
stopped after 1 million words to make room for the runs above.

## Speed

We measured the speed first on a short run, before the record units were in the top: the
main path on the table with the loop locked ran 1 ms (80,000 `clk_sample` cycles) in 13.1 s,
108 us of simulated time per second, and 85 us/s were extrapolated for the whole bench from
the 1,500-block run. The two full runs then went as follows.

| Phase | Simulated | Wall, a448df5 | Wall, earlier build |
|---|---|---|---|
| power-up, table and loop registers, lock | 0.6 ms | 7 s | 6 s |
| record until FULL | 279.65 ms | 3,237 s (86 us/s) | 3,613 s (77 us/s) |
| readout of 16,777,216 words | 364.7 ms | 4,196 s (87 us/s) | 3,988 s (91 us/s) |
| whole run | 645.0 ms | 7,441 s | 7,608 s |

The two ran side by side on a shared machine, which explains the spread. A few lines of
`progress.log` of the run on a448df5 (wall seconds, simulated ps):

```
       7.4 599400000 mark running
    3231.0 279000000000 progress adc_edges 44640670 sdram_write_beats 16965312 readout_words 0
    3244.6 280250200000 mark ended
    7415.6 643000000000 progress adc_edges 102881543 sdram_write_beats 17039376 readout_words 16685988
    7440.6 644985600000 mark read
```

## Results

| Figure | Both full runs |
|---|---|
| end reason, blocks, data words | FULL, 349,525, 16,777,200 |
| BSN_MONITOR, SDRAM spacing error, slips | 0, 0, 0 |
| start BSN, RECORD_END_BSN | 0x1_FFFF_0100, 0x2_0004_5655 (difference 349,525) |
| ADC clock between the polls that saw start and end | 349,568.7 blocks (end polled every 100 us) |
| set entries, slot counts 3 and 4 | 22,369,600, 19,573,399 and 2,796,200 |
| worst distance of a slot count from a whole number | 0.0004 UI (limit 0.28) |
| recorded phase range | -1 to 5,241 (-0.001 to 5.118 samples) |
| symbols per block | 200 in every block |
| SDRAM busy during the record | 48.2% of clk_sdram cycles, 0.457 write beats per cycle |
| refreshes, longest interval | 85,988, 7.66 us |
| readout | 33,554,432 bridge words in 36,471,753 `usb_clk` cycles, a word offered in all but 3 of them, 8% refused by the host's `usb_txe_n` |
| readout trailer | OK, 16,777,216 words intact |

The SDRAM busy share matches the 48% of Sizes and margins. The record FIFO never filled,
because an overflow would have ended the record with OVERFLOW.

## What is weak or unchecked

The table repeats every block, so a block lost or repeated whole between the packer and the
SDRAM would leave the content unchanged. The bench sees such a fault only through the counts
(BSN monitor, spacing check, RECORD_END_BSN minus the start BSN against the blocks in the
SDRAM). The checker's tests show that a lost part of a block breaks the symbol stream, and
that a lost whole block is caught by the BSN range alone. The last set of a full record has
no slot count, because the trailer with the end phase is dropped at FULL. The record time
against the ADC clock is checked only to within the 100 us polling period. The signal is
clean and without spread, so the loop's tracking is not exercised here; the main-path cases
cover it. The ADC clock keeps running through the readout, which takes more than half of the
wall time. Stopping it there would shorten the run, but the readout would then run under a
clock loss, which is another case.
