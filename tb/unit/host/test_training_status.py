"""STATUS across the end of a training run, read in every clk_reg cycle."""

import self_check

SOURCES = ["rtl/host/host_pkg.sv", "rtl/common/sync2.sv", "rtl/host/reg_file.sv",
           "tb/unit/host/tb_training_status.sv"]


def test_training_status_at_the_end_of_a_run():
    self_check.run("tb_training_status", SOURCES,
                   ["failed run", "passed run after a failure", "failed run after a pass"])
