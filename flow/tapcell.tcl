# ==============================================================================
# tapcell.tcl    Rows cut around the SRAM halos, well taps
# ==============================================================================

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

# The memory derivative's lane gates take their places beside the read pins
# before global placement.
if {[info exists ::env(LANE_GATES_TCL)]} {
  source $::env(LANE_GATES_TCL)
}
