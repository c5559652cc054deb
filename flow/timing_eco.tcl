# ==============================================================================
# timing_eco.tcl    Clock slew, setup and hold repair on the routed layout
# ==============================================================================

# Libraries and layout. The typical corner is loaded for the clock slew, whose
# target sign-off checks there.
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LAYOUT)

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] clock_split.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
file mkdir $::env(ECO_WORK)

# Each corner is extracted with the kit's own rules for it, so that the repair
# sees the wires as sign-off will.
proc extract_corners {stage} {
  foreach corner {slow fast typical} {
    extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
    write_spef $::env(ECO_WORK)/${stage}_$corner.spef
  }
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(ECO_WORK)/${stage}_$corner.spef
  }
}

proc report_slack {stage} {
  utl::info FLW 960 [format "%-9s setup %.3f ns, hold %.3f ns" $stage \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc report_clock_slew {stage} {
  set worst 0
  set worst_net ""
  dict for {net slew} [clock_load_slews typical] {
    if {$slew > $worst} {
      set worst $slew
      set worst_net $net
    }
  }
  utl::info FLW 962 [format "%-9s clock slew at the typical corner %.1f ps, on %s" $stage \
    [expr {$worst * 1000}] $worst_net]
}

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

# Both modes hold scan_en and scan_mode constant, so the repair times function
# as sign-off does. Left free, the pins give max-delay misses from scan_mode
# that no mode has, and the repair would buffer them.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
extract_corners routed
report_slack routed
report_clock_slew routed

# Cells as they stand before a round of repair, to tell the changed ones
proc snapshot_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set ::master([$inst getName])   [$inst getMaster]
    set ::location([$inst getName]) [$inst getLocation]
  }
}
snapshot_cells

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The target is sign-off's clock slew limit less the margin in ECO_CLOCK_SLEW.
set split [split_clock_nets typical $::env(ECO_CLOCK_SLEW)]
lassign $split split_cells split_nets

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The repair can move register clocks to close a near miss, and the tree takes
# no useful skew, so the clock nets and their drivers are held.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend objects [$iterm getInst] }
  }
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
}

# Slew, capacitance and fanout on the extracted wires. The placement's repair
# left one data net of 790 um on an inv_4, whose routed slew read 1.57 ns
# here and 1.533 ns at sign-off against the limit of 1.5 (run r22). The
# margins are those of the placement's repair.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Only new and resized cells may move, which also keeps the repair off the
# clock tree. The router's options for that are in ECO_SETUP_ARGS.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_ARGS)
report_slack repaired

# Hold is repaired with the scan pins free, as in the flow, and with the
# crossings between the clocks timed as in shift, so that the shift paths are
# covered too. From here on the hold figures include both.
unset_case_analysis [get_ports {scan_en scan_mode}]
source [file join [file dirname [info script]] crossing_hold.tcl]
# Ends that meet the margin get no padding beyond it, and unchanged cells
# stay (ECO_HOLD_ARGS).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

foreach object $held { $object setDoNotTouch 0 }

# ------------------------------------------------------------------------------
# Changed cells and their route
# ------------------------------------------------------------------------------

# Only new and resized cells may move, and only their nets and the split clock
# nets are routed again.
proc route_changes {round split_cells split_nets} {
  set block [ord::get_db_block]
  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::master($name)] || $::master($name) ne [$inst getMaster]
        || $::location($name) ne [$inst getLocation]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set nets $split_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      # The repair may resize a register, whose clock net is then routed
      # again, but only the clock slew step may drive a clock net with a
      # changed cell.
      if {[$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] && $inst ni $split_cells} {
        error "the repair changed [$inst getName], which drives clock net [$net getName]"
      }
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  utl::info FLW 961 "$round round: [llength $changed] cells changed, [llength $nets] nets routed again"

  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set drc_report $::env(ECO_WORK)/route_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {[file size $drc_report] > 0} {
    error "the ECO route ends with violations, listed in $drc_report"
  }

  filler_placement $::fillers
  global_connect
  check_placement

  set antennas [check_antennas -report_file $::env(ECO_WORK)/antennas.log]
  if {$antennas > 0} {
    error "$antennas antenna violations after the ECO route"
  }
}

route_changes first $split_cells $split_nets

# ------------------------------------------------------------------------------
# Slew and load after the route
# ------------------------------------------------------------------------------

# The route may move unchanged nets to make way for the changed ones. On rev B
# of run r25 it left one net's eight loads at 2.37 ns of slew, so misses of
# slew or load on the new wires get a second round of repair and route.
proc design_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
extract_corners eco
set misses [design_misses]
if {$misses} {
  utl::info FLW 963 "$misses slew and load misses after the route"
  snapshot_cells
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
  route_changes second {} {}
  extract_corners eco
  if {[design_misses]} {
    error "[design_misses] slew and load misses after the second round"
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_slack eco
report_clock_slew eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join [file dirname [info script]] hole_fill.tcl]

write_db $::env(ECO_OUT)
