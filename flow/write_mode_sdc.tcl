# ==============================================================================
# write_mode_sdc.tcl    Constraints of one mode against the routed tree
# ==============================================================================

# The constraints are written once the tree is built, so that each port budget
# names the register at the mean clock arrival of this layout.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl

source [file join [file dirname [info script]] mode_sdc.tcl]
source_mode_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_sdc $::env(SDC_OUT)
