# ==============================================================================
# route_sram_clocks.tcl    SRAM clock branches sized on global routes
# ==============================================================================

# The leaf copy and the two pin buffers of each SRAM clock branch that
# cts_repair.tcl built are sized again on the global routes. These foretold
# the sign-off extraction of the pin paths to within 0.05 ns at the fast
# corner and 0.08 ns at the slow one, where placement erred by up to 0.2 ns.
# The extracted leads came out smaller at the fast corner, and mostly at the
# slow one, so the window is aimed 0.05 ns above its lower end at the fast
# corner and 0.03 ns below its upper end at the slow one.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]

estimate_parasitics -global_routing
global_route -start_incremental

# Pin, pin buffer and end buffer of each SRAM clock pin, with the net that
# feeds the pin buffer, and the leaf copy of its capture registers
proc branch_of {sram port} {
  set pin        [get_pins -of_objects $sram -filter "name == clk$port"]
  set end_buffer [driver_of [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  set buffer     [driver_of [[$end_buffer findITerm A] getNet]]
  set registers  [capture_clock_pins $sram $port]
  set leaf       [driver_of [sta::sta_to_db_net [get_nets -of_objects [lindex $registers 0]]]]
  return [list $leaf [list $pin $buffer $end_buffer] $registers]
}

set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
set srams {}
foreach master [lsort -unique $sram_masters] {
  lappend srams {*}[get_cells -filter "ref_name == $master" *]
}

# one branch for each event register set, one for the read-back registers
set branches {}
foreach sram $srams {
  lassign [branch_of $sram 1] leaf pair registers
  lappend branches [list $leaf [list $pair] $registers]
}
set pairs {}
foreach sram $srams {
  lassign [branch_of $sram 0] leaf pair registers
  lappend pairs $pair
}
lappend branches [list $leaf $pairs $registers]

foreach branch $branches {
  lassign $branch leaf pairs registers
  set held [list $leaf]
  foreach pair $pairs { lappend held {*}[lrange $pair 1 2] }
  foreach inst $held { unset_dont_touch [get_cells [$inst getName]] }
  tune_sram_branch $leaf $pairs {} $registers {0.03 0.05} -global_routing
  foreach inst $held { set_dont_touch [get_cells [$inst getName]] }
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
