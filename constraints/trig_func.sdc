# ==============================================================================
# trig_func.sdc    Functional mode, core and fabric clocks
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name hclk -period 20.000 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan is off in function. The layout flow leaves both pins free, so that
  # shift paths are repaired for hold as well.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

source [file join [file dirname [info script]] trig_common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# ingress stream, west
set_input_delay {*}$core_outside -max 5.3 [get_ports rx_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports rx_*]

# egress stream, east
set_output_delay {*}$core_outside -max 6.0 [get_ports tx_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_*]

# cross-trigger, south
set_input_delay  {*}$core_outside -max 7.3 [get_ports xtrig_in*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports xtrig_in*]
set_output_delay {*}$core_outside -max 7.3 [get_ports xtrig_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports xtrig_out*]

# scan ports, which the chains still drive and read in function
set_input_delay  {*}$core_outside -max 8.0 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports scan_in*]

# Scan enable reaches the SRAM port clock gates, whose latches close at the
# falling edge, so the flow gives the test pins a short budget and buffers
# them as a tree. Sign-off holds both at a constant in every mode.
set_input_delay  {*}$core_outside -max 2.0 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
set_output_delay {*}$core_outside -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# The last chain ends in the hclk flops, so its output is timed on hclk.
set_output_delay {*}$hclk_outside -max 8.0 [get_ports {scan_out[3]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[3]}]

# AHB-Lite slave, north
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay  {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0  $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$hclk_outside -min 0.0  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------

# The bridge between the clocks is a request and acknowledge handshake through
# two-flop synchronizers with held payload, so each path is bounded to one core
# period and has no hold check.
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# The core reset is asserted asynchronously and released through the reset
# synchronizers, so its paths are bounded to one core period without a hold check.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
