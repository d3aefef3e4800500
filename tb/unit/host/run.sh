#!/usr/bin/env bash
# Lint and simulate the host path: tb/unit/host/run.sh [BUILD_DIR]
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=${1:-build/unit/host}
mkdir -p "$out"

for tool in verilator; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

rtl="rtl/pkg/lawu_pkg.sv rtl/host/host_pkg.sv rtl/common/sync2.sv rtl/common/reset_sync.sv
     rtl/common/gray_fifo.sv rtl/common/req_ack.sv rtl/host/usb_bridge.sv rtl/host/response_stream.sv rtl/host/handshake_reg_port.sv
     rtl/readout/readout_fifo.sv rtl/readout/readout_engine.sv rtl/readout/readout.sv rtl/host/bus_master.sv
     rtl/host/reg_file.sv rtl/host/sample_regs.sv rtl/host/host_bridge.sv rtl/top/clock_reset.sv
     sim/ecp5/fd1p3dx.sv sim/ecp5/lut4.sv"
units="rtl/bsn/bsn_source.sv $(ls rtl/hist/*.sv rtl/profile/*.sv) rtl/record/record_packer.sv
       rtl/lock/lock_detector.sv rtl/common/rise_stretch.sv"

# Lint
for top in host_bridge sample_regs; do
  verilator --lint-only -Wall --quiet --timescale 1ps/1ps $rtl --top-module "$top"
done
verilator --lint-only -Wall --quiet --timing --timescale 1ps/1ps $rtl sim/ecp5/ehxplll.sv --top-module clock_reset

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
  --Mdir "$out/obj" --top-module tb_host -o tb_host \
  $rtl $units rtl/capture/adc_spi.sv rtl/flash/flash_port.sv sim/ecp5/ehxplll.sv sim/ecp5/usrmclk.sv \
  tb/unit/host/tb_host.sv > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "FAIL: build"
    exit 1
  }

# Normal run must pass
status=0
"$out/obj/tb_host" > "$out/normal.log" 2>&1 || true
if grep -q "^PASS tb_host" "$out/normal.log"; then
  grep "^PASS" "$out/normal.log"
else
  grep -E "ERROR|FAIL" "$out/normal.log" | head -n 20
  echo "FAIL: normal run"
  status=1
fi

# A corrupted response word must be caught, and by the case that reads it. The run goes on
# after a failed normal run, so that a known miss does not hide this check.
"$out/obj/tb_host" +inject_fault > "$out/fault.log" 2>&1 || true
if grep -q "^FAIL tb_host.* case_registers" "$out/fault.log"; then
  echo "PASS: corrupted response caught"
else
  echo "FAIL: the corrupted response was not caught"
  status=1
fi
exit $status
