"""The BSN at the end of its 64 bits."""

import self_check

SOURCES = ["rtl/bsn/bsn_source.sv", "tb/unit/bsn/tb_bsn_counters.sv"]


def test_bsn_wraps_to_zero():
    self_check.run("tb_bsn_counters", SOURCES,
                   ["BSN read 0000000000000000 after the wrap",
                    "BSN fffffffffffffffe to 0000000000000002"])
