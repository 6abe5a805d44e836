#!/usr/bin/env bash
# Gearbox rate and function on its own: bonded-pair RAW12 to RAW10 and pass-through at the full rate, short packets back to back and random mixes against a reference.
set -euo pipefail

out=${1:-build/gearbox_rate}
mkdir -p "$out"

# The rest of the design is left out, so the unit builds on its own ports.
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module gearbox_rate_tb --Mdir "$out/obj" \
  tests/models/sky130_fd_sc_hd__sdlclkp_2.v rtl/csitx_pkg.sv rtl/clock_gate.sv rtl/sample_unpack.sv rtl/sample_pack.sv \
  rtl/pixel_gearbox.sv tests/gearbox_rate_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "GEARBOX RATE FAIL: the testbench does not build"; exit 1; }

# A case passes only on its PASS line and a clean exit, so a crash or a timeout fails.
failed=0
for run in "convert" "passthrough" "short" "mix +seed=1" "mix +seed=2" "mix +seed=3" "mix +seed=4" "mix +seed=5" "mix +seed=6"; do
  name=${run// +seed=/_}
  start=$(date +%s%N)
  status=0
  timeout 120 "$out/obj/Vgearbox_rate_tb" +case=$run "${@:2}" > "$out/$name.log" 2>&1 || status=$?
  echo "case $name: exit status $status after $((($(date +%s%N) - start) / 1000000)) ms"
  tail -8 "$out/$name.log"
  if [ "$status" -ne 0 ] || ! grep -q "^GEARBOX RATE PASS" "$out/$name.log"; then
    grep -q "^GEARBOX RATE FAIL" "$out/$name.log" || echo "GEARBOX RATE FAIL: case $name gave no verdict"
    failed=1
  fi
done
exit $failed
