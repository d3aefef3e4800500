"""Histogram bins and PDJ_SETS at the end of their count."""

import self_check

SOURCES = ["rtl/hist/hist_bank.sv", "rtl/hist/hist_slot.sv", "rtl/hist/pdj_slot.sv",
           "rtl/hist/residual_hist.sv",
           "tb/unit/hist/tb_hist_counters.sv"]


def test_bins_stop_at_full_count():
    self_check.run("tb_hist_counters", SOURCES,
                   ["bins stop at fffffffff", "HIST_COUNT read 3fffffffd8",
                    "HIST_COUNT_HIGH latched: 0000003f",
                    "HIST_ADDR stepped from the written address: 00000a0b",
                    "HIST_COUNT_LOW of the other bin: 00000014",
                    "HIST_COUNT_HIGH of the other bin latched: 00000004",
                    "HIST_ADDR stepped back in the first class: 00000704",
                    "HIST_ADDR stepped in the answer edge: 0705",
                    "PDJ_SETS deposited: ffffffbf",
                    "PDJ_SETS after a gate of 64 sets: ffffffff",
                    "PDJ_SETS after a second gate: ffffffff",
                    "PDJ_STATUS at the end of PDJ_SETS: 00000000",
                    "PDJ_SETS after a clear and a gate: 00000040"])
