# ==============================================================================
# plant_hold_window.tcl    Bad layout: capture register clocked too late
# ==============================================================================

# Writes a copy of a layout with a clock tree in which the first capture
# register of SRAM port 0 takes its clock through a chain of delay cells, so
# that its edge comes after the port clocks' next rising edge less the hold
# gap. The read-back registers capture port 0 of all six SRAMs, so the clock
# check must fail the hold item of every port 0 at both corners and pass their
# read items, which take the earliest register.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set db    [ord::get_db]
source [file join [file dirname [info script]] .. .. flow clock_arrival.tcl]

# capture register
set sram      [lindex [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_8x1024_8" *] 0]
set clock_pin [lindex [capture_clock_pins $sram 0] 0]
set pin       [sta::sta_to_db_pin $clock_pin]
set register  [$pin getInst]
puts "planting on [get_full_name $clock_pin]"

# Each cell adds about 0.31 ns at the fast corner, where the gap is about
# 6.5 ns, so twenty cells leave it some 0.6 ns under the limit.
set net [$pin getNet]
for {set index 0} {$index < 20} {incr index} {
  set delay [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] planted_hold_delay$index]
  $delay setLocation {*}[$register getLocation]
  $delay setPlacementStatus PLACED
  set late [odb::dbNet_create $block planted_hold_late$index]
  $pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $late
  $pin connect $late
  set net $late
}
global_connect
write_db $::env(LAYOUT_OUT)
