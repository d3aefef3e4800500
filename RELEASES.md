# Releases

## 1.5

Release 1.5 is commit ec62933. It adds no feature to release 1.4 and fixes design review row
106. After every restart of the loop (the holds that open a run, and every hold entry from the
256th in a row on) the ramp path waits for ACQUIRE_UPDATES (256) updates that are not holds,
so the loop acquires as a second-order loop and turns third-order once it has settled. On
release 1.4 a start phase near the detector's wrap let the third-order loop wind its ramp
integrator up and run off, at a run start and after a hold of a retrain's length. VERSION
reads 0x0105. It is written to flash as the primary image with release 1.0 as the golden one
(operating section, Writing an upgrade to flash). The layout runs come from a clean checkout
of ec62933 with `build/` empty. The CI, coverage and netlist runs come from a clean checkout of
3fa8334, which adds the new case and model test and changes no file under `rtl/`,
`constraints/` or `flow/`, and the model runs from f9da622, whose model is that of the
release. All are recorded in `runs/`.

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` (`make -j6 test`) with an empty HOME | passed in 1,547 s on 3fa8334 beside the other release runs and in 954 s on 44d2af8 on a quiet machine: 48 of 48 cases, 7 of 7 active RTL and 1 of 1 constraint faults caught, faults 6 and 9 equivalent |
| Full size | `make full` (seeds 1 to 4, `--placer static`) | every clock, same-clock hold and the pin-cell check met on all four seeds: clk_sample 95.40, 90.71, 81.59 (seed 3, committed) and 88.39 MHz, clk_sdram 165.78, 153.37, 150.22 and 148.61 MHz |
| Crossings | `make crossings` on seed 3 | 3,005 paths between two clocks, every one mapped to a row with an allowed capture and below its bound |
| Pin cells | `make io-check` on seed 3 | passed; bridge data pins 4.86 ns from clock to pin on seed 3 against 5.81 ns (4.93, 5.02 and 5.54 ns on seeds 1, 2 and 4) |
| Netlist smoke test | the steps of `make netlist-smoke` on 3fa8334 | both cases passed, every answer equal to the RTL run (1,126 s) |
| Full length | `make full-length` | a whole record to FULL (349,525 blocks) and its readout, 32 of 32 checks, 7,055 s of simulation |
| Ring run | `make ring-run` | wrapped once before the host trigger in block 361,531, 349,525 periods read in order from the oldest block, bus 48.2% busy, 28 of 28 checks, 7,158 s |
| Line coverage | `make coverage` on 3fa8334 | 98.1% of 4,523 RTL lines over 48 cases |
| Four-state run | `make fourstate` (in CI) | no X or Z on the pins and control signals, pin levels during every reset, planted run copy without its clear caught |
| Acquisition | `make acquire-run` on e834c17, and with `ACQUIRE_MODEL` on release 1.4's model | 88,454 of 89,401 starts and holds acquire and none runs off (release 1.4: 1,042 failed); random PAM4 at 80 MBd with 25 kHz spread settles at 16.8 us, past 13 us, on both |
| Clock stops | `make stop-run` on f9da622 | 512 of 512 stops re-acquire, latest settling 386 and 502 updates at 320 MBd |
| TIE, transfer, lock, profile, known jitter | `tie_run.py`, `transfer_run.py`, `make lock-run`, `profile_run.py`, `make pdj-run` on f9da622 | TIE and jitter transfer unchanged; lock 19.2 to 25.6 us, 190 of 196 as before; profile 23 of 24 as before; 192 of 192 bins at both rates |
| Out of context | `flow/ooc.sh loop_nco` | 121.32, 121.42 and 115.78 MHz on seeds 1 to 3 |

What release 1.5 does not meet is listed under Known issues in the README: the slow settling
of random PAM4 at 80 MBd after a run start, the clk_sample aim on seed 3, random PAM4 without a
repeated symbol in the lock run, size, profile shape and the dual boot untried on a board
among it.

## 1.4

Release 1.4 is commit 7d93664. It adds no feature to release 1.3 and fixes the faults of
design review rows 94 to 105. The capture engines wait 64 sample cycles and the pin latency
after every pattern change, and a training run starts only once every engine has answered
its last command. A request answered CLOCK_ABSENT leaves no trace in the sample register
block or any unit, and the units apply writes and latch high halves in the answer edge.
SNAPSHOT_STATUS and STATUS show armed or done, busy or failed, through the end of a fill or a
failed run. Over-rate and the detector's lock cross into clk_reg from copies whose rises last
three cycles. A misplaced block start ends a record without a BSN_MONITOR count. The loop
restarts at P_INIT + 0.244% with R = 0 after 256 hold entries in a row and at the start of a
run, so it re-acquires after an ADC clock stop under down-spread. The bridge output budget
counts the `usb_clk` trace and allows 5.81 ns to the buffer, and every `usb_data` bit leaves
through one LUT4. The sample register block decodes the unit ranges itself. VERSION reads
0x0104. It is written to flash as the primary image with release 1.0 as the golden one
(operating section, Writing an upgrade to flash). Every figure below comes from runs on clean
checkouts of 7d93664 with `build/` empty unless the row says otherwise, recorded in `runs/`.

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` (`make -j6 test`) with an empty HOME | passed in 682 s beside the other release runs: 47 of 47 cases, 7 of 7 active RTL and 1 of 1 constraint faults caught, faults 6 and 9 equivalent |
| Full size | `make full` (seeds 1 to 4, `--placer static`) | seeds 1 to 3 meet every clock, same-clock hold and the pin-cell check: clk_sample 81.45, 88.38 and 97.58 MHz (seed 3, committed), clk_sdram 135.12, 137.61 and 158.18 MHz; seed 4 misses clk_sdram at 121.34 MHz (clk_sample 96.02 MHz); 25 to 39 minutes per seed |
| Crossings | `make crossings` on seed 3 | 3,005 paths between two clocks, every one mapped to a row with an allowed capture and below its bound, with the crossing map of 4521790; the map of 7d93664 leaves 603 paths of three moved capture blocks without a row |
| Pin cells | `make io-check` on seed 3 | passed; bridge data pins at most 4.65 ns from clock to pin against 5.81 ns (4.99, 5.74 and 5.34 ns on seeds 1, 2 and 4) |
| Netlist smoke test | the steps of `make netlist-smoke` | both cases passed, every answer equal to the RTL run (584 s) |
| Full length | `make full-length` | a whole record to FULL (349,525 blocks) and its readout, 32 of 32 checks, 4,498 s of simulation |
| Ring run | `make ring-run` | wrapped once before the host trigger in block 361,531, 349,525 periods read in order from the oldest block, bus 48.2% busy, 28 of 28 checks, 4,608 s |
| Line coverage | `make coverage` | 98.1% of 4,518 RTL lines over 47 cases |
| Four-state run | `make fourstate` (in CI) | no X or Z on 163 pins and control signals, pin levels during every reset, planted run copy without its clear caught |
| Clock stops | `make stop-run` on b162bbf (the model of 7d93664) | 512 of 512 stops re-acquire; the loop of release 1.3 failed 11 |
| Known jitter | `make pdj-run` | 192 of 192 bins at 320 and at 80 MBd |
| Out of context | `flow/ooc.sh` on the changed units | loop 114.72 and 113.80 MHz, sample register block 157.83 and 152.53 MHz, capture sequencer 145.45 and 140.11 MHz, merge 176.40 and 164.83 MHz |

