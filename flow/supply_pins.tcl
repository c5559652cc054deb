# ==============================================================================
# supply_pins.tcl    Supply pins at the strap ends on every edge
# ==============================================================================

# The met4 straps end in pins on the north and south edges, the met5 straps on
# the west and east edges, so the chip grid and the abutting blocks can join
# them from any side.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set depth [expr {2 * $dbu}]

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set pin_count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      set ends {}
      switch [$layer getName] {
        met4 {
          if {[$wire yMin] <= [$die yMin]} {
            lappend ends [list [$wire xMin] [$die yMin] [$wire xMax] [expr {[$die yMin] + $depth}]]
          }
          if {[$wire yMax] >= [$die yMax]} {
            lappend ends [list [$wire xMin] [expr {[$die yMax] - $depth}] [$wire xMax] [$die yMax]]
          }
        }
        met5 {
          if {[$wire xMin] <= [$die xMin]} {
            lappend ends [list [$die xMin] [$wire yMin] [expr {[$die xMin] + $depth}] [$wire yMax]]
          }
          if {[$wire xMax] >= [$die xMax]} {
            lappend ends [list [expr {[$die xMax] - $depth}] [$wire yMin] [$die xMax] [$wire yMax]]
          }
        }
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$end
        $bpin setPlacementStatus FIRM
        incr pin_count
      }
    }
  }
  if {!$pin_count} {
    utl::error FLW 941 "$net_name has no strap that reaches the die edge"
  }
  utl::info FLW 942 "$net_name: $pin_count pins at strap ends"
}
