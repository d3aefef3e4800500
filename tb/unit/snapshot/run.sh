#!/usr/bin/env bash
# Build and run the snapshot testbench: tb/unit/snapshot/run.sh [BUILD_DIR]
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=${1:-build/unit/snapshot}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
[ -f rtl/snapshot/snapshot.sv ] || { echo "FAIL: rtl/snapshot/snapshot.sv missing"; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
  --Mdir "$out/obj" --top-module tb_snapshot -o tb_snapshot \
  rtl/pkg/lawu_pkg.sv rtl/common/sync2.sv rtl/common/reset_sync.sv rtl/snapshot/*.sv \
  tb/unit/snapshot/tb_snapshot.sv > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "FAIL: build"
    exit 1
  }

timeout 300 "$out/obj/tb_snapshot" > "$out/run.log" 2>&1 || true
if ! grep -q "^PASS tb_snapshot" "$out/run.log"; then
  grep -E "^(ERROR|FAIL)|Error|error" "$out/run.log" | head -n 30 || true
  echo "FAIL: tb_snapshot"
  exit 1
fi
grep -E "^(arm|done seen|clock stopped|fill across|status trains|PASS)" "$out/run.log"
