"""lock_detector and lock_gate on two clocks: clock loss, the request handshake and resets."""

import self_check

SOURCES = ["rtl/common/sync2.sv", "rtl/common/reset_sync.sv", "rtl/common/rise_stretch.sv",
           "rtl/lock/lock_detector.sv", "rtl/lock/lock_gate.sv", "tb/unit/lock/tb_lock_gate.sv"]


def test_lock_gate():
    self_check.run("tb_lock_gate", SOURCES,
                   ["power-up handshake", "lock", "detector loss", "clock loss while locked",
                    "clock loss while unlocked", "window ends at the stop",
                    "window ends after the return", "two stops", "clk_sample reset",
                    "clk_sample reset in the handshake", "clk_reg reset",
                    "clk_reg reset, clock absent after it"])
