"""CROSS_COUNT, MISS_COUNT, LOSS_COUNT and TRAIN_COUNT at their end."""

import self_check

SOURCES = ["rtl/host/host_pkg.sv", "rtl/common/sync2.sv", "rtl/common/req_ack.sv",
           "rtl/host/sample_regs.sv", "sim/ecp5/fd1p3dx.sv", "rtl/host/reg_file.sv", "tb/unit/host/tb_host_counters.sv"]


def test_host_read_counters_wrap():
    self_check.run("tb_host_counters", SOURCES,
                   ["CROSS_COUNT after 12 crossings read 00000006",
                    "MISS_COUNT after 6 misses read 00000003",
                    "CROSS_COUNT at a new run", "MISS_COUNT at a new run",
                    "LOSS_COUNT after 3 losses read 00000001",
                    "TRAIN_COUNT after 2 runs read 00000001"])
