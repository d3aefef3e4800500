#!/usr/bin/env bash
# Full-size place and route on one seed: flow/pnr.sh SEED OUTDIR [NETLIST]
# The bridge's pin side is always kept next to its bank (flow/preplace_regions.py); PNR_REGIONS=1
# adds the optional regions of that table. A seed that meets timing also gets the pin-cell
# check of tools/io_registers.py, and counts as met only when that passes too.
set -euo pipefail

seed=$1
out=$2
netlist=${3:-build/synth/lawu_cdr_top.json}
mkdir -p "$out"
rm -f "$out/report.json" "$out/hold_capture.json" "$out/crossing_capture.json" "$out/regions.txt" \
  "$out/io_registers.md" "$out/io_check.txt"

export PNR_REGION_RECORD="$out/regions.txt"

# nextpnr stops with an error when a clock misses; its report is still written, so the
# summary runs either way and the script then fails. The post-route scripts write the
# capture side of the hold check, which nextpnr itself prints only for violations, and the
# routed netlist that tools/crossings.py reads.
status=0
HOLD_CAPTURE="$out/hold_capture.json" CROSSING_CAPTURE="$out/crossing_capture.json" \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" \
  --lpf constraints/adc.lpf --lpf constraints/board.lpf \
  --placer static --seed "$seed" --pre-place flow/preplace_regions.py \
  --post-route flow/post_route.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/lawu_cdr_top.config" \
  --log "$out/pnr.log" > /dev/null 2>&1 || status=1
grep -E "^ERROR" "$out/pnr.log" | head -n 5 || true

${PYTHON:-python3} tools/timing_summary.py "$out/report.json" --markdown "$out/summary.md" \
  --hold-capture "$out/hold_capture.json" --log "$out/pnr.log" || status=1

# Where the region cells landed. This is information only: the bridge budget rests on the
# routed path to the pins, which the pin-cell check below measures, not on every matched
# cell being inside the box.
optional=()
[ -n "${PNR_REGIONS:-}" ] && optional=(--optional "$PNR_REGIONS")
${PYTHON:-python3} flow/preplace_check.py "$out/routed.json" "${optional[@]}" > "$out/regions_check.md" || status=1
cat "$out/regions_check.md"

io_result="not run, timing not met"
if [ $status -eq 0 ]; then
  if ${PYTHON:-python3} tools/io_registers.py "$out" --markdown "$out/io_registers.md" > "$out/io_check.txt"; then
    io_result="pass"
  else
    io_result="failed"
    status=1
  fi
  cat "$out/io_check.txt"
fi

if [ -f "$out/lawu_cdr_top.config" ]; then
  ecppack --compress "$out/lawu_cdr_top.config" "$out/lawu_cdr_top.bit" || status=1
fi
echo "seed $seed: $( [ $status -eq 0 ] && echo met || echo 'not met or failed' ), io-check $io_result"
exit $status
