"""The BSN and the blocks since a sync at the end of their count."""

import self_check

SOURCES = ["rtl/bsn/bsn_source.sv", "tb/unit/bsn/tb_bsn_counters.sv"]


def test_bsn_wraps_to_zero():
    self_check.run("tb_bsn_counters", SOURCES,
                   ["BSN read 0000000000000000 after the wrap",
                    "BSN fffffffffffffffe to 0000000000000002",
                    "period 2 written three blocks after a sync: syncs on blocks 0 6",
                    "period 2 after the count wrapped: syncs on blocks 0 6 36 38 40"])
