# ==============================================================================
# synth.tcl    Synthesis of trig_top at the slow corner
# ==============================================================================

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries and wire estimate
# ------------------------------------------------------------------------------

# The SRAM view comes last, since the first file sets the time unit.
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
read_lef -library $::env(SRAM_LEF)

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------

# Every RTL register keeps its own flop, also where it is constant or equal to
# another from reset on, so that the equivalence and structure checks can pair
# them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn}

# Logic may cross module borders, but every cell keeps the path of the module
# that it is grouped into, so the floorplan can size its bands by module.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top trig_top {*}$::env(RTL_FILES)
link_design trig_top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Every cell that the RTL instantiates stays as written: the configuration
# words' clock gates, also one whose enable is held, which synthesis would
# otherwise remove, and the SRAM port clock cells and read buffers.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

synthesize
write_netlist -flat -paths $::env(SYNTH_NETLIST)

report_results
report_design_area
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5 -format end
