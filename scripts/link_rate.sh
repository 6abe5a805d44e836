#!/usr/bin/env bash
# Packet mixes at the full link rate, run on the RTL by the top-level testbench.
set -euo pipefail

out=${1:-build/link_rate}
read -r top period files < <(python3 -c 'import json; d = json.load(open("design.json"))
print(d["bench"]["top"], d["clocks"][0]["period_ns"], " ".join(d["bench"]["files"]))')
scripts/rtl_harness.sh "$out" "$top" $files || { echo "LINK RATE FAIL: the testbench does not build"; exit 1; }

# Only a last line of BENCH PASS and a clean exit pass, so a crash or a timeout fails.
status=0
timeout 900 "$out/obj/V$top" +test=rate "${@:2}" +period_ns="$period" > "$out/run.log" 2>&1 || status=$?
last=$(grep -v '^- ' "$out/run.log" | tail -1)
grep -E '^(rate|FIGURE|ERROR)' "$out/run.log" | head -200
echo "rate run: exit status $status, last line: $last"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "LINK RATE FAIL"
  exit 1
fi
echo "LINK RATE PASS"
