#!/usr/bin/env bash
# Block RAM and multiplier models against the RTL they were mapped from: tb/netlist/cell_check.sh OUTDIR [writemode|signed]
set -euo pipefail

out=$(realpath -m "$1")
plant=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

datdir=$(yosys-config --datdir)
cells=$datdir/ecp5/cells_sim.v
[ -f "$cells" ] || { echo "FAIL: no Yosys ECP5 cell models at $cells"; exit 1; }

yosys -q -l "$out/synth.log" -p "
  read_slang $here/cell_check_dut.sv --top cell_check_dut
  synth_ecp5 -nowidelut -top cell_check_dut
  rename cell_check_dut cell_check_netlist
  tee -q -o $out/stat.txt stat
  write_verilog -noattr $out/cell_check_netlist.v
"

# The check means nothing unless both models are used
for cell in DP16KD MULT18X18D; do
  grep -qE "^ +[0-9]+ +$cell\$" "$out/stat.txt" || { echo "FAIL: no $cell in the netlist"; exit 1; }
done
grep -E "^ +[0-9]+ +(DP16KD|MULT18X18D)\$" "$out/stat.txt"

# Planted faults, to see the check fail
netlist=$out/cell_check_netlist.v
case "$plant" in
  "") ;;
  writemode)
    grep -q '"WRITETHROUGH"' "$netlist" || { echo "FAIL: nothing to plant"; exit 1; }
    sed '0,/"WRITETHROUGH"/s//"NORMAL"/' "$netlist" > "$out/planted.v"
    netlist=$out/planted.v ;;
  signed)
    grep -q "\.SIGNEDA(1'h1)" "$netlist" || { echo "FAIL: nothing to plant"; exit 1; }
    sed "0,/\.SIGNEDA(1'h1)/s//.SIGNEDA(1'h0)/" "$netlist" > "$out/planted.v"
    netlist=$out/planted.v ;;
  *) echo "FAIL: unknown fault $plant"; exit 1 ;;
esac

verilator --binary --timing -O1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -I"$datdir/ecp5" --top-module cell_check -Mdir "$out/obj" -o cell_check \
  "$here/dp16kd.sv" "$here/mult18x18d.sv" "$here/cell_check_dut.sv" "$netlist" "$here/cell_check.sv" \
  -v "$cells" > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }

"$out/obj/cell_check" +cycles=50000 > "$out/sim.log" 2>&1 || { echo "FAIL: simulation, see $out/sim.log"; exit 1; }
cat "$out/sim.log" | grep -E "mismatch|cell_check" | head -6
grep -q "^cell_check cycles 50000 mismatches 0$" "$out/sim.log" || { echo "FAIL"; exit 1; }
echo "PASS"
