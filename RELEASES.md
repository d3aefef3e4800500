# Releases

## 1.0

Release 1.0 is commit 77ccd5a. Every figure below comes from runs on clean checkouts of that
commit with `build/` empty, recorded in `runs/` (Release 1.0 sections).

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` (`make -j6 test`) with an empty HOME | passed in 1,011 s: 26 of 26 cases, 6 of 6 active planted faults caught |
| Full size | `make full` (seeds 1 to 4, `--placer static`) | clk_sample 92.33 MHz on seed 3 (committed), 82.30 and 88.57 MHz on seeds 1 and 2, every other clock and same-clock hold met on all three; seed 4 placed at an estimated 63.55 MHz and was stopped after 6,839 s of routing, not routed |
| Crossings | `make crossings` on seed 3 | 2,515 paths between two clocks, every one mapped to a row with an allowed capture and below its bound |
| Pin cells | `make io-check` on seed 3 | every register that a budget assumes in an I/O cell is there; bridge output path 9.69 of 10 ns |
| Full length | `make full-length` | a whole record to FULL (349,525 blocks) and its readout, 32 of 32 checks, no missing or repeated block number, 8,193 s |
| Line coverage | `make coverage` | 97.9% of 3,743 RTL lines over 26 cases |
| Netlist smoke test | `make netlist-smoke` | passed, every figure equal to the RTL run (28 minutes) |
| Four-state run | `make fourstate` (in CI) | no X or Z on 151 pins and control signals, planted register caught |

After the release the pin-cell table (`constraints/io_registers.toml`) was tightened to
require the bridge inputs in their I/O cells as well, and the release seed passes it.

What release 1.0 does not meet, or meets only in part, is listed under Known issues in the
README.
