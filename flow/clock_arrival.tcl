# ==============================================================================
# clock_arrival.tcl    Clock arrival and SRAM clock pin buffers
# ==============================================================================

# Midpoint of the early and late arrival of the rising clock edge at a pin, the
# measure that the sign-off clock checks use.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers that capture the read data of one SRAM port,
# directly (event registers V) or through the read-back mux (port 0).
proc capture_clock_pins {sram port} {
  set outputs [get_pins -of_objects $sram -filter "name =~ dout${port}*"]
  set pins {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Instance that drives a net, or an empty string.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Smallest margin, over both corners, of an SRAM clock pin to the window in
# which its capture registers must be clocked: no later than the pin and at
# most window ns earlier. The reserves narrow the window at its upper end at
# the slow corner and at its lower end at the fast corner.
proc sram_clock_margin {pin registers window {slow_reserve 0.0} {fast_reserve 0.0}} {
  set margin 1e9
  foreach corner {slow fast} {
    set lower [expr {$corner eq "fast" ? $fast_reserve : 0.0}]
    set upper [expr {$corner eq "slow" ? $window - $slow_reserve : $window}]
    set sram_time [rise_arrival $pin $corner]
    foreach register $registers {
      set lead [expr {$sram_time - [rise_arrival $register $corner]}]
      set margin [expr {min($margin, $lead - $lower, $upper - $lead)}]
    }
  }
  return $margin
}

# Each pin's two clock buffers (pairs of pin, buffer and end buffer) get the
# sizes, and the source net among sources (net and place), that leave the
# widest margin, one pin after another. With no sources the buffer keeps its
# net and place. Returns the smallest of these margins.
proc tune_pin_buffers {pairs sources registers reserves estimate {report 0}} {
  set cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
             sky130_fd_sc_hd__clkbuf_16}
  set worst 1e9
  foreach pair $pairs {
    lassign $pair pin buffer end_buffer
    set sta_buffer  [get_cells [$buffer getName]]
    set sta_end     [get_cells [$end_buffer getName]]
    set input       [$buffer findITerm A]
    set best_margin -1e9
    set choices     $sources
    if {![llength $choices]} {
      set choices [list [list [$input getNet] [$buffer getLocation]]]
    }
    foreach entry $choices {
      lassign $entry source location
      if {[llength $sources] > 1} {
        $input disconnect
        $input connect $source
        $buffer setLocation {*}$location
      }
      foreach cell $cells {
        replace_cell $sta_buffer $cell
        foreach end_cell [lrange $cells 0 2] {
          replace_cell $sta_end $end_cell
          estimate_parasitics $estimate
          set margin [sram_clock_margin $pin $registers 0.3 {*}$reserves]
          if {$margin > $best_margin} {
            set best [list $entry $cell $end_cell]
            set best_margin $margin
          }
        }
      }
    }
    lassign $best entry cell end_cell
    lassign $entry source location
    if {[llength $sources] > 1} {
      $input disconnect
      $input connect $source
      $buffer setLocation {*}$location
    }
    replace_cell $sta_buffer $cell
    replace_cell $sta_end $end_cell
    estimate_parasitics $estimate
    set worst [expr {min($worst, $best_margin)}]
    if {$report} {
      utl::info FLW 953 [format "%s from %s through %s and %s, margin %.3f ns" [get_full_name $pin] \
        [[$input getNet] getName] $cell $end_cell $best_margin]
    }
  }
  return $worst
}

# The pins of one branch are tuned for each size of the registers' leaf copy
# (leaf), since a far pin may need the registers a little later, and the size
# whose worst pin keeps the widest margin is kept. A size that leaves a clock
# slew at the registers above 160 ps at the slow corner, the tree's own aim, is
# passed over, because smaller leaves broke the sign-off limit of 150 ps at the
# typical corner.
proc tune_sram_branch {leaf pairs sources registers reserves estimate} {
  set sta_leaf   [get_cells [$leaf getName]]
  set original   [[$leaf getMaster] getName]
  set leaf_cells [lsort -unique [list $original sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8]]
  set best_worst -1e9
  set best_leaf  $original
  foreach leaf_cell $leaf_cells {
    replace_cell $sta_leaf $leaf_cell
    estimate_parasitics $estimate
    set slew 0.0
    foreach pin $registers {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew > 0.16 && $leaf_cell ne $original} continue
    set worst [tune_pin_buffers $pairs $sources $registers $reserves $estimate]
    if {$worst > $best_worst} {
      set best_worst $worst
      set best_leaf  $leaf_cell
    }
  }
  replace_cell $sta_leaf $best_leaf
  tune_pin_buffers $pairs $sources $registers $reserves $estimate 1
  utl::info FLW 957 [format "[$leaf getName] as %s, worst pin margin %.3f ns" $best_leaf $best_worst]
}
