# ==============================================================================
# pre_floorplan.tcl    Outline, held SRAM port cells and metal revision ties
# ==============================================================================

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] sram_port_hold.tcl]
source [file join [file dirname [info script]] metal_revision_hold.tcl]
