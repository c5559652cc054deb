# ==============================================================================
# mux_delay.tcl    Lane multiplexer delay at a read path's slew and load
# ==============================================================================

# MUX_POINTS (written by sram_read_timing.tcl) gives each point of the read
# path its slew and load. At each, the cells of MUX_CELLS and the path's own
# buffer are driven by a port with that slew and load a port of that
# capacitance, in a netlist of their own at the corner of TIMING_LIBS.

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
source $::env(MUX_POINTS)
set cells   $::env(MUX_CELLS)
set netlist [file join $::env(REPORT_DIR) $::env(TIMING_LABEL).mux_delay.v]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set ports     {}
set instances {}
set measured  {}
set index 0
foreach point $points {
  lassign $point name buffer
  foreach cell [concat $cells [list $buffer]] {
    incr index
    set instance "u_${name}_$index"
    lappend ports "in_$index" "out_$index"
    if {[string match *mux4* $cell]} {
      lappend ports "select0_$index" "select1_$index"
      lappend instances "  $cell $instance (.A0(in_$index), .A1(in_$index), .A2(in_$index), .A3(in_$index),\
        .S0(select0_$index), .S1(select1_$index), .X(out_$index));"
    } else {
      lappend instances "  $cell $instance (.A(in_$index), .X(out_$index));"
    }
    dict set measured $instance [list $name $cell $index]
  }
}
set channel [open $netlist w]
puts $channel "module mux_delay ([join $ports {, }]);"
foreach port $ports {
  puts $channel "  [expr {[string match out_* $port] ? "output" : "input"}] $port;"
}
puts $channel [join $instances \n]
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design mux_delay
set_cmd_units -time ns -capacitance fF

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

proc arc_delays {from to} {
  with_output_to_variable text [list report_dcalc -from [get_pins $from] -to [get_pins $to] -digits 4]
  set found {}
  set at 0
  while {[regexp -start $at -indices -- {-> \S+ ([\^v])\n} $text arc edge]} {
    set at [lindex $arc 1]
    if {![regexp -start $at {Delay = ([0-9.]+)} $text -> delay]} break
    dict set found [string range $text {*}$edge] $delay
  }
  return $found
}

set misses 0
puts [format "%-13s %-26s %9s %9s %7s %9s %9s %9s  %s" point cell "slew ns" "load fF" input "rise ns" "fall ns" \
  "worst ns" "path delay ns"]
dict for {instance entry} $measured {
  lassign $entry name cell index
  set point [lsearch -index 0 -inline $points $name]
  lassign $point - buffer pin slew load path_delay input_slew
  set driven [expr {$cell eq $buffer ? $input_slew : $slew}]
  set_input_transition $driven [get_ports in_$index]
  set_load $load [get_ports out_$index]
  set inputs [expr {[string match *mux4* $cell] ? {A0 A1 A2 A3} : {A}}]
  foreach input $inputs {
    set delays [arc_delays $instance/$input $instance/X]
    if {![dict exists $delays ^] || ![dict exists $delays v]} {
      puts "FAIL no rise and fall delay from $instance/$input"
      incr misses
      continue
    }
    set rise [dict get $delays ^]
    set fall [dict get $delays v]
    puts [format "%-13s %-26s %9.4f %9.4f %7s %9.4f %9.4f %9.4f  %s" $name [string map {sky130_fd_sc_hd__ ""} $cell] \
      $driven $load $input $rise $fall [expr {max($rise, $fall)}] [expr {$cell eq $buffer ? "$path_delay ($pin)" : ""}]]
  }
}

puts ""
if {$misses} {
  puts "MUX DELAY FAIL: $misses misses"
  exit 1
}
puts "MUX DELAY DONE"
