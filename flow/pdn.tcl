# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails, met4 straps north-south and met5 straps east-west. Signals route on met1 to
# met4, so met5 belongs to the grid alone and the met4 straps are kept sparse.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# Only met5 crosses an SRAM. Its straps drop onto the macro's met4 supply rings (vccd1,
# vssd1) at each crossing, and the core's met4 straps stop at the halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {met4 met5}
