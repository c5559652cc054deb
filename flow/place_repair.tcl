# ==============================================================================
# place_repair.tcl    Setup repair of the legalized placement
# ==============================================================================

# Global placement leaves the netlist alone (GPL_KEEP_OVERFLOW = 0), because
# its repairs on the rough spread added a fifth to the cell area. It also
# leaves a few cells over the SRAMs, which legalization moves by up to half an
# SRAM width. So the cells are legalized first, and setup, slew and load are
# repaired on their final places.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
