# ==============================================================================
# sram_read_timing.tcl    SRAM read paths and port clock high pulses
# ==============================================================================

# The read paths run from each port clock pin through the read data to the
# capture registers, with the constraints' read derate on the macro. The
# worst port 1 path also gives the slew and load at which the lane
# multiplexer's delay is taken (mux_delay.tcl, from REPORT_DIR).

source [file join [file dirname [info script]] routed_timing.tcl]

set sram_cell sky130_sram_1kbyte_1rw1r_8x1024_8
set srams [get_cells -filter "ref_name == $sram_cell" *]
puts "srams $label: [llength $srams] $sram_cell"
if {![llength $srams]} {
  puts "SRAM READ TIMING FAIL: no $sram_cell in this layout"
  exit 1
}

# Liberty delay of one macro arc at the load it has in this layout
proc library_delay {from_pin to_pin to_edge} {
  with_output_to_variable text [list report_dcalc -from [get_pins $from_pin] -to [get_pins $to_pin] -digits 4]
  set port [lindex [split $to_pin /] end]
  set at [string first "-> $port $to_edge\n" $text]
  if {$at < 0 || ![regexp {Delay = ([0-9.]+)} [string range $text $at end] -> delay]} {
    error "no $to_edge arc to $to_pin in the delay report"
  }
  return $delay
}

# ------------------------------------------------------------------------------
# Read paths
# ------------------------------------------------------------------------------

set points {}
foreach port {1 0} {
  set clock_pins [get_pins -of_objects $srams -filter "name == clk$port"]
  set data_pins  [get_pins -of_objects $srams -filter "name =~ dout$port*"]
  set ends [find_timing_paths -path_delay max -from $clock_pins -through $data_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    miss "no setup path from clk$port through dout$port"
    continue
  }
  set blocks {}
  foreach end $ends {
    dict incr blocks [lindex [split [get_full_name [$end pin]] .] 0]
  }
  set worst [lindex $ends 0]
  puts ""
  puts [format "read port %d %s: %d endpoints (%s), worst %.4f ns at %s from %s" $port $label [llength $ends] \
    [join [lmap {block count} $blocks { list $block $count }] ", "] [get_property $worst slack] \
    [get_full_name [$worst pin]] [get_full_name [get_property $worst startpoint]]]

  set text [path_text -path_delay max -from $clock_pins -through $data_pins -to [$worst pin]]
  set channel [open [file join $report_dir $label.read_port$port.rpt] w]
  puts $channel $text
  close $channel
  if {[catch {path_stages $text} trace]} {
    miss "read port $port: $trace"
    continue
  }
  print_stages $trace

  set stages [dict get $trace stages]
  set macro_at -1
  set read_at  -1
  for {set at 0} {$at < [llength $stages]} {incr at} {
    set pin [dict get [lindex $stages $at] pin]
    if {$macro_at < 0 && [string match "*/dout$port\\\[*" $pin]} { set macro_at $at }
    if {$read_at < 0 && [string match "*.g_read*.u_buf$port/X" $pin]} { set read_at $at }
  }
  if {$macro_at < 0} {
    miss "read port $port: no dout$port stage on the worst path"
    continue
  }
  set macro [lindex $stages $macro_at]
  if {[catch {library_delay [dict get $macro in_pin] [dict get $macro pin] [dict get $macro edge]} library]} {
    miss "read port $port: $library"
    continue
  }
  puts [format "  macro %s to %s: Liberty %.4f ns at %s fF, derated %.4f ns (%.2f times)" [dict get $macro in_pin] \
    [dict get $macro pin] $library [dict get $macro load] [dict get $macro delay] [expr {[dict get $macro delay] / $library}]]

  # The lane multiplexer would follow the read buffer of the RTL and drive
  # its load. The buffer next to the macro pin is given as well.
  if {$port == 1} {
    set beside [lindex $stages [expr {$macro_at + 1}]]
    lappend points [list beside_macro [dict get $beside cell] [dict get $beside pin] [dict get $beside slew] \
      [dict get $beside load] [dict get $beside delay] [dict get $beside in_slew]]
    if {$read_at < 0} {
      miss "read port 1: no read buffer on the worst path"
    } else {
      set read [lindex $stages $read_at]
      lappend points [list read_buffer [dict get $read cell] [dict get $read pin] [dict get $read slew] \
        [dict get $read load] [dict get $read delay] [dict get $read in_slew]]
    }
  }
}

set channel [open [file join $report_dir $label.mux_points.tcl] w]
puts $channel "# point cell pin {output slew ns} {load fF} {delay ns} {input slew ns}"
puts $channel [list set points $points]
close $channel

# ------------------------------------------------------------------------------
# Port clock high pulses
# ------------------------------------------------------------------------------

# The timer's own pulse-width report names no macro clock pin, so the high
# pulse is taken from the early and late arrivals of the port clock's edges
# at the pin, the fall's early less the rise's late.
set sdc_file [file join $report_dir $label.constraints.sdc]
write_sdc -no_timestamp -digits 4 $sdc_file
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
with_output_to_variable own [list report_check_types -min_pulse_width -verbose -digits 4]
puts ""
puts "port clock pulses $label: the timer's own pulse-width report names [regexp -all {u_macro/clk} $own] macro clock pins"
puts [format "  %-44s %-13s %9s %17s %17s %9s %9s %8s %8s" pin clock "period" "rise early:late" "fall early:late" \
  "high min" "high mid" "minimum" "margin"]
foreach pin [lsort [lmap clock_pin [get_pins -of_objects $srams -filter "name =~ clk*"] { get_full_name $clock_pin }]] {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp {\((\S+) \^\)[^\n]* r ([-0-9.]+):([-0-9.]+)} $text -> clock rise_early rise_late]
      || ![regexp {\((\S+) v\)[^\n]* f ([-0-9.]+):([-0-9.]+)} $text -> fall_clock fall_early fall_late]
      || $fall_clock ne $clock} {
    miss "no rise and fall of one clock at $pin"
    continue
  }
  set minimum ""
  foreach line [split $constraints \n] {
    if {[string match "set_min_pulse_width -high *" $line] && [string first "{$pin}" $line] >= 0} {
      regexp {^set_min_pulse_width -high ([0-9.]+)} $line -> minimum
    }
  }
  set high_min [expr {$fall_early - $rise_late}]
  set high_mid [expr {($fall_early + $fall_late - $rise_early - $rise_late) / 2.0}]
  set margin   none
  if {$minimum ne ""} { set margin [format %.4f [expr {$high_min - $minimum}]] }
  puts [format "  %-44s %-13s %9.4f %8.4f:%-8.4f %8.4f:%-8.4f %9.4f %9.4f %8s %8s" $pin $clock \
    [get_property [get_clocks $clock] period] $rise_early $rise_late $fall_early $fall_late $high_min $high_mid \
    $minimum $margin]
  if {$minimum eq ""} {
    miss "no minimum high pulse set on $pin"
  }
}

puts ""
if {$misses} {
  puts "SRAM READ TIMING FAIL: $misses misses"
  exit 1
}
puts "SRAM READ TIMING DONE"
