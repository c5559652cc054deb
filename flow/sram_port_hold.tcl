# ==============================================================================
# sram_port_hold.tcl    SRAM port clock cells and read buffers held
# ==============================================================================

# The floorplan's and placement's repairs would remove the read buffers and
# resize the port clock cells, so these are held from the start.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "*.u_port?_clock.u_*" [$inst getName]] && ![string match "*.g_read*.u_buf?" [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr held
}
if {$held != 6 * (2 * 3 + 16)} {
  utl::error FLW 948 "$held SRAM port clock cells and read buffers found, not [expr {6 * (2 * 3 + 16)}]"
}
utl::info FLW 949 "$held SRAM port clock cells and read buffers held from repair"
