# ==============================================================================
# post_global_place.tcl    Scan chains, then spare cells
# ==============================================================================

# The spares are inserted after the chains are stitched, so no chain takes a
# spare flop.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