The lock, TIE and profile runs were repeated on d67ef72, whose model is that of the
release: the TIE and profile figures are unchanged, and lock after a loop start is 19.2 to
25.6 us as before, 25.6 us in more cases. The commits after 7d93664 correct the crossing map
for three capture blocks that the fixes moved, fix the trace checker's latency figure in a
case that runs past a wrap of the 16-bit set tag, and add records and documents.

The first layout of the fixes, 480c35b, missed clk_sample at 71.28 MHz on seed 3, on the
request path through the units' address decodes, and is not a release. What release 1.4 does
not meet is listed below: clk_sdram on seed 4, the thin bridge margin on seed 2, random PAM4
without a repeated symbol in the lock run, size, profile shape and the dual boot untried on a
board among it.

Known issues at release 1.4:

- Full size: seed 4 misses clk_sdram at 121.34 MHz against 133.33 MHz, so the clocks are met
  on the committed seed 3 and on seeds 1 and 2 but not on all four. The SDRAM engine's 4,119
  cells spread along the top edge under the SDRAM pins, and its read-ahead pop logic landed
  at x 23, apart from the FIFO flag (x 111) and the engine's state (x 63 to 68), which puts
  7.13 ns of route into a 7.5 ns path. The same path limits seeds 1 and 2 (135.12 and
  137.61 MHz), so the aim of 140 MHz on every seed is missed too, and seed 1 misses the
  clk_sample aim of 84 MHz (81.45 MHz) on the sample register block's address into the
  profile estimator's writes. No placement box for the engine was tried (`runs/full`,
  Release 1.4).
