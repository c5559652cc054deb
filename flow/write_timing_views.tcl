# ==============================================================================
# write_timing_views.tcl    Liberty and SPEF of the block at one corner
# ==============================================================================

set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT)

source [file join [file dirname [info script]] mode_sdc.tcl]
source_mode_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(LIB_OUT)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
