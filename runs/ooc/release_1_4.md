# Units changed in release 1.4, out of context

We timed the units whose logic release 1.4 changes with `flow/ooc.sh`, every port registered
by the wrapper, on seeds 1 and 2, on the RTL of 7d93664 (run from a later tree whose `rtl/`
is the same):

```
SEED=N flow/ooc.sh loop_nco <out> 120 rtl/common/rise_stretch.sv rtl/loop/inv_p_divider.sv rtl/loop/loop_nco.sv
SEED=N flow/ooc.sh sample_regs <out> 120 rtl/common/ecp5_blackbox.sv rtl/host/host_pkg.sv rtl/host/sample_regs.sv
SEED=N flow/ooc.sh capture_sequencer <out> 75 rtl/common/sync2.sv rtl/capture/capture_sequencer.sv
SEED=N flow/ooc.sh capture_merge <out> 120 rtl/common/sync2.sv rtl/capture/capture_merge.sv
```

| Unit | Target | Seed 1 | Seed 2 | Worst path, seed 1 |
|---|---|---|---|---|
| loop_nco (restart, over-rate copy) | 120 MHz | 114.72 | 113.80 | a position register into B |
| sample_regs (own unit decode) | 120 MHz | 157.83 | 152.53 | the address into `request_valid_q` |
| capture_sequencer (waits for every engine) | 75 MHz | 145.45 | 140.11 | `right_ready_q` into the PAIR_TAP enables |
| capture_merge (FIFO start after 80 cycles) | 120 MHz | 176.40 | 164.83 | a sample code into `fifo_adjust_ok_q` |

The loop still misses the 8.3 ns aim and meets the 106.7 MHz floor, as it did before the
restart (112.83 to 119.35 MHz over three seeds, `loop_nco.md`). Its worst path is in the B
recursion, not in the restart. The sample register block with its own unit decode meets the
aim with room. The units with the request cancel are in `register_cancel.md`. The lock
detector with the held copy of L was not timed alone again.