- The bridge outputs meet the 5.81 ns of their budget on every seed, but seed 2 only by
  0.07 ns: the placer may put a data LUT anywhere in the bridge region, and on seed 2 the LUT
  of `usb_data[9]` sits 37 rows from its pad. Every bridge figure of the budget is assumed.
- The loop now starts from P_INIT + 0.244% and restarts there after 256 hold entries in a
  row, which assumes that P_INIT is the nominal rate, as the specification defines it. A host
  that writes P_INIT at the middle of a down-spread gets up to about 0.49% of error at each
  restart. Lock after a loop start comes later (25.6 us in 49 of 66 tracking cases of the
  lock run against 24, within the 50 us), and the constant-table example of Interface (Loop
  and NCO) changed with it.
- The stop run covers the model only, at 320 and 80 MBd, without a transmitter offset in
  ppm and only with whole retrains, not holds between 256 entries and a retrain. Its latest
  settling (500 and 635 updates at 320 MBd) lies above the linear figures of Loop and NCO
  (482 and 532), and the error after settling reaches 0.0075 UI at 80 MBd against 0.01 UI.
  The retrain's timing in it is taken from the documents, not from the RTL (`runs/stop`).
- Training runs take up to 235.3 us, and up to 436.5 us after an abandoned run (234 and
  434 us before), because every engine now waits 64 sample cycles and the pin latency after a
  pattern change. While the sequencer waits for an engine of an abandoned run (up to
  201.1 us) STATUS.training_busy is low, so a host ADC_SPI frame written then goes out at once,
  as Host protocol states for abandoned runs. A late deskew pattern is judged in the
  top-level cases only by the run passing, since PAIR_TAP is not compared.
