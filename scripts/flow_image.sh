#!/bin/sh
# Usage: flow_image.sh DATABASE PNG
set -e
here=$(cd "$(dirname "$0")" && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef
def="${2%.png}.def"
lefs="$platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef"
lefs="$lefs $here/../build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

echo "read_db $1; write_def $def" | openroad -exit -no_splash >"${2%.png}.log" 2>&1
klayout -zz -r "$here/flow_image.py" -rd def_file="$def" -rd png="$2" -rd lefs="$lefs" >>"${2%.png}.log" 2>&1
rm -f "$def"
test -s "$2"
