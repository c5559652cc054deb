# ==============================================================================
# clock_report.tcl    SRAM port clock windows and tree insertion delay
# ==============================================================================

# Exits 1 if an SRAM port clock is not its own generated clock, starts its
# read later against its capture registers than the read budget allows, or
# rises again too soon after them. Parasitics come from SLOW_SPEF and
# FAST_SPEF, which a routed layout needs, else from placement. CLOCK_CORNERS
# names the corners to load. The Makefile loads one a session, because with
# both loaded the generated port clocks' latency at the fast corner took the
# slow corner's delays up to the port clock flop.

set layout  $::env(LAYOUT)
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl

set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(SLOW_SPEF)] && $::env(SLOW_SPEF) ne ""} {
  set parasitics {}
  foreach corner $corners {
    set spef $::env([string toupper $corner]_SPEF)
    read_spef -corner $corner $spef
    lappend parasitics $spef
  }
  set parasitics [join $parasitics " and "]
} elseif {$routed} {
  puts "CLOCK CHECK FAIL: a routed layout needs SLOW_SPEF and FAST_SPEF"
  exit 1
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
source [file join [file dirname [info script]] clock_arrival.tcl]

set misses 0
proc result {ok item text} {
  global misses
  puts [format "%-4s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
  if {!$ok} { incr misses }
}

puts "clock report of $layout, parasitics from $parasitics"

# ------------------------------------------------------------------------------
# Tree sinks
# ------------------------------------------------------------------------------

# Sinks are the clock pins of rising-edge registers. Macros and clock gates
# are left out, as in the sign-off checks.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set macro_masters [lsort -unique $macro_masters]

foreach clock {core_clk hclk} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] in $macro_masters} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} continue
    lappend sinks $pin
  }
  dict set clock_sinks $clock $sinks
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

puts ""
puts [format "%-9s %-6s %8s %9s %9s %9s %9s" clock corner sinks "min, ns" "mean, ns" "max, ns" "skew, ns"]
foreach corner $corners {
  foreach clock {core_clk hclk} {
    set times {}
    foreach pin [dict get $clock_sinks $clock] {
      set time [rise_arrival $pin $corner]
      lappend times $time
      dict set arrival $corner $pin $time
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set clock_mean $corner $clock $mean
    puts [format "%-9s %-6s %8d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
puts ""

# ------------------------------------------------------------------------------
# SRAM port clocks
# ------------------------------------------------------------------------------

# Each port clock is its own generated clock, which rises at core_clk's falling
# edge and falls at the next one. The read data are taken at the second
# core_clk edge after the fall, and the read budget of the specification
# (section 4.2) allows the fall at the pin to come at most READ_SKEW ns after
# the capture registers' edge. A fall more than EARLY_LIMIT ns before it means
# that the port clock no longer hangs on the tree beside its capture
# registers, or that the timer lost the clock's path through the port clock
# flop and took it as ideal. The macro drops its data after its next rising
# edge, half a period after the capture edge, which must stay at least
# HOLD_GAP ns after the latest capture register's edge. Sign-off times the
# read itself; this check holds the layout to the windows that the budget
# assumes.
set read_skew   0.3
set early_limit 1.0
set hold_gap    1.0
set period    [get_property [get_clocks core_clk] period]
puts [format "%-44s %-6s %10s %10s %5s %10s %10s" pin corner "rise, ns" "fall, ns" regs "lead max" "hold gap"]
foreach master $macro_masters {
  foreach sram [get_cells -filter "ref_name == $master" *] {
    foreach port {0 1} {
      set pin       [get_pins -of_objects $sram -filter "name == clk$port"]
      set name      [string map {u_combiner.g_sram "" .u_sram.u_macro ""} [get_full_name $pin]]
      set registers [capture_clock_pins $sram $port]
      if {![llength $registers]} {
        result 0 "sram $name" "no register captures the read data"
        continue
      }
      regexp {(\d+)} $name -> group
      set clock [get_clocks -quiet "sram_g${group}_clk$port"]
      with_output_to_variable arrivals [list report_arrival -scene [lindex $corners 0] -digits 6 $pin]
      set reaching [regexp -all -inline {\((\S+) [\^v]\)} $arrivals]
      set reaching [lsort -unique [lmap {match clock_name} $reaching { set clock_name }]]
      if {![llength $clock] || [get_property $clock is_generated] != 1 || $reaching ne [list [get_name $clock]]} {
        result 0 "sram $name" "the pin is not clocked by its generated port clock alone: $reaching"
        continue
      }
      foreach corner $corners {
        if {[catch {edge_arrival $pin $corner ^ r} pin_rise] || [catch {edge_arrival $pin $corner v f} pin_fall]} {
          result 0 "sram $name $corner" "no edge of the port clock reaches the pin"
          continue
        }
        # Latencies from the port clock's own edges, which lie on core_clk's
        # falling edges at half a period and one and a half.
        set rise_latency [expr {$pin_rise - $period / 2.0}]
        set fall_latency [expr {$pin_fall - 1.5 * $period}]
        set capture   [lmap register $registers { rise_arrival $register $corner }]
        set lead      [expr {$fall_latency - [tcl::mathfunc::min {*}$capture]}]
        set gap       [expr {$rise_latency + $period / 2.0 - [tcl::mathfunc::max {*}$capture]}]
        puts [format "%-44s %-6s %10.3f %10.3f %5d %10.3f %10.3f" [get_full_name $pin] $corner $rise_latency \
          $fall_latency [llength $registers] $lead $gap]
        result [expr {$lead <= $read_skew && $lead >= -$early_limit}] "sram $name $corner read" \
          [format "read starts %.3f ns after the earliest capture register's edge, limits -%.1f and %.1f" \
            $lead $early_limit $read_skew]
        result [expr {$gap >= $hold_gap}] "sram $name $corner hold" \
          [format "next rising edge %.3f ns after the latest capture register's edge, limit %.1f" $gap $hold_gap]
      }
    }
  }
}
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
  puts "CLOCK CHECK FAIL: $misses misses"
  exit 1
}
puts "CLOCK CHECK PASS"
