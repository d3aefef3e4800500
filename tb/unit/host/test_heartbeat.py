"""The heartbeat LED of the register file over whole periods."""

import self_check

SOURCES = ["rtl/host/host_pkg.sv", "rtl/common/sync2.sv", "rtl/host/reg_file.sv", "tb/unit/host/tb_heartbeat.sv"]


def test_heartbeat_period_and_duty():
    self_check.run("tb_heartbeat", SOURCES,
                   ["first rise after reset", "high time", "period", "level in a clk_reg reset",
                    "low after a clk_reg reset"])
