#!/usr/bin/env bash
# Build and run the record path testbenches: tb/unit/record/run.sh [BUILD_DIR] [+long|+full|+lap]
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=${1:-build/unit/record}
mode=${2:-}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
rtl="rtl/pkg/lawu_pkg.sv rtl/common/sync2.sv rtl/common/reset_sync.sv rtl/record/record_packer.sv
     rtl/record/record_fifo.sv rtl/sdram/sdram_controller.sv rtl/sdram/sdram_engine.sv
     rtl/sdram/sdram_io.sv sim/ecp5/oddrx1f.sv sim/ecp5/ofs1p3dx.sv"
for file in $rtl tb/sdram_model.sv; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done

build() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
    --Mdir "$out/$top" --top-module "$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1 || {
      tail -n 20 "$out/$top.build.log"
      echo "FAIL: build of $top"
      exit 1
    }
}

# SDRAM model alone: a clean sequence and every check failing once
build tb_sdram_model tb/sdram_model.sv tb/unit/record/tb_sdram_model.sv
timeout 120 "$out/tb_sdram_model/tb_sdram_model" > "$out/sdram_model.log" 2>&1 || true
grep -E "^(ERROR|check|clean)" "$out/sdram_model.log" || true
grep -q "^PASS tb_sdram_model" "$out/sdram_model.log" || { echo "FAIL: tb_sdram_model"; exit 1; }
grep "^PASS" "$out/sdram_model.log"

# Pops in flight while reads can be allowed
tb/unit/record/prove_in_flight.sh "$out"

# Ring mode of the writer, with the FIFO entries written by the testbench, and with +lap a
# whole lap (about a minute). A corrupted data word must fail each of its five scenarios
# with data.
status=0
build tb_ring_writer $rtl tb/sdram_model.sv tb/unit/record/tb_ring_writer.sv
timeout 1800 "$out/tb_ring_writer/tb_ring_writer" $mode > "$out/ring_writer.log" 2>&1 || true
grep -E "^(ERROR|ok|FAIL)" "$out/ring_writer.log" || true
grep -q "^PASS tb_ring_writer" "$out/ring_writer.log" || { echo "FAIL: tb_ring_writer"; status=1; }
grep "^PASS" "$out/ring_writer.log" || true
timeout 300 "$out/tb_ring_writer/tb_ring_writer" +inject_fault > "$out/ring_writer_fault.log" 2>&1 || true
caught=$(grep "^FAIL " "$out/ring_writer_fault.log" | grep -vc "FAIL tb_ring_writer" || true)
passed=$(grep -c "^ok " "$out/ring_writer_fault.log" || true)
if [ "$caught" = 5 ] && [ "$passed" = 1 ]; then
  echo "PASS: a corrupted data word fails all 5 ring writer scenarios with data"
else
  echo "FAIL: a corrupted data word failed $caught ring writer scenarios and passed $passed"
  status=1
fi

# Record path
build tb_record $rtl tb/sdram_model.sv tb/unit/record/tb_record.sv
timeout 600 "$out/tb_record/tb_record" $mode > "$out/record.log" 2>&1 || true
grep -E "^(ERROR|ok|FAIL|measured)" "$out/record.log" | head -n 80 || true
grep -q "^PASS tb_record" "$out/record.log" || { echo "FAIL: tb_record"; status=1; }
grep "^PASS" "$out/record.log" || true

# A corrupted data word must fail every scenario that checks data, and a corrupted
# descriptor word every scenario that checks a descriptor
[ -n "$mode" ] && exit $status
"$out/tb_record/tb_record" +inject_fault > "$out/record_data_fault.log" 2>&1 || true
caught=$(grep "^FAIL " "$out/record_data_fault.log" | grep -vc "FAIL tb_record" || true)
passed=$(grep -c "^ok " "$out/record_data_fault.log" || true)
[ "$caught" = 23 ] && [ "$passed" = 2 ] || {
  echo "FAIL: a corrupted data word failed $caught scenarios and passed $passed"
  exit 1
}
echo "PASS: a corrupted data word fails all 23 scenarios with data"
"$out/tb_record/tb_record" +inject_descriptor > "$out/record_descriptor_fault.log" 2>&1 || true
caught=$(grep "^FAIL " "$out/record_descriptor_fault.log" | grep -vc "FAIL tb_record" || true)
[ "$caught" = 22 ] || {
  echo "FAIL: a corrupted descriptor word failed $caught scenarios, expected 22"
  exit 1
}
echo "PASS: a corrupted descriptor word fails all 22 scenarios with a descriptor check"
exit $status