- The race cases reach their windows by stepping time: `clock_stop_requests` in 4 ns steps
  (the pins cannot show the sample side's state), `bsn_restart_monitor` by where each restart
  lands (a spread of about five sets), `snapshot_status_sweep` and `over_rate_run_clear` by
  fixed delays that suit today's command latency and fail with a clear message if it moves.
  `interface_outcomes` still accepts BSN_MONITOR 0 or 65,535 after its restart, so only
  `bsn_restart_monitor` checks that rule exactly.
- A clk_sample reset within two cycles of a rise of over-rate or of the detector's lock
  clears the stretched copy, so that rise can still be lost, as before release 1.4.
- Out of context the loop (114.72 and 113.80 MHz) and the profile estimator (113.07 and
  111.43 MHz) miss the 8.3 ns aim and meet the 106.7 MHz floor. The lock detector with its
  held copy of `L` was not timed alone.
- Random PAM4 without a repeated symbol still misses the lock target at every rate (1.3 below,
  design review row 86).
- Size: 60,899 LUT4 in synthesis (45,531 LUT4 and 7,684 CCU2C counted twice), 38,542
  flip-flops, 103 DP16KD and 79 MULT18X18D, against the customer's 48,600 (25% over).
- SSC profile shape is missed in 1 of 24 model cases, and the dual boot has not been tried on
  a board (1.2 below).
- Still open from the lists at releases 1.2 and 1.3 (below): hold across clocks and
  the skew of the global networks are not timed, the interface budgets rest on assumed part
  figures, the netlist smoke test runs outside CI and covers two cases, the LED heartbeat is
  out of the four-state run's reach, the dual-boot jump sector's format rests on public
  generators, the jitter-bin window under down-spread and the PDJ_SETS stop are tested only in
  the unit testbench, the known-jitter tolerance is conservative, lock is specified only for
  signals with 0.55 transitions per UI and an eighth of outer symbols, the adjacent-crossing
  carry is told apart only by unit and model tests, and the ring's top-level cases never wrap.

## 1.3

Release 1.3 is commit abc639c. It adds the lock indication (Specification, Lock detector):
STATUS.locked, led[1], FLAGS.lock_lost, LOCK_LOSS_COUNT and the LOCK_* registers, judged over
windows of the phase detector's output with a crossing count, an adjacent-crossing test that
keeps every half-rate signal out, an outer-symbol test and a bound on the kept boundaries, and
gated by the clock monitor in clk_reg. It adds the event-ended ring record (Specification,
Event-ended record): RECORD_MODE 1 records over both SDRAMs as a ring and ends a programmable
number of blocks after a trigger (loss of lock, slip, clock loss or a host write), with the
trigger and the oldest block in the descriptor and a readout from the oldest block. It keeps
the data path, loop and model of release 1.2, with the closure changes of the sample clock
(registered unit reads and address group in the sample register block, table output
registers, three LOOP_CONTROL.run copies as FD1P3DX flops, a placement box for the detector,
loop and NCO) and of the SDRAM engine and readout FIFO. VERSION reads 0x0103. It is written to
flash as the primary image with release 1.0 as the golden one (operating section, Writing an
upgrade to flash). Every figure below comes from runs on clean checkouts with `build/`
empty, recorded in `runs/` (Release 1.3 sections).

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` (`make -j6 test`) with an empty HOME | passed in 698 s beside the other release runs: 39 of 39 cases, 6 of 6 RTL and 1 of 1 constraint faults caught, fault 6 equivalent, the netlist driver check, pin plan and four-state run passed |
| Full size | `make full` (seeds 1 to 4, `--placer static`) | every clock, same-clock hold and the pin-cell check met on all four seeds: clk_sample 91.14, 86.36, 93.62 (seed 3, committed) and 90.83 MHz, clk_sdram 142.73, 136.78, 143.14 and 161.16 MHz; 32 to 38 minutes per seed |
| Crossings | `make crossings` on seed 3 | 2,521 paths between two clocks, every one mapped to a row with an allowed capture and below its bound |
| Pin cells | `make io-check` on seed 3 | passed; bridge data pins 5.30 to 5.84 ns from clock to pin |
| Netlist smoke test | `make netlist-smoke` | both cases passed, every answer equal to the RTL run (1,481 s) |
| Full length | `make full-length` | a whole record to FULL (349,525 blocks) and its readout, 32 of 32 checks, 4,873 s of simulation (pass read from the report) |
| Ring run | `make ring-run` | wrapped once before the host trigger in block 361,531, 349,525 periods read in order from the oldest block, bus 48.2% busy, 28 of 28 checks, 4,970 s (pass read from the report) |
| Line coverage | `make coverage` on f1d03b5 (the RTL and cases of abc639c) | 98.1% of 4,431 RTL lines over 39 cases |
| Four-state run | `make fourstate` (in CI) | no X or Z on 160 pins and control signals, pin levels during every reset, planted run copy without its clear caught |
| Out of context | `flow/ooc.sh lock_detector` | 142.01 and 140.77 MHz on seeds 1 and 2 against the 106.7 MHz floor |

The lock defaults per baud rate come from the lock run (`runs/lock`, on ef459fc, whose model
is that of the release). The loop, lanes and model's data path are those of release 1.2, so
the SSC tracking TIE, profile and known-jitter figures stand from earlier releases and were
not run again. The commits after abc639c add planted faults 9 and 10 in the lock detector
(9 shown equivalent by an induction proof, 10 caught by the lock unit tests) and records.

Earlier candidates are not releases: cc44b11 (whose netlist smoke test failed on the
testbench's probe), cb5b6d1 (seeds 2 and 4 missed, fixed in f561880) and f1d03b5 (CI failed
on the four-state signal list). What release 1.3 does not meet is listed under Known issues
below: the clk_sdram aim on seed 2, random PAM4 without a repeated symbol in the lock
run, size, profile shape and the dual boot untried on a board among it.

Known issues at release 1.3:

- Full size: the aim of 84 MHz on every seed is met for clk_sample (86.36 MHz at
  worst) but not for clk_sdram, whose seed 2 closes at 136.78 MHz against the aim of 140 MHz
  (the clock itself is 133.33 MHz). The SDRAM engine's read-ahead pop is still placed apart
  from its `data_accept` flop on some seeds, as on seed 2 of cc44b11, and clk_sdram moved by
  more than 35 MHz on seed 2 between two netlists that differ only in the lock detector
  (`runs/full`, Release 1.3).
- Random PAM4 without a repeated symbol misses the lock target at every rate in the lock run
  of ef459fc: its mean `|pd_error|` of 0.042 to 0.065 UI lies at or above LOCK_MAX_ERROR, so
  lock is lost once at 160 and 80 MBd and the false-loss figure at 320 MBd is 1e10 a day.
  The signal meets both conditions that Lock detector states for lock. The error comes from
  the lanes' level trackers, which settle away from the levels on such a signal, and it is
  not fixed, and the TIE of such a signal was not run (design review row 86). The thresholds
  were left as they are.
- Lock is specified for signals with at least 0.55 transitions per UI and outer symbols at
  an eighth of the crossings or more. At 80 MBd the crossing margin at 0.55 is 4.2 spreads and
  the outer-symbol margin of random data with 14% outer symbols 4.3 spreads, and the
  false-loss figure rests on Gaussian tails and independent windows (`runs/lock`). The new
  lock-run cases (the dense patterns, the outer-symbol shares, 7.5% fast) ran on one seed with
  a 40 kHz triangle only. An input at the ADC's idle code gives about two crossings per set,
  as the lanes freeze on symbols 1 and 2, which the outer-symbol term rejects.
- The adjacent-crossing count's carry between sets and its handling of sets with fewer valid
  slots are told apart only by the lock unit tests and the model tests; random data in the
  top-level cases gives A far above C/8 and `lock_half_rate` gives A = 0 either way. No
  top-level case reads LOCK_STATUS.kept set, and no register reads A or O.
- The ring's top-level cases never wrap; the wrap is shown by the whole-size run and the unit
  testbenches only, and the ring run uses the host trigger on a clean signal.
- The netlist smoke test of the earlier candidate c66a87c failed on the testbench's probe,
  not on the netlist (design review row 83), and was first read as synthesis dropping two
  copies of LOOP_CONTROL.run. The netlists of cc44b11 and 45b5780 were never simulated to a
  pass, so their full-size figures rest on their JSON netlists read by hand.
- The readout FIFO's two-stage pointer decode and the sample register block's registered
  address group were not timed alone; they are shallower than the logic they replace, and
  the full-size runs of f561880 and abc639c no longer show either path among the worst.
- Size: 60,504 LUT4 in synthesis of release 1.3 (45,200 LUT4 and 7,652 CCU2C counted twice),
  38,299 flip-flops, 103 DP16KD and 79 MULT18X18D, against the customer's 48,600 (24% over).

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
a board among it, is listed below.

Known issues at release 1.2:

- Size: 58,078 LUT4 in synthesis of release 1.2 against the customer's 48,600 (19% over;
  release 1.1 57,966, release 1.0 55,912, 15% over). The lane array is 49% over its estimate, the conditioning uses 32 multipliers against 16, and the sample
  register block nearly matches the estimate of the whole bridge (Resources).
- SSC profile shape: the sine at 0.1% and 40 kHz misses the shape tolerance in one of 24
  model cases (3.29% against 3.24%).
- Out of context the lane array meets the 106.7 MHz floor on seeds 1 to 3 of release 1.1
  (108.25 to 110.18 MHz), but the 8.3 ns aim is missed by the lane array (by 0.74 to 0.90 ns),
  the loop and the conditioning. The lane figures moved by 2 to 3 MHz between two netlists
  of the same logic, so the floor is met with about 1.5 MHz to spare, not more. The slowest
  lane paths are now the claim select into a lane's `current` register, the pair one-hot to
  the interval units and the symbol-after lookup of the broadcast cycle
  (`runs/ooc/lane_array.md`).
- Full size: release 1.2 meets every clock on all four seeds, but with little margin in two
  places. On seed 4 the phase detector and the loop were again placed apart (placement
  estimate 66.40 MHz), and the routed result still closed clk_sample at 88.09 MHz and
  clk_sdram at 133.58 MHz against 133.33 MHz. The first build of release 1.2 (a810951), whose
  netlist differed only in the SDRAM engine, missed clk_sdram on seeds 2 and 4 (130.06 and
  127.31 MHz) and clk_sample on seed 4 (77.12 MHz), and release 1.1 missed seed 4 at
  73.21 MHz, so the seeds spread widely. After release 1.2, commit 45b5780 registers the
  unit reads of the sample register block and the table blocks' outputs, copies
  LOOP_CONTROL.run per group of loads and keeps the detector, loop and NCO in a box, and
  closes clk_sample at 86.19 MHz or more on every seed, each placed and routed in 32 to 44
  minutes on a shared machine. Its slowest seed (2) is limited by a power-sum multiplier
  placed at the far right (`runs/full`, Closure margin).
- Hold: nextpnr checks hold only within one clock and assumes no skew on the global networks;
  no figure for that skew was found. Crossings rest on the synchronizer argument, the pins on
  the interface budgets, and nothing on the 160 MHz edge clocks is timed.
- Interface budgets: the bridge, flash, ADC, SDRAM and USRMCLK figures of the parts are
  assumed (marked in the budgets), and the DELAYF tap step (25 ps) was found in no document.
  The bridge output path meets its 10 ns by 1.21 ns on release 1.2 (1ed98d2), 0.96 ns on
  a810951, 1.28 ns on release 1.1 (f200840) and 0.29 ns on b2ef15a, where one LUT of the
  path was placed outside the bridge region, so the margin rests on the placement of a few
  LUTs. On 45b5780 it is 0.20 ns on seed 3, the committed seed, and 0.67 to 1.44 ns on the
  others. From release 1.2 on, `make full` checks it on every seed that meets timing, against
  the limit that Host protocol (Timing budget) gives.
- Release 1.1 (f200840) has three faults that the tests of the interface outcomes found
  after it (design review findings 56, 57 and 59), all fixed in release 1.2. A stop in the very cycle of the sync at
  which an armed record starts leaves the packer idle with the record's header at the SDRAM
  writer, so the descriptor never completes and, without a clk_sdram reset, the next record's
  descriptor is written one word out of place. A clk_usb reset while the SDRAM controller
  opens a row for a readout burst still gets the burst granted to the withdrawn request. And
  56 single-ended input and inout bits keep the device's default pull-down, where the
  interface gives them no pull.
- Every one of the 204 outcomes that the interface gives now has a test (`runs/interface`).
  The unmapped addresses of Host protocol, Addresses took in 0x122A to 0x122E, the jitter
  bin registers, which answer OK as the register map gives them (design review finding 82);
  release 1.3 corrects the list, and a model test compares it with the register map.
  A clk_usb reset can still meet one readout
  grant in the cycle after the edge that raised it, which goes to an engine held in reset
  (Specification, Read port).
- The netlist smoke test runs outside CI (27 minutes on release 1.2 beside the other release runs)
  and covers only power-up, training, a loop run and register traffic.
- The four-state run checks pin levels during every reset (`runs/fourstate`), but the LED
  heartbeat's 0.671 s period is out of its reach, and the pads' pulls are checked only
  statically (`make pin-plan`).
- The dual-boot jump sector is written by `tools/flash_image.py` and equals the jump page of
  the installed ecpmulti (1.4-12), but its format rests on public generators and on the
  Project Trellis documentation, because the jump section of the vendor's technical note
  could not be read here (`runs/flash`). The dual boot has not been tried on a board, and our
  images are packed without the multi-boot setting of control register 0 that ecpmulti
  writes; whether the fallback needs it is not known.
- The top-level case `pdj_clock_full` closes the jitter-bin window on a full count with the
  next sets in flight, on the clock-like pattern at 320 MBd without spread. A window that
  closes under down-spread, where a bank's count grows less than once per set, is compared
  only in the unit testbench of the bins and in the model.
- The tolerance of the known-jitter run is conservative: the differences between runs have an
  RMS near a third of a single run's standard error, and a bin error below about 0.002 UI
  would pass (`runs/pdj`).
- PDJ_SETS stops at 2^32 - 1 (a gate of about 54 s at 80 MHz whose window never closes).
  The unit test reaches the stop from a count deposited 64 short of it, not through a whole
  gate.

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
