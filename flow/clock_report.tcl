# ==============================================================================
# clock_report.tcl    Insertion delay and skew of each clock tree
# ==============================================================================

# Reads a database or DEF (LAYOUT) at both corners and exits 1 if a register
# on a port path, the hclk tree or an SRAM clock pin misses its window.
# Parasitics come from SLOW_SPEF and FAST_SPEF, which a routed layout needs,
# else from placement.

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

# Shift mode times both clocks together, so the hclk tree follows core_clk.
foreach corner {slow fast} {
  set offset [expr {[dict get $clock_mean $corner hclk] - [dict get $clock_mean $corner core_clk]}]
  result [expr {abs($offset) <= 0.3}] "hclk balance $corner" \
    [format "hclk mean %+.3f ns from core_clk's, limit 0.3" $offset]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers on port paths are held within 0.3 ns of their clock's mean, which
# the port budgets assume. Clocks, the asynchronous core reset and the test
# pins that function holds constant carry no budget.
set port_registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] \
              {^(core_clk|hclk|core_rst_n|scan_en|scan_mode)$}]
foreach end [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
  lappend port_registers {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
}
foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} { lappend port_registers $start }
}
set port_registers [lsort -unique $port_registers]

foreach corner {slow fast} {
  foreach clock {core_clk hclk} {
    set mean  [dict get $clock_mean $corner $clock]
    set worst 0.0
    set count 0
    set where ""
    foreach pin $port_registers {
      if {![dict exists $arrival $corner $pin] || $pin ni [dict get $clock_sinks $clock]} continue
      incr count
      set gap [expr {[dict get $arrival $corner $pin] - $mean}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
        set where [get_full_name $pin]
      }
    }
    result [expr {abs($worst) <= 0.3}] "port registers $clock $corner" \
      [format "%d registers, farthest %+.3f ns from the mean (%s), limit 0.3" $count $worst $where]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The event registers V capture port 1 and the read-back registers port 0.
# Each must be clocked no later than its SRAM pin and at most 0.3 ns earlier.
puts ""
puts [format "%-44s %-6s %9s %5s %12s %12s" pin corner "pin, ns" regs "lead min" "lead max"]
foreach master $macro_masters {
  foreach sram [get_cells -filter "ref_name == $master" *] {
    foreach port {0 1} {
      set pin       [get_pins -of_objects $sram -filter "name == clk$port"]
      set registers [capture_clock_pins $sram $port]
      foreach corner {slow fast} {
        set sram_time [rise_arrival $pin $corner]
        set leads [lmap register $registers { expr {$sram_time - [rise_arrival $register $corner]} }]
        set low  [tcl::mathfunc::min {*}$leads]
        set high [tcl::mathfunc::max {*}$leads]
        puts [format "%-44s %-6s %9.3f %5d %12.3f %12.3f" [get_full_name $pin] $corner $sram_time \
          [llength $registers] $low $high]
        lappend sram_leads [list [get_full_name $pin] $corner $low $high]
      }
    }
  }
}
puts ""
foreach entry $sram_leads {
  lassign $entry name corner low high
  result [expr {$low >= 0.0 && $high <= 0.3}] "sram [string map {u_combiner.g_sram "" .u_sram.u_macro ""} $name] $corner" \
    [format "registers %.3f to %.3f ns before the pin, window 0 to 0.3" $low $high]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
  puts "CLOCK CHECK FAIL: $misses misses"
  exit 1
}
puts "CLOCK CHECK PASS"
