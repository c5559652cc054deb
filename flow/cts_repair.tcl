# ==============================================================================
# cts_repair.tcl    Port budgets on the built tree, timing repair
# ==============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# The port budgets count from the mean arrival at the port registers, which
# the constraints find once the tree is marked as built.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# hclk balanced to core_clk
# ------------------------------------------------------------------------------

# The hclk tree is small and comes out far earlier than core_clk's. Shift mode
# times the two clocks together, so delay cells go in at the hclk pin until
# the mean arrivals at the slow corner agree. A cell that overshoots is made
# smaller. The cells are kept from later repair.
set block       [ord::get_db_block]
set hclk_port   [$block findBTerm hclk]
set pin_box     [[lindex [$hclk_port getBPins] 0] getBBox]
set dbu         [$block getDefUnits]
set location    [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 20.0}]]
set tolerance   $::env(HCLK_BALANCE_NS)
set delay_cells [list $::env(CLOCK_DELAY_CELL) sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2]

set core_mean [mean_clock_arrival core_clk slow]
set hclk_mean [mean_clock_arrival hclk slow]
utl::info FLW 951 [format "mean arrival at the slow corner: core_clk %.3f ns, hclk %.3f ns" $core_mean $hclk_mean]

set added 0
while {$core_mean - $hclk_mean > $tolerance && $added < 20} {
  set buffer [insert_buffer -net [[$hclk_port getNet] getName] -buffer_cell [lindex $delay_cells 0] \
                -location $location -buffer_name hclk_delay -net_name hclk_delayed]
  incr added
  estimate_parasitics -placement
  set hclk_mean [mean_clock_arrival hclk slow]
  foreach smaller [lrange $delay_cells 1 end] {
    if {$hclk_mean - $core_mean <= $tolerance} break
    replace_cell $buffer $smaller
    estimate_parasitics -placement
    set hclk_mean [mean_clock_arrival hclk slow]
  }
  set_dont_touch $buffer
}
utl::info FLW 952 [format "%d delay cells on hclk, mean arrival %.3f ns against %.3f ns" $added $hclk_mean $core_mean]

source [file join [file dirname [info script]] sram_pins.tcl]

set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}

# ------------------------------------------------------------------------------
# SRAM port clock taps
# ------------------------------------------------------------------------------

# The tree balances each port clock inverter's input with the registers, but
# the inverter, flop and clock buffer behind it add a leaf buffer's delay and
# more at the slow corner, which comes off the read's share of the two cycles
# to the decision edge. Each inverter therefore takes its clock from the net
# that feeds its leaf buffer, one level up the tree (plan, sections 4.2 and 9).
#
# Above a leaf inverter the clock has the other polarity, so the inverter
# cannot climb it; the tree is built of buffers for that reason (CTS_ARGS).
# Rev B's tree of run r25 had inverters at all twelve port leaves, its port
# clocks stayed at leaf level, and two of them missed their windows. The flow
# now stops on any leaf but a buffer.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {0 1} {
    set buffer   [driver_of [[$inst findITerm clk$port] getNet]]
    set flop     [driver_of [[$buffer findITerm A] getNet]]
    set inverter [driver_of [[$flop findITerm CLK] getNet]]
    set input    [$inverter findITerm A]
    set leaf     [driver_of [$input getNet]]
    set kind     [expr {$leaf eq "" ? "no cell" : [[$leaf getMaster] getName]}]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL" || [$leaf findITerm X] eq "NULL"} {
      utl::error FLW 944 "the port clock inverter of [$inst getName]/clk$port hangs on a leaf driven by $kind, not a buffer"
    }
    set upper [[$leaf findITerm A] getNet]
    # The inverter is held from repair (sram_port_cells.tcl), so it is
    # freed for the move alone.
    $inverter setDoNotTouch 0
    $input disconnect
    $input connect $upper
    $inverter setDoNotTouch 1
    utl::info FLW 948 "[$inst getName]/clk$port: leaf $kind [$leaf getName], port clock inverter moved to [$upper getName]"
    incr moved
  }
}
estimate_parasitics -placement
utl::info FLW 945 "$moved SRAM port clock inverters moved one tree level up"

# ------------------------------------------------------------------------------
# SRAM input buffers
# ------------------------------------------------------------------------------

# A wire into an SRAM input from a driver far away crosses the macro on met5,
# and one via4 on it already breaks the antenna rule of the pin. The router
# cannot protect the pin, because the halo has no rows for a diode. Each such
# input gets a buffer 15 um out from its pin, just past the halo, so that the
# long wire ends on a cell gate that a diode can protect.
set reach    100.0
set buffered 0
foreach master [lsort -unique $sram_masters] {
  foreach sram [get_cells -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[string match clk* [get_property $pin name]]} continue
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $driver]} continue
      set pin_box    [[sta::sta_to_db_pin $pin] getBBox]
      set driver_box [[sta::sta_to_db_pin [lindex $driver 0]] getBBox]
      set distance   [expr {(abs([$pin_box xMin] - [$driver_box xMin]) + abs([$pin_box yMin] - [$driver_box yMin])) / double($dbu)}]
      if {$distance <= $reach} continue

      set location [beside_pin [sta::sta_to_db_pin $pin]]
      set buffer [insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_4 \
                    -location $location -buffer_name sram_input -net_name sram_input_net]
      set_dont_touch $buffer
      incr buffered
    }
  }
}
utl::info FLW 954 "$buffered SRAM inputs driven from over $reach um away got a buffer beside the pin"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The scan pins are free in the flow's constraints, so shift paths are
# repaired for hold too; the crossings between the clocks need their own step.
source [file join [file dirname [info script]] crossing_hold.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts repaired %-4s setup WNS %.3f TNS %.3f, hold WNS %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
