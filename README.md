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
python3-docutils), checks that Yosys with `read_slang`, Verilator, nextpnr-ecp5, ecppack and
Icarus are on the path, and runs `make -j6 test PYTHON=/usr/bin/python3 JOBS=6`. That target
checks the generated files, lints the whole top and each unit with Verilator, runs the model's
and the flow tools' unit tests, the unit testbenches and the four-state run of the whole top in
Icarus, runs the top-level testbench on every case, synthesizes the whole design with
`synth_ecp5`, packs it for LFE5U-85F CABGA381 with the LPF (failing on any unconstrained or
unplaced port), and plants the faults of `faults/table.toml`, each of which some check must
catch.

Outside CI:

| Command | What it does |
|---|---|
| `make full` | places and routes the synthesized top on seeds 1 to 4 side by side (`flow/pnr.sh`, `--placer static`), packs the bitstreams and compares every clock with its target, hold included |
| `make crossings` | maps every routed path between two clocks of `build/full/seed3` to a row of the crossing table and checks its capture and bound |
| `make io-check` | lists the cell at every pin of `build/full/seed3` and checks the registers that the interface budgets assume in I/O cells |
| `make floorplan` | writes the floorplan figures and picture of `build/full/seed3` |
| `make full-length` | a whole record at full rate and its readout in Verilator (about two hours) |
| `make coverage` | line coverage of the top-level testbench over every case (about 11 minutes at `-j 6`) |
| `make netlist-smoke` | the smoke case on the synthesized netlist (about 25 minutes) |
| `make model` | the Rumur models of the register handshake and of the bridge's write path |

## Layout

