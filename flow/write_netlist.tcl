# ==============================================================================
# write_netlist.tcl    Verilog netlist of a saved layout
# ==============================================================================

read_db $::env(LAYOUT)
write_verilog $::env(NETLIST_OUT)
