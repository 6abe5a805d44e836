#!/usr/bin/env bash
# Bonded-pair gearbox rate at the full link rate, RAW12 converted to RAW10 and passed unchanged, from the RTL.
set -euo pipefail

out=${1:-build/gearbox_rate}
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"

# The SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sram_model.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module gearbox_rate_tb --Mdir "$out/obj" \
  tests/models/sky130_fd_sc_hd__sdlclkp_2.v "$out/sram_model.v" $rtl tests/gearbox_rate_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "GEARBOX RATE FAIL: the testbench does not build"; exit 1; }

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
