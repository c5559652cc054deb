# ==============================================================================
# check_floorplan.tcl    Placed layout held to floorplan and scan targets
# ==============================================================================

# Exits 1 if the layout (a database or a DEF, in LAYOUT) or a flow setting
# misses a target.

set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set misses 0

proc result {ok item text} {
  upvar misses misses
  puts [format "%-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
  if {!$ok} { incr misses }
}

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings {
  MIN_ROUTING_LAYER      met1
  MAX_ROUTING_LAYER      met5
  MACRO_PLACE_HALO       {10 10}
  CORNERS                {slow fast}
  SCAN_CHAINS            4
  GPL_TIMING_DRIVEN      1
  GPL_ROUTABILITY_DRIVEN 0
}
foreach {name target} $settings {
  set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
  result [expr {[join $value] eq [join $target]}] $name "setting '$value', target '$target'"
}
result [expr {$::env(EDGE_CHANNEL) >= 30 && $::env(CENTRE_CHANNEL) >= 60}] channels \
  "settings $::env(EDGE_CHANNEL) um at the core edge and $::env(CENTRE_CHANNEL) um between SRAMs, targets 30 and 60"

# ------------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------------

set orient_target {0 R0 1 MX 2 MY 3 R180 4 MY 5 R180}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
result [expr {[llength $srams] == 6}] sram_count "[llength $srams] SRAMs, target 6"

# The derivative gives its own targets in FLOORPLAN_HALO, BAND_LIMITS,
# EDGE_ROWS and CHAIN_LENGTHS. Rev A and rev B keep the defaults, and the last
# two items are left out for them.
set halo_um [expr {[info exists ::env(FLOORPLAN_HALO)] ? $::env(FLOORPLAN_HALO) : 10}]
set halo [expr {int(round($halo_um * $dbu))}]
set column_of {}
set boxes {}
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![regexp {.*\[(\d+)\\?\]} $name -> group]} {
    result 0 sram_group "$name has no group index"
    continue
  }
  set orient [$inst getOrient]
  result [expr {$orient eq [dict get $orient_target $group]}] sram_orient \
    "group $group $orient, target [dict get $orient_target $group]"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] sram_status \
    "group $group [$inst getPlacementStatus]"

  # column g/2, south for even g
  dict set column_of $group [list [$box xMin] [$box yMin] [$box yMax]]
  set top [um [$box yMax]]
  set offset [expr {fmod($top, 6.9)}]
  result [expr {abs($offset - 0.8) <= 0.1}] sram_top_edge \
    [format "group %d top edge %.2f um, %.2f above a multiple of 6.9 (target 0.8)" $group $top $offset]
}

if {[dict size $column_of] == 6} {
  for {set column 0} {$column < 3} {incr column} {
    lassign [dict get $column_of [expr {2 * $column}]] south_x south_bottom south_top
    lassign [dict get $column_of [expr {2 * $column + 1}]] north_x north_bottom north_top
    result [expr {$south_x == $north_x && $south_top < $north_bottom}] sram_column \
      "column $column holds groups [expr {2 * $column}] (south) and [expr {2 * $column + 1}] (north)"
    set gap [um [expr {$north_bottom - $south_top}]]
    set below [um [expr {$south_bottom - [$core yMin]}]]
    set above [um [expr {[$core yMax] - $north_top}]]
    result [expr {$gap >= 60 && $below >= 30 && $above >= 30}] sram_channels \
      [format "column %d: %.1f um between, %.1f below, %.1f above (targets 60, 30, 30)" $column $gap $below $above]
  }
  set order [lsort -integer [list [lindex [dict get $column_of 0] 0] [lindex [dict get $column_of 2] 0] [lindex [dict get $column_of 4] 0]]]
  result [expr {$order eq [list [lindex [dict get $column_of 0] 0] [lindex [dict get $column_of 2] 0] [lindex [dict get $column_of 4] 0]]}] \
    sram_column_order "columns A, B, C hold groups 0-1, 2-3, 4-5 west to east"
}

