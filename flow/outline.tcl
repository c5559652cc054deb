# ==============================================================================
# outline.tcl    Core outline and band widths from cell area
# ==============================================================================

# The outline is worked out from the synthesized netlist before the floorplan is
# made. floorplan.tcl reads the column and band edges from ::floorplan.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Bands and their modules
# ------------------------------------------------------------------------------

# Cells are given to a band by the module path in their name. The register
# file counts with the comparator band, since its read mux gathers the
# comparator configuration and is placed beside it. The stream delay runs
# through the channels between the SRAMs of each column, and the glue logic of
# the top level counts with the sequencer band.
set band_order   {west comparator sequencer east}
set band_modules {
  west        {u_ingress.*}
  comparator  {u_hdr_extract.* u_cmp_bank.* u_regfile.*}
  sequencer   {u_combiner.* u_sequencer.* u_ahb_slave.* u_bridge.*}
  east        {u_egress.*}
  channel     {u_stream_delay.*}
}

proc band_of {name band_modules} {
  foreach {band patterns} $band_modules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $band }
    }
  }
  return sequencer
}

# ------------------------------------------------------------------------------
# Measured cell area
# ------------------------------------------------------------------------------

# Each flop counts with the area of its scan twin, since scan_replace.tcl swaps
# it after the floorplan.
proc scan_twin {master} {
  set db [ord::get_db]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]*)_(\d+)$} [$master getName] -> prefix kind drive]} {
    return ""
  }
  foreach size [list $drive 1 2 4] {
    set twin [$db findMaster "${prefix}s${kind}_$size"]
    if {$twin ne "NULL"} { return $twin }
  }
  return ""
}

set sram_masters {}
set sram_insts   {}
foreach band [dict keys $band_modules] { dict set band_area $band 0.0 }

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_insts $inst
    if {$master ni $sram_masters} { lappend sram_masters $master }
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} { set master $twin }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set band [band_of [$inst getName] $band_modules]
  dict set band_area $band [expr {[dict get $band_area $band] + $area}]
}

if {[llength $sram_masters] != 1 || [llength $sram_insts] != 6} {
  utl::error FLW 901 "outline.tcl expects six instances of one SRAM, found [llength $sram_insts]"
}

set sram_width  [expr {double([$sram_masters getWidth]) / $dbu}]
set sram_height [expr {double([$sram_masters getHeight]) / $dbu}]

# Repair buffers and the clock tree scale the logic by REPAIR_GROWTH. Taps are
# counted apart, as a share of the rows.
set growth [expr {1.0 + $::env(REPAIR_GROWTH) / 100.0}]
dict for {band area} $band_area { dict set band_area $band [expr {$area * $growth}] }

set cell_area 0.0
dict for {band area} $band_area { set cell_area [expr {$cell_area + $area}] }

# ------------------------------------------------------------------------------
# Core height from the SRAM columns
# ------------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite unithd]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# The die margin keeps the core corner on the site grid.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

# Each SRAM's top edge is put 0.8 um above a multiple of 6.9 um, where its pins
# and the met5 grid routed clean. Lower edges then follow from the SRAM height.
proc lowest_sram_y {floor height} {
  set step [expr {int(ceil(($floor + $height - 0.8) / 6.9))}]
  return [expr {$step * 6.9 + 0.8 - $height}]
}

set south_y   [lowest_sram_y [expr {$margin_y + $::env(EDGE_CHANNEL)}] $sram_height]
set north_y   [lowest_sram_y [expr {$south_y + $sram_height + $::env(CENTRE_CHANNEL)}] $sram_height]
set core_top  [expr {$north_y + $sram_height + $::env(EDGE_CHANNEL)}]
set row_count [expr {int(ceil(($core_top - $margin_y) / $row_height))}]
set core_height [expr {$row_count * $row_height}]

# ------------------------------------------------------------------------------
# Core width from the utilization target
# ------------------------------------------------------------------------------

# Taps stand every 28 um along each row, so they take a fixed share of it.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share  [expr {double([$tap_master getWidth]) / $dbu / 28.0}]

# Utilization is the area of cells and taps over the core less the SRAMs.
set sram_area   [expr {6 * $sram_width * $sram_height}]
set free_area   [expr {$cell_area / ($::env(OUTLINE_UTILIZATION) / 100.0 - $tap_share)}]
set band_width  [expr {($free_area + $sram_area) / $core_height - 3 * $sram_width}]

# Each band needs room for its own cells at rev B within BAND_UTILIZATION, its
# halos aside. No band has less than 34 um of rows, so that the port registers
# of the outer bands have room beside their pins.
set halo       [lindex $::env(MACRO_PLACE_HALO) 0]
set revb       [expr {1.0 + $::env(REVB_GROWTH) / 100.0}]
set band_limit [expr {$::env(BAND_UTILIZATION) / 100.0 - $tap_share}]
set halo_count {west 1 comparator 2 sequencer 2 east 1}

set needed 0.0
foreach band $band_order {
  set width [expr {$revb * [dict get $band_area $band] / ($band_limit * $core_height)}]
  set width [expr {max($width, 34.0) + [dict get $halo_count $band] * $halo}]
  dict set band_need $band $width
  set needed [expr {$needed + $width}]
}

# Width beyond the bands' needs is shared out in proportion to them. A core
# that the bands do not fit is widened, and utilization falls below target.
if {$needed > $band_width} {
  utl::warn FLW 902 [format "bands need %.1f um, utilization target allows %.1f um" $needed $band_width]
  set band_width $needed
}

set x [expr {$margin_x}]
set columns {}
foreach band $band_order {
  set width [expr {[dict get $band_need $band] * $band_width / $needed}]
  set width [expr {round($width / $site_width) * $site_width}]
  dict set band_edges $band [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
  if {$band ne "east"} {
    lappend columns $x
    set x [expr {$x + $sram_width}]
  }
}
set core_right [expr {round(($x - $margin_x) / $site_width) * $site_width + $margin_x}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_box [list $margin_x $margin_y $core_right [expr {$margin_y + $core_height}]]
set die_box  [list 0 0 [expr {$core_right + $margin_x}] [expr {2 * $margin_y + $core_height}]]
set ::env(CORE_AREA) $core_box
set ::env(DIE_AREA)  $die_box

set ::floorplan [dict create \
  columns    [lrange $columns 0 2] \
  rows       [list $south_y $north_y] \
  band_edges $band_edges \
  band_area  $band_area]

utl::info FLW 903 [format "cell area %.0f um2 with scan and %.0f%% growth, taps %.1f%% of rows, SRAMs %.0f um2" \
  $cell_area $::env(REPAIR_GROWTH) [expr {100 * $tap_share}] $sram_area]
utl::info FLW 904 [format "core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  [expr {$core_right - $margin_x}] $core_height $row_count [lindex $die_box 2] [lindex $die_box 3]]
foreach band $band_order {
  lassign [dict get $band_edges $band] left right
  utl::info FLW 905 [format "band %-10s x %8.2f to %8.2f, width %7.2f um, cells %9.0f um2" \
    $band $left $right [expr {$right - $left}] [dict get $band_area $band]]
}
utl::info FLW 906 [format "SRAM rows at y %.2f and %.2f, columns at x %.2f %.2f %.2f" \
  $south_y $north_y {*}$columns]
