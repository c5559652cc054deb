# ==============================================================================
# latch_timing.tcl    Configuration latch borrowing and closing-edge margins
# ==============================================================================

# Every configuration latch borrows, so a setup slack of 0 at its data pin
# tells nothing. The margin that counts is that to the closing edge: the
# largest borrow the latch allows less the time it borrows. Hold at a latch
# data pin is checked at the closing edge. The edge-triggered endpoints are
# listed beside them, since their worst is the design's setup figure.

source [file join [file dirname [info script]] routed_timing.tcl]

set latch_cell sky130_fd_sc_hd__dlxtp_1
set latches    [get_cells -hierarchical -filter "ref_name == $latch_cell"]
set data_pins  [get_pins -of_objects $latches -filter "name == D"]
puts "latches $label: [llength $latches] $latch_cell, [llength $data_pins] data pins"
if {![llength $data_pins]} {
  puts "LATCH TIMING FAIL: no $latch_cell in this layout"
  exit 1
}

# ------------------------------------------------------------------------------
# Borrowing at the slow edge
# ------------------------------------------------------------------------------

with_output_to_variable text [list report_checks -path_delay max -to $data_pins -group_path_count [llength $data_pins] \
  -endpoint_path_count 1 -format full -digits 4]

set borrowed {}
set open_slack {}
foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
  if {![regexp {^(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]} {
    miss "unparsed latch path: [string range $block 0 80]"
    continue
  }
  set slack [report_value $block "slack"]
  if {[regexp {max time borrow\s+(-?[0-9.]+)} $block -> most] && [regexp {actual time borrow\s+(-?[0-9.]+)} $block -> used]} {
    dict set borrowed $end [list $used $most [expr {$most - $used}] $start $slack]
  } elseif {$slack ne ""} {
    dict set open_slack $end [list $slack $start]
  } else {
    miss "no slack or borrow for $end"
  }
}
set timed [expr {[dict size $borrowed] + [dict size $open_slack]}]
if {$timed != [llength $data_pins]} {
  miss "$timed latch paths timed of [llength $data_pins] data pins"
}

proc ranked {table index order} {
  lsort -real -$order -index 1 [lmap {name values} $table { list $name [lindex $values $index] }]
}

puts [format "latch setup %s: %d borrow, %d do not" $label [dict size $borrowed] [dict size $open_slack]]
if {[dict size $borrowed]} {
  lassign [lindex [ranked $borrowed 0 decreasing] 0] most_name
  lassign [lindex [ranked $borrowed 2 increasing] 0] tight_name
  set borrows [lmap {name values} $borrowed { lindex $values 0 }]
  set margins [lmap {name values} $borrowed { lindex $values 2 }]
  puts [format "  borrow %.4f to %.4f ns, closing-edge margin %.4f to %.4f ns" [tcl::mathfunc::min {*}$borrows] \
    [tcl::mathfunc::max {*}$borrows] [tcl::mathfunc::min {*}$margins] [tcl::mathfunc::max {*}$margins]]
  foreach {title name} [list "largest borrow" $most_name "least margin" $tight_name] {
    lassign [dict get $borrowed $name] used most margin start slack
    puts [format "  %-15s %s from %s: borrows %.4f of %.4f ns, margin %.4f ns, slack %s" $title $name $start \
      $used $most $margin $slack]
  }
  set rank 0
  puts "  least margins:"
  foreach entry [lrange [ranked $borrowed 2 increasing] 0 9] {
    lassign $entry name
    lassign [dict get $borrowed $name] used most margin start
    puts [format "    %8.4f  borrow %.4f  %s" $margin $used $name]
  }
  foreach {file name} [list latch_borrow $most_name latch_margin $tight_name] {
    set channel [open [file join $report_dir $label.$file.rpt] w]
    puts $channel [path_text -path_delay max -to [get_pins -of_objects [get_cells $name] -filter "name == D"]]
    close $channel
  }
}
if {[dict size $open_slack]} {
  lassign [lindex [ranked $open_slack 0 increasing] 0] name slack
  puts [format "  without borrow, least slack at the opening edge %.4f ns at %s" $slack $name]
}

# ------------------------------------------------------------------------------
# Hold at the closing edge
# ------------------------------------------------------------------------------

set holds [find_timing_paths -path_delay min -to $data_pins -group_path_count [llength $data_pins] \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $holds]} {
  miss "no hold check at a latch data pin"
} else {
  set worst [lindex $holds 0]
  set hold_pin [get_full_name [$worst pin]]
  puts [format "latch hold %s: %d data pins, worst %.4f ns at %s from %s" $label [llength $holds] \
    [get_property $worst slack] $hold_pin [get_full_name [get_property $worst startpoint]]]
  set channel [open [file join $report_dir $label.latch_hold.rpt] w]
  puts $channel [path_text -path_delay min -to [get_pins $hold_pin]]
  close $channel
}

# ------------------------------------------------------------------------------
# Edge-triggered endpoints
# ------------------------------------------------------------------------------

foreach side {max min} {
  set worst ""
  set ends 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_latch_check]} continue
    incr ends
    if {$worst eq ""} { set worst $end }
  }
  if {$worst eq ""} {
    miss "no edge-triggered $side endpoint"
    continue
  }
  puts [format "edge-triggered %s %s: %d endpoints, worst %.4f ns (%s) at %s from %s" \
    [expr {$side eq "max" ? "setup" : "hold"}] $label $ends [get_property $worst slack] [$worst check_role] \
    [get_full_name [$worst pin]] [get_full_name [get_property $worst startpoint]]]
}

puts ""
if {$misses} {
  puts "LATCH TIMING FAIL: $misses misses"
  exit 1
}
puts "LATCH TIMING DONE"
