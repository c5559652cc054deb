# ==============================================================================
# trig_metal_trial.toml    Trial metal-only change of rev A
# ==============================================================================

include = ["signoff/trig.limits.toml", "signoff/trig_power.toml", "signoff/trig_common.toml"]
design  = "build/metal_trial/src/design.json"

# The synthesized netlist is that of the changed RTL, in which REVISION [24]
# is tied high; the layout is rev A's with that one tie re-wired.
[files]
synth = "build/metal_trial/synth.v"
def   = "build/metal_trial/final.def"
gds   = "build/metal_trial/final.gds"

# ------------------------------------------------------------------------------
# Frozen against the base
# ------------------------------------------------------------------------------

# The change is made with metal and vias alone, routed on met1 to met3, so
# the cells, their places and fill, the pins and outline, and every shape on
# met4 and met5 and their vias stay those of rev A's routed layout.
[frozen]
start  = "build/trig/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "a metal-only change leaves the base layers of rev A as they are, and its wiring stays below met4"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The run-time copy of the LEF that the base layout was made with
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/trig/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = "tb/trig_sram_model.sv"
