#!/usr/bin/env bash
# Usage: rtl_harness.sh OUT TOP [FILE...], builds FILE... (tests/TOP.sv by default) around the RTL into OUT/obj/VTOP.
set -euo pipefail

out=$1
top=$2
shift 2
sources=("$@")
[ ${#sources[@]} -gt 0 ] || sources=("tests/$top.sv")
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"

# The SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sram_model.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module "$top" --Mdir "$out/obj" \
  tests/models/sky130_fd_sc_hd__sdlclkp_2.v "$out/sram_model.v" $rtl "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
