# Ring record in Verilator

The ring record must keep the 0.28 s before its trigger, wrap the record space without a
gap and read back from its oldest block in order (Specification, Event-ended record). We
recorded a ring on the pins of `lawu_cdr_top` with the full-length bench, wrapped the whole
space once, ended it with a host trigger and read the whole ring back through the bridge
from the address in descriptor word 11. Every table period carries its own number in ten of
its symbols, so a block missing, repeated or out of order shows in the readout. The bench,
its script and its checks are described in `tb/full_length/README.md`.

## Dry runs

`make ring-run RING_BLOCKS=1500` triggers after 1,500 blocks, so the ring does not wrap. On
commit dc22799 it passed all 28 checks in 97 s of wall time (61 s of build): 2,502 blocks
read back from word 16 in order, the trigger in block 1,501, bus busy 48.2% of the SDRAM
cycles.

Planted fault: with the readout started one block past the oldest block
(`--plant-oldest 48`, commit 96c704a with the ring writer), the run failed three checks:

```
FAIL readout start: read from 64, oldest block at 16
FAIL slot counts: 2 sets off, first set 102463 (block 1600)
FAIL blocks in order: 147 symbols outside the digits differ from the table, first symbol 320201
```

The last block read then lies past the newest one. A ring read one block late across the
wrap ends with its oldest block instead, which `tb/full_length/test_check_ring.py` plants on
a synthetic stream (`1059 then 1000`).

## Whole ring
`make ring-run` ran on commit 7fb9d22 (`tb/full_length/ring_run.py --build build/ring_final`)
and passed all 28 checks in 5,040 s of simulation beside other work. The ring ran 361,531
blocks before the host trigger, so it had wrapped the whole space once and 12,006 blocks
more, and ended with TRIGGER after 362,532 blocks (290.0 ms). The descriptor said wrapped,
kept 16,777,200 words from address 624,352 (block 13,007 of the space), and named the
trigger's block 361,531, which the ADC clock edges put at 361,530.4 blocks after the
running poll. The readout of 65,536 pages from that address gave 349,525 table periods,
numbered 13,263 to 362,787 one after the other across the wrap, every set within 0.0005 UI
of a whole slot count, and the bus was busy 48.2% of the SDRAM cycles while the ring ran,
against the 70% allowance. The same run on commit 96c704a, whose SDRAM engine predates the
one merged since, gave the same figures in 7,142 s.

| Commit | Checks | Trigger block | Blocks | Oldest address | Periods in order | Bus busy | Wall time |
|---|---|---|---|---|---|---|---|
| 96c704a | 28 of 28 | 361,531 | 362,532 | 624,352 | 349,525 | 48.24% | 7,142 s |
| 7fb9d22 | 28 of 28 | 361,531 | 362,532 | 624,352 | 349,525 | 48.24% | 5,040 s |
| cb5b6d1 | 28 of 28 | 361,531 | 362,532 | 624,352 | 349,525 | 48.24% | 4,707 s |
| abc639c (release 1.3) | 28 of 28 | 361,531 | 362,532 | 624,352 | 349,525 | 48.24% | 4,970 s |
| 7d93664 (release 1.4) | 28 of 28 | 361,531 | 362,532 | 624,352 | 349,525 | 48.24% | 4,608 s |
| ec62933 (release 1.5) | 28 of 28 | 361,531 | 362,532 | 624,352 | 349,525 | 48.24% | 7,158 s |

Release 1.5 (ec62933) ran on a clean checkout beside the release's other runs on a loaded
machine, hence the wall time. Its report, kept as `report_ec62933.json`, differs from release
1.4's only in the descriptor's start P (0x28F5C27B against 0x28F5C26F), as the loop now
acquires with its ramp path off, and in the times.

The release 1.3 run is `make ring-run PYTHON=/usr/bin/python3` on a clean checkout of
abc639c with `build/` empty, beside the release's other runs. Its simulation and checks
finished and wrote the report (28 of 28 checks, every figure of the table as on 7fb9d22),
but the console line of the make target was lost when the shell that started it ended, so
the pass is read from the report. The release 1.4 run, on a clean checkout of 7d93664 in the same way,
printed `ring run: 28 of 28 checks passed`, and its report differs from release 1.3 only in
the descriptor's start P (0x28F5C26F against 0x28F5C138), because the loop now starts from
its restart value, and the end phase by one LSB. The reports are kept as
`report_96c704a.json`, `report_7fb9d22.json`, `report_abc639c.json` and
`report_7d93664.json`. The run uses only
the host trigger and a clean signal, so the other trigger sources and a ring cut inside a
block after the wrap are left to the ring unit testbench (`make unit-ring-wrap`).
