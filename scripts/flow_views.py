#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
ANTENNA_GATE_AREA = 0.06


def antenna_lef(text):
    # The kit's LEF has no antenna values, so the router and repair_antennas
    # would see an SRAM input as no gate at all. Give every input pin a gate area.
    def add_gate(match):
        return match.group(0) + f"\n      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;"

    text, count = re.subn(r"^(\s*)DIRECTION INPUT ;", add_gate, text, flags=re.M)
    if count == 0:
        sys.exit("flow_views: no input pin found in the SRAM LEF")

    # ANTENNAGATEAREA needs LEF 5.5 or later, which no longer takes NAMESCASESENSITIVE
    text = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    text = re.sub(r"^NAMESCASESENSITIVE ON ;\n", "", text, count=1, flags=re.M)
    return text, count


def unlimited_lib(text):
    # The 0.04 ns limit on address and mask pins stops repair_design at the
    # slow corner (RSZ-0090). The SDC sets a design-wide max transition instead.
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("flow_views: no 0.04 ns max_transition found in the SRAM Liberty")
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(kit, "lef", f"{MACRO}.lef")) as source:
        lef, pins = antenna_lef(source.read())
    with open(os.path.join(args.out, f"{MACRO}.lef"), "w") as target:
        target.write(lef)

    lib_name = f"{MACRO}_TT_1p8V_25C.lib"
    with open(os.path.join(kit, "lib", lib_name)) as source:
        lib, limits = unlimited_lib(source.read())
    with open(os.path.join(args.out, lib_name), "w") as target:
        target.write(lib)

    print(f"flow_views: {pins} input pins with antenna gate area, {limits} slew limits removed")


if __name__ == "__main__":
    main()
