# ==============================================================================
# trig_sram32.toml    Memory derivative sign-off configuration
# ==============================================================================

include = ["signoff/trig_sram32.limits.toml", "signoff/trig_sram32_power.toml", "signoff/trig_sram32_common.toml"]
design  = "build/sram32/src/design.json"

[files]
synth = "build/trig_sram32/synth.v"
def   = "build/trig_sram32/final.def"
gds   = "build/trig_sram32/final.gds"

# ------------------------------------------------------------------------------
# Frozen against rev B
# ------------------------------------------------------------------------------

# The derivative serves the chip's full-size slot, so its die, core and pins
# must equal rev B's routed layout.
[frozen]
start  = "build/trig_revb/final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "the derivative keeps rev B's outline and pin positions, so it drops into rev B's slot with the same wiring"

# ------------------------------------------------------------------------------
# Configuration latches
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*.u_word.q", "*.u_target.q", "*.u_low.q", "*.u_high.q", "*.u_select.q", "*.u_proto.q"]
reason = "each configuration word is held in latches on its gated clock, written only while disarmed"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The run-time copy of the LEF that the layout was made with, whose inputs
# carry an antenna gate area, so that the antenna check covers the SRAM pins.
# The simulation model behaves as the kit's, with its byte mask, and fails a
# run that breaks a rule of the port clocks at the macro pins.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/trig_sram32/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "sim/sram32/sky130_sram_1kbyte_1rw1r_32x256_8.sv"

# Rev B's DEF names the 8x1024 macro, so its LEF is listed too, for the
# frozen check to read that DEF. No instance of it is in this layout.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/trig_revb/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "trig_cfg_phase_tb"
files    = ["tests/trig_cfg_phase_tb.sv"]
plusargs = ["+seed=1"]