| Folder | Contents |
|---|---|
| `spec/` | `lawu.toml`, the one table of fixed-point formats, constants, clocks and registers |
| `doc/` | specification, main-path rules, interface, pin plan, clocks and resets, host protocol, record format, loop design, capture, floorplan, operation, test plan, design review |
| `rtl/` | the design, by unit (`capture`, `cond`, `lanes`, `loop`, `bsn`, `hist`, `profile`, `snapshot`, `record`, `sdram`, `readout`, `flash`, `host`, `top`, `common`, `pkg`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints/` | `adc.lpf`, `board.lpf` and the pin cells that the interface budgets assume (`io_registers.toml`) |
| `model/` | the signal generator, the bit-exact data path, the loop design and the TIE run |
| `tb/` | the top-level testbench, its checker and runner; `tb/unit/` holds the unit testbenches, `tb/fourstate/` the Icarus run, `tb/netlist/` the netlist smoke test, `tb/coverage/` the coverage report, `tb/full_length/` the full-length run |
| `tests/cases/` | short test cases written by `tools/make_cases.py` from fixed seeds |
| `flow/` | synthesis, packing, place-and-route, placement regions, post-route dumps, the crossing map and out-of-context scripts |
| `tools/` | generators and checkers |
| `faults/` | the planted-fault table |
| `runs/` | records of the runs that decided something |

## Status

Figures name the commit or run that made them. Full records are in `runs/`, the known
weaknesses in the design review (`doc/design_review.rst`), and the testbench results in
`tb/README.md`.

| Target | State | Figure | Source |
|---|---|---|---|
| 80 MHz clk_sample at full size, every other clock met | met on all four seeds | commit fcb3e33: clk_sample 93.96 MHz on seed 3 (the committed seed), 93.24, 91.46 and 93.91 MHz on seeds 1, 2 and 4; every other clock met on every seed (clk_capture_right 115.6, clk_reg 79.2, clk_sdram 140.6, clk_usb 142.1 MHz at their worst) | `runs/full` |
| Every clock crossing below the smaller period | met | worst 8.88 ns between clk_reg and clk_sample against 12.50 ns (fcb3e33, seed 3), every crossing below the smaller period on all four seeds | `runs/full` |
| Hold | met within each clock, crossings and edge clocks unchecked | worst same-clock hold slack 0.408 ns on every clock, no nextpnr hold violation (fcb3e33, all four seeds); nextpnr checks no crossing and assumes no clock skew | `runs/full/hold.md` |
| Units a third faster than their clock out of context (8.3 ns), and at least 106.7 MHz | aim missed by the lane array, loop and conditioning; floor missed by the lane array on one seed | lane array 109.2 MHz (commit 6bfb296) and 105.2 and 107.0 MHz on seeds 1 and 2 with the detector's early outputs (fcb3e33), phase detector 120.2 MHz (fcb3e33), loop 111.3 to 120.0 MHz over three seeds (9ee24e4), conditioning 115.5 MHz; the new units 121 to 320 MHz | `runs/ooc` |
| SSC tracking TIE below 0.02 UI at 0.5%, 25 to 40 kHz, nominal gain and 20% low | met | worst 0.0145 UI (320 MBd, 40 kHz, gain 20% low) at LOOP_DELAY 12 | `runs/tie`, commit 0e30de2 |
| Loop design | done | at LOOP_DELAY 12: crossover 726 kHz, phase margin 37.2 deg, peaking 3.95 dB (40.6 deg, 4.63 dB with the gain 20% low) | `doc/loop_design.rst`, `runs/tie` |
| Crossing-to-NCO latency at most 16 cycles | met, no spare cycle | 14 to 16 cycles measured | testbench, every case |
| RTL matches the model bit for bit on short frames | met | every set of every case: captured samples, conditioned stream, boundary broadcast, slots, residuals, detector output, and the record, histogram and profile figures of the new cases | CI dry run of commit 4c4027e |
| Testbench cases | 15 of 15 pass | 12 main-path cases and 3 for the new units (record and readout, profile, resets of clk_sdram and clk_usb), CI dry runs of commits 4c4027e and 64dc951, SDRAM and flash models without error | `tb/README.md` |
| Retrain within 1 ms after an ADC clock stop | met | 205.9 to 213.5 us over six stops in the capture unit testbench, 220.5 us in `clock_stop`, at most 233.6 us computed | capture unit testbench and `clock_stop`, commit f2d5715 |
| Readout at 200 MB/s | met | 8,192 words in 8,192 clk_usb cycles with no stalls, 64 MiB in 33,554,432 cycles, nothing lost or repeated under 30% stalls | readout unit testbench, commit 357dbe2 |
| Record at 240 MB/s within 70% of the SDRAM's peak | met | 48.2% of the bus busy over a whole record, refresh gaps at most 7.58 us | record unit testbench (`+full`), commit 131b92b |
| Full-length run at 1.28 GS/s with no missing block number | met | a whole record to FULL (349,525 blocks, 0.2796 s) read back through the bridge, 32 of 32 checks, no missing or repeated block number, BSN monitor and overflow at zero, 7,441 s on one core (commit a448df5) | `runs/full_length` |
| SSC profile depth and rate within their tolerances | met in 24 of 24 cases, shape in 23 of 24 | 320 and 80 MBd, 0.1 and 0.5%, 25 to 40 kHz, triangle and sine; the sine at 0.1% and 40 kHz misses the shape tolerance (3.29% against 3.24%) | `runs/profile` |
| Every port with pin and I/O standard | met | 132 ports, 166 of 205 pins, checked in CI | `flow/pack.sh`, `doc/pin_plan.rst` |
| Size about 48,600 LUTs | exceeded | 55,874 LUT4 in synthesis (CCU2C counted twice) and 59,848 TRELLIS_COMB after packing, commit fcb3e33; lanes, conditioning and the register block are over their estimates | `doc/specification.rst` (Resources) |
| Planted faults caught | met | 6 of 6 active faults caught (5 RTL by the unit testbenches, 1 constraint by the port check), fault 6 shown equivalent with an induction proof and kept listed, baselines pass (CI dry runs of 4c4027e and 64dc951) | `faults/table.toml` |
| CI time | within the 180-minute limit, above the 20-minute aim | 23 min 36 s for `.ci/run` in a fresh clone with an empty HOME on a machine shared with place-and-route runs (commit 64dc951; 25 min 36 s for 4c4027e) | |
| Field upgrade within a tenth | reading settled, not built | 192 bins and 4 EBR against a tenth of 6.5 EBR | `doc/specification.rst` (Field upgrade) |

The release checks now exist (line coverage, the smoke test on the synthesized netlist, the
four-state run in Icarus, the crossing and pin-cell checks on the routed design). The table
above still gives the figures of commit fcb3e33 until the release runs of this tree are
recorded.

Other known weaknesses:

- The lane array meets 106.7 MHz alone only by a small margin (105.2 to 109.2 MHz over
  seeds and versions), and the full-size runs spread widely between seeds of one netlist.
  Its slowest paths are the level update inside a lane, the symbol-before lookup of the
  broadcast cycle and the route of the look-ahead decisions to the slots; registering the
  look-ahead decision would need one more cycle of latency, which the 16-cycle limit no
  longer has.
- Placement regions through nextpnr's Python API are followed by the static placer. One box
  holding the conditioning, the lane levels and the look-ahead decisions met 89.6 MHz on a
  seed of an earlier netlist where the unconstrained placement missed, but it is shown on one
  seed only and stays off by default (`runs/full/regions.md`).
- nextpnr's hold check covers only paths within one clock and assumes no global-network
  skew; crossings, I/O paths and the 160 MHz edge clocks are not checked for hold.
- The bit-exact model runs at 10,000 to 20,000 sets per second, so long runs go in parallel.
- The ECP5 primitive models were written without Lattice's documents at hand; they assume
  that IDDRX2F's Q0 is the oldest bit and that DELAYF's DIRECTION low adds delay. A reversed
  bit order would fail the ramp check in training rather than pass wrong data.
- The testbench cannot place an access exactly in the first cycle after a reset ends,
  because commands cross the bridge first; it queues accesses right behind each reset. The
  unit testbenches place such accesses where the top level can't.
- A clk_usb reset inside a readout's data can come only from a loss of the bridge clock,
  which the top-level testbench can't produce, so it is tested in the readout unit testbench.
- The dual-boot fallback of the flash map follows the ECP5 dual-boot description and has not
  been tried on a board; the flash and SDRAM interface budgets rest on assumed figures.
- `pair_tap[33]` (the frame pair's training result) reads zero.
