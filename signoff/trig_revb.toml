# ==============================================================================
# trig_revb.toml    Rev B sign-off configuration
# ==============================================================================

include = ["signoff/trig.limits.toml", "signoff/trig_revb_power.toml", "signoff/trig_common.toml"]
design  = "build/revb/design.json"

[files]
synth = "build/trig_revb/synth.v"
def   = "build/trig_revb/final.def"
gds   = "build/trig_revb/final.gds"

# ------------------------------------------------------------------------------
# Frozen against rev A
# ------------------------------------------------------------------------------

# Rev B is the final RTL drop, placed and routed in rev A's floorplan. Its die,
# core and pins must equal rev A's routed layout.
[frozen]
start  = "build/trig/final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "rev B keeps rev A's outline and pin positions, so both revisions place alike at chip level"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The run-time copy of the LEF that the layout was made with, whose inputs
# carry an antenna gate area, so that the antenna check covers the SRAM pins.
# The simulation model behaves as the kit's and fails a run that breaks a
# rule of the port clocks at the macro pins.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/trig_revb/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = "tb/trig_sram_model.sv"
