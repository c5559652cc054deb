# ==============================================================================
# eco_margin.tcl    Timing ECO extraction against the sign-off extraction
# ==============================================================================

# Times the final layout (LAYOUT) at the slow corner twice, on the ECO's own
# extraction (ECO_SPEF) and on the sign-off's (SIGNOFF_SPEF), and reports by
# how much the ECO's setup slack exceeds the sign-off's on the worst endpoints.
# That excess is the setup margin the ECO must aim for.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set count 500
proc endpoint_slacks {count} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

read_spef $::env(ECO_SPEF)
set eco [endpoint_slacks $count]
read_spef $::env(SIGNOFF_SPEF)
set signoff [endpoint_slacks $count]

set excess {}
dict for {endpoint slack} $eco {
  if {[dict exists $signoff $endpoint]} {
    lappend excess [expr {$slack - [dict get $signoff $endpoint]}]
  }
}
if {[llength $excess] < 100} {
  puts "ECO MARGIN FAIL: only [llength $excess] endpoints in both reports"
  exit 1
}
set excess [lsort -real $excess]
set worst_eco     [tcl::mathfunc::min {*}[dict values $eco]]
set worst_signoff [tcl::mathfunc::min {*}[dict values $signoff]]
puts [format "endpoints compared %d, worst slack %.3f ns on the ECO extraction, %.3f ns on the sign-off's" \
  [llength $excess] $worst_eco $worst_signoff]
puts [format "ECO slack less sign-off slack: min %.3f, median %.3f, max %.3f ns" \
  [lindex $excess 0] [lindex $excess [expr {[llength $excess] / 2}]] [lindex $excess end]]
