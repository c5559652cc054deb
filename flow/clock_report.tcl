# ==============================================================================
# clock_report.tcl    SRAM port clock windows and tree insertion delay
# ==============================================================================

# Exits 1 if an SRAM port clock is not core_clk inverted or starts its read
# later against its capture registers than the read margin allows. Parasitics
# come from SLOW_SPEF and FAST_SPEF, which a routed layout needs, else from
# placement.

set layout $::env(LAYOUT)
define_corners slow fast
foreach corner {slow fast} {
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
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
  set parasitics "$::env(SLOW_SPEF) and $::env(FAST_SPEF)"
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
foreach corner {slow fast} {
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

# Each port clock must rise from core_clk's falling edge, when the macro
# registers its inputs, and fall from its rising edge, when the read starts.
# The read margin of the specification (section 4.2) allows the falling edge
# at the pin to come at most READ_SKEW ns after the rising edge at the
# registers that capture the data. Sign-off times the read itself; this check
# holds the layout to the skew that the margin assumes.
set read_skew 0.3
puts [format "%-44s %-6s %10s %10s %5s %10s" pin corner "rise, ns" "fall, ns" regs "lead max"]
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
      foreach corner {slow fast} {
        if {[catch {edge_arrival $pin $corner v r} pin_rise] || [catch {edge_arrival $pin $corner ^ f} pin_fall]} {
          result 0 "sram $name $corner" "the pin is not clocked by core_clk inverted"
          continue
        }
        set leads [lmap register $registers { expr {$pin_fall - [rise_arrival $register $corner]} }]
        set high  [tcl::mathfunc::max {*}$leads]
        puts [format "%-44s %-6s %10.3f %10.3f %5d %10.3f" [get_full_name $pin] $corner $pin_rise $pin_fall \
          [llength $registers] $high]
        result [expr {$high <= $read_skew}] "sram $name $corner" \
          [format "read starts %.3f ns after the earliest capture register's edge, limit %.1f" $high $read_skew]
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
