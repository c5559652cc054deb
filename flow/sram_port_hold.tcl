# ==============================================================================
# sram_port_hold.tcl    SRAM port clock cells and read gates held
# ==============================================================================

# The floorplan's and placement's repairs would remove the read buffers and
# resize the port clock cells, so these are held from the start. In the memory
# derivative each read pin drives a lane gate (nand2) into its bit's nand4,
# and both are held with their nets.
set block  [ord::get_db_block]
set clocks 0
foreach inst [$block getInsts] {
  if {![string match "*.u_port?_clock.u_*" [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr clocks
}

# read gates, found from the read pins
set srams   0
set pins    0
set readers 0
set lanes   0
set gates   {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  incr srams
  foreach iterm [$sram getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    incr pins
    set loads [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] != 1} continue
    set reader [[lindex $loads 0] getInst]
    $reader setDoNotTouch 1
    incr readers
    if {![string match "*__nand2_*" [[$reader getMaster] getName]]} continue
    incr lanes

    # A buffer on either net of a lane gate would leave the gate where
    # placement put it and load the read pin with a wire, so both are held.
    [$iterm getNet] setDoNotTouch 1
    foreach output [$reader getITerms] {
      if {![$output isOutputSignal]} continue
      [$output getNet] setDoNotTouch 1
      foreach load [[$output getNet] getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && [string match "*__nand4_*" [[$gate getMaster] getName]]} {
          $gate setDoNotTouch 1
          dict incr gates [$gate getName]
        }
      }
    }
  }
}

set quads [llength [lmap {name count} $gates { if {$count == 4} { set name } else continue }]]
if {$clocks != 6 * 2 * 3 || $srams != 6 || $readers != $pins || $quads != [dict size $gates] || 4 * $quads != $lanes} {
  utl::error FLW 948 "$clocks port clock cells, $srams SRAMs, $readers read gates for $pins read pins,\
    $lanes lane gates and [dict size $gates] nand4 of which $quads take four lane gates"
}
utl::info FLW 949 "[expr {$clocks + $readers + [dict size $gates]}] SRAM port clock cells and read gates held from repair"
