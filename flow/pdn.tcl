# ==============================================================================
# pdn.tcl    Power grid on met1, met4 and met5 over the SRAMs
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The SRAM top edges sit 0.8 um above steps of 6.9 um (outline.tcl). Straps
# placed 5.27 um above the steps cross the vssd1 and vccd1 bars of every SRAM
# ring either fully or not at all, since a strap that meets the end of a bar
# gets no via.
set core_bottom [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / [[ord::get_db_block] getDefUnits]}]
set met5_offset [expr {fmod(5.27 - $core_bottom + 69.0, 6.9) + 6.9}]

# Straps run to the die edge, where supply_pins.tcl makes their ends into pins.
# STRAP_OFFSET puts a strap of each supply over the rows of the west and east
# bands, whose follow-pins reach no other strap.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.60 -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.60 -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto the vertical met4 bars of its
# vccd1 and vssd1 rings.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells $::env(SRAM_MACRO) -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
