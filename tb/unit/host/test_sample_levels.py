"""Over-rate and lock of a single clk_sample cycle, through their crossings into the register file."""

import self_check

SOURCES = ["rtl/host/host_pkg.sv", "rtl/common/sync2.sv", "rtl/common/rise_stretch.sv",
           "rtl/loop/inv_p_divider.sv", "rtl/loop/loop_nco.sv", "rtl/lock/lock_detector.sv",
           "rtl/lock/lock_gate.sv", "rtl/host/reg_file.sv", "tb/unit/host/tb_sample_levels.sv"]


def test_one_cycle_levels_reach_the_flags():
    self_check.run("tb_sample_levels", SOURCES,
                   ["over-rate with run left set", "one-cycle over_rate",
                    "flag and pin after one-cycle over_rate", "lock with run left set",
                    "one-cycle lock", "STATUS.locked after one-cycle lock",
                    "FLAGS.lock_lost and LOCK_LOSS_COUNT after one-cycle lock"])
