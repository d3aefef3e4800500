"""BSN_MONITOR and RECORD_BLOCKS at their ends, and a record across the BSN wrap."""

import self_check

SOURCES = ["rtl/common/sync2.sv", "rtl/record/record_packer.sv",
           "tb/unit/record/tb_record_counters.sv"]


def test_record_counts_at_their_ends():
    self_check.run("tb_record_counters", SOURCES,
                   ["BSN_MONITOR missing count stops at 65535",
                    "BSN_MONITOR missing count exact up to 65534",
                    "BSN_MONITOR repeated count",
                    "BSN_MONITOR misplaced block start not counted",
                    "BSN_MONITOR restart at a block boundary counted",
                    "record across the BSN wrap ends with STOP",
                    "RECORD_BLOCKS wraps to zero"])
