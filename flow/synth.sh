#!/usr/bin/env bash
# Whole-design synthesis for the ECP5: flow/synth.sh OUTDIR [ROOT]
set -euo pipefail

out=$1
root=${2:-.}
mkdir -p "$out"
cd "$root"

files=$(flow/rtl_files.sh | tr '\n' ' ')

yosys -l "$out/synth.log" -p "
  read_slang $files --top lawu_cdr_top
  synth_ecp5 -nowidelut -top lawu_cdr_top -json $out/lawu_cdr_top.json
  write_verilog -noattr $out/lawu_cdr_top.v
  tee -o $out/stat.txt stat
  check -assert
" > /dev/null || { echo "synthesis failed, see $out/synth.log"; tail -n 20 "$out/synth.log"; exit 1; }

grep -E "^ +[0-9]+ +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|LUT4|CCU2C|TRELLIS_RAMW|TRELLIS_DPR16X4)" "$out/stat.txt" | tail -n 12 || true
if grep -qi "latch" "$out/stat.txt"; then
  echo "synthesis inferred a latch"
  exit 1
fi
