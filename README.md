# lawu-cdr

A PAM4 serial-data acquisition module with spread-spectrum CDR emulation, in SystemVerilog,
for the Lattice ECP5 LFE5U-85F-8BG381C. An external 8-bit ADC at 1.28 GS/s sends 32 LVDS
pairs at 320 Mb/s with a forwarded clock and a frame pair. The module trains and aligns the
pairs, conditions the 16 samples of every 80 MHz cycle, times every PAM4 transition in four
crossing slots fed by 16 level-tracking lanes, and steers a third-order loop and NCO with a
class-weighted phase detector. The NCO's boundaries are the clock that a PAM4 receiver would
recover under down-spread clocking. Around the loop sit a 64-bit block numbering with syncs,
capture buffers, residual histograms per transition class, an SSC profile estimator, a
record of symbols and recovered phase into two SDRAMs with a streaming readout at 200 MB/s,
and access to the configuration flash. A bit-exact Python model stands beside the RTL.

## Test command

```
make test
```

`.ci/run` installs the Debian packages the tests use (make, python3-numpy, python3-pytest,
python3-docutils), checks that Yosys with `read_slang`, Verilator, nextpnr-ecp5, ecppack, ecpmulti and
Icarus are on the path, and runs `make -j6 test PYTHON=/usr/bin/python3 JOBS=6`. That target
checks the generated files, lints the whole top and each unit with Verilator, checks the
constraints' pins, standards and pulls against the pin plan (`make pin-plan`), runs the model's
and the flow tools' unit tests, the unit testbenches and the four-state run of the whole top in
Icarus, runs the top-level testbench on every case, synthesizes the whole design with
`synth_ecp5`, checks the netlist for read bits without a driver and for the kept copies of
LOOP_CONTROL.run (`tools/netlist_drivers.py`), packs it for LFE5U-85F CABGA381 with the LPF (failing on any unconstrained or
unplaced port), and plants the faults of `faults/table.toml`, each of which some check must
catch.

Outside CI:

