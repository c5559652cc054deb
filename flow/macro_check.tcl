# ==============================================================================
# macro_check.tcl    One kit SRAM on its own floorplan and grid
# ==============================================================================

set macro    $::env(MACRO)
set misses   0
set verdicts {}

proc result {ok item text} {
  upvar #0 misses misses
  puts [format "%-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
  if {!$ok} { incr misses }
}

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }

# The tool's messages of a step are held back and printed as they stand, and
# each warning or error among them, with its count, is a miss of that step.
# Returns 0 if the command itself failed.
proc tool_step {item command} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $command} error]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set counts [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} { dict incr counts $line }
  }
  dict for {line count} $counts {
    result 0 $item [expr {$count > 1 ? "${count}x $line" : $line}]
  }
  if {$failed && ![dict size $counts]} {
    result 0 $item $error
  }
  return [expr {!$failed}]
}

# ------------------------------------------------------------------------------
# LEF layers
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set tech [[ord::get_db] getTech]

set step_misses $misses
tool_step lef_message [list read_lef $::env(MACRO_LEF)]

# The reader drops a shape on an unknown layer, so the names are taken from
# the LEF text itself.
set section  ""
set counts   [dict create]
set lef_file [open $::env(MACRO_LEF)]
while {[gets $lef_file line] >= 0} {
  if {[regexp {^\s*PIN\s} $line]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    dict incr counts "$layer_name $section"
  }
}
close $lef_file

set layer_names [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
foreach layer_name $layer_names {
  set uses [lmap kind {pin obstruction} {
    if {![dict exists $counts "$layer_name $kind"]} continue
    format "%d %s" [dict get $counts "$layer_name $kind"] $kind
  }]
  set known [expr {[$tech findLayer $layer_name] ne "NULL"}]
  result $known lef_layer \
    "$layer_name in [join $uses {, }] statements, [expr {$known ? "a layer" : "not a layer"}] of the technology"
}
result [expr {[llength $layer_names] > 0}] lef_layers "[llength $layer_names] layers named in the LEF"

set master [[ord::get_db] findMaster $macro]
result [expr {$master ne "NULL"}] lef_macro "$macro [expr {$master eq "NULL" ? "missing" : "read"}]"
if {$master ne "NULL"} {
  set bare [lmap mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
    if {$shapes} continue
    $mterm getName
  }]
  result [expr {![llength $bare]}] lef_pin_shapes \
    "[llength $bare] of [llength [$master getMTerms]] pins without a shape[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
}
lappend verdicts lef [expr {$misses == $step_misses}]

if {$master eq "NULL"} {
  puts "RESULT lef FAIL"
  puts "RESULT grid FAIL"
  puts "MACRO CHECK FAIL: $misses misses"
  exit 2
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die keeps the block's inset from the core, and the macro sits one halo
# and one edge channel inside the core.
source [file join [file dirname [info script]] $::env(FLOORPLAN_TABLE)]
set step_misses $misses
set db    [ord::get_db]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip macro_check]
set dbu   [$tech getDbUnitsPerMicron]
$block setDefUnits $dbu
set inst  [odb::dbInst_create $block $master sram]

set site       [[lindex [$db getLibs] 0] findSite unithd]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $::frozen_core core_left core_bottom
lassign $::frozen_die die_left die_bottom
set inset_x [expr {$core_left - $die_left}]
set inset_y [expr {$core_bottom - $die_bottom}]
set margin  [expr {int(round(([lindex $::env(MACRO_PLACE_HALO) 0] + $::env(EDGE_CHANNEL)) * $dbu))}]

proc round_up {value step} { return [expr {(($value + $step - 1) / $step) * $step}] }

# The top edge sits 0.8 um above a step of 6.9 um, as every SRAM's does in the
# block, so that the met5 straps of pdn.tcl cross the supply bars whole.
set width  [$master getWidth]
set height [$master getHeight]
set step   [expr {int(round(6.9 * $dbu))}]
set lift   [expr {int(round(0.8 * $dbu))}]
set x      [expr {$core_left + [round_up $margin $site_width]}]
set top    [expr {[round_up [expr {$core_bottom + $margin + $height - $lift}] $step] + $lift}]
set y      [expr {$top - $height}]
set core_right [expr {$core_left + [round_up [expr {$x + $width + $margin - $core_left}] $site_width]}]
set core_top   [expr {$core_bottom + [round_up [expr {$top + $margin - $core_bottom}] $row_height]}]

initialize_floorplan -site unithd \
  -die_area  [lmap value [list $die_left $die_bottom [expr {$core_right + $inset_x}] [expr {$core_top + $inset_y}]] { um $value }] \
  -core_area [lmap value [list $core_left $core_bottom $core_right $core_top] { um $value }]
