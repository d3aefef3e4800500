#!/usr/bin/env bash
# Build and run the ring record testbench: tb/unit/record/ring.sh [BUILD_DIR] [+wrap]
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=${1:-build/unit/ring}
mode=${2:-}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
rtl="rtl/pkg/lawu_pkg.sv rtl/host/host_pkg.sv rtl/common/sync2.sv rtl/common/reset_sync.sv
     rtl/record/record_packer.sv rtl/record/record_fifo.sv rtl/sdram/sdram_controller.sv
     rtl/sdram/sdram_engine.sv rtl/sdram/sdram_io.sv rtl/readout/readout_engine.sv
     sim/ecp5/oddrx1f.sv sim/ecp5/ofs1p3dx.sv"
for file in $rtl tb/sdram_model.sv tb/unit/record/tb_ring.sv; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 -O2 \
  --Mdir "$out/obj" --top-module tb_ring -o tb_ring \
  $rtl tb/sdram_model.sv tb/unit/record/tb_ring.sv > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "FAIL: build of tb_ring"
    exit 1
  }

log="$out/ring${mode:+_${mode#+}}.log"
timeout 36000 "$out/obj/tb_ring" $mode > "$log" 2>&1 || true
grep -E "^(ERROR|ok|FAIL)" "$log" | head -n 80 || true
status=0
grep -q "^PASS tb_ring" "$log" || { echo "FAIL: tb_ring"; status=1; }
grep "^PASS" "$log" || true

# One corrupted data word must fail every scenario that checks ring data
[ -n "$mode" ] && exit $status
"$out/obj/tb_ring" +inject_fault > "$out/ring_fault.log" 2>&1 || true
caught=$(grep "^FAIL " "$out/ring_fault.log" | grep -vc "FAIL tb_ring" || true)
passed=$(grep -c "^ok " "$out/ring_fault.log" || true)
[ "$caught" = 23 ] && [ "$passed" = 2 ] || {
  grep -E "^(ok|FAIL)" "$out/ring_fault.log"
  echo "FAIL: a corrupted data word failed $caught scenarios and passed $passed, expected 23 and 2"
  exit 1
}
echo "PASS: a corrupted data word fails all 23 ring scenarios with data"
exit $status
