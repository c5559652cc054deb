# ==============================================================================
# outline.tcl    Frozen outline and the cell area it holds
# ==============================================================================

# The outline was fixed at rev A freeze and stands as numbers in
# frozen_floorplan.tcl, or for the derivative in compact_floorplan.tcl
# (FLOORPLAN_TABLE), which floorplan.tcl reads as well. The netlist's cell
# area is only measured here, to report the utilization it will reach.
source [file join [file dirname [info script]] $::env(FLOORPLAN_TABLE)]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {$dbu != $::frozen_dbu} {
  utl::error FLW 901 "database has $dbu units per um, the frozen floorplan $::frozen_dbu"
}

proc to_microns {values} {
  return [lmap value $values { expr {double($value) / $::frozen_dbu} }]
}

# Rev B reads the same outline from rev A's floorplan database instead.
if {![info exists ::env(FLOORPLAN_DEF)]} {
  set ::env(DIE_AREA)  [to_microns $::frozen_die]
  set ::env(CORE_AREA) [to_microns $::frozen_core]
}

# ------------------------------------------------------------------------------
# Measured cell area
# ------------------------------------------------------------------------------

# Each flop counts with the area of its scan twin, since scan_replace.tcl swaps
# it after the floorplan. Repair buffers and the clock tree add REPAIR_GROWTH.
proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]*)_(\d+)$} [$master getName] -> prefix kind drive]} {
    return $master
  }
  foreach size [list $drive 1 2 4] {
    set twin [[ord::get_db] findMaster "${prefix}s${kind}_$size"]
    if {$twin ne "NULL"} { return $twin }
  }
  return $master
}

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set master [scan_twin $master]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set grown [expr {$cell_area * (1.0 + $::env(REPAIR_GROWTH) / 100.0)}]

# Taps stand every 28 um along each row.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share  [expr {double([$tap_master getWidth]) / $dbu / 28.0}]

lassign [to_microns $::frozen_core] core_x1 core_y1 core_x2 core_y2
set free_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $sram_area}]
utl::info FLW 903 [format "cell area %.0f um2 with scan, %.0f um2 with %.0f%% growth, SRAMs %.0f um2" \
  $cell_area $grown $::env(REPAIR_GROWTH) $sram_area]
utl::info FLW 904 [format "frozen core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%% (est.)" \
  [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] {*}[lrange [to_microns $::frozen_die] 2 3] \
  [expr {100.0 * ($grown / $free_area + $tap_share)}]]
