#!/usr/bin/env bash
# Verilator lint of the whole top with the primitive models, then of each unit alone
set -euo pipefail

rtl=$(flow/rtl_files.sh | tr '\n' ' ')
models=$(find sim/ecp5 -name '*.sv' -o -name '*.v' | sort)

verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module lawu_cdr_top $rtl $models

for unit in conditioning lane_array phase_detector loop_nco adc_capture bsn_source residual_hist record_packer sdram_controller snapshot flash_port ssc_profile lock_detector lock_gate; do
  verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module $unit $rtl $models
done
echo "lint clean"
