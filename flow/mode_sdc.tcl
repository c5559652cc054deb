# ==============================================================================
# mode_sdc.tcl    A mode's constraints with its test pin constants
# ==============================================================================

# The functional SDC holds scan_en and scan_mode at 0 only where SIGNOFF_MODE
# names a mode, because the layout flow leaves both pins free so that shift
# paths are repaired for hold as well. Sign-off sets the variable, and every
# script that times a mode or writes a hand-off view of it sources the mode's
# constraints here, so it sees the pins as sign-off does. The shift SDC holds
# them at 1 in any case.
proc source_mode_sdc {path} {
  set ::env(SIGNOFF_MODE) [string map {trig_ "" .sdc ""} [file tail $path]]
  set ::clock_tree_built 1
  uplevel #0 [list source $path]
}
