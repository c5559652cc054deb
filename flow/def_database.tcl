# ==============================================================================
# def_database.tcl    Layout database of a routed DEF
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)
write_db $::env(DB_OUT)
