# ==============================================================================
# spare_cells.tcl    Spare clusters over every band and channel
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set prefix sky130_fd_sc_hd__

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

set cluster_cells {inv_2 2 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 buf_4 1 sdfrtp_1 1 conb_1 1}
set named_cells   [concat $cluster_cells {sdlclkp_1 1}]

# ------------------------------------------------------------------------------
# Cluster points
# ------------------------------------------------------------------------------

# Bands and channels follow from the SRAM columns, west to east. A band's
# width includes the halos of the columns beside it.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
}
set column_left [lsort -integer [dict keys $columns]]
if {[llength $column_left] != 3} {
  utl::error FLW 981 "[llength $column_left] SRAM columns found, the floorplan has 3"
}

set points {}
set band_edges [list [$core xMin]]
foreach left $column_left {
  lassign [lindex [dict get $columns $left] 0] right
  lappend band_edges $left $right
}
lappend band_edges [$core xMax]
foreach {band x_fractions y_fractions} {
  west       {0.5}               {0.1667 0.5 0.8333}
  comparator {0.1667 0.5 0.8333} {0.125 0.375 0.625 0.875}
  sequencer  {0.5}               {0.125 0.375 0.625 0.875}
  east       {0.5}               {0.1667 0.8333}
} {
  set left  [lindex $band_edges 0]
  set right [lindex $band_edges 1]
  set band_edges [lrange $band_edges 2 end]
  set index 0
  foreach y_fraction $y_fractions {
    foreach x_fraction $x_fractions {
      incr index
      lappend points ${band}_$index [expr {$left + int($x_fraction * ($right - $left))}] \
        [expr {[$core yMin] + int($y_fraction * [$core dy])}]
    }
  }
}

foreach left $column_left name {a b c} {
  set srams  [lsort -integer -index 1 [dict get $columns $left]]
  lassign [lindex $srams 0] right south_bottom south_top
  lassign [lindex $srams 1] right north_bottom north_top
  set middle [expr {($left + $right) / 2}]
  lappend points centre_$name $middle [expr {($south_top + $north_bottom) / 2}]
  lappend points south_$name  $middle [expr {([$core yMin] + $south_bottom) / 2}]
  lappend points north_$name  $middle [expr {($north_top + [$core yMax]) / 2}]
}

# The decision logic's and the register block's clusters stand at the centre
# of their registers, moved off the SRAM columns into the nearer band, clear of
# the channel mouths, where global placement has left no room. The output
# register's stands in the middle of the east band, beside the tx pins.
set clearance [expr {50 * [$block getDefUnits]}]
proc into_band {x columns clearance} {
  dict for {left srams} $columns {
    set right [lindex $srams 0 0]
    if {$x > $left - $clearance && $x < $right + $clearance} {
      return [expr {$x - $left < $right - $x ? $left - $clearance : $right + $clearance}]
    }
  }
  return $x
}

set named {}
foreach {name patterns} {
  decision  {u_sequencer.state*}
  registers {u_regfile.*}
} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![string match *__*df* [[$inst getMaster] getName]]} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { set matched 1 }
    }
    if {!$matched} continue
    lassign [$inst getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {!$count} {
    utl::error FLW 982 "no registers of $patterns found for the $name cluster"
  }
  lappend points $name [into_band [expr {$sum_x / $count}] $columns $clearance] [expr {$sum_y / $count}]
  lappend named $name
}
set east_left [lindex [dict get $columns [lindex $column_left end]] 0 0]
lappend points output [expr {($east_left + [$core xMax]) / 2}] [expr {[$core yMin] + [$core dy] / 2}]
lappend named output

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Inputs take the cluster's LO and outputs stay open. The flop is held in
# reset and its clock pin joins core_clk before the tree. Gates, ties and tie
# nets are dont_touch; the flop stays free, since the tree builder stops on a
# dont_touch register.
set clock_net [[$block findBTerm core_clk] getNet]
set site      [[lindex [$block getRows] 0] getSite]
set row_step  [$site getHeight]
set site_step [$site getWidth]
set row_base  [[lindex [$block getRows] 0] getOrigin]
set spare_flops {}
set kinds [dict create]
foreach {cluster x y} $points {
  set cells  [expr {$cluster in $named ? $named_cells : $cluster_cells}]
  set masters {}
  set width 0
  foreach {kind count} $cells {
    set master [$db findMaster $prefix$kind]
    if {$master eq "NULL"} {
      utl::error FLW 983 "no master $prefix$kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $kind $index $master
      incr width [$master getWidth]
    }
  }

  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  set place_x [expr {[lindex $row_base 0] + (($x - $width / 2 - [lindex $row_base 0]) / $site_step) * $site_step}]
  set place_y [expr {[lindex $row_base 1] + (($y - [lindex $row_base 1]) / $row_step) * $row_step}]
  foreach {kind index master} $masters {
    set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr place_x [$master getWidth]
    dict incr kinds $kind

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "conb_1"} {
        if {$pin eq "LO"} { $iterm connect $tie_net }
      } elseif {$kind eq "sdfrtp_1" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$kind eq "sdfrtp_1"} {
      lappend spare_flops $inst
    } else {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}
global_connect
utl::info FLW 984 "[expr {[llength $points] / 3}] spare clusters, [llength $named] named, cells: $kinds"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distance along x and y from each register of the design to its nearest
# spare flop. Global placement still leaves some cells over the SRAMs, so the
# figure is only reported here, and the placed-layout check holds the
# legalized places to SPARE_REACH.
set flop_points [lmap inst $spare_flops { $inst getLocation }]
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match *__*df* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set nearest -1
  foreach point $flop_points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
utl::info FLW 986 [format "farthest register from a spare flop after global placement: %.1f um (%s)" \
  [expr {double($farthest) / [$block getDefUnits]}] $farthest_name]
