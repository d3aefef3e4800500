#!/usr/bin/env bash
# Crossing check on a small two-clock design, clean and with a planted raw crossing:
# tools/tests/crossing_probe/run.sh OUTDIR
set -euo pipefail

out=$1
here=tools/tests/crossing_probe
mkdir -p "$out"
status=0

for variant in clean plant; do
  defines=()
  [ "$variant" = plant ] && defines=(-D PLANT)
  mkdir -p "$out/$variant"
  rm -f "$out/$variant/crossing_capture.json" "$out/$variant/report.json"

  yosys -q -l "$out/$variant/synth.log" -p "
    read_slang ${defines[*]} rtl/common/sync2.sv rtl/common/reset_sync.sv rtl/common/gray_fifo.sv \
      rtl/common/req_ack.sv $here/crossing_probe.sv --top crossing_probe
    synth_ecp5 -nowidelut -top crossing_probe -json $out/$variant/crossing_probe.json
  " > /dev/null

  HOLD_CAPTURE="$out/$variant/hold_capture.json" CROSSING_CAPTURE="$out/$variant/crossing_capture.json" \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/$variant/crossing_probe.json" --lpf $here/clocks.lpf --lpf-allow-unconstrained \
    --post-route flow/post_route.py --report "$out/$variant/report.json" --detailed-timing-report \
    --log "$out/$variant/pnr.log" > /dev/null 2>&1 || { echo "$variant: nextpnr failed"; exit 1; }

  result=0
  ${PYTHON:-python3} tools/crossings.py "$out/$variant" --map $here/crossings.toml \
    --markdown "$out/$variant/crossings.md" > "$out/$variant/crossings.out" || result=$?
  tail -n 3 "$out/$variant/crossings.out"

  # The clean probe must pass, and the planted one must fail on its raw crossing alone
  if [ "$variant" = clean ] && [ $result -ne 0 ]; then
    echo "clean probe: crossing check failed"
    status=1
  fi
  if [ "$variant" = plant ]; then
    if [ $result -ne 1 ] || ! grep -q "no row for clk_a level_a to clk_b" "$out/$variant/crossings.out"; then
      echo "planted probe: the raw crossing was not caught"
      status=1
    fi
  fi
done

echo "crossing probe: $( [ $status -eq 0 ] && echo pass || echo FAIL )"
exit $status