source $::env(MAKE_TRACKS)

# The macro stays in R0, so its pin shapes move by its location alone.
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts [format "macro %s R0 at %.3f %.3f, %.3f x %.3f um, die %.2f x %.2f um" $macro [um $x] [um $y] \
  [um $width] [um $height] [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]]

source [file join [file dirname [info script]] tapcell.tcl]
result [expr {[llength [$block getRows]] > 0}] rows "[llength [$block getRows]] rows after the cut around the halo"

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set supply_mterms [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set mterm
}]
result [expr {[llength $supply_mterms] > 0}] supply_pins "[llength $supply_mterms] supply pins in the LEF"

# A supply pin that the grid's pin patterns miss is a finding. It is then
# joined by its use before the first grid is defined, so that the reach of the
# straps is still measured.
proc join_supplies {} {
  foreach mterm $::supply_mterms {
    set name   [$mterm getName]
    set net    [[$::inst findITerm $name] getNet]
    set target [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    set joined [expr {$net ne "NULL" && [$net getName] eq $target}]
    result $joined supply_net \
      "$name ([string tolower [$mterm getSigType]]) [expr {$joined ? "joins $target" : "is on no supply net"}] through the grid's pin patterns"
    if {!$joined} {
      add_global_connection -net $target -inst_pattern {^sram$} -pin_pattern "^[regsub -all {\W} $name {\\&}]\$"
    }
  }
  global_connect
}

# pdn.tcl names the production SRAM in its macro grid, so the macro under
# check takes that name's place there. Everything else is the block's grid.
rename define_pdn_grid project_define_pdn_grid
set grids       0
set macro_grids 0
proc define_pdn_grid {args} {
  if {[incr ::grids] == 1} { join_supplies }
  set index [lsearch -exact $args -cells]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::env(MACRO)
    incr ::macro_grids
  }
  project_define_pdn_grid {*}$args
}
set grid_defined [tool_step grid_setup [list source [file join [file dirname [info script]] pdn.tcl]]]
rename define_pdn_grid {}
rename project_define_pdn_grid define_pdn_grid
if {$grid_defined && $macro_grids != 1} {
  utl::error FLW 995 "pdn.tcl defines $macro_grids macro grids, one expected"
}

if {!$grid_defined} {
  result 0 grid_build "not run, since the grid's definition failed"
} else {
  set before $misses
  tool_step grid_build pdngen
  if {$misses == $before} { result 1 grid_build "straps and vias inserted without a warning" }
}

# ------------------------------------------------------------------------------
# Supply reach
# ------------------------------------------------------------------------------

# A via4 counts for a pin shape when its centre lies on that met4 shape.
set via4s {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "met4"} continue
      lappend via4s [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

foreach mterm $supply_mterms {
  set name   [$mterm getName]
  set target [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
  set bars   0
  set total  0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer_name [[$shape getTechLayer] getName]
      set x1 [expr {[$shape xMin] + $x}]
      set y1 [expr {[$shape yMin] + $y}]
      set x2 [expr {[$shape xMax] + $x}]
      set y2 [expr {[$shape yMax] + $y}]
      set landed 0
      foreach entry $via4s {
        lassign $entry net_name via_x via_y
        if {$net_name eq $target && $via_x >= $x1 && $via_x <= $x2 && $via_y >= $y1 && $via_y <= $y2} { incr landed }
      }
      set text [format "%-6s %-5s %8.3f %8.3f %8.3f %8.3f width %5.3f um" $name $layer_name \
        [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] \
        [um [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]]
      if {$layer_name eq "met4"} {
        incr bars
        incr total $landed
        result [expr {$landed > 0}] supply_via4 "$text, $landed via4"
      } else {
        puts [format "%-4s %-24s %s" note supply_shape "$text, no via4 expected"]
      }
    }
  }
  result [expr {$bars > 0 && $total > 0}] supply_met4 "$name has $bars met4 shapes with $total via4 in all"
}

foreach net_name {VDD VSS} {
  set before $misses
  tool_step power_grid [list check_power_grid -net $net_name]
  if {$misses == $before} { result 1 power_grid "$net_name without an unconnected shape or pin" }
}
lappend verdicts grid [expr {$misses == $step_misses}]

if {[info exists ::env(DEF_OUT)]} {
  write_def $::env(DEF_OUT)
}

foreach {step ok} $verdicts {
  puts "RESULT $step [expr {$ok ? "pass" : "FAIL"}]"
}
if {$misses} {
  puts "MACRO CHECK FAIL: $misses misses"
  exit 2
}
puts "MACRO CHECK PASS"
