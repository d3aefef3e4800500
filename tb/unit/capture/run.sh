#!/usr/bin/env bash
# Build the capture unit testbench in Verilator and run its scenarios side by side:
# tb/unit/capture/run.sh [plusargs], or tb/unit/capture/run.sh --scenario NAME [plusargs]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/capture/tb_capture
mkdir -p "$out"

scenarios="main failures restarts requests late_patterns abandoned_runs"
if [ "${1:-}" = "--scenario" ]; then
  scenarios="$2"
  shift 2
fi

# gcc -O1 builds as fast as the default -Os and runs the scenarios about a quarter faster.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -CFLAGS -O1 \
  --top-module tb_capture -Mdir "$out" -o tb_capture \
  rtl/pkg/lawu_pkg.sv rtl/common/sync2.sv rtl/common/reset_sync.sv rtl/capture/*.sv rtl/host/reg_file.sv \
  sim/ecp5/delayf.sv sim/ecp5/iddrx2f.sv sim/ecp5/eclksyncb.sv sim/ecp5/clkdivf.sv sim/ecp5/eclkbridgecs.sv \
  tb/unit/capture/tb_capture.sv > "$out/build.log" 2>&1 || {
    echo "Verilator build failed, see $out/build.log"
    exit 1
  }

# Each scenario trains from power-up, so they run as separate processes.
pids=()
for scenario in $scenarios; do
  "$out/tb_capture" "$@" "+scenario=$scenario" > "$out/$scenario.log" 2>&1 &
  pids+=($!)
done

status=0
index=0
for scenario in $scenarios; do
  wait "${pids[$index]}" || true
  index=$((index + 1))
  echo "== $scenario"
  grep -v "^- " "$out/$scenario.log" || true
  grep -q "^PASS tb_capture $scenario$" "$out/$scenario.log" || status=1
done
exit $status
