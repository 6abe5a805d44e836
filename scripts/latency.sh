#!/usr/bin/env bash
# Header-path latency: descriptor written to PPI request on an idle port, from the RTL.
set -euo pipefail

out=${1:-build/latency}
plusarg=${2:-}
scripts/rtl_harness.sh "$out" latency_tb || { echo "LATENCY FAIL: the harness does not build"; exit 1; }

timeout 300 "$out/obj/Vlatency_tb" $plusarg > "$out/run.log" 2>&1 || true
tail -7 "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log"
