# ==============================================================================
# trig.toml    Rev A sign-off configuration
# ==============================================================================

include = ["signoff/trig.limits.toml", "signoff/trig_power.toml", "signoff/trig_common.toml"]
design  = "design.json"

[files]
synth = "build/trig/synth.v"
def   = "build/trig/final.def"
gds   = "build/trig/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The run-time copy of the LEF that the layout was made with, whose inputs
# carry an antenna gate area, so that the antenna check covers the SRAM pins.
# The simulation model behaves as the kit's and fails a run that breaks a
# rule of the port clocks at the macro pins.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/trig/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = "tb/trig_sram_model.sv"
