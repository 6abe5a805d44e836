#!/usr/bin/env bash
# Four-state reset check: no control output of a netlist is unknown after reset (Icarus).
set -euo pipefail

netlist=${1:?usage: reset_xcheck.sh NETLIST [OUT_DIR] [PLUSARG]}
out=${2:-build/reset_xcheck}
plusarg=${3:-}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"

# The SRAM model's access messages index its memory in a way that Icarus can't
# elaborate, so the run-time copy has empty statements in their place.
sed 's/\$display(.*);/;/' "$sram" > "$out/sram_model.v"

iverilog -g2012 -o "$out/xcheck.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" "$netlist" tests/reset_xcheck_tb.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "RESET XCHECK FAIL: netlist does not compile"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" $plusarg > "$out/run.log" 2>&1 || true
tail -8 "$out/run.log"
grep -q "^RESET XCHECK PASS" "$out/run.log"
