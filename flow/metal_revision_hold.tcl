# ==============================================================================
# metal_revision_hold.tcl    Metal revision ties held from repair
# ==============================================================================

# The floorplan's tie repair would give each load of a tie a new tie of its
# own, and the metal revision bits must keep the ties that offer both levels.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "u_regfile.u_metal_revision.g_bit*.u_tie" [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr held
}
if {$held != 8} {
  utl::error FLW 987 "$held metal revision ties found, not 8"
}
utl::info FLW 988 "$held metal revision ties held from repair"