# ------------------------------------------------------------------------------
# Halos and channel blockages
# ------------------------------------------------------------------------------

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $boxes {
    lassign $sram x1 y1 x2 y2
    if {[$box xMax] > $x1 - $halo && [$box xMin] < $x2 + $halo && [$box yMax] > $y1 - $halo && [$box yMin] < $y2 + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] halos "$intruders cells within $halo_um um of an SRAM"

set soft 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach sram $boxes {
    lassign $sram x1 y1 x2 y2
    if {[$box yMin] >= $y2 && [$box xMin] < $x2 + $halo && [$box xMax] > $x1 - $halo} { incr soft; break }
  }
}
result [expr {$soft >= 6}] channel_mouths "$soft soft blockages over channel mouths, target 6"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cell area counts taps and buffers and leaves out fill and decap. The free
# area of a band is the area of its rows.
set edges [lsort -integer [lmap sram $boxes { lindex $sram 0 }]]
set edges [lsort -integer -unique $edges]
set sram_width [expr {[lindex [lindex $boxes 0] 2] - [lindex [lindex $boxes 0] 0]}]
set bands [list \
  west       [$core xMin] [lindex $edges 0] \
  comparator [expr {[lindex $edges 0] + $sram_width}] [lindex $edges 1] \
  sequencer  [expr {[lindex $edges 1] + $sram_width}] [lindex $edges 2] \
  east       [expr {[lindex $edges 2] + $sram_width}] [$core xMax]]

proc band_at {x bands} {
  foreach {band left right} $bands {
    if {$x >= $left && $x < $right} { return $band }
  }
  return channel
}

foreach band {west comparator sequencer east channel} {
  dict set cell_area $band 0.0
  dict set row_area $band 0.0
}
set total_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set box  [$inst getBBox]
  set band [band_at [expr {([$box xMin] + [$box xMax]) / 2}] $bands]
  dict set cell_area $band [expr {[dict get $cell_area $band] + $area}]
  set total_cells [expr {$total_cells + $area}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {band left right} $bands {
    set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    if {$overlap > 0} {
      dict set row_area $band [expr {[dict get $row_area $band] + [um $overlap] * [um [$box dy]]}]
    }
  }
}

set sram_area [expr {[llength $boxes] * [um $sram_width] * [um [expr {[lindex [lindex $boxes 0] 3] - [lindex [lindex $boxes 0] 1]}]]}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $sram_area}]
# The outline is sized for 42% at rev A and about 45% at rev B once the clock
# tree and repair are in (UTILIZATION_TARGET), so the placed layout may lie a
# few points below the target, never more than a point above it. At rev A each
# band is also held to its limit with rev B's 8% more cells.
# A routed layout given as ROUTED_LAYOUT = 1 (a metal change of a base) has
# the base's placement, whose targets are judged on the placed layout, so its
# utilization and band figures are printed without a verdict.
proc placed_result {ok item text} {
  upvar misses misses
  if {[info exists ::env(ROUTED_LAYOUT)] && $::env(ROUTED_LAYOUT)} {
    puts [format "%-4s %-24s %s (not judged on a routed layout)" note $item $text]
  } else {
    result $ok $item $text
  }
}

set target      $::env(UTILIZATION_TARGET)
set utilization [expr {100.0 * $total_cells / $free_area}]
placed_result [expr {$utilization <= $target + 1.0 && $utilization >= $target - 6.0}] utilization \
  [format "%.1f%% of the core less the SRAMs (%.0f of %.0f um2), target %s at the outline" \
    $utilization $total_cells $free_area $target]

set growth [expr {$::env(REVISION) eq "a" ? 1.08 : 1.0}]
set band_limits [expr {[info exists ::env(BAND_LIMITS)] ? $::env(BAND_LIMITS) : {west 60 comparator 60 sequencer 60 east 60}}]
foreach band {west comparator sequencer east} {
  set share [expr {100.0 * [dict get $cell_area $band] / [dict get $row_area $band]}]
  set revb  [expr {$growth * $share}]
  set limit [dict get $band_limits $band]
  placed_result [expr {$revb <= $limit}] "band_$band" \
    [format "%.1f%% of its rows, %.1f%% at rev B, limit %s (%.0f um2 cells)" $share $revb $limit [dict get $cell_area $band]]
}

