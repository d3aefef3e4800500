# Line coverage of the top-level testbench

We build the top-level testbench a second time with Verilator's `--coverage-line` into
`build/tb/coverage/`, run every case from that binary, merge the cases' `coverage.dat` with
`verilator_coverage` and count the lines under `rtl/` per unit folder. A line counts the way
Verilator instruments it: the statements of `always` blocks and each of their branches.
Continuous assignments, declarations and instantiations carry no point, so the files made
only of those (`lawu_pkg`, `host_pkg`, `host_bridge`, `readout`, `sdram_controller`,
`ecp5_blackbox`) are not in the table. The release asks for 90% of these lines over every
case, merged. Nothing is excluded. The lines that no stimulus at the pins can reach are
listed below with their reason and counted as missed.

## Running

```
make coverage JOBS=6                                      # build, every case, then the report
python3 tb/run_cases.py --coverage -j 6                   # the same in two steps
python3 tb/coverage/report.py
tb/coverage/unit.sh                                       # the unit testbenches, separately
```

`report.py` writes `coverage.md` (the table below), `missed.txt` (missed lines per file),
`coverage.json`, `merged.dat` and `merged.info` next to the case folders. It exits with 1 when
the total is below 90%, when a case left no `coverage.dat`, when `verilator_coverage` is
missing or fails, or when a line of its LCOV output is not understood. The coverage build
and all 26 cases took 656 s of wall time at `-j 6`, side by side with the normal run of the
same cases (609 s), so `make coverage` stays outside `make test`.

## Release run

