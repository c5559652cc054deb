# ==============================================================================
# path_trace.tcl    Setup paths traced stage by stage
# ==============================================================================

# TRACE_PATHS lists the paths to trace: the word worst, for the worst setup
# path into an edge-triggered endpoint, or a pair {from to} of a startpoint
# instance and an endpoint pin. Each is printed as a table of its stages, and
# its full report is written to REPORT_DIR.

source [file join [file dirname [info script]] routed_timing.tcl]

proc worst_edge_triggered {} {
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {![$end is_latch_check]} { return $end }
  }
  return ""
}

set count 0
foreach request $::env(TRACE_PATHS) {
  incr count
  if {$request eq "worst"} {
    set end [worst_edge_triggered]
    if {$end eq ""} {
      miss "trace $count: no edge-triggered setup endpoint"
      continue
    }
    set to [get_full_name [$end pin]]
    set start [get_property $end startpoint]
    if {[catch {get_full_name [get_cells -of_objects $start]} from]} { set from [get_full_name $start] }
  } else {
    lassign $request from to
  }

  set from_objects [get_cells -quiet $from]
  if {![llength $from_objects]} { set from_objects [get_ports -quiet $from] }
  set to_objects [get_pins -quiet $to]
  if {![llength $from_objects] || ![llength $to_objects]} {
    miss "trace $count: $from or $to is not in this layout"
    continue
  }
  set text [path_text -path_delay max -from $from_objects -to $to_objects]
  if {[catch {path_stages $text} trace]} {
    miss "trace $count: $trace"
    continue
  }
  set file [file join $report_dir $label.trace_$count.rpt]
  set channel [open $file w]
  puts $channel $text
  close $channel

  puts ""
  puts "trace $count $label: [dict get $trace start] to [dict get $trace end], slack [dict get $trace slack] ns"
  print_stages $trace
}

puts ""
if {$misses} {
  puts "PATH TRACE FAIL: $misses misses"
  exit 1
}
puts "PATH TRACE DONE: $count paths"
