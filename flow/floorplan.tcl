# ==============================================================================
# floorplan.tcl    SRAM columns, channel blockages and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc to_dbu {microns dbu} { return [expr {int(round($microns * $dbu))}] }

# ------------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------------

# Group g's SRAM takes column g/2, south for even g. Port 1 (top and right edges
# in R0) faces the centre channel and the logic that looks up, port 0 faces
# away from the comparator band.
set sram_place {
  0 {0 south R0}
  1 {0 north MX}
  2 {1 south MY}
  3 {1 north R180}
  4 {2 south MY}
  5 {2 north R180}
}

set column_x [dict get $::floorplan columns]
lassign [dict get $::floorplan rows] south_y north_y

set placed {}
set south_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> group] || ![dict exists $sram_place $group]} {
    utl::error FLW 911 "no column for SRAM [$inst getName]"
  }
  if {$group in $placed} {
    utl::error FLW 912 "two SRAMs claim group $group"
  }
  lappend placed $group

  lassign [dict get $sram_place $group] column row orient
  set x [lindex $column_x $column]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  if {$row eq "south"} { lappend south_srams $inst }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x $dbu] [to_dbu $y $dbu]
  $inst setPlacementStatus FIRM
  utl::info FLW 913 [format "%-40s column %d %-5s %-4s at %.2f %.2f" [$inst getName] $column $row $orient $x $y]
}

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
  set top    [to_dbu $north_y $dbu]
  foreach {x1 x2} [list [expr {$left - [to_dbu $halo $dbu]}] [expr {$left + [to_dbu $mouth $dbu]}] \
                        [expr {$right - [to_dbu $mouth $dbu]}] [expr {$right + [to_dbu $halo $dbu]}]] {
    set blockage [odb::dbBlockage_create $block $x1 $bottom $x2 $top]
    $blockage setSoft
  }
}

# Inside the channel the placer put register file and rule table logic from
# the bands on both sides, and their wires overflowed the mouths of column B
# in global routing. The channel is meant for the event registers at the read
# pins and the lookup select, so its whole length is held to a low density
# during global placement, after which channel_release.tcl lifts the limit.
foreach inst $south_srams {
  set box      [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [to_dbu $north_y $dbu]]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins of one interface are centred on a point of their edge, in name order,
# on every fourth track of the edge's layer.
proc place_edge_pins {block ports edge layer_name centre dbu} {
  set tech  [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set step  4
  set count [llength $ports]
  set target [expr {int(round($centre * $dbu))}]
  set nearest 0
  set index 0
  foreach track $tracks {
    if {abs($track - $target) < abs([lindex $tracks $nearest] - $target)} { set nearest $index }
    incr index
  }
  set first [expr {$nearest - ($count - 1) * $step / 2}]
  set index 0
  foreach port [lsort -dictionary $ports] {
    set track [lindex $tracks [expr {$first + $index * $step}]]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] [expr {double($track) / $dbu}]] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($track) / $dbu}]] }
      south { set location [list [expr {double($track) / $dbu}] [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list [expr {double($track) / $dbu}] [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

proc ports_named {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  return $found
}

set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
lassign [dict get [dict get $::floorplan band_edges] sequencer] sequencer_left sequencer_right
set sequencer_middle [expr {($sequencer_left + $sequencer_right) / 2.0}]

# stream, west and east
place_edge_pins $block [ports_named $block {rx_*}] west met3 $die_middle_y $dbu
place_edge_pins $block [ports_named $block {tx_*}] east met3 $die_middle_y $dbu

# AHB-Lite slave, north end of the sequencer band
place_edge_pins $block [ports_named $block {ahb_* hclk hresetn}] north met2 $sequencer_middle $dbu

# clock at the middle of the south edge, the rest over the sequencer band
place_edge_pins $block [ports_named $block {core_clk}] south met2 $die_middle_x $dbu
place_edge_pins $block [ports_named $block {core_rst_n xtrig_* scan_*}] south met2 $sequencer_middle $dbu

set unplaced [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
  $bterm
}]]
if {$unplaced} {
  utl::error FLW 914 "$unplaced ports have no pin side"
}
