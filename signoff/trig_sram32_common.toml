# ==============================================================================
# trig_sram32_common.toml    Memory derivative: modes, clocks, ports, scan
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The derivative's constraints are the released ones with its memory patch
# (eco/sram32_sdc.patch), made by make sram32-src.
[[mode]]
name = "func"
sdc  = ["build/sram32/src/constraints/trig_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/sram32/src/constraints/trig_shift.sdc"]

# ------------------------------------------------------------------------------
# SRAM port clocks
# ------------------------------------------------------------------------------

# Each SRAM port clock is generated from core_clk's falling edges and is high
# for one core period. The timer repeats it every two periods, which is
# core_clk's own limit for each of its edges (specification, section 4.2).
[[timing.clock]]
name           = "sram_g*_clk*"
modes          = ["func"]
period_ns      = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "sram_g*_clk*"
modes          = ["shift"]
period_ns      = 80.0
uncertainty_ns = [0.05, 0.4]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# hresetn is released on hclk and timed as an AHB input.
[[timing.port]]
name     = ["hresetn"]
input_ns = [0.0, 10.0]

# Scan ports are driven and read by the tester on either clock.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name     = ["rx_*"]
modes    = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name      = ["tx_*"]
modes     = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name     = ["xtrig_in*"]
modes    = ["shift"]
input_ns = [0.0, 7.3]

[[timing.port]]
name      = ["xtrig_out*"]
modes     = ["shift"]
output_ns = [0.0, 7.3]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name   = ["u_combiner.g_sram*.u_sram.u_macro/addr0*",
          "u_combiner.g_sram*.u_sram.u_macro/addr1*",
          "u_combiner.g_sram*.u_sram.u_macro/wmask0*"]
reason = "the macro's Liberty limits these pins to 0.04 ns of slew, which no cell of the library can drive"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch between the core_clk and hclk parts of scan chain 3"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge", "u_core_reset.async_stage2"]
reason = "bridge request and acknowledge, and the core reset as seen from hclk, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.payload_addr", "u_bridge.payload_write", "u_bridge.payload_wdata",
          "u_regfile.rdata", "u_regfile.error"]
reason = "held while the handshake is busy and read only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the reset pins directly"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "only htrans[1] tells NONSEQ and SEQ from IDLE and BUSY, which both get a zero-wait OKAY"
