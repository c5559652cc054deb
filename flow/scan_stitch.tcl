# ==============================================================================
# scan_stitch.tcl    Four scan chains linked by placed location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

# A clock pin is traced up through clock gates and buffers to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set iterm $input
  }
  return ""
}

set domain_flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $clock]} {
    utl::error FLW 931 "[$inst getName] is clocked from '$clock'"
  }
  dict lappend domain_flops $clock $inst
}
set core_flops [dict get $domain_flops core_clk]
set hclk_flops [dict get $domain_flops hclk]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A chain runs north through the west half of its strip and back south through
# the east half, in slices of a few rows, so both ends lie near the south pins.
proc serpentine {insts} {
  if {![llength $insts]} { return {} }
  set points [lmap inst $insts { lassign [$inst getLocation] x y; list $inst $x $y }]
  set points [lsort -integer -index 1 $points]
  set half   [expr {[llength $points] / 2}]
  set slice  [expr {3 * 2720}]
  set order  {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set rows [dict create]
    foreach point $part { dict lappend rows [expr {[lindex $point 2] / $slice}] $point }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      foreach point $row { lappend order [lindex $point 0] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The core flops are cut into strips west to east. The last chain takes fewer
# of them, since the hclk flops close it behind a lockup latch.
set total  [expr {[llength $core_flops] + [llength $hclk_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set core_by_x [lmap point [lsort -integer -index 1 [lmap inst $core_flops {
  list $inst [lindex [$inst getLocation] 0]
}]] { lindex $point 0 }]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $length}]
  set last  [expr {$chain == $chain_count - 1 ? [llength $core_by_x] - 1 : $first + $length - 1}]
  lappend chains [serpentine [lrange $core_by_x $first $last]]
}

# No chain may end on the first stage of a synchronizer, whose input comes from
# another domain, so the last flop that is no such stage moves to the end.
set first_stages {*stage1*}
proc move_off_end {chain patterns} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  return $chain
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName].scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Each scan port gets a buffer beside its pin, as every switching port has one.
proc port_buffer {block port_name buffer_name} {
  set bterm  [$block findBTerm $port_name]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan outputs are tied low in the RTL. The port leaves its tie, and the tie
# and any buffer that drove only the port are removed.
proc detach_output {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net   [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver "NULL"
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} break
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} break
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set busy 1 }
    }
    if {$busy} break
    set net "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} { set net [$input getNet] }
    odb::dbInst_destroy $driver
  }
}

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {$chain == $chain_count - 1 && [llength $hclk_flops]} {
    set members [move_off_end $members $first_stages]
    set tail [lindex $members end]

    # Lockup latch, open while the core flop's clock is low. Its bit reaches
    # the hclk flops half a cycle after the core edge, which gives the chain
    # half a cycle of hold margin across the two clock trees.
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
    $lockup setLocation {*}[$tail getLocation]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
    [$lockup findITerm D] connect [net_of $block [$tail findITerm Q]]
    set members [concat $members [list $lockup] [serpentine $hclk_flops]]
  }
  set members [move_off_end $members $first_stages]

  # scan_in to the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} { $in_port connect [odb::dbNet_create $block [$in_port getName]] }
  set in_buffer [port_buffer $block [$in_port getName] "scan_in_${chain}_buffer"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set in_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$in_buffer findITerm X] connect $in_net
  [[lindex $members 0] findITerm SCD] connect $in_net

  # flop to flop, through the lockup latch's D in the last chain
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    set current  [lindex $members $index]
    set data [$current findITerm SCD]
    if {$data eq "NULL"} continue
    $data connect [net_of $block [$previous findITerm Q]]
  }

  # last flop to scan_out
  detach_output $block "scan_out\[$chain\]"
  set out_buffer [port_buffer $block "scan_out\[$chain\]" "scan_out_${chain}_buffer"]
  set out_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  [$block findBTerm "scan_out\[$chain\]"] connect $out_net
  [$out_buffer findITerm X] connect $out_net
  [$out_buffer findITerm A] connect [net_of $block [[lindex $members end] findITerm Q]]

  set flop_count [llength [lmap member $members {
    if {[$member findITerm SCD] eq "NULL"} continue
    set member
  }]]
  utl::info FLW 933 [format "scan chain %d: %d flops, ends on %s" $chain $flop_count [[lindex $members end] getName]]
}

# The buffers and the lockup latch are new since the grid was built.
global_connect
