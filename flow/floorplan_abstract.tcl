# ==============================================================================
# floorplan_abstract.tcl    Floorplan of a layout without its standard cells
# ==============================================================================

# Writes the outline, rows, tracks, SRAMs, pins and blockages of a layout
# (LAYOUT) as a DEF (DEF_OUT), without its standard cells, so that another
# netlist of the same top can start from it.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
utl::info FLW 971 "$removed standard cells removed, [llength [$block getBTerms]] ports kept"
write_def $::env(DEF_OUT)
