# Releases

## 1.3 (not yet released)

Release 1.3 adds the lock indication and the event-ended ring record (Specification, Lock
detector and Event-ended record) with VERSION 0x0103, and the closure changes of the sample
clock and the SDRAM engine. Its first RTL candidate was commit cc44b11, whose synthesized netlist leaves two copies of
the loop's run input without a driver; commit 540ff03 fixes that and is not yet run at full
size. No commit is release 1.3
yet: the candidate meets every clock on the committed seed 3 and on seed 4 but misses on
seeds 1 and 2, and its full-length run, the ring run on the candidate commit and the
floorplan are not done. The figures so far are in the README status.

## 1.2

Release 1.2 is commit 1ed98d2. It keeps the data path of release 1.1 and fixes the three
faults that the tests of the interface outcomes found in it (design review findings 56, 57
and 59): a stop in the sync cycle of an armed record no longer leaves a half-started record
at the SDRAM writer, the SDRAM controller no longer grants a readout burst whose request a
clk_usb reset withdrew while the row opened, and the single-ended inputs carry no pull, as
the interface gives them. The SDRAM engine decides `data_ready` without its staging adder,
which gives clk_sdram the margin that the first build lacked. VERSION reads 0x0102. It is
written to flash as the primary image with release 1.0 as the golden one, as release 1.1 was
(operating section, Writing an upgrade to flash). Every figure below comes from runs on
clean checkouts of that commit with `build/` empty, recorded in `runs/` (Release 1.2
sections).

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` (`make -j6 test`) with an empty HOME | passed in 516 s beside the other release runs: 28 of 28 cases, 7 of 7 active planted faults caught, fault 6 equivalent, the pin plan check and the four-state pin levels passed |
| Full size | `make full` (seeds 1 to 4, `--placer static`) | clk_sample 91.74 MHz on seed 3 (committed), 94.26, 91.04 and 88.09 MHz on seeds 1, 2 and 4; every other clock and same-clock hold met on all four, worst hold slack 0.408 ns |
| Crossings | `make crossings` on seed 3 | 2,515 paths between two clocks, every one mapped to a row with an allowed capture and below its bound |
| Pin cells | `make io-check` on seed 3 | every register that a budget assumes in an I/O cell is there; bridge output path 8.79 of 10 ns |
| Full length | `make full-length` | a whole record to FULL (349,525 blocks) and its readout, 32 of 32 checks, every figure equal to release 1.1, 4,971 s |
| Line coverage | `make coverage` | 97.9% of 3,872 RTL lines over 28 cases |
| Netlist smoke test | `make netlist-smoke` | passed, every figure equal to the RTL run and to release 1.1 (1,641 s) |
| Four-state run | `make fourstate` (in CI) | no X or Z on 151 pins and control signals, pin levels during every reset as the interface gives them, planted register caught |
| Out of context | `SEED=N flow/ooc.sh sdram_engine` | 187.86 and 180.44 MHz against 133.33 MHz on seeds 1 and 2 |

The lanes, histograms, loop, conditioning and model are those of release 1.1, so their
out-of-context figures, the SSC tracking TIE and the known-jitter run stand from it and were
not run again.

The first build of release 1.2, commit a810951, had every change but the one in the SDRAM
engine. It passed CI (656 s), coverage (97.9%), the netlist smoke test, crossings and io-check
and make full-length (32 of 32 checks), but met every clock only on seeds 1 and 3. Seed 2 missed clk_sdram (130.06 MHz) in
the staging path that the release changes, and seed 4 missed clk_sample and clk_sdram (77.12
and 127.31 MHz). It is not a release. What release 1.2 does not meet, the dual boot untried on
a board among it, is listed under Known issues in the README.

## 1.1

Release 1.1 is commit f200840. It adds the pattern-dependent jitter bins (specification,
Field upgrade): 192 bins per bank, averaged per class and the two symbols before its
from-level, four banks of one 512x36 block RAM each beside the histograms, read through
PDJ_* registers, with VERSION 0x0101. Its lanes form the level step without the difference
(specification, Lanes and slots), which brings the lane array above its out-of-context floor,
and the conditioning registers the lane gains beside its multipliers. It is meant to be
written to flash as the primary image with release 1.0 as the golden one, with the jump sector
from `make flash-image` (specification, Flash map and boot; operating section, Writing an
upgrade to flash). Every figure below comes from runs on clean checkouts of that commit with
`build/` empty, recorded in `runs/` (Release 1.1 sections). Release 1.2 fixes three faults
that were found in it later.

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` (`make -j6 test`) with an empty HOME | passed in 1,058 s beside the other release runs: 28 of 28 cases, 7 of 7 active planted faults caught, fault 6 equivalent |
| Full size | `make full` (seeds 1 to 4, `--placer static`) | clk_sample 88.22 MHz on seed 3 (committed), 90.33 and 94.96 MHz on seeds 1 and 2; every other clock and same-clock hold met on all four, worst hold slack 0.327 ns; seed 4 misses clk_sample at 73.21 MHz |
| Crossings | `make crossings` on seed 3 | 2,515 paths between two clocks, every one mapped to a row with an allowed capture and below its bound |
| Pin cells | `make io-check` on seed 3 | every register that a budget assumes in an I/O cell is there; bridge output path 8.72 of 10 ns |
| Full length | `make full-length` | 32 of 32 checks, FULL after 349,525 blocks, every figure equal to b2ef15a and release 1.0, 4,484 s (run after the release note, on a clean checkout of f200840) |
| Line coverage | `make coverage` | 97.9% of 3,865 RTL lines over 28 cases |
| Netlist smoke test | `make netlist-smoke` | passed, every figure equal to the RTL run (1,869 s) |
| Four-state run | `make fourstate` (in CI) | no X or Z on 151 pins and control signals, planted register caught |
| Out of context | `SEED=N flow/ooc.sh lane_array` | 109.03, 110.18 and 108.25 MHz on seeds 1 to 3, floor of 106.7 MHz met, 8.3 ns aim missed; residual_hist unchanged since b2ef15a (136.48, 128.53 and 122.96 MHz) |

Growth of the lanes and histograms together against release 1.0, from the whole-design
synthesis counted per unit: 2,122 LUT4, 4 EBR and no MULT18X18D. That is 62%, 62% and 0% of a
tenth of release 1.0 (3,397 LUT4, 6.5 EBR, 3.7 MULT18X18D) and 80%, 63% and 0% of a tenth of
the customer's estimates (2,660 LUT, 6.4 RAM, 4.8 multipliers). The crossing-to-NCO latency
stays at 14 to 16 cycles in every case, and the 26 cases of release 1.0 pass unchanged. The
model has not changed since b2ef15a, so the SSC tracking TIE (worst 0.0145 UI) and the
known-jitter run (192 of 192 bins at 320 and 80 MBd, `runs/pdj`) stand and were not run
again.

The first build of release 1.1, commit b2ef15a, passed every release run above with all four
seeds met (clk_sample 86.46 to 92.96 MHz), but its lane array missed the out-of-context floor
on two of three seeds (105.19, 106.95 and 104.99 MHz). Commit 37cc230 added the level step
and missed clk_sample on the committed seed (78.52 MHz on the gain stage). Neither is a
release. What release 1.1 does not meet, the dual boot untried on a board among it, is listed
under Known issues in the README.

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
