# ==============================================================================
# plant_port_clock.tcl    Bad layouts: SRAM port clocks out of their window
# ==============================================================================

# Writes two copies of a layout with a clock tree. In the first, the clock
# gate of group 4 port 1 takes core_clk without its inverter. In the second,
# two delay cells stand between the clock gate of group 4 port 0 and its pin,
# so that the read starts late. The clock check must fail on both.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set sram [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*sram\\\[4\\\]*} [$inst getName]]} { set inst } else continue
}] 0]
puts "planting on [$sram getName]"

# port 1 gate fed past its inverter
set gate     [driver_of [[$sram findITerm clk1] getNet]]
set inverter [driver_of [[$gate findITerm CLK] getNet]]
set source   [[$inverter findITerm A] getNet]
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $source
write_db $::env(LAYOUT_OUT)_inverter.odb
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect [[$inverter findITerm Y] getNet]

# port 0 pin behind two delay cells
set pin   [$sram findITerm clk0]
set net   [$pin getNet]
foreach index {0 1} {
  set delay [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] planted_delay$index]
  $delay setLocation {*}[[driver_of $net] getLocation]
  $delay setPlacementStatus PLACED
  set late [odb::dbNet_create $block planted_late$index]
  $pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $late
  $pin connect $late
  set net $late
}
global_connect
write_db $::env(LAYOUT_OUT)_delay.odb
