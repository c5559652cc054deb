# ==============================================================================
# metal_route.tcl    Route of the metal ECO nets, other wiring held
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

set changed {}
set tapped {}
set handle [open $::env(METAL_NETS)]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name kind
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(METAL_PATCHED_DEF)"
  }
  if {$kind ne "tapped" && [$net getWire] ne "NULL"} {
    error "changed net $name still has wiring in $::env(METAL_PATCHED_DEF)"
  }
  lappend changed $net
}
close $handle

# ------------------------------------------------------------------------------
# Tapped nets
# ------------------------------------------------------------------------------

# A tapped net keeps its wiring as special wiring of its own. For the route
# its pins leave it, and a temporary pin on its met2 or met3 wiring nearest to
# the new pins takes their place, so the router draws only the branch from
# that wire to the new pins. The pins are joined again before the DEF is
# written. A cell pin would not serve as the branch's start, since the
# router finds no access to a pin under held wiring. The net's li1 patches
# and contacts stand on the pins set aside, so they are left out of the
# session, and the router does not use li1 or contacts there.
proc to_special {net} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set special [odb::dbSWire_create $net ROUTED]
  set boxes {}
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] eq "li1"} continue
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      if {[$layer getName] eq "li1"} continue
      odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy [$net getWire]
  return $boxes
}

proc clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

set handle [open $::env(METAL_TAPS)]
set parked {}
set branch_pins {}
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} continue
  lassign $line name anchor_inst anchor_pin added
  set net [$block findNet $name]
  if {$net eq "NULL" || $net ni $changed} {
    error "tapped net $name is not a changed net"
  }
  if {[llength [$net getBTerms]] > 0} {
    error "tapped net $name has a port, which the branch route does not handle"
  }

  # New pins' centre
  set sum_x 0
  set sum_y 0
  foreach pin $added {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set target_x [expr {$sum_x / [llength $added]}]
  set target_y [expr {$sum_y / [llength $added]}]

  # Nearest point of the net's met2 and met3 wiring
  set boxes [to_special $net]
  set best ""
  foreach box $boxes {
    lassign $box layer x_min y_min x_max y_max
    if {[$layer getName] ni {met2 met3}} continue
    set x [clamp $target_x $x_min $x_max]
    set y [clamp $target_y $y_min $y_max]
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $x $y $x_min $y_min $x_max $y_max]
    }
  }
  if {$best eq ""} {
    error "tapped net $name has no met2 or met3 wiring to branch from"
  }
  lassign $best distance layer x y x_min y_min x_max y_max
  set half [expr {[$layer getWidth] / 2}]
  set x [clamp $x [expr {$x_min + $half}] [expr {$x_max - $half}]]
  set y [clamp $y [expr {$y_min + $half}] [expr {$y_max - $half}]]

  set moved 0
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$pin in $added} continue
    lappend parked [list $iterm $net]
    $iterm disconnect
    incr moved
  }
  set bterm [odb::dbBTerm_create $net metal_branch_[llength $branch_pins]]
  $bterm setSigType SIGNAL
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  lappend branch_pins $bterm
  lappend tapped $net
  utl::info FLW 992 [format "%s: %d shapes held, %d pins set aside, branch from %s at (%.3f, %.3f), %.1f um from the new pins" \
    $name [llength $boxes] $moved [$layer getName] [expr {double($x) / [$block getDefUnits]}] \
    [expr {double($y) / [$block getDefUnits]}] [expr {double($distance) / [$block getDefUnits]}]]
}
close $handle

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# The router may move the wires of regular nets near a new route, whatever
# their wire type or dont_touch say. Every other net therefore becomes special,
# with its segments, patches and vias as special wires, which the router keeps
# and routes around.
set held {}
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
utl::info FLW 983 "[llength $held] nets held as special wiring, $shapes shapes"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set bottom $::env(MIN_ROUTING_LAYER)
set top    $::env(METAL_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose

file mkdir $::env(METAL_WORK)
set drc_report $::env(METAL_WORK)/route_drc.rpt
# Antennas may be cured by metal alone, since a diode would be a new cell.
# The router's options for that are in METAL_ROUTE_ARGS.
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1 {*}$::env(METAL_ROUTE_ARGS)

# A tapped net's held wiring lies beside pins that are set aside for the
# route, and the router reports spacing there although nothing was drawn.
# Only a violation within 2 um of new wiring stops the stage. The others lie
# between shapes of the base, which the final layout keeps, and are counted.
set near [expr {2 * [$block getDefUnits]}]
set new_boxes {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $changed {
  if {[$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    lappend new_boxes [list [expr {[$shape xMin] - $near}] [expr {[$shape yMin] - $near}] \
      [expr {[$shape xMax] + $near}] [expr {[$shape yMax] + $near}]]
  }
}
set stopping 0
set elsewhere 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  foreach {all x_min y_min x_max y_max} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * [$block getDefUnits])} }]
    set touches 0
    foreach new $new_boxes {
      if {[lindex $box 0] <= [lindex $new 2] && [lindex $new 0] <= [lindex $box 2] &&
          [lindex $box 1] <= [lindex $new 3] && [lindex $new 1] <= [lindex $box 3]} {
        set touches 1
        break
      }
    }
    if {$touches} { incr stopping } else { incr elsewhere }
  }
  if {[regexp -all {violation type} $text] != $stopping + $elsewhere} {
    error "$drc_report holds a violation without a box"
  }
}
utl::info FLW 993 "route violations: $stopping at new wiring, $elsewhere between base shapes only"
if {$stopping > 0} {
  error "the metal ECO route ends with violations at new wiring, listed in $drc_report"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {[llength [$block getInsts]] != $cell_count} {
  error "the route changed the cell count from $cell_count to [llength [$block getInsts]]"
}
foreach net $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    error "[$net getName] has $pins pins and no wiring after the route"
  }
  # A branch is judged with its whole net once it is spliced in
  if {$net in $tapped} continue
  set violations [check_antennas -net [$net getName]]
  if {$violations > 0} {
    error "[$net getName] breaks the antenna rules after the route"
  }
}

# ------------------------------------------------------------------------------
# Routed nets
# ------------------------------------------------------------------------------

# Only the changed nets are taken from this DEF. The held nets go back to
# regular nets without wiring, because the DEF writer refuses a special box
# with two odd sides, and some of the router's patches have them.
foreach net [concat $held $tapped] {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
foreach bterm $branch_pins {
  odb::dbBTerm_destroy $bterm
}
foreach item $parked {
  lassign $item iterm net
  $iterm connect $net
}
write_def $::env(METAL_ROUTED_DEF)
