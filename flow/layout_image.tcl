# ==============================================================================
# layout_image.tcl    Picture of the final layout
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

set die   [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]

save_image -resolution [expr {$width / $::env(IMAGE_WIDTH)}] $::env(IMAGE)
