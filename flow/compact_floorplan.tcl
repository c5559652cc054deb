# ==============================================================================
# compact_floorplan.tcl    Outline, SRAM places and pins of the derivative
# ==============================================================================

# The derivative's table is derived from rev A's frozen one, which rev B
# shares, and takes its place under the same names. Only the widths of the
# four bands change. The height, rows, SRAM rows and orientations stay.
# The work is done in a procedure, since the scripts that source this table
# have variables of the same names.
source [file join [file dirname [info script]] frozen_floorplan.tcl]

proc derive_compact_floorplan {} {

  set site 460

  # ------------------------------------------------------------------------------
  # Outline
  # ------------------------------------------------------------------------------

  # The slot is 2,100.0 um wide. The core keeps its 10.12 um margin on the west
  # and holds a whole number of sites.
  set die_width   2100000
  set core_left   [lindex $::frozen_core 0]
  set core_sites  [expr {($die_width - 2 * $core_left) / $site}]
  set core_right  [expr {$core_left + $core_sites * $site}]

  set ::frozen_die  [list 0 0 $die_width [lindex $::frozen_die 3]]
  set ::frozen_core [list $core_left [lindex $::frozen_core 1] $core_right [lindex $::frozen_core 3]]
  dict set ::frozen_rows sites $core_sites

  # ------------------------------------------------------------------------------
  # Bands and SRAM columns
  # ------------------------------------------------------------------------------

  # Band widths in sites, halos included. The east band takes what is left.
  set band_sites {west 66 comparator 1104 sequencer 316}
  set sram_width 455300

  set column_x(0) [expr {$core_left + [dict get $band_sites west] * $site}]
  set column_x(1) [expr {$column_x(0) + $sram_width + [dict get $band_sites comparator] * $site}]
  set column_x(2) [expr {$column_x(1) + $sram_width + [dict get $band_sites sequencer] * $site}]
  set east_width  [expr {$core_right - $column_x(2) - $sram_width}]
  if {$east_width < 20000} {
    error "east band of [expr {$east_width / 1000.0}] um is too narrow for its halo and rows"
  }

  set macros {}
  foreach {group entry} $::frozen_macros {
    lassign $entry name x y orient
    dict set macros $group [list $name $column_x([expr {$group / 2}]) $y $orient]
  }
  set ::frozen_macros $macros

  # ------------------------------------------------------------------------------
  # Pins
  # ------------------------------------------------------------------------------

  # West pins keep their shapes. East pins keep their layer, y and order on the
  # new edge. North pins keep their order at three met2 tracks, centred over
  # the sequencer band, and the south pins their order and pitch. core_clk stays
  # at the middle of the south edge.
  set track_offset 230
  set north_pitch  1380
  set sequencer_middle [expr {($column_x(1) + $sram_width + $column_x(2)) / 2}]

  proc on_track {centre} {
    upvar track_offset offset site step
    return [expr {$offset + int(round(double($centre - $offset) / $step)) * $step}]
  }

  proc edge_pins {side} {
    set pins [lsearch -all -inline -index 2 $::frozen_pins $side]
    return [lsort -integer -index 3 $pins]
  }

  set pins {}
  foreach entry [edge_pins west] {
    lappend pins $entry
  }
  foreach entry [edge_pins east] {
    lassign $entry name layer side x1 y1 x2 y2
    set depth [expr {$x2 - $x1}]
    lappend pins [list $name $layer $side [expr {$die_width - $depth}] $y1 $die_width $y2]
  }

  set north [edge_pins north]
  set first [on_track [expr {$sequencer_middle - ([llength $north] - 1) * $north_pitch / 2}]]
  foreach entry $north {
    lassign $entry name layer side x1 y1 x2 y2
    set half [expr {($x2 - $x1) / 2}]
    lappend pins [list $name $layer $side [expr {$first - $half}] $y1 [expr {$first + $half}] $y2]
    incr first $north_pitch
  }

  set south [lsearch -all -inline -not -index 0 [edge_pins south] core_clk]
  lassign [lindex $south 0] - - - south_first
  lassign [lindex $south 1] - - - south_second
  set south_pitch [expr {$south_second - $south_first}]
  set first [on_track [expr {$sequencer_middle - ([llength $south] - 1) * $south_pitch / 2}]]
  foreach entry $south {
    lassign $entry name layer side x1 y1 x2 y2
    set half [expr {($x2 - $x1) / 2}]
    lappend pins [list $name $layer $side [expr {$first - $half}] $y1 [expr {$first + $half}] $y2]
    incr first $south_pitch
  }

  lassign [lsearch -inline -index 0 $::frozen_pins core_clk] name layer side x1 y1 x2 y2
  set middle [on_track [expr {$die_width / 2}]]
  set half   [expr {($x2 - $x1) / 2}]
  lappend pins [list $name $layer $side [expr {$middle - $half}] $y1 [expr {$middle + $half}] $y2]

  if {[llength $pins] != [llength $::frozen_pins]} {
    error "[llength $pins] derived pins for [llength $::frozen_pins] frozen ones"
  }
  set ::frozen_pins $pins

}
derive_compact_floorplan
