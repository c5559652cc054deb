# ==============================================================================
# sram32_floorplan.tcl    SRAM places of the memory derivative
# ==============================================================================

# The derivative keeps rev A's frozen outline, rows and pins, which rev B
# shares, and places the wider and lower 32x256 macros in the same columns,
# rows and orientations. The work is done in a procedure, since the scripts
# that source this table have variables of the same names.
source [file join [file dirname [info script]] frozen_floorplan.tcl]

proc derive_sram32_floorplan {} {

  set site 460

  # ------------------------------------------------------------------------------
  # Columns
  # ------------------------------------------------------------------------------

  # Band widths in sites, halos included. The east band takes what is left.
  set band_sites {west 86 comparator 1148 sequencer 468}
  set sram_width 479780

  set core_left  [lindex $::frozen_core 0]
  set core_right [lindex $::frozen_core 2]
  set column_x(0) [expr {$core_left + [dict get $band_sites west] * $site}]
  set column_x(1) [expr {$column_x(0) + $sram_width + [dict get $band_sites comparator] * $site}]
  set column_x(2) [expr {$column_x(1) + $sram_width + [dict get $band_sites sequencer] * $site}]
  set east_width  [expr {$core_right - $column_x(2) - $sram_width}]
  if {$east_width < 30000} {
    error "east band of [expr {$east_width / 1000.0}] um is too narrow for its halo and rows"
  }

  # ------------------------------------------------------------------------------
  # Rows
  # ------------------------------------------------------------------------------

  # Each macro's top edge lies 0.8 um above a step of 6.9 um, so that the met5
  # straps cross its supply bars whole. The south macros stand 21.36 um and
  # the north macros 21.36 um higher than rev B's, which with the lower macro
  # gives the centre channel 113.10 um and the edge channels 54.72 and 59.90 um.
  set row_y {south 65600 north 576200}

  set macros {}
  foreach {group entry} $::frozen_macros {
    lassign $entry name x y orient
    set y [dict get $row_y [expr {$group % 2 ? "north" : "south"}]]
    dict set macros $group [list $name $column_x([expr {$group / 2}]) $y $orient]
  }
  set ::frozen_macros $macros

}
derive_sram32_floorplan
