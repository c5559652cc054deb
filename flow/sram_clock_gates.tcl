# ==============================================================================
# sram_clock_gates.tcl    Port clock gates beside their SRAM pins
# ==============================================================================

# Each SRAM port is clocked through its own inverter and clock gate. Both go
# just past the halo beside the port's clock pin before the tree is built, so
# the gated net is a short stub and the tree reaches the inverter there.
source [file join [file dirname [info script]] sram_pins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {0 1} {
    set pin  [$inst findITerm clk$port]
    set gate [driver_of [$pin getNet]]
    if {$gate eq "" || ![string match "*sdlclkp*" [[$gate getMaster] getName]]} {
      utl::error FLW 941 "[$inst getName]/clk$port is not driven by a clock gate"
    }
    set inverter [driver_of [[$gate findITerm CLK] getNet]]
    if {$inverter eq "" || ![string match "*clkinv*" [[$inverter getMaster] getName]]} {
      utl::error FLW 942 "the clock gate of [$inst getName]/clk$port has no inverter before it"
    }
    lassign [beside_pin $pin] x y
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $gate setPlacementStatus PLACED
    $inverter setLocation [expr {int(($x - 6.0) * $dbu)}] [expr {int($y * $dbu)}]
    $inverter setPlacementStatus PLACED
    # No clock pin is given useful skew (specification, section 9), but the
    # timing repair after the tree made these two cells smaller, which made
    # one port clock fall 0.304 ns after its capture registers, against the
    # 0.3 ns of the read margin (run r22). They keep the sizes of synthesis.
    $gate setDoNotTouch 1
    $inverter setDoNotTouch 1
    incr moved
  }
}
detailed_placement
utl::info FLW 943 "$moved SRAM port clock gates placed beside their pins"
