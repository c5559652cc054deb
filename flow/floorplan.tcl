# ==============================================================================
# floorplan.tcl    SRAM columns, channel blockages and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
source [file join [file dirname [info script]] $::env(FLOORPLAN_TABLE)]

proc to_dbu {microns dbu} { return [expr {int(round($microns * $dbu))}] }

# ------------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------------

# Group g's SRAM takes column g/2, south for even g, at the place and in the
# orientation frozen at rev A. Port 1 (top and right edges in R0) faces the
# centre channel and the logic that looks up, port 0 faces away from the
# comparator band.
set placed {}
set south_srams {}
set north_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> group] || ![dict exists $::frozen_macros $group]} {
    utl::error FLW 911 "no frozen place for SRAM [$inst getName]"
  }
  if {$group in $placed} {
    utl::error FLW 912 "two SRAMs claim group $group"
  }
  lappend placed $group

  lassign [dict get $::frozen_macros $group] name x y orient
  if {$group % 2 == 0} { lappend south_srams $inst } else { lappend north_srams $inst }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 913 [format "%-40s group %d %-4s at %.2f %.2f" [$inst getName] $group $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $placed] != 6} {
  utl::error FLW 915 "[llength $placed] SRAMs found, the frozen floorplan has 6"
}
set north_y [lindex [dict get $::frozen_macros 1] 2]

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# The placer fills the channel between the two SRAMs of a column, and global
# routing then overflows where the channel opens into the bands. Soft blockages
# keep the placer out of each mouth, from one halo width outside the column to
# 30 um past the halo inside it.
set halo  [lindex $::env(MACRO_PLACE_HALO) 0]
set mouth [expr {$halo + 30.0}]
foreach inst $south_srams {
  set box    [$inst getBBox]
  set left   [$box xMin]
  set right  [$box xMax]
  set bottom [$box yMax]
  set top    $north_y
  foreach {x1 x2} [list [expr {$left - [to_dbu $halo $dbu]}] [expr {$left + [to_dbu $mouth $dbu]}] \
                        [expr {$right - [to_dbu $mouth $dbu]}] [expr {$right + [to_dbu $halo $dbu]}]] {
    set blockage [odb::dbBlockage_create $block $x1 $bottom $x2 $top]
    $blockage setSoft
  }
}

# Inside the channel the placer put register file and rule table logic from
# the bands on both sides, and their wires overflowed the mouths of column B
# in global routing. The channel is meant for the SRAM port clock cells and
# read buffers beside the pins, the lookup select and the middle stages of the
# stream delay, so its whole length is held to a low density during global
# placement, after which channel_release.tcl lifts the limit.
foreach inst $south_srams {
  set box      [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $north_y]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# The channels between each column and the core edge carry the port 0 access
# of its SRAMs and, at column B, wires between the comparator and sequencer
# bands. Rev B's counted comparators spilled about 500 cells into column B's
# edge channels, and global routing overflowed beside them (run r19), so these
# channels are held to the same low density during global placement.
set core [$block getCoreArea]
foreach inst $south_srams {
  set box      [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}
foreach inst $north_srams {
  set box      [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin takes its frozen layer and shape. Rev B must match rev A's
# pins exactly, so nothing here is derived from the netlist.
set tech [[ord::get_db] getTech]
foreach entry $::frozen_pins {
  lassign $entry name layer_name side x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 916 "frozen pin $name is not a port of the netlist"
  }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

set unplaced [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
  $bterm
}]]
if {$unplaced} {
  utl::error FLW 914 "$unplaced ports have no frozen pin"
}
