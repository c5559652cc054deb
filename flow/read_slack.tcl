# ==============================================================================
# read_slack.tcl    SRAM read-path slack on sign-off parasitics
# ==============================================================================

# The read paths of each port from the macro clock pins through the read
# pins, with the constraints' read derate, at the corner of TIMING_LIBS: the
# number of endpoints, their slack range and the worst path's stages.

source [file join [file dirname [info script]] routed_timing.tcl]

set srams [get_cells -filter "ref_name == $::env(SRAM_MACRO)" *]
if {[llength $srams] != 6} {
  puts "READ SLACK FAIL: [llength $srams] $::env(SRAM_MACRO) in this layout, not 6"
  exit 1
}

foreach port {1 0} {
  set clock_pins [get_pins -of_objects $srams -filter "name == clk$port"]
  set data_pins  [get_pins -of_objects $srams -filter "name =~ dout$port*"]
  set ends [find_timing_paths -path_delay max -from $clock_pins -through $data_pins -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    miss "no setup path from clk$port through dout$port"
    continue
  }
  set slacks [lmap end $ends { get_property $end slack }]
  puts [format "read port %d %s: %d endpoints, slack %.3f to %.3f ns, worst at %s" $port $label [llength $ends] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks] [get_full_name [[lindex $ends 0] pin]]]
  set text [path_text -path_delay max -from $clock_pins -through $data_pins -to [[lindex $ends 0] pin]]
  foreach line [split $text \n] {
    if {[regexp {u_macro/(clk|dout)|_nand|slack} $line]} { puts "  [string trim $line]" }
  }
}
puts [expr {$misses ? "READ SLACK FAIL" : "READ SLACK DONE"}]
exit [expr {$misses ? 1 : 0}]
