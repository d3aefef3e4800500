"""STATUS.locked, FLAGS.lock_lost and LOCK_LOSS_COUNT in the clk_reg register file."""

import self_check

SOURCES = ["rtl/common/sync2.sv", "rtl/host/reg_file.sv", "tb/unit/lock/tb_lock_registers.sv"]


def test_lock_registers():
    self_check.run("tb_lock_registers", SOURCES,
                   ["STATUS.locked while locked", "STATUS.locked after the fall",
                    "FLAGS.lock_lost after a fall", "LOCK_LOSS_COUNT after a fall",
                    "FLAGS.lock_lost after writing 0", "FLAGS.lock_lost after writing 1",
                    "LOCK_LOSS_COUNT after clearing the flag",
                    "FLAGS.lock_lost after a fall and a clear in one cycle",
                    "LOCK_LOSS_COUNT after the fall with the clear",
                    "LOCK_LOSS_COUNT after 5 falls", "LOCK_LOSS_COUNT after a write",
                    "LOCK_LOSS_COUNT in the first cycle after the reset",
                    "FLAGS.lock_lost after the reset"])
