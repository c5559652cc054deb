# ==============================================================================
# routed_timing.tcl    Routed layout at one corner, on sign-off parasitics
# ==============================================================================

# LAYOUT is a routed DEF, SPEF its extraction at the corner of TIMING_LIBS and
# TIMING_SDC the mode's constraints. A session holds one corner, since with
# several loaded the fast corner's port clocks took the slow corner's latency.

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# The port budgets name the register nearest the tree's mean arrival, which
# is found on these parasitics. They are read again once the constraints
# stand, because the timer keeps the net models of its first update and a
# later set_load would not reach them.
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] mode_sdc.tcl]
source_mode_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm

set report_dir $::env(REPORT_DIR)
set label      $::env(TIMING_LABEL)
file mkdir $report_dir

set misses 0
proc miss {text} {
  global misses
  puts "FAIL $text"
  incr misses
}

# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

proc path_text {args} {
  with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 4]
  return $text
}

# Pin lines as {edge pin cell numbers}. An output line holds fanout, load,
# slew, delay and time, an input line slew, delay and time.
proc pin_lines {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*((?:-?[0-9.]+\s+)+)([\^v]) (\S+) \((.*)\)\s*$} $line -> numbers edge pin cell]} {
      lappend found [list $edge $pin $cell [regexp -all -inline {\S+} $numbers]]
    }
  }
  return $found
}

# The first figure on the line that ends in the pattern
proc report_value {text pattern} {
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\[-0-9. \]*$pattern" $text -> value]} { return "" }
  return $value
}

proc wire_cap {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {![llength $net]} { return "" }
  with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} { return "" }
  return [format %.4f [expr {$high eq "" ? $low : max($low, $high)}]]
}

proc place_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { return "port" }
  set inst  [sta::sta_to_db_inst [$pin instance]]
  set box   [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.1f, %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# A setup path split into the launch clock, its cell stages and the capture
# clock. Each stage holds its driver, the slew at the driver's input, its
# delay and load, and the wire to the next pin on the path.
proc path_stages {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    error "no path in the report"
  }
  set split [string first "data arrival time" $text]
  if {$split < 0} { error "no data arrival time in the report of $end" }
  set launch_part  [string range $text 0 $split]
  set capture_part [string range $text $split end]

  set launch ""
  set in_pin ""
  set in_slew ""
  set stages {}
  foreach line [pin_lines $launch_part] {
    lassign $line edge pin cell numbers
    if {$launch eq ""} {
      if {$pin eq $start} {
        set launch [lindex $numbers end]
      } elseif {[string first "$start/" $pin] == 0} {
        set launch  [lindex $numbers end]
        set in_pin  $pin
        set in_slew [lindex $numbers 0]
        continue
      } else {
        continue
      }
    }
    if {[llength $numbers] == 5} {
      lassign $numbers fanout load slew delay time
      lappend stages [dict create pin $pin cell $cell edge $edge in_pin $in_pin in_slew $in_slew delay $delay \
        slew $slew load $load fanout $fanout wire_cap [wire_cap $pin] wire_delay "" next_pin "" next_slew "" \
        place [place_of $pin]]
    } elseif {[llength $numbers] == 3 && [llength $stages]} {
      lassign $numbers slew delay time
      set last [lindex $stages end]
      dict set last wire_delay $delay
      dict set last next_pin $pin
      dict set last next_slew $slew
      lset stages end $last
      set in_pin  $pin
      set in_slew $slew
    } else {
      error "unparsed path line at $pin in the report of $end"
    }
  }
  if {$launch eq "" || ![llength $stages]} { error "no launch point or stage in the report of $end" }

  set capture_lines [pin_lines $capture_part]
  set capture ""
  if {[llength $capture_lines]} { set capture [lindex $capture_lines end 3 end] }

  regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $launch_part -> launch_edge - launch_clock launch_sense
  regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $capture_part -> capture_edge - capture_clock capture_sense
  dict create start $start end $end stages $stages launch $launch capture $capture \
    launch_clock "$launch_clock $launch_sense $launch_edge" capture_clock "$capture_clock $capture_sense $capture_edge" \
    uncertainty [report_value $capture_part "clock uncertainty"] \
    crpr [report_value $capture_part "clock reconvergence pessimism"] \
    setup [report_value $capture_part "library setup time"] \
    borrow [report_value $capture_part "time borrowed from endpoint"] \
    arrival [report_value $text "data arrival time"] \
    required [report_value $capture_part "data required time"] \
    slack [report_value $capture_part "slack"]
}

proc print_stages {trace} {
  puts [format "  %-3s %-58s %-26s %8s %8s %8s %8s %8s  %s" # driver cell "in slew" delay "load fF" \
    "wire fF" wire place]
  set cells 0.0
  set wires 0.0
  set count 0
  foreach stage [dict get $trace stages] {
    incr count
    set wire_delay [dict get $stage wire_delay]
    puts [format "  %-3d %-58s %-26s %8s %8s %8s %8s %8s  %s" $count "[dict get $stage edge] [dict get $stage pin]" \
      [string map {sky130_fd_sc_hd__ "" sky130_sram_ sram_} [dict get $stage cell]] [dict get $stage in_slew] \
      [dict get $stage delay] [dict get $stage load] [dict get $stage wire_cap] $wire_delay [dict get $stage place]]
    set cells [expr {$cells + [dict get $stage delay]}]
    if {$wire_delay ne ""} { set wires [expr {$wires + $wire_delay}] }
  }
  set end_pin [dict get [lindex [dict get $trace stages] end] next_pin]
  puts [format "  %-3s %-58s %-26s %8s %8s %8s %8s %8s  %s" end $end_pin "" \
    [dict get [lindex [dict get $trace stages] end] next_slew] "" "" "" "" [place_of $end_pin]]
  puts [format "  launch %s at %s ns, capture %s at %s ns" [dict get $trace launch_clock] [dict get $trace launch] \
    [dict get $trace capture_clock] [dict get $trace capture]]
  set line [format "  cells %.4f ns, wires %.4f ns, uncertainty %s, pessimism %s, setup %s" $cells $wires \
    [dict get $trace uncertainty] [dict get $trace crpr] [dict get $trace setup]]
  if {[dict get $trace borrow] ne ""} { append line ", borrowed [dict get $trace borrow]" }
  puts $line
  puts [format "  arrival %s, required %s, slack %s ns" [dict get $trace arrival] [dict get $trace required] \
    [dict get $trace slack]]
}
