#!/usr/bin/env bash
# Packet mixes at the full link rate that the specification lists as losing words, run on the RTL by the top-level testbench.
set -euo pipefail

out=${1:-build/link_rate}
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"

# The SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sram_model.v"
read -r top period files < <(python3 -c 'import json; d = json.load(open("design.json"))
print(d["bench"]["top"], d["clocks"][0]["period_ns"], " ".join(d["files"] + d["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module "$top" --Mdir "$out/obj" -o bench \
  tests/models/sky130_fd_sc_hd__sdlclkp_2.v "$out/sram_model.v" $files > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "LINK RATE FAIL: the testbench does not build"; exit 1; }

# Only a last line of BENCH PASS and a clean exit pass, so a crash or a timeout fails.
status=0
timeout 900 "$out/obj/bench" +test=rate "${@:2}" +period_ns="$period" > "$out/run.log" 2>&1 || status=$?
last=$(grep -v '^- ' "$out/run.log" | tail -1)
grep -E '^(rate|FIGURE|ERROR)' "$out/run.log" | head -80
echo "rate run: exit status $status, last line: $last"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "LINK RATE FAIL"
  exit 1
fi
echo "LINK RATE PASS"
