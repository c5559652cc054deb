# ==============================================================================
# trig_compact.toml    Compact derivative sign-off configuration
# ==============================================================================

include = ["signoff/trig_compact.limits.toml", "signoff/trig_compact_power.toml", "signoff/trig_common.toml"]
design  = "build/compact/src/design.json"

[files]
synth = "build/trig_compact/synth.v"
def   = "build/trig_compact/final.def"
gds   = "build/trig_compact/final.gds"

# ------------------------------------------------------------------------------
# Frozen against rev B
# ------------------------------------------------------------------------------

# The derivative is narrower than rev B, so its pins cannot keep their shapes
# on the east and north edges. Each edge keeps rev B's pins in rev B's order.
[frozen]
start  = "build/trig_revb/final.def"
keep   = ["pin_order"]
reason = "the derivative keeps rev B's pin edges and order in a narrower outline, so the chip's wiring to both instances keeps its order"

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
# The simulation model behaves as the kit's and fails a run that breaks a
# rule of the port clocks at the macro pins.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/trig_compact/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = "tb/trig_sram_model.sv"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "trig_cfg_phase_tb"
files    = ["tests/trig_cfg_phase_tb.sv"]
plusargs = ["+seed=1"]
