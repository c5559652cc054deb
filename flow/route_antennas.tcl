# ==============================================================================
# route_antennas.tcl    Antenna repair on the global routes
# ==============================================================================

# A margin of 30% below the allowed ratios leaves room for the detours of
# detailed routing, after which a repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30

# The repeaters and diodes of the repair load their drivers, which pushed a
# weak driver over its slew and load limits, so slew and load are repaired
# once more. The margins are wider than at placement, because the sign-off
# extraction read slews up to 14% above these estimates on long nets.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20 -match_cell_footprint
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
