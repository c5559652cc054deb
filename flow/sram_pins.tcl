# ==============================================================================
# sram_pins.tcl    Places beside SRAM pins and net drivers
# ==============================================================================

# Instance that drives a net, or an empty string.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Place 15 um out from a macro pin, just past the 10 um halo, in microns.
proc beside_pin {iterm} {
  set dbu    [[ord::get_db_block] getDefUnits]
  set offset 15.0
  set pin    [$iterm getBBox]
  set macro  [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  if {[$pin xMin] - [$macro xMin] < 2 * $dbu} {
    set x [expr {double([$macro xMin]) / $dbu - $offset}]
  } elseif {[$macro xMax] - [$pin xMax] < 2 * $dbu} {
    set x [expr {double([$macro xMax]) / $dbu + $offset}]
  } elseif {[$pin yMin] - [$macro yMin] < 2 * $dbu} {
    set y [expr {double([$macro yMin]) / $dbu - $offset}]
  } else {
    set y [expr {double([$macro yMax]) / $dbu + $offset}]
  }
  return [list $x $y]
}
