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
set handle [open $::env(METAL_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(METAL_PATCHED_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wiring in $::env(METAL_PATCHED_DEF)"
  }
  lappend changed $net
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
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "the metal ECO route ends with violations, listed in $drc_report"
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
foreach net $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
write_def $::env(METAL_ROUTED_DEF)
