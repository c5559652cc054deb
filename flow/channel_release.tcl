# ==============================================================================
# channel_release.tcl    Channel density limits lifted after global placement
# ==============================================================================

# The density limits over the column channels steer global placement alone.
# They are soft and partial at once, which a DEF cannot express, so they are
# removed before any cell is legalized or the layout is written.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
