# ==============================================================================
# sram_port_cells.tcl    Port clock and read buffer cells beside SRAM pins
# ==============================================================================

# Each SRAM port is clocked through its own inverter, flop and clock buffer,
# and each read pin drives one buffer. All of them go just past the halo
# beside their pins before the tree is built, so the port clock net is a short
# stub, the tree reaches the inverter there, and each read pin carries one
# short wire and one small gate.
source [file join [file dirname [info script]] sram_pins.tcl]

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The other side of a placed point from the macro's edge, in microns.
proc outward {iterm x y distance} {
  set dbu   [[ord::get_db_block] getDefUnits]
  set macro [[$iterm getInst] getBBox]
  if {$x < [$macro xMin] / double($dbu)} { return [list [expr {$x - $distance}] $y] }
  if {$x > [$macro xMax] / double($dbu)} { return [list [expr {$x + $distance}] $y] }
  if {$y < [$macro yMin] / double($dbu)} { return [list $x [expr {$y - $distance}]] }
  return [list $x [expr {$y + $distance}]]
}

set block [ord::get_db_block]
set clocks  0
set buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue

  # port clocks
  foreach port {0 1} {
    set pin    [$inst findITerm clk$port]
    set buffer [driver_of [$pin getNet]]
    if {$buffer eq "" || ![string match "*clkbuf*" [[$buffer getMaster] getName]]} {
      utl::error FLW 941 "[$inst getName]/clk$port is not driven by a clock buffer"
    }
    set flop [driver_of [[$buffer findITerm A] getNet]]
    if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} {
      utl::error FLW 942 "the clock buffer of [$inst getName]/clk$port has no flop before it"
    }
    set inverter [driver_of [[$flop findITerm CLK] getNet]]
    if {$inverter eq "" || ![string match "*clkinv*" [[$inverter getMaster] getName]]} {
      utl::error FLW 946 "the port clock flop of [$inst getName]/clk$port has no inverter before it"
    }
    lassign [beside_pin $pin] x y
    place_at $buffer $x $y
    place_at $flop {*}[outward $pin $x $y 6.0]
    place_at $inverter {*}[outward $pin $x $y 14.0]

    # No clock pin is given useful skew (specification, section 9), and timing
    # repair after the tree once made such cells smaller, which moved a port
    # clock against its capture registers (run r22). They keep their sizes.
    foreach cell [list $buffer $flop $inverter] { $cell setDoNotTouch 1 }
    incr clocks
  }

  # read buffers
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] != 1} {
      utl::error FLW 947 "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins, not one read buffer"
    }
    set reader [[lindex $loads 0] getInst]

    # The memory derivative's lane gates were fixed by lane_gates.tcl.
    if {[$reader getPlacementStatus] eq "FIRM"} continue
    place_at $reader {*}[beside_pin $iterm]
    $reader setDoNotTouch 1
    incr buffers
  }
}
detailed_placement
utl::info FLW 943 "$clocks SRAM port clocks and $buffers read buffers placed beside their pins"
