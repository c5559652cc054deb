# ==============================================================================
# crossing_hold.tcl    Hold between the two clocks, as scan shift times it
# ==============================================================================

# Function mode has no hold check between core_clk and hclk: their crossings
# pass through the bridge's synchronizers. Scan shift clocks both from the
# tester in phase, and sign-off's shift mode then checks hold on the same
# paths. The repair sees them once the function mode's hold exceptions between
# the clocks are taken off: both clocks rise at 0 ns, so the hold relation is
# 0 ns, as in shift. Run r20 missed hold on three of these paths in rev B.
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks hclk]