`make coverage PYTHON=python3 JOBS=6` on a clean checkout of commit 77ccd5a (release 1.0),
with `build/` empty, took 540 s beside four full-size place-and-route runs and passed:
3,664 of 3,743 lines, 97.9%. The per-unit figures are those of the table below, except that
`capture` now has 637 lines (the side engine's result port has its own read) and misses the
same 26.

## Release 1.5, commit 3fa8334

`make coverage PYTHON=/usr/bin/python3 JOBS=4` on a clean checkout of 3fa8334, whose RTL is
that of release 1.5 (ec62933), passed in 1,265 s beside the release's other runs: 4,436 of
4,523 RTL lines over 48 cases, 98.1%. Every line of the loop's acquisition count is hit. The
loop folder misses the saturation of `R` (`loop_nco.sv` line 262), which no case drives, and
one line of the phase detector (`phase_detector.sv` line 204). The SDRAM unit misses the same
31 lines as before (`missed.txt` of the run).

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| capture | 637 | 611 | 95.9% |
| host | 634 | 619 | 97.6% |
| sdram | 551 | 520 | 94.4% |
| record | 388 | 386 | 99.5% |
| hist | 337 | 330 | 97.9% |
| loop | 320 | 318 | 99.4% |
| every other unit | 1,656 | 1,652 | 99.8% |
| total | 4,523 | 4,436 | 98.1% |

## Release 1.4, commit 7d93664

`make coverage PYTHON=/usr/bin/python3 JOBS=4` on a clean checkout of 7d93664 passed in 703 s
beside the release's full-size, full-length and ring runs: 4,431 of 4,518 RTL lines over 47
cases, 98.1%.

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| capture | 637 | 611 | 95.9% |
| host | 634 | 619 | 97.6% |
| sdram | 551 | 520 | 94.4% |
| record | 388 | 386 | 99.5% |
| hist | 337 | 330 | 97.9% |
| lock | 277 | 277 | 100.0% |
| every other unit | 1,694 | 1,688 | 99.6% |
| total | 4,518 | 4,431 | 98.1% |

Every line of the rise-stretch copies, of the loop restart and of the sample register
block's own unit decode is hit. The missed lines include the high-half latch of HIST_COUNT_LOW
and PDJ_SUM reads in the histograms (`residual_hist.sv` lines 375 to 377 and 385 to 387), and
the SDRAM unit's missed lines are the same 31 as before (`missed.txt` of the run).

## Release 1.3, commit f1d03b5

`make coverage PYTHON=/usr/bin/python3 JOBS=6` on a clean checkout of f1d03b5, whose RTL and
cases are those of the release commit abc639c (which adds one line to the four-state signal
list), passed in 499 s beside the release's full-size, netlist, full-length and ring runs:
4,346 of 4,431 RTL lines over 39 cases, 98.1%.

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| capture | 637 | 612 | 96.1% |
| host | 626 | 611 | 97.6% |
| sdram | 551 | 520 | 94.4% |
| record | 373 | 368 | 98.7% |
| lock | 264 | 264 | 100.0% |
| every other unit | 1,980 | 1,971 | 99.5% |
| total | 4,431 | 4,346 | 98.1% |

The lock detector with the adjacent-crossing sum is covered in full. The SDRAM unit's missed
lines are still the ring writer's own ends and the wrap, which no top-level case reaches.

## Release 1.3 candidate, commit c66a87c

`make coverage` on a clean checkout of c66a87c (the RTL of cc44b11) passed in 368 s: 98.1%
of 4,396 RTL lines over the 38 cases. The lock detector is covered in full (245 of 245
lines), the record packer at 98.7% and the SDRAM engine with its ring writer at 94.4%, whose
missed lines are the writer's own ends and the wrap, which no top-level case reaches.

## Release 1.2, commit 1ed98d2

`make coverage PYTHON=/usr/bin/python3 JOBS=4` on a clean checkout of the release commit
1ed98d2, with `build/` empty, took 531 s beside the release's CI, full-length and netlist
runs, and passed: 3,790 of 3,872 lines, 97.9%, over the 28 cases. The SDRAM engine has 419
lines with the three compares of the staging count and misses the 22 lines of its first
build, the dropped read of a withdrawn readout request among them.

```
| record | 281 | 276 | 5 | 98.2% |
| sdram | 419 | 397 | 22 | 94.7% |
| total | 3872 | 3790 | 82 | 97.9% |
PASS: line coverage 97.9% from 28 runs
```

## First build of release 1.2, commit a810951

`make coverage PYTHON=/usr/bin/python3 JOBS=4` on a clean checkout of commit a810951, with `build/` empty, took 647 s beside the release's CI, full-size, full-length and
netlist runs, and passed: 3,785 of 3,867 lines, 97.9%, over the 28 cases. The two new lines
are the SDRAM controller's dropped read of a withdrawn readout request, which no top-level
case reaches (a clk_usb reset while a row opens for a readout burst), so `sdram` misses 22
of 414 lines. The readout unit testbench drives that branch in `clk_usb reset in readout`.
Every other unit has the lines and misses of f200840.

```
| sdram | 414 | 392 | 22 | 94.7% |
| total | 3867 | 3785 | 82 | 97.9% |
PASS: line coverage 97.9% from 28 runs
```

## Release 1.1, commit f200840

`make coverage PYTHON=/usr/bin/python3 JOBS=6` on a clean checkout of the release commit
f200840, with `build/` empty, took 566 s beside four full-size place-and-route runs and a
full-length run, and passed: 3,785 of 3,865 lines, 97.9%, over the 28 cases. The lanes with
the level step have 260 lines and miss none, and the conditioning with the gain registers
103 lines and misses none. Every other unit has the lines and misses of b2ef15a.

```
| cond | 103 | 103 | 0 | 100.0% |
| hist | 316 | 313 | 3 | 99.1% |
| lanes | 260 | 260 | 0 | 100.0% |
| total | 3865 | 3785 | 80 | 97.9% |
PASS: line coverage 97.9% from 28 runs
```

## Release 1.1, commit b2ef15a

`make coverage PYTHON=/usr/bin/python3 JOBS=6` on a clean checkout of commit b2ef15a
(release 1.1), with `build/` empty, took 281 s beside four full-size place-and-route runs
and passed: 3,787 of 3,867 lines, 97.9%, over the 28 cases. Every unit but `hist` has the
lines and misses of release 1.0. `hist` grows from 192 to 316 lines with the jitter bins
and misses 3 (99.1%): the read of HIST_COUNT_LOW while a gate or clear runs (missed in
release 1.0 as well), the same read of PDJ_SUM, and the default arm of the unit's state
machine. The two reads while busy are driven in the unit testbenches of the histograms and
of the jitter bins, which are not part of this figure.

```
| hist | 316 | 313 | 3 | 99.1% |
| total | 3867 | 3787 | 80 | 97.9% |
PASS: line coverage 97.9% from 28 runs
```

## Results

Run on commit 5b13ce9 with the RTL of the working tree, in which nine files of `rtl/host`,
`rtl/lanes`, `rtl/record`, `rtl/sdram` and `rtl/top` held edits not yet committed. Before is
the 15 cases of that commit, after is the 26 cases of this change. Every case passed in the
coverage build. The before run was built from the working tree about an hour earlier, when
`host` had 613 lines and `lanes` 258, 3,740 in all.

| Unit | Lines | Before | After | Missed after |
|---|---|---|---|---|
| bsn | 87 | 93.1% | 98.9% | 1 |
| capture | 638 | 93.6% | 95.9% | 26 |
| common | 59 | 100.0% | 100.0% | 0 |
| cond | 102 | 80.4% | 100.0% | 0 |
| flash | 45 | 93.3% | 100.0% | 0 |
| hist | 192 | 98.4% | 99.0% | 2 |
| host | 612 | 91.2% | 96.7% | 20 |
| lanes | 263 | 100.0% | 100.0% | 0 |
| loop | 297 | 95.6% | 99.3% | 2 |
| profile | 547 | 98.5% | 99.8% | 1 |
| readout | 70 | 100.0% | 100.0% | 0 |
| record | 281 | 96.4% | 98.2% | 5 |
| sdram | 412 | 89.8% | 95.1% | 20 |
| snapshot | 104 | 97.1% | 98.1% | 2 |
| top | 35 | 100.0% | 100.0% | 0 |
| total | 3,744 | 94.6% | 97.9% | 79 |

The 15 cases already met the figure. The largest groups they missed were the lane sums
(`cond`, 20 lines), the register read and write paths of `sample_regs`, `reg_file` and the
units, the ADC SPI frames, the loop's clamps to P_MIN and P_MAX, a training that fails, a
record that ends by clock loss or is cancelled before its first sync, and the SDRAM writer's
own ends. The new cases `register_sweep`, `p_clamp`, `train_fail`, `record_clock_loss` and
`record_slips` (Top-level testbench, Cases) reach them. The report's closing lines:

```
| total | 3744 | 3665 | 79 | 97.9% |
PASS: line coverage 97.9% from 26 runs
```

## Lines that no stimulus at the pins can reach

| Lines | Reason |
|---|---|
| `default` arms of state machines whose states are all decoded: capture_merge 156, capture_sequencer 337, capture_side 119, residual_hist 271, bus_master 264, response_stream 206, sample_regs 336, usb_bridge 229, sdram_engine 171 and 673 | no state register can hold another value |
| bsn_source 172 | `default` of the BSN source's read decode, which only sees addresses the source has already claimed |
| snapshot 186, 187 | a parity error needs a flipped bit in the snapshot RAM |
| capture_fifo 90 | the far-side FIFO drifts only if the two capture clocks run at different rates, but both come from the one forwarded ADC clock |
| sample_regs 302, 303 | the unit time-out needs a clk_sample unit that claims an address and never answers, and every unit answers within 15 cycles |
| sdram_engine 316 to 325 | SPACING needs block starts that are not 48 words apart, which the packer never sends, and FULL needs 349,525 blocks (0.28 s of record), which only the full-length run reaches |
| capture_sequencer 247, 248, 298, 299, 323, 324 | the time-outs of the SPI, side and merge steps need an engine that never finishes, and each finishes in a bounded number of cycles |
| capture_sequencer 291 to 293, 313, 314, capture_merge 178, 179 | an alignment or ramp failure after the eye search passed needs an ADC that sends wrong test patterns, which the ADC model does not do |
| record_packer 350 to 355 | the BSN monitor's missing and repeated counts need a BSN source that skips or repeats a number |

## Lines reported missed although the cases run them

Verilator gives no hits to the case items inside functions, so these count as missed even
though the testbench runs them: `window` in capture_pair 86 to 89 and capture_side 435 to 438
(every captured word passes through it) and `descriptor_word` in sdram_engine 388 to 395 (the
descriptors of every record readout are checked word by word). The unit testbenches show the
same for `descriptor_word`.

## Lines that can be reached but are not yet

| Lines | What it takes |
|---|---|
| bus_master 213 to 221, 237, 238, 244, 245, response_stream 168, 169 | a clk_sample, clk_sdram or clk_usb reset, or a clock loss, inside the 0.1 to 0.4 us that a request or response is in flight; the reset cases queue their accesses behind the reset instead |
| capture_clock_monitor 73 | the ADC clock stopping again before a return has been declared |
| residual_hist 207 | a HIST_COUNT_LOW read while a gate runs |
| loop_nco 253, phase_detector 204, ssc_profile 171 | saturation of the ramp integrator, the detector error and the profile deviation, with gains far from those of the loop design |

## Unit testbenches

`tb/coverage/unit.sh` runs `make unit-host unit-record unit-readout unit-py` with a
Verilator wrapper first on the path, which adds `--coverage-line` to every `--binary` build
and gives each run of a binary its own coverage file. The capture testbench builds into a
fixed folder and the four-state run uses Icarus, so both are left out. Over 88 runs the unit
testbenches cover 3,072 of the 3,101 lines they instantiate (99.1%). The record testbench
(`tb_record`) fails in its coverage build only. Each of its register reads there returns the
word of the neighbouring register (RECORD_START_BSN_HIGH returns the start BSN's low word),
while the same registers read correctly in the top-level coverage build and in the normal
unit build. This points to a race in how the testbench takes the read data, and it is not
yet resolved. Its runs are still counted in the figure.

## Checks seen to fail

| Input | Result |
|---|---|
| report on two cases only | `FAIL: line coverage 78.6% is below 90%`, exit 1 |
| report with a case that left no file | `FAIL: no coverage from .../no_such_case/coverage.dat`, exit 1 |
| report on a file that holds no coverage | `FAIL: the merged coverage holds no line of rtl/`, exit 1 |
| `baud80_ssc` judged with the four reads at or above 16.0 lowered to 15.99 | `no NCO_B read caught B at or above 16`, and those reads differ from the model |
| `baud80_ssc` judged with NCO_B read as the low 32 bits of `nco_b` | every read differs from the model |
| `levels_p16` judged with one LEVEL read set to LEVEL_INIT | not the model's value, and `LEVEL read at LEVEL_INIT` |
| `register_sweep` judged with one MEAN_SUM off by one | `sums: no interval of 4 blocks ... gives the MEAN_SUM and POWER_SUM read` |
| `record_slips` judged with the first-slip BSN off by one | `descriptor slip_bsn_low is 0x100a, expected 0x1009` |

## Testbench time

The old and new case sets ran side by side on the same machine, each with
`python3 tb/run_cases.py -j 6` and its own build, the old one from an export of commit
5b13ce9. The split parts of the reset sweep train from power-up again, so together they take
more time than the single case but run in parallel.

| | Cases | Wall time | Longest case |
|---|---|---|---|
| before (commit 5b13ce9) | 15 | 1,074 s | `reset_phase_sweep`, 953 s |
| after | 25 | 626 s | `right_phase_sweep`, 404 s |

In the after run `levels_b3p4` failed, because it then had 1,600 stimulus lines and lane 4
still read LEVEL_INIT for symbol 3 when the LEVEL registers were read. The case went back to
1,800 lines. `record_slips` came later. The final run of all 26 cases, side by side with the coverage run,
took 609 s with `right_phase_sweep` the longest at 362 s (Top-level testbench, Results). That
case took 261 s in the quieter CI dry run of commit 4c4027e, so at the CI's load the longest
case should stay near 4 minutes. CI itself (`.ci/run`) was not run.
