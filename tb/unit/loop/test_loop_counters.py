"""SLIP_COUNT and DEFER_COUNT at their end."""

import self_check

SOURCES = ["rtl/common/rise_stretch.sv", "rtl/loop/inv_p_divider.sv", "rtl/loop/loop_nco.sv",
           "tb/unit/loop/tb_loop_counters.sv"]


def test_slip_and_defer_counts_wrap():
    self_check.run("tb_loop_counters", SOURCES,
                   ["SLIP_COUNT fffffffd", "DEFER_COUNT fffffffd",
                    "SLIP_COUNT and DEFER_COUNT clear"])
