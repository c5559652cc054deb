# ==============================================================================
# hole_fill.tcl    Small holes in a net's own metal filled
# ==============================================================================

# The router does not know the kit's minimum hole areas (m1.7 to m5.7 of the
# DRC deck), so a net whose wiring turns back on itself can close a small hole
# in its own metal. Each hole that one net's shapes close on all four sides,
# below the layer's minimum area, is filled with a patch of that net. A hole
# can only be closed by one net, since metal of two nets may not touch.
# A gap narrower than the layer's spacing is left alone: the router holds
# same-net notches to that spacing, so such a gap is open somewhere, and the
# only ones seen (0.06 um on met2) were gaps between wire ends and via pads.
set hole_limits {met1 {0.14 0.14} met2 {0.14 0.14} met3 {0.2 0.3} met4 {0.2 0.3} met5 {0.14 1.6}}

proc hole_layer_boxes {net layer_name} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set outline [$via getBBox]
      set dx [expr {[$shape xMin] - [$outline xMin]}]
      set dy [expr {[$shape yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# A gap between two shapes that face each other along x (or along y, with the
# coordinates swapped) is a hole where shapes of the same net span the whole
# gap just below and just above a stretch that both sides cover and no shape
# fills.
proc hole_find {boxes reach} {
  set holes {}
  foreach a $boxes {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $boxes {
      lassign $b bx1 by1 bx2 by2
      if {$bx1 <= $ax2 || $bx1 - $ax2 > $reach} continue
      set low  [expr {max($ay1, $by1)}]
      set high [expr {min($ay2, $by2)}]
      if {$high <= $low} continue

      # stretches along the gap that no shape covers across its width
      set floors {}
      set ceilings {}
      set blocked 0
      foreach c $boxes {
        lassign $c cx1 cy1 cx2 cy2
        if {$cx2 <= $ax2 || $cx1 >= $bx1 || $cy2 <= $low || $cy1 >= $high} continue
        if {$cx1 <= $ax2 && $cx2 >= $bx1} {
          lappend floors $cy2
          lappend ceilings $cy1
        } else {
          set blocked 1
        }
      }
      if {$blocked} continue
      foreach floor $floors {
        if {$floor <= $low || $floor >= $high} continue
        set ceiling ""
        foreach candidate $ceilings {
          if {$candidate > $floor && $candidate < $high && ($ceiling eq "" || $candidate < $ceiling)} {
            set ceiling $candidate
          }
        }
        if {$ceiling eq ""} continue
        set covered 0
        foreach other_floor $floors {
          if {$other_floor > $floor && $other_floor <= $ceiling} { set covered 1 }
        }
        if {!$covered} {
          lappend holes [list $ax2 $floor $bx1 $ceiling]
        }
      }
    }
  }
  return [lsort -unique $holes]
}

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDefUnits]
set reach   [expr {2 * $dbu}]
set patches 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach {layer_name limits} $hole_limits {
    lassign $limits limit spacing
    set boxes [hole_layer_boxes $net $layer_name]
    if {[llength $boxes] < 4} continue
    set found [hole_find $boxes $reach]
    set swapped [lmap box $boxes { lassign $box x1 y1 x2 y2; list $y1 $x1 $y2 $x2 }]
    foreach hole [hole_find $swapped $reach] {
      lassign $hole y1 x1 y2 x2
      lappend found [list $x1 $y1 $x2 $y2]
    }
    foreach hole [lsort -unique $found] {
      lassign $hole x1 y1 x2 y2
      set area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
      if {$area >= $limit || min($x2 - $x1, $y2 - $y1) < $spacing * $dbu} continue
      set layer   [$tech findLayer $layer_name]
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x1 $y1
      $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
      $encoder end
      incr patches
      utl::info FLW 991 [format "%s: hole of %.3f um2 (%.3f x %.3f um) on %s at (%.3f, %.3f) filled" [$net getName] $area [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] \
        $layer_name [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
}
utl::info FLW 992 "$patches holes below the layers' minimum area filled"
