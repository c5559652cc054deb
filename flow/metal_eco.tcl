# ==============================================================================
# metal_eco.tcl    Spare and tie cell rewiring on the routed layout
# ==============================================================================

read_db $::env(METAL_BASE)
set block [ord::get_db_block]

# Names in the database escape their brackets, and a change list may give
# them either way.
proc find_named {kind name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
  foreach candidate [list $name $escaped] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  error "no [dict get {Inst instance Net net} $kind] named $name in the base layout"
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
}

proc is_spare {inst} {
  set name [$inst getName]
  return [expr {[string match spare_* $name] || [string match *.spare_* $name]}]
}

proc signal_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "[$inst getName]/$pin is a supply pin"
  }
  return $iterm
}

# ------------------------------------------------------------------------------
# Base cells
# ------------------------------------------------------------------------------

set base_count [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

set arity {retie 4 connect 4 disconnect 3 create_net 2}
set changes {}
set handle [open $::env(METAL_CHANGES)]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $fields] == 0} continue
  set command [lindex $fields 0]
  if {![dict exists $arity $command] || [llength $fields] != [dict get $arity $command]} {
    error "$::env(METAL_CHANGES) line $line_number: cannot read '$line'"
  }
  lappend changes [concat $line_number $fields]
}
close $handle
if {[llength $changes] == 0} {
  error "$::env(METAL_CHANGES) holds no change"
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found [$iterm getInst] }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins that each net gains and loses, nets that the list creates, and base
# pins that move from a tie's net to a spare's
set changed_nets {}
set created {}
set gained [dict create]
set lost [dict create]
set base_moves {}
foreach change $changes {
  set fields [lassign $change line_number command instance]
  set where "$::env(METAL_CHANGES) line $line_number"
  if {$command eq "create_net"} {
    if {[$block findNet $instance] ne "NULL"} {
      error "$where: net $instance already exists"
    }
    set net [odb::dbNet_create $block $instance]
    $net setSigType SIGNAL
    lappend created $net
    lappend changed_nets $net
    utl::info FLW 980 "create_net $instance"
    continue
  }
  set inst [find_named Inst $instance]

  switch $command {
    retie {
      lassign $fields from to
      if {![is_tie $inst]} {
        error "$where: [$inst getName] is no tie cell"
      }
      if {[lsort [list $from $to]] ne {HI LO}} {
        error "$where: a tie cell is retied from HI to LO or from LO to HI"
      }
      set source [signal_pin $inst $from]
      set target [signal_pin $inst $to]
      set net [$source getNet]
      if {$net eq "NULL"} {
        error "$where: [$inst getName]/$from is open"
      }
      # Synthesis leaves the unused output on a net of its own, which is
      # released. An output that drives anything else is refused.
      set unused [$target getNet]
      if {$unused ne "NULL"} {
        if {[llength [$unused getITerms]] > 1 || [llength [$unused getBTerms]] || [$unused getWire] ne "NULL"} {
          error "$where: [$inst getName]/$to already drives [$unused getName]"
        }
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $unused setDoNotTouch 0
        $target disconnect
        $inst setDoNotTouch $inst_held
        odb::dbNet_destroy $unused
      }
    }
    connect {
      lassign $fields pin net_name
      set target [signal_pin $inst $pin]
      set net [find_named Net $net_name]
      if {![is_spare $inst] && ![is_tie $inst]} {
        # A base cell's input may only join a net that a spare drives
        if {![$target isInputSignal]} {
          error "$where: [$inst getName]/$pin is a base cell's output"
        }
        lappend base_moves [list $where $target $net]
      }
      if {[$target getNet] ne "NULL"} {
        error "$where: [$inst getName]/$pin is on [[$target getNet] getName]; disconnect it first"
      }
      if {[$target isOutputSignal]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            error "$where: [$net getName] is already driven by [[$iterm getInst] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            error "$where: [$net getName] is already driven by port [$bterm getName]"
          }
        }
      }
      set source ""
    }
    disconnect {
      lassign $fields pin
      set source [signal_pin $inst $pin]
      set net [$source getNet]
      if {$net eq "NULL"} {
        error "$where: [$inst getName]/$pin is open"
      }
      if {![is_spare $inst] && ![is_tie $inst]} {
        # A base cell's input may only leave a tie's net
        set tied 0
        foreach driver [drivers $net] {
          if {[is_tie $driver]} { set tied 1 }
        }
        if {![$source isInputSignal] || !$tied} {
          error "$where: [$inst getName]/$pin is a base cell's pin on [$net getName], which no tie cell drives"
        }
      }
      set target ""
    }
  }

  # Spares, ties and tie nets are held from repair, and a held cell or net
  # refuses a new connection, so each is freed for this edit alone.
  set objects [list $inst $net]
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$source ne ""} {
    dict lappend lost [$net getName] [pin_name $source]
    $source disconnect
  }
  if {$target ne ""} {
    dict lappend gained [$net getName] [pin_name $target]
    $target connect $net
  }
  foreach object $objects state $held { $object setDoNotTouch $state }

  lappend changed_nets $net
  utl::info FLW 980 "$command [$inst getName] [lrange $change 3 end]: net [$net getName]"
}
set changed_nets [lsort -unique $changed_nets]

