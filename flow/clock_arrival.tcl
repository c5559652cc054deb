# ==============================================================================
# clock_arrival.tcl    Clock arrival at pins and capture registers
# ==============================================================================

# Midpoint of the early and late arrival at a pin of the pin edge (r or f) that
# the source edge (^ or v) of the clock launches, the measure that the sign-off
# clock checks use.
proc edge_arrival {pin corner source_edge pin_edge} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set edge    [string map {^ {\^}} $source_edge]
  set pattern [format {\(\S+ %s\)[^\n]* %s ([-0-9.e]+):([-0-9.e]+)} $edge $pin_edge]
  if {![regexp $pattern $text -> early late]} {
    error "no $pin_edge edge from a $source_edge clock edge reaches [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc rise_arrival {pin corner} {
  return [edge_arrival $pin $corner ^ r]
}

# Clock pins of the registers that capture the read data of one SRAM port,
# through the rule logic (port 1) or the read-back mux (port 0).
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
