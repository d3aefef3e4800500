#!/usr/bin/env bash
# Line coverage of the unit testbenches: tb/coverage/unit.sh [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."
out=$(realpath -m "${1:-build/tb/coverage/unit}")
rm -rf "$out"
mkdir -p "$out/dat"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
export LAWU_REAL_VERILATOR=$(command -v verilator)
export LAWU_UNIT_COVERAGE=$out/dat
export PATH=$PWD/tb/coverage/shim:$PATH

# The capture testbench builds into a fixed folder and the four-state run uses Icarus, so
# both are left out.
status=0
make -k -j 4 unit-host unit-record unit-readout unit-py BUILD="$out" > "$out/make.log" 2>&1 || {
  echo "FAIL: a unit testbench failed in its coverage build, see $out/make.log"
  status=1
}

python3 tb/coverage/report.py --dat "$out"/dat/*.dat --out "$out" --minimum 0 || status=1
exit $status