foreach move $base_moves {
  lassign $move where iterm net
  set spare_driven 0
  foreach driver [drivers $net] {
    if {[is_spare $driver]} { set spare_driven 1 }
  }
  if {[$iterm getNet] ne $net || !$spare_driven} {
    error "$where: [pin_name $iterm] joins [$net getName], which no spare drives after the edits"
  }
}

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------

if {[llength [$block getInsts]] != $base_count} {
  error "the edits changed the cell count from $base_count to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  if {![info exists cell($name)] || $cell($name) ne $now} {
    error "the edits added, moved or resized $name"
  }
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net that only gains pins keeps its wiring, and the route adds a branch
# from that wiring to the new pins. A net that loses a pin is
# routed again, which a net with wiring on the upper layers refuses, since the
# new route stays on met1 to met3. A created net is routed.
proc wire_layers {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set layers {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend layers [$layer getName]
      }
      lappend layers [[[$via getBottomLayer] getUpperLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set upper_layers {met4 via3 met5 via4}
set listing {}
set taps {}
foreach net $changed_nets {
  set name [$net getName]
  set wire [$net getWire]
  if {$net in $created} {
    set kind new
  } elseif {$wire ne "NULL" && ![dict exists $lost $name] && [dict exists $gained $name]} {
    set kind tapped
  } else {
    set kind rerouted
  }

  if {$kind eq "tapped"} {
    set added [dict get $gained $name]
    set new_points [lmap iterm [$net getITerms] { if {[pin_name $iterm] ni $added} continue; centre $iterm }]
    set anchor ""
    set best 0
    foreach iterm [$net getITerms] {
      if {[pin_name $iterm] in $added} continue
      lassign [centre $iterm] x y
      set distance 0
      foreach point $new_points {
        lassign $point px py
        incr distance [expr {abs($x - $px) + abs($y - $py)}]
      }
      if {$anchor eq "" || $distance < $best} {
        set anchor $iterm
        set best $distance
      }
    }
    if {$anchor eq ""} {
      utl::error FLW 990 "$name gains pins but has no pin of the base to branch from"
    }
    lappend taps [list $name [[$anchor getInst] getName] [[$anchor getMTerm] getName] \
      [lmap pin $added { split $pin / }]]
    utl::info FLW 991 "$name keeps its wiring on [join [wire_layers $wire] {, }] and gains a branch to [join $added {, }], nearest base pin [pin_name $anchor]"
  } elseif {$wire ne "NULL"} {
    set upper {}
    foreach layer [wire_layers $wire] {
      if {$layer in $upper_layers} { lappend upper $layer }
    }
    if {[llength $upper] > 0} {
      utl::error FLW 981 "$name has wiring on $upper, which the metal ECO keeps as it is"
    }
    odb::dbWire_destroy $wire
  }
  lappend listing "$name $kind"
}

set handle [open $::env(METAL_NETS_OUT) w]
puts $handle [join $listing \n]
close $handle
set handle [open $::env(METAL_TAPS_OUT) w]
foreach tap $taps { puts $handle [list {*}$tap] }
close $handle

utl::info FLW 982 "$base_count cells unchanged, [llength $changed_nets] nets changed, [llength $taps] of them tapped"
write_def $::env(METAL_PATCHED_DEF)
