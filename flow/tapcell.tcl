# TAPS AND MACRO HALOS
# Rows are cut around each macro by the halo, which keeps cells clear of the macro edges.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y
