#!/usr/bin/env bash
# Build and run the readout testbench: tb/unit/readout/run.sh [BUILD_DIR] [+long]
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=${1:-build/unit/readout}
mode=${2:-}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
rtl="rtl/pkg/lawu_pkg.sv rtl/host/host_pkg.sv rtl/common/sync2.sv rtl/common/reset_sync.sv
     rtl/common/gray_fifo.sv rtl/common/req_ack.sv $(ls rtl/host/*.sv | grep -v host_pkg)
     rtl/top/clock_reset.sv
     rtl/readout/*.sv rtl/record/record_packer.sv rtl/record/record_fifo.sv
     rtl/sdram/sdram_controller.sv rtl/sdram/sdram_engine.sv rtl/sdram/sdram_io.sv
     sim/ecp5/ehxplll.sv sim/ecp5/oddrx1f.sv sim/ecp5/ofs1p3dx.sv sim/ecp5/lut4.sv"
for file in $rtl tb/sdram_model.sv; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
  --Mdir "$out/obj" --top-module tb_readout -o tb_readout \
  $rtl tb/sdram_model.sv tb/unit/readout/tb_readout.sv > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "FAIL: build of tb_readout"
    exit 1
  }

timeout 1800 "$out/obj/tb_readout" $mode > "$out/readout.log" 2>&1 || true
grep -E "^(ERROR|ok|FAIL)" "$out/readout.log" | head -n 60 || true
status=0
grep -q "^PASS tb_readout" "$out/readout.log" || { echo "FAIL: tb_readout"; status=1; }
grep "^PASS" "$out/readout.log" || true

# One corrupted data word per readout must fail each readout scenario
[ -n "$mode" ] && exit $status
"$out/obj/tb_readout" +inject_fault > "$out/readout_fault.log" 2>&1 || true
caught=$(grep "^FAIL " "$out/readout_fault.log" | grep -vc "FAIL tb_readout" || true)
passed=$(grep -c "^ok " "$out/readout_fault.log" || true)
[ "$caught" = 13 ] && [ "$passed" = 2 ] || {
  grep -E "^(ok|FAIL)" "$out/readout_fault.log"
  echo "FAIL: a corrupted word failed $caught scenarios and passed $passed, expected 13 and 2"
  exit 1
}
echo "PASS: a corrupted data word fails all 13 scenarios with data"
exit $status
