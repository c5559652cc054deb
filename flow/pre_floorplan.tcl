# ==============================================================================
# pre_floorplan.tcl    Outline and held SRAM port cells
# ==============================================================================

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] sram_port_hold.tcl]
