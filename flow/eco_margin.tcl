# ==============================================================================
# eco_margin.tcl    Timing ECO extraction against the sign-off extraction
# ==============================================================================

# Times the final layout (LAYOUT) at one corner (LIB_FILES) twice, on the ECO's
# own extraction (ECO_SPEF) and on the sign-off's (SIGNOFF_SPEF), and reports
# by how much the ECO's slack exceeds the sign-off's on the worst endpoints.
# MARGIN is setup (slow corner) or hold (fast corner). That excess is the
# margin the ECO must aim for.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

switch $::env(MARGIN) {
  setup {
    set path_delay max
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  hold {
    # As the ECO repairs hold: scan pins free, crossings timed as in shift
    set path_delay min
    source [file join [file dirname [info script]] crossing_hold.tcl]
  }
  default {
    puts "ECO MARGIN FAIL: MARGIN is $::env(MARGIN), not setup or hold"
    exit 1
  }
}

set count 500
proc endpoint_slacks {path_delay count} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

read_spef $::env(ECO_SPEF)
set eco [endpoint_slacks $path_delay $count]
read_spef $::env(SIGNOFF_SPEF)
set signoff [endpoint_slacks $path_delay $count]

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
puts [format "endpoints compared for %s %d, worst slack %.3f ns on the ECO extraction, %.3f ns on the sign-off's" \
  $::env(MARGIN) [llength $excess] $worst_eco $worst_signoff]
puts [format "ECO %s slack less sign-off slack: min %.3f, median %.3f, max %.3f ns" \
  $::env(MARGIN) [lindex $excess 0] [lindex $excess [expr {[llength $excess] / 2}]] [lindex $excess end]]
