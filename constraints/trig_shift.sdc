# ==============================================================================
# trig_shift.sdc    Scan shift mode, both clocks from the tester
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clock ports at 25 MHz in phase, so the two clocks are
# timed together and the paths between them keep their setup and hold checks.
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name hclk     -period 40.000 [get_ports hclk]
set_clock_uncertainty -setup 0.40 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk hclk}]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Shift holds scan enable and the synchronizer bypass on for the whole pattern.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] trig_common.sdc]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

set_input_delay  {*}$core_outside -max 8.0 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# chain 3 ends on the hclk flops
set_output_delay {*}$hclk_outside -max 8.0 [get_ports {scan_out[3]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[3]}]

# ------------------------------------------------------------------------------
# Other ports
# ------------------------------------------------------------------------------

# The tester holds the functional inputs steady and masks the outputs while it
# shifts, so they are given the functional budgets against the shift clocks.
set_input_delay  {*}$core_outside -max 5.3 [get_ports rx_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports rx_*]
set_output_delay {*}$core_outside -max 6.0 [get_ports tx_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_*]
set_input_delay  {*}$core_outside -max 7.3 [get_ports xtrig_in*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports xtrig_in*]
set_output_delay {*}$core_outside -max 7.3 [get_ports xtrig_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports xtrig_out*]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay  {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0  $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$hclk_outside -min 0.0  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# The core reset is asynchronous and, with the synchronizers bypassed, reaches
# the flops directly, so its paths keep the functional bound without a hold check.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