# Rows of the west and east bands, outside the halos
if {[info exists ::env(EDGE_ROWS)]} {
  foreach band {west east} {
    set index [lsearch $bands $band]
    set rows_width [expr {[um [expr {[lindex $bands [expr {$index + 2}]] - [lindex $bands [expr {$index + 1}]]}]] - $halo_um}]
    result [expr {$rows_width >= $::env(EDGE_ROWS)}] "rows_$band" \
      [format "%.2f um of rows outside the halo, target at least %s" $rows_width $::env(EDGE_ROWS)]
  }
}
puts [format "     %-24s %.0f um2 of cells in the column channels" channels [dict get $cell_area channel]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

lassign [lrange $bands 7 8] sequencer_left sequencer_right
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc pin_side {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set pin_rules {
  rx_*       west  centre
  tx_*       east  centre
  ahb_*      north sequencer
  hclk       north sequencer
  hresetn    north sequencer
  core_clk   south middle
  core_rst_n south sequencer
  xtrig_*    south sequencer
  scan_*     south sequencer
}
foreach {pattern side span} $pin_rules {
  set wrong 0
  set count 0
  set positions {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    if {![llength [$bterm getBPins]]} { incr wrong; continue }
    if {[pin_side $bterm $die] ne $side} { incr wrong }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend positions [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  }
  if {!$count} {
    result 0 "pins $pattern" "no port matches"
    continue
  }
  set low  [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  switch $span {
    centre    { set placed [expr {abs(($low + $high) / 2 - $die_middle_y) <= 20 * $dbu}] }
    middle    { set placed [expr {abs(($low + $high) / 2 - $die_middle_x) <= 20 * $dbu}] }
    sequencer { set placed [expr {$low >= $sequencer_left && $high <= $sequencer_right}] }
  }
  result [expr {!$wrong && $placed}] "pins $pattern" "$count on the $side edge, $span: [expr {$placed ? "yes" : "no"}], $wrong off side"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set layers {li1 met1 met2 met3 met4 met5}
set high_layers 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] ni $layers} { incr high_layers }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $layers} { incr high_layers }
    }
  }
}
result [expr {$high_layers == 0}] layers "$high_layers supply shapes or pins above met5"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# From each scan input the chain is followed through buffers and inverter
# pairs to the next scan data pin, or to the lockup latch, until it reaches a
# scan output. A stage reached through an odd number of inverters counts as a
# break, since the chain would invert there.
proc next_stage {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {$current in $seen} continue
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $cell])} {
        lappend found [list inst $inst $inverted]
      } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $cell]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {!$inverted}]] }
      } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_} $cell]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $inverted] }
      }
    }
  }
  return $found
}

# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} { incr scan_flops }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "chain $chain" "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  set lockup_seen 0
  set broken ""
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      set broken "[llength $next] successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind target inverted
    if {$inverted} {
      set broken "inverted after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {$kind eq "port"} { set end $target; break }
    if {[string match *dlxtn* [[$target getMaster] getName]]} { set lockup_seen 1 } else { incr length }
    set last $target
    set q [$target findITerm Q]
    if {[$q getNet] eq "NULL"} { set broken "[$target getName] drives nothing"; break }
    set net [$q getNet]
    if {$length > $scan_flops} { set broken "loop"; break }
  }
  if {$broken ne ""} {
    result 0 "chain $chain" $broken
    continue
  }
  lappend lengths $length
  incr chained $length
  set tail [$last getName]
  set first_stage [string match *stage1* $tail]
  result [expr {$end eq "scan_out\[$chain\]" && !$first_stage}] "chain $chain" \
    "$length flops from scan_in\[$chain\] to $end, ends on $tail"
  if {$chain == 3} {
    result $lockup_seen "chain 3 lockup" "lockup latch before the hclk flops: [expr {$lockup_seen ? "yes" : "no"}]"
  }
}
result [expr {$chained == $scan_flops}] chain_cover "$chained of $scan_flops scan flops on the chains"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {[llength $lengths] == 4 && $spread <= 8}] chain_balance "lengths $lengths, spread $spread, limit 8"
  if {[info exists ::env(CHAIN_LENGTHS)]} {
    lassign $::env(CHAIN_LENGTHS) shortest longest
    set outside [llength [lmap length $lengths { expr {$length < $shortest || $length > $longest ? $length : [continue]} }]]
    result [expr {$outside == 0}] chain_lengths "lengths $lengths, target $shortest to $longest flops"
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters and kinds of the specification (section 12). Every input is tied
# to its cluster's LO, except the flop's clock, and every output is open.
# Spares that a metal change uses (SPARES_USED) are counted in their clusters
# and must each be wired otherwise; all others stay tied.
set used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]
set used_found {}
set cluster_kinds {inv_2 2 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 buf_4 1 sdfrtp_1 1 conb_1 1}
set named_clusters {decision output registers}
set cluster_target 33
set clusters [dict create]
set spare_flops {}
set loose {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z0-9]+_[0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} continue
  dict lappend clusters $cluster $kind
  set in_use [expr {[$inst getName] in $used}]
  if {$kind eq "sdfrtp_1" && !$in_use} { lappend spare_flops $inst }
  set tie [$block findNet spare_${cluster}_tie_lo]
  set differs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$kind eq "conb_1"} {
      set ok [expr {$pin eq "HI" ? $net eq "NULL" : $net eq $tie}]
    } elseif {$kind eq "sdfrtp_1" && $pin eq "CLK"} {
      set ok [expr {$net ne "NULL" && $net ne $tie}]
    } elseif {[$iterm isInputSignal]} {
      set ok [expr {$net eq $tie}]
    } else {
      set ok [expr {$net eq "NULL"}]
    }
    if {!$ok} { lappend differs "[$inst getName]/$pin" }
  }
  if {$in_use} {
    if {[llength $differs]} { lappend used_found [$inst getName] } else { lappend loose "[$inst getName] (listed as used, still tied)" }
  } else {
    lappend loose {*}$differs
  }
}
set incomplete {}
dict for {cluster kinds} $clusters {
  set target $cluster_kinds
  if {$cluster in $named_clusters} { lappend target sdlclkp_1 1 }
  set found [dict create]
  foreach kind $kinds { dict incr found $kind }
  foreach {kind count} $target {
    if {![dict exists $found $kind] || [dict get $found $kind] != $count} { lappend incomplete $cluster }
  }
  if {[dict size $found] != [dict size $target]} { lappend incomplete $cluster }
}
set missing_named [lmap name $named_clusters { if {[dict exists $clusters $name]} continue; set name }]
result [expr {[dict size $clusters] == $cluster_target && ![llength $incomplete] && ![llength $missing_named]}] \
  spare_clusters "[dict size $clusters] clusters, target $cluster_target with $named_clusters;\
 incomplete: [expr {[llength $incomplete] ? [lsort -unique $incomplete] : "none"}]"
set unknown [lmap name $used { if {[$block findInst $name] ne "NULL"} continue; set name }]
result [expr {![llength $loose] && ![llength $unknown]}] spare_ties \
  "[llength $loose] spare pins not tied or left as specified[expr {[llength $loose] ? ", [lindex $loose 0] first" : ""}],\
 [llength $used_found] spares used[expr {[llength $used_found] ? " ([join $used_found {, }])" : ""}][expr {[llength $unknown] ? ", unknown: $unknown" : ""}]"

# Distance along x and y from each register to the nearest spare flop
set reach_limit [expr {$::env(SPARE_REACH) * $dbu}]
set farthest 0
set farthest_name none
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match *__*df* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set nearest -1
  foreach flop $spare_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
result [expr {[llength $spare_flops] && $farthest <= $reach_limit}] spare_reach \
  [format "farthest register %.1f um from a spare flop (%s), bound %s um" [um $farthest] $farthest_name $::env(SPARE_REACH)]

# Metal revision ties: the bits of METAL_REVISION wired to HI, the others to
# LO, and the other output open
set revision [expr {[info exists ::env(METAL_REVISION)] ? $::env(METAL_REVISION) : 0}]
set ties 0
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [$block findInst "u_regfile.u_metal_revision.g_bit\\\[$bit\\\].u_tie"]
  if {$inst eq "NULL"} continue
  set high [[$inst findITerm HI] getNet]
  set low  [[$inst findITerm LO] getNet]
  lassign [expr {($revision >> $bit) & 1 ? [list $high $low] : [list $low $high]}] wired open
  if {$wired ne "NULL" && [llength [$wired getITerms]] > 1 && ($open eq "NULL" || [llength [$open getITerms]] == 1)} { incr ties }
}
result [expr {$ties == 8}] metal_revision "$ties of 8 metal revision ties wired for metal revision $revision"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
