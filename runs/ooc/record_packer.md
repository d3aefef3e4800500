# record_packer out of context

The record packer runs on clk_sample at 80 MHz, and new clk_sample logic must reach
106.7 MHz alone. Ring mode adds the mode and post-block registers with their write bypass,
the trigger sources and their mask, the block and post-block counters, the trigger pair in
the FIFO write register and six register reads. We timed the ring packer and, for
comparison, the packer of release 1.2 (`main`'s file before the ring) with the register
wrapper of `flow/ooc.sh` on two seeds, on a machine shared with a ring run and a CI run:

```
SEED=N flow/ooc.sh record_packer build/ooc_packer_sN 106.7 rtl/common/sync2.sv rtl/record/record_packer.sv
```

| Packer | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| release 1.2 (1ed98d2) | 155.81 MHz | 148.19 MHz | 1,211 | 1,458 |
| ring mode (commit 65937ad) | 138.97 MHz | 130.50 MHz | 1,790 | 1,773 |

The flip-flop counts include the wrapper's port registers (372 and 373). The worst paths as
`flow/ooc.sh` names them:

```
seed 1: set_block_start_q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z_1_D_TRELLIS_FF_Q.Q to unit.mode_ring_now_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_Q.CE
seed 2: reg_address_q_TRELLIS_FF_Q_15.Q to unit.block_start_q_LUT4_A_B_LUT4_Z_C_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_Z_1_B_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_1.CE
```

Both end on the clock enable of a record state register, from the registered block start
and from the wrapper's register address. The ring packer is 17 to 18 MHz slower than that
of release 1.2 and keeps 24 MHz above the floor on its slower seed. It was not timed inside
the full design.
