# ==============================================================================
# read_loads.tcl    SRAM read-pin loads and charged read delays
# ==============================================================================

# Every read pin's load on the routed parasitics must lie within READ_WINDOW
# fF of the lightest, and every read arc's delay, the Liberty's at that load
# times the constraints' late derate on the macro, must be at least
# READ_CHARGED ns.

source [file join [file dirname [info script]] routed_timing.tcl]

set sram_cell $::env(SRAM_MACRO)
set srams [get_cells -filter "ref_name == $sram_cell" *]
puts "srams $label: [llength $srams] $sram_cell"
if {[llength $srams] != 6} {
  puts "READ LOADS FAIL: [llength $srams] $sram_cell in this layout, not 6"
  exit 1
}

# late derate on the macro, as the constraints give it
set common [file join [file dirname $::env(TIMING_SDC)] trig_common.sdc]
set channel [open $common]
set text [read $channel]
close $channel
if {![regexp "set_timing_derate -late +(\[0-9.\]+) -cell_delay \\\[get_lib_cells \\*/$sram_cell\\\]" $text -> derate]} {
  puts "READ LOADS FAIL: no late cell derate on $sram_cell in $common"
  exit 1
}

# ------------------------------------------------------------------------------
# Read arcs
# ------------------------------------------------------------------------------

# Liberty delay and load (fF) of one arc from the delay calculator's report,
# edge ^ or v at the output
proc arc_delay {from_pin to_pin edge} {
  with_output_to_variable text [list report_dcalc -from [get_pins $from_pin] -to [get_pins $to_pin] -digits 4]
  set port [lindex [split $to_pin /] end]
  set at [string first "-> $port $edge\n" $text]
  if {$at < 0} { error "no $edge arc to $to_pin in the delay report" }
  set arc [string range $text $at end]
  if {![regexp {Delay = ([0-9.]+)} $arc -> delay] || ![regexp {total_output_net_capacitance = ([0-9.]+)} $arc -> load]} {
    error "no delay or load for the $edge arc to $to_pin"
  }
  return [list $delay [expr {1000.0 * $load}]]
}

set rows {}
set pins 0
foreach sram $srams {
  set name [get_full_name $sram]
  foreach port {0 1} {
    foreach pin [get_pins -of_objects $sram -filter "name =~ dout$port*"] {
      incr pins
      if {![llength [get_nets -quiet -of_objects $pin]]} continue
      set delays {}
      set loads {}
      foreach edge {^ v} {
        if {[catch {arc_delay $name/clk$port [get_full_name $pin] $edge} arc]} {
          puts "READ LOADS FAIL: $arc"
          exit 1
        }
        lappend delays [lindex $arc 0]
        lappend loads [lindex $arc 1]
      }
      lappend rows [list [get_full_name $pin] [tcl::mathfunc::max {*}$loads] [tcl::mathfunc::min {*}$delays]]
    }
  }
}
if {[llength $rows] != $pins} {
  puts "READ LOADS FAIL: [llength $rows] of $pins read pins connected"
  exit 1
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set rows [lsort -real -index 1 $rows]
lassign [lindex $rows 0] light_pin light_load light_delay
lassign [lindex $rows end] heavy_pin heavy_load heavy_delay
set window  [expr {$heavy_load - $light_load}]
set charged [expr {$light_delay * $derate}]
set over    [expr {($heavy_delay - $light_delay) * $derate}]
puts [format "late derate %.2f on %s (%s)" $derate $sram_cell [file tail $common]]
puts [format "lightest %-48s %6.3f fF, Liberty %.4f ns, charged %.3f ns" $light_pin $light_load $light_delay $charged]
puts [format "heaviest %-48s %6.3f fF, Liberty %.4f ns, charged %.3f ns" $heavy_pin $heavy_load $heavy_delay \
  [expr {$heavy_delay * $derate}]]
puts [format "window %.3f fF (limit %s), overcharge of the heaviest %.3f ns" $window $::env(READ_WINDOW) $over]

set channel [open [file join $report_dir $label.read_loads.txt] w]
puts $channel "# pin {load fF} {Liberty delay ns, the smaller of rise and fall}"
foreach row $rows { puts $channel $row }
close $channel

set failed 0
if {$window > $::env(READ_WINDOW)} {
  puts [format "FAIL read-pin loads span %.3f fF, more than %s" $window $::env(READ_WINDOW)]
  set failed 1
}
foreach row $rows {
  lassign $row pin load delay
  if {$delay * $derate < $::env(READ_CHARGED)} {
    puts [format "FAIL %s charged %.3f ns at %.3f fF, less than %s" $pin [expr {$delay * $derate}] $load $::env(READ_CHARGED)]
    set failed 1
  }
}
puts [expr {$failed ? "READ LOADS FAIL" : "READ LOADS PASS"}]
exit $failed
