# ==============================================================================
# read_paths_placed.tcl    SRAM read paths on a placed layout
# ==============================================================================

# The worst read path of each port from the port clock pins through the read
# pins, on placement's wire estimate at the slow corner with the constraints'
# read derate, and the slack of every read endpoint.

read_db $::env(LAYOUT)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set srams [get_cells -filter "ref_name == $::env(SRAM_MACRO)" *]
foreach port {1 0} {
  set data_pins [get_pins -of_objects $srams -filter "name =~ dout$port*"]
  puts "READ PORT $port"
  report_checks -path_delay max -from [get_pins -of_objects $srams -filter "name == clk$port"] -through $data_pins \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  set ends [find_timing_paths -path_delay max -through $data_pins -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set slacks [lmap end $ends { get_property $end slack }]
  puts [format "read port %d: %d endpoints, slack %.3f to %.3f ns" $port [llength $ends] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
}
