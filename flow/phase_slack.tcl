# ==============================================================================
# phase_slack.tcl    Half-cycle paths of core_clk on sign-off parasitics
# ==============================================================================

# A path launched at core_clk's rising edge and captured at its falling edge,
# directly or at an SRAM port clock, has the high phase. One launched at the
# falling edge, directly or by a port clock, and captured at a rising edge has
# the low phase. Sign-off times a 50% clock, so each phase may shrink from half
# the period by the worst slack of its paths.
source [file join [file dirname [info script]] routed_timing.tcl]

set core_clock  [get_clocks core_clk]
set port_clocks [get_clocks -quiet sram_g*]
if {[llength $port_clocks] != 12} {
  puts "PHASE SLACK FAIL: [llength $port_clocks] SRAM port clocks, not 12"
  exit 1
}
set half [expr {[get_property $core_clock period] / 2.0}]

# A search frees the paths of the one before, so each worst path is kept as
# its slack and end points. A latch that borrows shows no slack, so latches
# are left to the closing-edge margins of latch_timing.tcl.
proc worst_path {args} {
  foreach path [find_timing_paths -path_delay max {*}$args -group_path_count 100000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    if {[$path is_latch_check]} { continue }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return {}
}

set sets [dict create \
  high [list [list -rise_from $core_clock -fall_to $core_clock] [list -rise_from $core_clock -to $port_clocks]] \
  low  [list [list -from $port_clocks -rise_to $core_clock] [list -fall_from $core_clock -rise_to $core_clock]]]

dict for {phase queries} $sets {
  set worst {}
  foreach query $queries {
    set path [worst_path {*}$query]
    if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} { set worst $path }
  }
  if {![llength $worst]} {
    miss "no path with the $phase phase"
    continue
  }
  lassign $worst slack start end
  puts [format "%s phase %s: worst slack %.3f ns, from %s to %s, phase at least %.3f ns" $phase $label $slack \
    $start $end [expr {$half - $slack}]]
}
puts [expr {$misses ? "PHASE SLACK FAIL" : "PHASE SLACK DONE"}]
exit [expr {$misses ? 1 : 0}]
