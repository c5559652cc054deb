# ==============================================================================
# check_placed.tcl    Constraints, macros and supplies of the placed block
# ==============================================================================

read_db $::env(LAYOUT)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)

set misses 0

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# check_setup also lists a pin that only a set_max_delay from an unclocked
# port bounds (the reset synchronizer's input), so each listed pin is looked up
# and counts as bounded only if a path to it has a max_delay requirement.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    with_output_to_variable path_text { report_checks -to $pin }
    if {[string match "*max_delay*" $path_text]} {
      puts "note: $name is bounded by set_max_delay alone"
      continue
    }
  }
  puts "FAIL constraint unconstrained endpoint $name"
  incr misses
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] lies outside the die"
    incr misses
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr misses
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr misses
    }
  }
}
if {[llength $macros] != 6} {
  puts "FAIL [llength $macros] macros, six expected"
  incr misses
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every cell and macro must sit on VDD or VSS.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      incr misses
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply $net: $message"
    incr misses
  }
}

# ------------------------------------------------------------------------------
# Resets of SRAM and clock-gate drivers
# ------------------------------------------------------------------------------

# A flop with an asynchronous clear or preset that feeds an SRAM input, a
# clock-gate enable or a port clock flop could change it inside the sampling
# window when a reset is asserted. Each such pin's fan-in is traced through
# logic to its flops.
proc driving_flops {iterm} {
  set flops {}
  set seen  [dict create]
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }
  return $flops
}

set sram_inputs {csb0 web0 wmask0* addr0* din0* csb1 addr1*}
set checked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set pins [lmap iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![llength [lmap pattern $sram_inputs { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
      set iterm
    }]
  } elseif {[string match "*sdlclkp*" $master]} {
    set pins [list [$inst findITerm GATE]]
  } elseif {[string match "*.u_port?_clock.u_flop" [$inst getName]]} {
    set pins [list [$inst findITerm D]]
  } else {
    continue
  }
  foreach pin $pins {
    incr checked
    foreach flop [driving_flops $pin] {
      if {[$flop findITerm RESET_B] ne "NULL" || [$flop findITerm SET_B] ne "NULL"} {
        puts "FAIL reset [$flop getName] has an asynchronous reset and drives [$inst getName]/[[$pin getMTerm] getName]"
        incr misses
      }
    }
  }
}
puts "note: $checked SRAM and clock-gate enable pins traced to their flops"

# ------------------------------------------------------------------------------
# Frozen floorplan
# ------------------------------------------------------------------------------

# Outline, core, rows, SRAM places and every signal pin must equal the numbers
# frozen at rev A, or the derivative's table.
source [file join [file dirname [info script]] $::env(FLOORPLAN_TABLE)]

proc box_of {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc frozen_result {ok text} {
  upvar misses misses
  if {!$ok} {
    puts "FAIL frozen $text"
    incr misses
  }
}

frozen_result [expr {[box_of $die] eq $::frozen_die}] "die [box_of $die], frozen $::frozen_die"
frozen_result [expr {[box_of [$block getCoreArea]] eq $::frozen_core}] \
  "core [box_of [$block getCoreArea]], frozen $::frozen_core"

set row_ys {}
set row_x  {}
foreach row [$block getRows] {
  lappend row_ys [lindex [$row getOrigin] 1]
  lappend row_x  [lindex [$row getOrigin] 0]
}
set row_ys [lsort -integer -unique $row_ys]
set origin [list [tcl::mathfunc::min {*}$row_x] [lindex $row_ys 0]]
frozen_result [expr {$origin eq [dict get $::frozen_rows origin] && [llength $row_ys] == [dict get $::frozen_rows count]}] \
  "rows from $origin, [llength $row_ys] high, frozen [dict get $::frozen_rows origin] and [dict get $::frozen_rows count]"

set macro_count 0
foreach inst $macros {
  if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> group] || ![dict exists $::frozen_macros $group]} {
    frozen_result 0 "SRAM [$inst getName] has no frozen place"
    continue
  }
  incr macro_count
  lassign [dict get $::frozen_macros $group] name x y orient
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  frozen_result [expr {$place eq [list $x $y $orient]}] "SRAM group $group at $place, frozen $x $y $orient"
}
frozen_result [expr {$macro_count == 6}] "$macro_count SRAMs with a frozen place, target 6"

set tech [[ord::get_db] getTech]
set pin_count 0
foreach entry $::frozen_pins {
  lassign $entry name layer_name side x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    frozen_result 0 "pin $name is missing"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  frozen_result [expr {$shapes eq [list [list $layer_name $x1 $y1 $x2 $y2]]}] \
    "pin $name has $shapes, frozen $layer_name $x1 $y1 $x2 $y2"
  incr pin_count
}
set signal_ports [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
frozen_result [expr {$pin_count == $signal_ports}] "$signal_ports signal ports, $pin_count frozen pins"
puts "note: die, core, [llength $row_ys] rows, $macro_count SRAMs and $pin_count pins compared with the frozen floorplan"

if {$misses} {
  puts "PLACED CHECK FAIL: $misses misses"
  exit 2
}
puts "PLACED CHECK PASS"
