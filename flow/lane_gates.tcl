# ==============================================================================
# lane_gates.tcl    Lane gates fixed beside the SRAM read pins
# ==============================================================================

# Each read pin's nand2 goes in the first row past the halo, in line with the
# pin, and each bit's nand4 one row further out at the middle of its four
# nand2. They are placed before global placement and held there, because
# placed later beside the pins they were pushed up to 94 um away by the
# cells already there (run r32, trial 2), which spread the read-pin loads.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set halo  [expr {int(round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu))}]

# ------------------------------------------------------------------------------
# Rows and what stands in them
# ------------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
set site_width [lindex $rows 0 5]

set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x width} {
  upvar taken taken
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
  }
  return 1
}

# The row next to the macro edge on the pin's side, counted outward from the
# halo, as {row_entry direction}. Pins lie on the top or bottom edge.
proc row_beyond {iterm steps} {
  upvar rows rows halo halo
  set pin   [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  if {[$pin yMax] - [$macro yMin] < [$macro yMax] - [$pin yMin]} {
    set edge [expr {[$macro yMin] - $halo}]
    set candidates [lsort -integer -decreasing -index 0 [lmap row $rows {
      if {[lindex $row 1] <= $edge} { set row } else continue
    }]]
  } else {
    set edge [expr {[$macro yMax] + $halo}]
    set candidates [lsort -integer -index 0 [lmap row $rows {
      if {[lindex $row 0] >= $edge} { set row } else continue
    }]]
  }
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set inside [lmap row $candidates { if {[lindex $row 2] <= $x && $x <= [lindex $row 3]} { set row } else continue }]
  set wanted [lindex [lsort -unique -integer -index 0 $inside] 0 0]
  set levels [lsort -unique -integer [lmap row $inside { lindex $row 0 }]]
  if {[$pin yMax] - [$macro yMin] < [$macro yMax] - [$pin yMin]} { set levels [lsort -integer -decreasing $levels] }
  set y [lindex $levels $steps]
  if {$y eq ""} {
    utl::error FLW 955 "no row [expr {$steps + 1}] beyond the halo at [get_name $iterm]"
  }
  return [lsearch -inline -index 0 $inside $y]
}

proc get_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Fix a gate on the free site nearest x in a row
proc fix_in_row {inst row x} {
  upvar taken taken site_width site_width
  lassign $row y - left right orient
  set width [[$inst getMaster] getWidth]
  set start [expr {$left + int(round(double($x - $width / 2 - $left) / $site_width)) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < $left || $candidate + $width > $right || ![free_at $y $candidate $width]} continue
      $inst setOrient $orient
      $inst setLocation $candidate $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $candidate [expr {$candidate + $width}]]
      return [expr {abs($candidate + $width / 2 - $x)}]
    }
  }
  utl::error FLW 956 "no free site for [$inst getName] within 200 sites"
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

set lanes  0
set gates  0
set offset 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set reader [$load getInst]
      if {![$load isInputSignal] || ![string match "*__nand2_*" [[$reader getMaster] getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set offset [expr {max($offset, [fix_in_row $reader [row_beyond $iterm 0] $x])}]
      incr lanes
      foreach output [$reader getITerms] {
        if {![$output isOutputSignal]} continue
        foreach gate_load [[$output getNet] getITerms] {
          if {[$gate_load isInputSignal] && [string match "*__nand4_*" [[[$gate_load getInst] getMaster] getName]]} {
            dict lappend inputs [[$gate_load getInst] getName] [list $iterm $x]
          }
        }
      }
    }
  }
  foreach {name entries} $inputs {
    set xs [lmap entry $entries { lindex $entry 1 }]
    set x  [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    fix_in_row [$block findInst $name] [row_beyond [lindex $entries 0 0] 1] $x
    incr gates
  }
}
if {$lanes != 6 * 64 || $gates != 6 * 16} {
  utl::error FLW 957 "$lanes lane gates and $gates nand4 found, not [expr {6 * 64}] and [expr {6 * 16}]"
}
utl::info FLW 958 [format "%d lane gates and %d nand4 fixed beside the read pins, a lane gate at most %.2f um off its pin" \
  $lanes $gates [expr {double($offset) / $dbu}]]
