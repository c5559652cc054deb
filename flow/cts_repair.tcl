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

# ------------------------------------------------------------------------------
# SRAM clock branches
# ------------------------------------------------------------------------------

# The macro holds its read data only 1 ns past the next rising edge, so the
# registers that capture it must be clocked no later than its clock pin, and
# at most 0.3 ns earlier. Tuned against the tree alone, that window did not
# survive routing, because the registers and the pins hang on branches up to
# 1.2 mm apart. So each set of capture registers gets a branch of its own. It
# copies up to four tree buffers above the leaf of its latest register, each
# copy beside its original, and ends in a copy of that leaf for the registers.
# Each SRAM pin takes a clock buffer on one of the copied nets, which drives a
# long wire to a second buffer beside the pin. Registers and pins then share
# the tree down to a few stages above them, and the tree itself carries only
# one more load on one net. The second buffer ends the long wire on a cell
# gate, which a diode can protect, and not on the macro pin inside the halo.
source [file join [file dirname [info script]] clock_arrival.tcl]

# The output net is named apart from the buffer, since a SPEF reader takes a
# node of a net that shares its name with an instance for a pin of that
# instance.
proc clock_buffer {master name input location} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Place 15 um out from a macro pin, just past the 10 um halo, in microns.
proc beside_pin {iterm} {
  set dbu    [[ord::get_db_block] getDefUnits]
  set offset 15.0
  set pin    [$iterm getBBox]
  set macro  [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  if {[$pin xMin] - [$macro xMin] < 2 * $dbu} {
    set x [expr {double([$macro xMin]) / $dbu - $offset}]
  } elseif {[$macro xMax] - [$pin xMax] < 2 * $dbu} {
    set x [expr {double([$macro xMax]) / $dbu + $offset}]
  } elseif {[$pin yMin] - [$macro yMin] < 2 * $dbu} {
    set y [expr {double([$macro yMin]) / $dbu - $offset}]
  } else {
    set y [expr {double([$macro yMax]) / $dbu + $offset}]
  }
  return [list $x $y]
}

# Placement estimates put the long pin paths up to 0.2 ns too early against
# their registers at the slow corner, so the slow corner's upper limit is
# aimed 0.15 ns short here. route_sram_clocks.tcl sizes the buffers again on
# the global routes.
proc build_sram_branch {name registers sram_pins} {
  set dbu      [[ord::get_db_block] getDefUnits]
  set reserves {0.15 0.0}

  # leaf of the latest register and the buffers above it, up to an inverter
  # or a gate of the tree
  set latest [lindex [lsort -real -index 1 [lmap pin $registers { list $pin [rise_arrival $pin slow] }]] end 0]
  set leaf   [driver_of [sta::sta_to_db_net [get_nets -of_objects $latest]]]
  set above  {}
  set inst   $leaf
  while {[llength $above] < 4} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst findITerm X] eq "NULL"} {
      utl::error FLW 955 "[$inst getName] in the clock tree is no buffer"
    }
    set inst [driver_of [$input getNet]]
    if {$inst eq "" || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} break
    lappend above $inst
  }

  # copies from the top down, then the leaf copy at the registers' centre
  set net     [[[lindex $above end] findITerm A] getNet]
  set sources {}
  set level   [llength $above]
  foreach original [lreverse $above] {
    set copy [clock_buffer sky130_fd_sc_hd__clkbuf_8 ${name}_level$level $net [$original getLocation]]
    set net  [[$copy findITerm X] getNet]
    lappend sources [list $net [$original getLocation]]
    set_dont_touch [get_cells [$copy getName]]
    incr level -1
  }
  set x 0
  set y 0
  foreach pin $registers {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] register_x register_y
    set x [expr {$x + $register_x / [llength $registers]}]
    set y [expr {$y + $register_y / [llength $registers]}]
  }
  set copy     [clock_buffer [[$leaf getMaster] getName] ${name}_leaf $net [list $x $y]]
  set leaf_net [[$copy findITerm X] getNet]

  set old_nets {}
  foreach pin $registers {
    set iterm [sta::sta_to_db_pin $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
  }

  # the two buffers of each SRAM pin
  set pairs {}
  set index 0
  foreach pin $sram_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend old_nets [$iterm getNet]
    lassign [lindex $sources 0] source location
    set buffer [clock_buffer sky130_fd_sc_hd__clkbuf_8 ${name}_pin$index $source $location]
    lassign [beside_pin $iterm] end_x end_y
    set end_location [list [expr {int($end_x * $dbu)}] [expr {int($end_y * $dbu)}]]
    set end_buffer [clock_buffer sky130_fd_sc_hd__clkbuf_4 ${name}_end$index [[$buffer findITerm X] getNet] $end_location]
    $iterm disconnect
    $iterm connect [[$end_buffer findITerm X] getNet]
    lappend pairs [list $pin $buffer $end_buffer]
    incr index
  }

  set sta_copy [get_cells [$copy getName]]
  tune_sram_branch $copy $pairs $sources $registers $reserves -placement
  set_dont_touch $sta_copy
  foreach pair $pairs {
    foreach buffer [lrange $pair 1 2] { set_dont_touch [get_cells [$buffer getName]] }
  }

  # leaves of the tree left without loads
  foreach net [lsort -unique $old_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [driver_of $net]
    if {$loads == 0 && $driver ne "" && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
set srams {}
foreach master [lsort -unique $sram_masters] {
  lappend srams {*}[get_cells -filter "ref_name == $master" *]
}

# event registers V with the port 1 pin of their SRAM
set group 0
foreach sram $srams {
  build_sram_branch sram_events$group [capture_clock_pins $sram 1] \
    [get_pins -of_objects $sram -filter "name == clk1"]
  incr group
}

# read-back registers with the port 0 pins of every SRAM
set readback_registers {}
set port0_pins {}
foreach sram $srams {
  lappend readback_registers {*}[capture_clock_pins $sram 0]
  lappend port0_pins [get_pins -of_objects $sram -filter "name == clk0"]
}
build_sram_branch sram_readback [lsort -unique $readback_registers] $port0_pins
global_connect
estimate_parasitics -placement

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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts repaired %-4s setup WNS %.3f TNS %.3f, hold WNS %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
