# Sample register block and units with the request cancel, out of context

A sample-domain request that met an ADC clock stop could be answered CLOCK_ABSENT and still
act when the clock returned, because the register block and the units behind its unit port
went on with it in the first edges after the return. The mend gates every write, address
step, latch, arm and start of a request with the handshake reset (`unit_cancel`, `reg_cancel`
in the units), moves the record packer's MODE and POST_BLOCKS writes and the lock detector's
settings from the strobe to the answer edge, and keeps the high half that a low read latches
aside until the block answers. Every change adds a gate input or a register stage beside the
register port, so we expected no change on the units' worst paths, which lie elsewhere.

We timed each changed unit with `flow/ooc.sh` at 120 MHz (every port registered by the
wrapper, `--placer static`, Yosys 0.69, nextpnr-ecp5 0.11.1) on seeds 1 and 2, before the
mend (11d2d30) and after it (73e3896), on a machine shared with other runs:

```
SEED=N flow/ooc.sh record_packer <out> 120 rtl/common/sync2.sv rtl/record/record_packer.sv
SEED=N flow/ooc.sh sample_regs <out> 120 rtl/common/ecp5_blackbox.sv rtl/host/host_pkg.sv rtl/host/sample_regs.sv
```

and in the same way for `bsn_source`, `lock_detector`, `residual_hist` (with `hist_bank`,
`hist_slot` and `pdj_slot`) and `ssc_profile` (with the other profile files and
`ecp5_blackbox.sv`).

| Unit | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | TRELLIS_COMB before, after | TRELLIS_FF before, after |
|---|---|---|---|---|---|---|
| sample_regs | 156.25 MHz | 138.33 MHz | 160.95 MHz | 157.41 MHz | 2,891, 2,950 | 4,309, 4,310 |
| bsn_source | 165.45 MHz | 158.45 MHz | 170.36 MHz | 181.88 MHz | 553, 565 | 1,194, 1,229 |
| residual_hist | 135.43 MHz | 128.17 MHz | 134.50 MHz | 133.51 MHz | 4,041, 4,088 | 2,781, 2,806 |
| record_packer | 129.30 MHz | 143.37 MHz | 129.84 MHz | 138.27 MHz | 1,798, 1,854 | 1,773, 1,834 |
| lock_detector | 142.01 MHz | 134.77 MHz | 140.77 MHz | 140.47 MHz | 1,301, 1,386 | 1,540, 1,626 |
| ssc_profile | 116.05 MHz | 113.07 MHz | 120.29 MHz | 111.43 MHz | 2,597, 2,599 | 2,134, 2,141 |

The counts include the wrapper's port registers. The worst paths after the mend, as
`flow/ooc.sh` names them, are the same kinds as before except in the BSN source:

```
sample_regs   seed 1: unit.address_TRELLIS_FF_Q_5.Q to unit.single_value_TRELLIS_FF_Q_25.LSR
bsn_source    seed 1: reg_address_q_TRELLIS_FF_Q_7.Q to unit.bsn_high_next_TRELLIS_FF_Q_9.CE
residual_hist seed 1: unit.g_slot[2].u_slot.g_bank[4].u_bank.memory.0.0.DOB12 to unit.g_slot[0].u_slot.b_match_f_...
record_packer seed 1: set_block_start_q_LUT4_B_Z_TRELLIS_FF_DI.Q to set_sync_q_..._TRELLIS_FF_Q_1.CE
lock_detector seed 1: unit.declare_lock_..._TRELLIS_FF_Q.Q to unit.declare_lock_..._TRELLIS_FF_Q.DI
ssc_profile   seed 2: unit.since_new_TRELLIS_FF_Q_10.Q to unit.rising_..._TRELLIS_FF_Q.DI
```

Every unit but the profile estimator meets the 8.3 ns aim (120 MHz) on both seeds. The
record packer gained 9 to 14 MHz, because the MODE and POST_BLOCKS bypasses now come from
registers of the packer instead of the port's write data. The profile estimator misses the
aim before the mend as well (116.05 MHz on seed 1), on its period detection (`since_new` to
`rising`), which the mend does not touch, and its LUT count is unchanged. It stays above the
106.7 MHz floor on both seeds. The larger drops elsewhere (sample_regs 17.92 MHz on seed 1,
the lock detector 7.24 MHz on seed 1) end on paths that the mend does not touch, the read
stage of the register block and the lock-state update, and were not followed further. None
of the units was timed inside the full design.
