# sdram_engine out of context

The SDRAM engine runs on clk_sdram at 133.33 MHz. The first build of release 1.2 (commit
a810951) missed that clock at full size on seeds 2 and 4 (130.06 and 127.31 MHz,
`runs/full`). The worst path of
seed 2 went from the command register through `stage_take` and the staging adder into the
`data_ready` flag, eight levels of logic with 5.15 ns of routing in 7.69 ns. Commit 1ed98d2
decides `data_ready` from the staged count before the cycle's change, with the increment and
the take choosing among three compares of that count, so the adder leaves the path. A Yosys
SAT proof over every count, accept, take and drop showed the new form equal to
`staged_next >= 8`, 5-bit wrap included, and failed on a planted compare with 6 in place of 7.
The proof was run by hand and is not committed.

Both commits were timed alone with the register wrapper of `flow/ooc.sh` on two seeds, on a
machine shared with a full-length run and a full-size run:

```
SEED=N flow/ooc.sh sdram_engine build/ooc_sN 133.33 rtl/common/sync2.sv rtl/sdram/sdram_engine.sv
```

| Commit | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| a810951 (first build of release 1.2) | 176.09 MHz | 172.47 MHz | `read_valid` line into the descriptor shift enable |
| 1ed98d2 (release 1.2) | 187.86 MHz | 180.44 MHz | the wrapper's `read_request` register into the staging count, and into the descriptor shift enable |

The engine alone is a third faster than its clock in both, so the misses at full size come
from the placement stretching its paths, and the change buys margin rather than closing a
path that fails alone. The full-size result of 1ed98d2 is in `runs/full`.
