#!/usr/bin/env bash
# Bonded-pair gearbox rate at the full link rate, RAW12 converted to RAW10 and passed unchanged, from the RTL.
set -euo pipefail

out=${1:-build/gearbox_rate}
scripts/rtl_harness.sh "$out" gearbox_rate_tb || { echo "GEARBOX RATE FAIL: the testbench does not build"; exit 1; }

# A case passes only on its PASS line and a clean exit, so a crash or a timeout fails.
failed=0
for name in convert passthrough; do
  start=$(date +%s%N)
  status=0
  timeout 120 "$out/obj/Vgearbox_rate_tb" +case=$name "${@:2}" > "$out/$name.log" 2>&1 || status=$?
  echo "case $name: exit status $status after $((($(date +%s%N) - start) / 1000000)) ms"
  grep -v '^- ' "$out/$name.log" | tail -12
  if [ "$status" -ne 0 ] || ! grep -q "^GEARBOX RATE PASS" "$out/$name.log"; then
    grep -q "^GEARBOX RATE FAIL" "$out/$name.log" || echo "GEARBOX RATE FAIL: case $name gave no verdict"
    failed=1
  fi
done
exit $failed