| Command | What it does |
|---|---|
| `make full` | places and routes the synthesized top on seeds 1 to 4 side by side (`flow/pnr.sh`, `--placer static`), packs the bitstreams, compares every clock with its target, hold included, and runs the pin-cell check on every seed that meets timing; a seed counts as met only when both pass |
| `make crossings` | maps every routed path between two clocks of `build/full/seed3` to a row of the crossing table and checks its capture and bound |
| `make io-check` | lists the cell at every pin of `build/full/seed3`, checks the registers that the interface budgets assume in I/O cells and the routed bridge outputs against their 5.81 ns |
| `make floorplan` | writes the floorplan figures and picture of `build/full/seed3` |
| `make full-length` | a whole record at full rate and its readout in Verilator (about two hours) |
| `make ring-run` | a ring record that wraps the whole record space before a host trigger, read back from its oldest block in Verilator (about 1.6 hours; `RING_BLOCKS=1500` for a dry run of about a minute) |
| `make coverage` | line coverage of the top-level testbench over every case (about 11 minutes at `-j 6`) |
| `make netlist-smoke` | the two smoke cases on the synthesized netlist, every answer equal to the RTL run (about 25 minutes) |
| `make pdj-run` | a known pattern-dependent jitter through the model's bins at 320 and 80 MBd (about 3 minutes, 4.3 GB per process) |
| `make lock-run` | the lock detector's defaults against the model at 320, 160 and 80 MBd: lock time, false-loss margin, signal loss and wrong rates (about 4 minutes) |
| `make acquire-run` | 89,401 loop starts and retrain-length holds in the model, every start phase over a UI in steps of 1/64 sample at 320 and 80 MBd, and whether each acquires (about 20 minutes with 10 processes; `ACQUIRE_MODEL=` runs another commit's model) |
| `make detector-run` | the phase detector's open-loop characteristic at 320 and 80 MBd (about 10 s) |
| `make stop-run` | 512 ADC clock stops in the model over the modulation profile at 320 and 80 MBd, each with its retrain, and whether the loop re-acquires: P in the spread, error below 0.01 UI and lock again (about 6 minutes with 4 processes) |
| `make model` | the Rumur models of the register handshake and of the bridge's write path |
| `make flash-image PRIMARY=… GOLDEN=…` | writes `build/flash/dual_boot.bin`, the whole 32 Mbit flash of the dual-boot layout, and `build/flash/jump_sector.bin`, its last sector with the jump to the golden image at 0x200000 (`tools/flash_image.py`) |

## Layout

| Folder | Contents |
|---|---|
| `spec/` | `lawu.toml`, the one table of fixed-point formats, constants, clocks and registers |
| `doc/` | specification, main-path rules, interface, pin plan, clocks and resets, host protocol, record format, loop design, capture, floorplan, operation, test plan, design review |
| `rtl/` | the design, by unit (`capture`, `cond`, `lanes`, `loop`, `bsn`, `hist`, `profile`, `snapshot`, `record`, `sdram`, `readout`, `flash`, `host`, `top`, `common`, `pkg`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints/` | `adc.lpf`, `board.lpf` and the pin cells that the interface budgets assume (`io_registers.toml`) |
| `model/` | the signal generator, the bit-exact data path and lock detector, the loop design, the TIE run and the lock run |
| `tb/` | the top-level testbench, its checker and runner; `tb/unit/` holds the unit testbenches, `tb/fourstate/` the Icarus run, `tb/netlist/` the netlist smoke test, `tb/coverage/` the coverage report, `tb/full_length/` the full-length run |
| `tests/cases/` | short test cases written by `tools/make_cases.py` from fixed seeds; `tests/fixtures/` holds the one table input that no generator writes |
| `flow/` | synthesis, packing, place-and-route, placement regions, post-route dumps, the crossing map and out-of-context scripts |
| `tools/` | generators and checkers |
| `faults/` | the planted-fault table |
| `runs/` | records of the runs that decided something |

## Status

Release 1.5 is commit ec62933 (VERSION 0x0105). It keeps the features of release 1.4 and
fixes design review row 106: the loop ran off after a restart (at the start of a run and after
a hold of a retrain's length) from start phases near the detector's wrap. After every restart
the loop's ramp path now waits for 256 updates that are not holds (ACQUIRE_UPDATES), so the
loop pulls in as a second-order loop and turns third-order once it has settled
(Specification, Loop and NCO). Its layout runs were made on a clean checkout of ec62933 with
`build/` empty: `make full` on seeds 1 to 4, `make crossings` and `make io-check` on seed 3,
`make full-length` and `make ring-run`. The commits after it add the tests of row 106
(`acquire_start_sweep`, `model/tests/test_acquisition.py`, the loop unit test), the
acquisition and detector runs, records and documents, and change no file under `rtl/`,
`constraints/` or `flow/`; `.ci/run`, `make coverage` and the netlist smoke test ran on a clean
checkout of 3fa8334, one of them. The model runs (TIE, jitter transfer, lock, profile, known
jitter, stop) ran on f9da622, whose model is that of the release. No ECO was made, so no ECO
script or patch is kept. Release 1.4 is commit 7d93664, release 1.3 commit abc639c, release
1.2 commit 1ed98d2, release 1.1 commit f200840 and release 1.0 commit 77ccd5a (`RELEASES.md`).
Every figure below names the commit or run that made it. Full records are in `runs/`, the
review findings in `doc/design_review.rst`, and the testbench results in `tb/README.md`.

| Target | State | Figure | Source |
|---|---|---|---|
| Release 1.5 at full size, every clock met on the committed seed and one other, all four reported | met on all four seeds; the clk_sample aim of 84 MHz is missed on seed 3 | `make full` on a clean checkout of ec62933: clk_sample 95.40, 90.71, 81.59 and 88.39 MHz and clk_sdram 165.78, 153.37, 150.22 and 148.61 MHz on seeds 1 to 4 (seed 3 committed), clk_capture_right 113.0 to 142.3, clk_reg 86.2 to 95.2, clk_usb 113.7 to 129.9 MHz, no hold violation (worst same-clock slack 0.408 ns), the pin-cell check passed on every seed; seed 3's clk_sample is limited by a read path of the sample register block (10.31 of 12.25 ns routing) | `runs/full` (Release 1.5) |
| Loop acquires from every start, at a run start and after a retrain | no start runs off in the model or in the top-level case; one group of random data settles after the 13 us that Interface gives (Known issues) | `make acquire-run` on e834c17 (the loop of the release): 88,454 of 89,401 starts and holds acquire, none runs off (release 1.4: 1,042 failed, among them 52 table starts and 11 hold lengths that ran off; release 1.3: 1,421, run-offs to P_MIN under spread); the one failing group is random PAM4 at 80 MBd with 25 kHz spread, which settles only at 16.8 us after run is set (Known issues); `acquire_start_sweep`, 135 run starts over 59 of the table's 64 cycles, locked with NCO_P within 0.1% 13 us after each in the CI run of 3fa8334 (11 runs failed on release 1.4) | `runs/acquire`, `tb/README.md` |
| Lock indication: lock within 50 us, no false loss, loss on a dead, held or stopped input, no lock at a wrong rate or outside the clamp | met in the model except for random PAM4 without a repeated symbol (Known issues); RTL bit-exact in seven top-level cases | `make lock-run` on f9da622, 190 of 196 cases: lock 19.2 to 25.6 us after the loop start at 320, 160 and 80 MBd (19.2 us in 38 of 66 tracking cases, 17 on release 1.4) for random PAM4, the 0.55 sequence, JP03A, JP03B, the staircase and random data with 14% and 20% outer symbols, no loss over 20 to 99 modulation periods after lock, loss after the signal is removed or held, no lock in any wrong-rate case; random PAM4 without a repeated symbol fails at every rate (6 of 6). `lock_p4`, `lock_baud80`, `lock_flat`, `lock_half_rate`, `lock_clock_stop`, `lock_clock_stop_table` and `ring_lock_loss` pass in the CI run of 3fa8334 | `runs/lock`, `tb/README.md` |
| Event-ended ring record | met in the whole-size run, unit and top-level tests | `make ring-run` on a clean checkout of ec62933: 28 of 28 checks, the ring wrapped once before the trigger in block 361,531, 349,525 blocks read in order from the oldest across the wrap, bus 48.2% busy, 7,158 s beside the other release runs; `ring_host_trigger` and `ring_lock_loss` bit-exact against the model; the ring unit scenarios and the whole-lap unit run | `runs/ring_run`, `tb/README.md` |
| Line coverage, at least 90% | met | `make coverage` on a clean checkout of 3fa8334 (the RTL of ec62933): 98.1% of 4,523 lines over 48 cases, the loop's acquisition count hit in every line, the SDRAM unit 94.4% | `runs/coverage` |
| Smoke test of the synthesized netlist, both cases | passes, outside CI | the steps of `make netlist-smoke` on the netlist of the CI run of 3fa8334, 1,126 s: the smoke case and `gate_record`, every answer, readout word and SDRAM and flash count equal to the RTL run | `runs/netlist` |
| CI | passes | `.ci/run` on a clean clone of 44d2af8 (the release's RTL with its tests and records) with an empty HOME: passed in 954 s on a quiet machine, 48 of 48 cases, 7 of 7 active RTL faults and 1 of 1 constraint fault caught (faults 6 and 9 equivalent); 1,547 s on 3fa8334 beside the release's other runs | this table |
| Every crossing listed, synchronized and bounded in the routed delays | met | release 1.5 (ec62933) seed 3 with the crossing map as committed: all 3,005 paths between two clocks mapped to a row of the crossing table with an allowed capture, tightest 7.80 of 12.5 ns (capture results), 6.05 of 7.5 ns (SDRAM register requests) and 4.62 of 7.5 ns (writer halt and reason) | `runs/full/crossings.md`, `make crossings` |
| Hold | met within each clock; crossings and pins by argument and budgets | release 1.5 (ec62933): no nextpnr hold violation on any of seeds 1 to 4, worst same-clock slack 0.408 ns; crossings need none (synchronizers and held words), pins are covered by the interface budgets; skew of the global networks is not modelled | `runs/full/hold.md`, Clocks and resets (Hold) |
| Every external interface with a timing budget, assumed figures marked | met, the bridge with a margin that depends on placement | release 1.5 (ec62933): a bridge output has 5.81 ns to its buffer (the `usb_clk` trace counted), every `usb_data` bit is one LUT4 behind its registers, worst data bit 4.93, 5.02, 4.86 and 5.54 ns on seeds 1 to 4 (margins 0.88, 0.79, 0.95 and 0.27 ns); every register that a budget assumes in an I/O cell is there (`make io-check`); ADC input eye 2,210 ps against the 8 taps training needs (a budget figure); flash input 8.34 ns of routing on seed 3; all on assumed part figures | `runs/full/io_registers.md`, Interface timing, Host protocol (Timing budget), ADC capture (Input timing budget) |
| Units a third faster than their clock out of context (8.3 ns), and at least 106.7 MHz | floor met; aim missed by the lane array, conditioning, profile estimator and one seed of the loop | the loop with the ramp wait (e834c17) 121.32, 121.42 and 115.78 MHz on seeds 1 to 3 (114.72 and 113.80 on release 1.4); release 1.1 (f200840): lane array 109.03, 110.18 and 108.25 MHz, residual_hist with the jitter bins 136.48, 128.53 and 122.96 MHz; phase detector 120.2 MHz (fcb3e33), conditioning 115.5 MHz; on the RTL of release 1.4 (7d93664), seeds 1 and 2: sample register block 157.83 and 152.53 MHz, capture sequencer 145.45 and 140.11 MHz against 75 MHz, merge 176.40 and 164.83 MHz; the units with the request cancel 120 MHz or more except the profile estimator (113.07 and 111.43 MHz, on 73e3896); lock detector 142.01 and 140.77 MHz (release 1.3) | `runs/ooc` |
| SSC tracking TIE below 0.02 UI at 0.5%, 25 to 40 kHz, nominal gain and 20% low | met | worst 0.0145 UI (320 MBd, 40 kHz, gain 20% low) at LOOP_DELAY 12, every figure unchanged on f9da622 with the ramp wait | `runs/tie` |
| Loop back in lock after every ADC clock stop under down-spread | met, in the model | `make stop-run` on f9da622: 512 of 512 stops re-acquire (320 and 80 MBd, nominal gain and 20% low, triangle and sine at 25 to 40 kHz, 16 profile phases), latest settling 386 and 502 updates at 320 MBd (500 and 635 on release 1.4), relock 19.2 to 26.1 us; `make acquire-run`: every retrain-length hold of 16,800 to 17,310 cycles in eight cases | `runs/stop`, `runs/acquire` |
| Loop design and jitter transfer | done | at LOOP_DELAY 12: crossover 726 kHz, phase margin 37.2 deg, peaking 3.95 dB (4.63 dB with the gain 20% low); the bit-exact jitter transfer at 160 and 80 MBd within 0.13 dB of the linear model below 2 MHz, unchanged on f9da622; the detector is linear within 0.25 to 0.31 UI at 320 MBd (`make detector-run`), and the linear loop with its wrap settles in 374 and 504 updates at 320 MBd | `doc/loop_design.rst`, Specification (Loop and NCO), `runs/tie`, `runs/detector` |
| Crossing-to-NCO latency at most 16 cycles | met, no spare cycle | CI run of 3fa8334: at most 16 cycles in every case, 14 to 16 in all but `retrain_outcomes`, whose summary gives 13 where judging its trace again gives 14 (Known issues) | testbench, every case |
| RTL matches the model bit for bit on short frames | met | every set of every case of the CI run of 3fa8334, with the lock detector's events, block numbers and status and the ring records; `make_cases.py --check` regenerates all 48 cases byte for byte | `tb/README.md` |
| Testbench cases | 48 of 48 pass | CI run of 3fa8334; `acquire_start_sweep` is new and fails on release 1.4's RTL (11 of 135 runs) | `tb/README.md` |
| No unknown control output after reset (Icarus) | met, in CI | CI run of 3fa8334: no X or Z on the pins and unit-boundary controls from the first edge after each reset, the pin levels during every reset and the PLL lock, and a scenario with the ADC clock absent and a forced PLL loss; a planted run copy without its clear is caught | `runs/fourstate`, `make fourstate` |
| Retrain within 1 ms after an ADC clock stop | met | at most 235.3 us computed for a run and 436.5 us for a run that follows an abandoned one (Capture, Training); 222.2 us in `clock_stop` on cf992de; 270 to 406.6 us after each return or reset in `train_stop_sweep`, `train_stop_marker` and `train_reset_sweep`, all within their limits in the CI run of 3fa8334 | Capture (Training), `tb/README.md` |
| Readout at 200 MB/s | met | 8,192 words in 8,192 clk_usb cycles with no stalls, 64 MiB in 33,554,432 cycles, nothing lost or repeated under 30% stalls | readout unit testbench, commit 357dbe2 |
| Record at 240 MB/s within 70% of the SDRAM's peak | met | 48.2% of the bus busy over a whole record and over a whole ring, refresh gaps at most 7.66 us (full-length and ring runs of ec62933) | `runs/full_length`, `runs/ring_run` |
| Full-length run at 1.28 GS/s with no missing block number | met | release 1.5 (ec62933): a whole record to FULL (349,525 blocks) read back through the bridge, 32 of 32 checks, no missing or repeated block number, BSN monitor and overflow at zero, 7,055 s of simulation beside the other release runs | `runs/full_length` |
| SSC profile depth and rate within their tolerances | met in 24 of 24 cases, shape in 23 of 24 | 320 and 80 MBd, 0.1 and 0.5%, 25 to 40 kHz, triangle and sine, run again on f9da622 with the ramp wait; the sine at 0.1% and 40 kHz misses the shape tolerance (3.30% against 3.24%) | `runs/profile` |
| Every port with pin and I/O standard | met | 132 ports, 166 of 205 pins, checked in CI; from release 1.2 the pulls and terminations too (`make pin-plan`), and the packed configuration of 1ed98d2 gives PULLMODE NONE on every input but `reset_n` (UP) | `flow/pack.sh`, `doc/pin_plan.rst`, `runs/pin_plan` |
| Size about 48,600 LUTs | exceeded | release 1.5 (ec62933): 61,040 LUT4 in synthesis (45,656 LUT4 and 7,692 CCU2C counted twice), 38,551 flip-flops, 103 DP16KD, 79 MULT18X18D; release 1.4 (7d93664) 60,899 LUT4, release 1.0 (77ccd5a) 55,912 LUT4 | `doc/specification.rst` (Resources, Field upgrade) |
| Planted faults caught | met | CI run of 3fa8334: 8 of 8 active faults caught (7 RTL by the unit testbench of their own folder, 1 constraint by the port check), faults 6 and 9 shown equivalent by induction proofs and kept listed, baselines pass | `faults/table.toml` |
| CI time about 20 minutes | met on a quiet machine | 954 s for `.ci/run` on 44d2af8 in a fresh clone with an empty HOME on a quiet machine; 1,547 s on 3fa8334 beside the full-size, full-length, ring, coverage and netlist runs of the release | |
| Interface complete enough to verify from | done, tests partly open | a test plan written from the interface, register map and host protocol alone; its 204 questions answered in those documents; every outcome has a test (`runs/interface` lists where the documents and the design disagreed) | `doc/test_plan.rst`, `runs/interface` |
| Field upgrade within a tenth | met, built in release 1.1 | whole-design synthesis of f200840 per unit: lanes and histograms grow by 2,122 LUT4, 4 EBR and no MULT18X18D, which is 62%, 62% and 0% of the tenth of release 1.0 (3,397 LUT4, 6.5 EBR, 3.7 MULT) and 80%, 63% and 0% of the tenth of the customer's estimates (2,660 LUT, 6.4 RAM, 4.8 multipliers); same device, pins and clocks | `doc/specification.rst` (Field upgrade), `doc/design_review.rst` |
| Known pattern-dependent jitter recovered by the bins | met, in the model | 192 of 192 bins at 320 MBd and at 80 MBd, with 0.5% down-spread at 33 kHz, ISI, noise and random jitter; on f9da622 (`make pdj-run`, seeds 71 and 72) the worst bin at 0.12 and 0.18 of its tolerance | `runs/pdj`, `make pdj-run`, specification (Recovery of a known jitter) |

Known issues of release 1.5:

- Random PAM4 at 80 MBd with a 25 kHz spread that starts at the bottom of the triangle, at the
  design gains, settles within 0.01 UI of a settled loop only about 16.8 us after run is set
  (947 of 1,024 start phases, and 952 on release 1.4), past the 13 us that Interface (Lock,
  tracking and latency) lets a test assume. The lanes' level trackers, which start from
  LEVEL_INIT at every run start, set the time, not the loop; a restart after a hold keeps the
  levels (`runs/acquire`). Interface now states the exception. It is not fixed.
- The acquisition run covers the model only, one UI of B_INIT, 320 and 80 MBd, the ends of the
  spread and 25 and 40 kHz triangles, and holds without the clock stop of a real retrain. Its
  random-data times (up to 706 updates at 320 MBd and 951 at 80 MBd) lie above the linear
  figures of Loop and NCO (374 and 504), which model neither the levels nor the detector's
  noise. `acquire_start_sweep` covers 59 of the table's 64 run-start cycles at 320 MBd and the
  design gains only, and the top level never sweeps a restart after a hold, because a retrain
  cannot be placed against the NCO (`tb/README.md`).
- The summary of the CI run of 3fa8334 gives a shortest crossing-to-NCO latency of 13 cycles
  for `retrain_outcomes`, one below the pipeline's shortest path, while judging the same
  case's kept trace again (`run_cases.py --judge`) gives 14 to 15, as release 1.4 did. The
  difference was not traced. The limit of 16 is checked and met in both.
- The top-level checker applies a case's LANE_OFFSET from its first trace row, so a case that
  writes LANE_OFFSET after idle data fails on the idle cycles. `acquire_start_sweep` puts its
  lane errors into the table codes instead. `tests/cases` holds 4.65 MB against the 5 MB
  limit of its size test.
- Full size: seed 3, the committed seed, closes clk_sample at 81.59 MHz, below the aim of
  84 MHz, on a read path of the sample register block, and the seeds still spread widely:
  clk_sdram ranged from 121.34 to 165.78 MHz over the eight seeds of releases 1.4 and 1.5 with
  no change to the SDRAM engine. No placement box for the engine was tried.
- The bridge outputs meet the 5.81 ns of their budget on every seed, seed 4 by 0.27 ns: the
  placer may put a data LUT anywhere in the bridge region. Every bridge figure of the budget is
  assumed.
- The loop starts from P_INIT + 0.244% and restarts there after 256 hold entries in a row,
  which assumes that P_INIT is the nominal rate, as the specification defines it. A host that
  writes P_INIT at the middle of a down-spread gets up to about 0.49% of error at each restart,
  which the acquisition run tried only as a steady transmitter at the bottom of the spread.
- The stop run covers the model only, at 320 and 80 MBd, without a transmitter offset in ppm.
  The error after settling reaches 0.0076 UI at 80 MBd against 0.01 UI. The retrain's timing
  in it is taken from the documents, not from the RTL (`runs/stop`).
- Training runs take up to 235.3 us, and up to 436.5 us after an abandoned run. While the
  sequencer waits for an engine of an abandoned run (up to 201.1 us) STATUS.training_busy is
  low, so a host ADC_SPI frame written then goes out at once, as Host protocol states for
  abandoned runs. A late deskew pattern is judged in the top-level cases only by the run
  passing, since PAIR_TAP is not compared.
- The race cases reach their windows by stepping time: `clock_stop_requests` in 4 ns steps,
  `bsn_restart_monitor` by where each restart lands, `snapshot_status_sweep`,
  `over_rate_run_clear` and `acquire_start_sweep` by fixed delays that suit today's command
  latency and fail with a clear message if it moves. `interface_outcomes` still accepts
  BSN_MONITOR 0 or 65,535 after its restart, so only `bsn_restart_monitor` checks that rule
  exactly.
- A clk_sample reset within two cycles of a rise of over-rate or of the detector's lock
  clears the stretched copy, so that rise can still be lost.
- Out of context the profile estimator (113.07 and 111.43 MHz), the lane array, the
  conditioning and seed 3 of the loop (115.78 MHz) miss the 8.3 ns aim and meet the 106.7 MHz
  floor. The lock detector with its held copy of `L` was not timed alone.
- Random PAM4 without a repeated symbol still misses the lock target at every rate
  (RELEASES.md, 1.3, design review row 86).
- Size: 61,040 LUT4 in synthesis, 38,551 flip-flops, 103 DP16KD and 79 MULT18X18D, against
  the customer's 48,600 (26% over).
- SSC profile shape is missed in 1 of 24 model cases, and the dual boot has not been tried on
  a board (RELEASES.md, 1.2).
- Still open from the lists at releases 1.2 and 1.3 (RELEASES.md): hold across clocks and
  the skew of the global networks are not timed, the interface budgets rest on assumed part
  figures, the netlist smoke test runs outside CI and covers two cases, the LED heartbeat is
  out of the four-state run's reach, the dual-boot jump sector's format rests on public
  generators, the jitter-bin window under down-spread and the PDJ_SETS stop are tested only in
  the unit testbench, the known-jitter tolerance is conservative, lock is specified only for
  signals with 0.55 transitions per UI and an eighth of outer symbols, the adjacent-crossing
  carry is told apart only by unit and model tests, and the ring's top-level cases never wrap.

Other limits:

- Placement regions through nextpnr's Python API are followed by the static placer except
  for a few cells. The bridge region and the box for the detector, the loop and the NCO are
  always on; the optional box for the conditioning, the lane levels and the look-ahead
  decisions met 89.6 MHz on one seed of an earlier netlist where the unconstrained placement
  missed, and stays off (`runs/full/regions.md`). The cells outside a region are reported
  for information only.
- The bit-exact model runs at 10,000 to 20,000 sets per second, so long runs go in parallel.
- The ECP5 primitive models were written without Lattice's documents at hand; they assume
  that IDDRX2F's Q0 is the oldest bit and that DELAYF's DIRECTION low adds delay. A reversed
  bit order would fail the ramp check in training rather than pass wrong data. The DP16KD and
  MULT18X18D models of the netlist smoke test are checked against the RTL that Yosys mapped,
  not against the device.
- The testbench cannot place an access exactly in the first cycle after a reset ends,
  because commands cross the bridge first; it queues accesses right behind each reset. The
  unit testbenches place such accesses where the top level can't.
- A clk_usb reset inside a readout's data can come only from a loss of the bridge clock,
  which the top-level testbench can't produce, so it is tested in the readout unit testbench.
