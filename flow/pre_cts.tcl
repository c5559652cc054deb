# ==============================================================================
# pre_cts.tcl    Steps before the clock tree
# ==============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] sram_port_cells.tcl]
