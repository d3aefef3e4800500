#!/usr/bin/env bash
# Model-check the sample register handshake: tb/unit/host/run_model.sh [BUILD_DIR]
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=${1:-build/model/host}
mkdir -p "$out"
model=tb/unit/host/req_ack.m

for tool in rumur cc; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found (apt package rumur)"; exit 1; }
done

check() {
  local name=$1 source=$2 expect=$3
  rumur --output "$out/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || true
  if grep -q "No error found" "$out/$name.log"; then
    result=pass
  elif grep -q "error(s) found" "$out/$name.log"; then
    result=fail
  else
    echo "FAIL: $name did not finish"
    exit 1
  fi
  grep -E "states, [0-9]+ rules fired|Assertion failed|invariant .* failed" "$out/$name.log" | head -n 2 | sed "s/^\s*/$name: /"
  [ "$result" = "$expect" ] || { echo "FAIL: $name should $expect"; exit 1; }
}

check req_ack "$model" pass

# Planted faults: the first sink edge in the handshake reset still applies a taken write,
# and the master gives up without waiting for an answer already on its way
sed 's/DROP_ON_RESET: true;/DROP_ON_RESET: false;/' "$model" > "$out/no_drop.m"
check no_drop "$out/no_drop.m" fail
sed 's/& !clock_present & ack_at_src = ack_seq &/\& !clock_present \&/' "$model" > "$out/no_grace.m"
cmp -s "$model" "$out/no_grace.m" && { echo "FAIL: no_grace fault not planted"; exit 1; }
check no_grace "$out/no_grace.m" fail

# Pin-side write path at full rate, and the variant that sends ahead and resends, which
# can reorder words
check usb_write tb/unit/host/usb_write.m pass
sed 's/SPECULATIVE: false;/SPECULATIVE: true;/' tb/unit/host/usb_write.m > "$out/speculative.m"
cmp -s tb/unit/host/usb_write.m "$out/speculative.m" && { echo "FAIL: speculative variant not planted"; exit 1; }
check speculative "$out/speculative.m" fail

echo "PASS: model"
