# ==============================================================================
# clock_split.tcl    Clock nets over the slew target, split between two drivers
# ==============================================================================

# A clock net over the target is mended in one of two ways.
# - With one load, its driver takes the next larger size of its cell, as for
#   an SRAM port clock buffer, which drives one macro clock pin.
# - With more loads, the wire is the cause, and a larger driver was seen not
#   to cure it: a buf_12 that drove 12 clock gates and one buffer 190 um away
#   read 156.6 ps, and 152.3 ps as a buf_16. In run r20 one configuration
#   word's gate drove 32 flops over 250 um through a buf_16, and they read
#   153 ps at the typical corner against 150. Such a net gets a second driver
#   of the same cell, fed from the same input nets, at the middle of the half
#   of the loads that lies farther along the net's longer side, and that half
#   moves to it. Both halves then stand at the same depth of the tree.
#
# split_clock_nets CORNER LIMIT_NS returns the new and resized cells and every
# net whose pins changed. It is run on the routed layout with that corner's
# extraction loaded, after global_route -start_incremental.

# The next larger size of a cell, such as sky130_fd_sc_hd__clkbuf_8 for
# sky130_fd_sc_hd__clkbuf_4, or "" where it is the largest
proc larger_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} { return "" }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.*_)([0-9]+)$} [$other getName] -> other_stem other_size]} continue
      if {$other_stem ne $stem || $other_size <= $size} continue
      if {$best eq "" || $other_size < $best_size} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}

proc clock_load_slews {corner} {
  set slews [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # The worst of rise and fall at the corner, in ns
    sta::redirect_string_begin
    report_slews $pin -corner $corner -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
      error "unparsed slew report for [get_full_name $pin]: $text"
    }
    set slew [tcl::mathfunc::max $rise_max $fall_max]
    set key [$net getName]
    if {![dict exists $slews $key] || [dict get $slews $key] < $slew} {
      dict set slews $key $slew
    }
  }
  return $slews
}

proc split_clock_nets {corner limit} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cells {}
  set nets  {}
  dict for {name slew} [clock_load_slews $corner] {
    if {$slew <= $limit} continue
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq ""} {
      error [format "clock net %s reads %.1f ps and has no cell driving it" $name [expr {$slew * 1000}]]
    }
    set source [$driver getInst]

    if {[llength $loads] == 1} {
      set larger [larger_size [$source getMaster]]
      if {$larger eq ""} {
        error [format "clock net %s reads %.1f ps from the largest %s, with one load" \
          $name [expr {$slew * 1000}] [[$source getMaster] getName]]
      }
      utl::info FLW 972 [format "clock net %s read %.1f ps on %d loads: %s from %s to %s" \
        $name [expr {$slew * 1000}] [llength $loads] [$source getName] \
        [[$source getMaster] getName] [$larger getName]]
      # A driver held from repair, such as an SRAM port clock buffer, is freed
      # for the swap alone; a larger buffer only brings its clock earlier.
      set held [$source isDoNotTouch]
      if {$held} { $source setDoNotTouch 0 }
      $source swapMaster $larger
      if {$held} { $source setDoNotTouch 1 }
      lappend cells $source
      foreach iterm [$source getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
      }
      continue
    }

    # Loads in order along the net's longer side
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]

    # The half farther from the driver moves.
    set driver_box [$source getBBox]
    set driver_at  [expr {$axis == 1 ? [$driver_box xMin] : [$driver_box yMin]}]
    set half [expr {[llength $points] / 2}]
    set low  [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    set low_span  [expr {abs([lindex $low 0 $axis] - $driver_at)}]
    set high_span [expr {abs([lindex $high end $axis] - $driver_at)}]
    set moved [expr {$high_span >= $low_span ? $high : $low}]

    set x 0
    set y 0
    foreach point $moved {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    set x [expr {$x / [llength $moved]}]
    set y [expr {$y / [llength $moved]}]

    set clone     [odb::dbInst_create $block [$source getMaster] "[$source getName]_split"]
    set clone_net [odb::dbNet_create $block "${name}_split"]
    $clone_net setSigType CLOCK
    set inputs {}
    foreach iterm [$source getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set copy [$clone findITerm [$mterm getName]]
      if {$iterm eq $driver} {
        $copy connect $clone_net
      } elseif {[$iterm getNet] ne "NULL"} {
        $copy connect [$iterm getNet]
        lappend inputs [$iterm getNet]
      }
    }
    # A load held from repair, such as an SRAM port clock inverter, is freed
    # for the move alone.
    foreach point $moved {
      set iterm [lindex $point 0]
      set load  [$iterm getInst]
      set held  [$load isDoNotTouch]
      if {$held} { $load setDoNotTouch 0 }
      $iterm disconnect
      $iterm connect $clone_net
      if {$held} { $load setDoNotTouch 1 }
    }
    $clone setOrient [$source getOrient]
    $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
    $clone setPlacementStatus PLACED

    utl::info FLW 970 [format "clock net %s read %.1f ps on %d loads: %d moved to %s at (%.1f, %.1f) um" \
      $name [expr {$slew * 1000}] [llength $loads] [llength $moved] [$clone getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend cells $clone
    lappend nets $net $clone_net {*}$inputs
  }
  utl::info FLW 971 "[llength $cells] clock nets over [format %.0f [expr {$limit * 1000}]] ps mended"
  return [list $cells [lsort -unique $nets]]
}
