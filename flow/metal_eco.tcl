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

set arity {retie 4 connect 4 disconnect 3}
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

set changed_nets {}
foreach change $changes {
  set fields [lassign $change line_number command instance]
  set inst [find_named Inst $instance]
  set where "$::env(METAL_CHANGES) line $line_number"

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
      if {![is_spare $inst] && ![is_tie $inst]} {
        error "$where: [$inst getName] is neither a spare nor a tie cell"
      }
      set target [signal_pin $inst $pin]
      set net [find_named Net $net_name]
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
      if {![is_spare $inst] && ![is_tie $inst]} {
        error "$where: [$inst getName] is neither a spare nor a tie cell"
      }
      set source [signal_pin $inst $pin]
      set net [$source getNet]
      if {$net eq "NULL"} {
        error "$where: [$inst getName]/$pin is open"
      }
      set target ""
    }
  }

  # Spares, ties and tie nets are held from repair, and a held cell or net
  # refuses a new connection, so each is freed for this edit alone.
  set objects [list $inst $net]
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$source ne ""} { $source disconnect }
  if {$target ne ""} { $target connect $net }
  foreach object $objects state $held { $object setDoNotTouch $state }

  lappend changed_nets $net
  utl::info FLW 980 "$command [$inst getName] [lrange $change 3 end]: net [$net getName]"
}
set changed_nets [lsort -unique $changed_nets]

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

# A net with wiring on the upper layers would change them when its old wiring
# is removed, and the new route stays on met1 to met3.
set upper_layers {met4 via3 met5 via4}
set listing {}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
    set upper {}
    foreach layer [lsort -unique $layers] {
      if {$layer in $upper_layers} { lappend upper $layer }
    }
    if {[llength $upper] > 0} {
      utl::error FLW 981 "[$net getName] has wiring on $upper, which the metal ECO keeps as it is"
    }
    odb::dbWire_destroy $wire
  }
  lappend listing [$net getName]
}

set handle [open $::env(METAL_NETS_OUT) w]
puts $handle [join $listing \n]
close $handle

utl::info FLW 982 "$base_count cells unchanged, [llength $changed_nets] nets unrouted for the metal ECO"
write_def $::env(METAL_PATCHED_DEF)
