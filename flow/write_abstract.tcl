# ==============================================================================
# write_abstract.tcl    LEF abstract of the routed block
# ==============================================================================

read_db $::env(LAYOUT)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
