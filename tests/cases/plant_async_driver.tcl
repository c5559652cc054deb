# ==============================================================================
# plant_async_driver.tcl    Bad layout: clock-gate enable from a cleared flop
# ==============================================================================

# Writes a copy of a placed layout in which the flop that drives the first
# clock gate's enable is replaced by one with an asynchronous clear. The
# placed-design check must fail on it.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# first clock gate and the first flop behind its enable
set gate [lindex [lmap inst [$block getInsts] {
  if {[string match "*sdlclkp*" [[$inst getMaster] getName]]} { set inst } else continue
}] 0]
set flop  ""
set queue [list [[$gate findITerm GATE] getNet]]
while {$flop eq "" && [llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set flop $inst
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
}
puts "replacing the driver [$flop getName]"

# same connections, asynchronous clear added
set output_net [[$flop findITerm Q] getNet]
[$flop findITerm Q] disconnect
set planted [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dfrtp_1] planted_async_flop]
$planted setLocation {*}[$flop getLocation]
$planted setPlacementStatus PLACED
[$planted findITerm Q] connect $output_net
[$planted findITerm CLK] connect [[$flop findITerm CLK] getNet]
[$planted findITerm D] connect [[$flop findITerm D] getNet]
global_connect
write_db $::env(LAYOUT_OUT)
