# ==============================================================================
# trig_revb_metal1.toml    Metal revision 1 of rev B
# ==============================================================================

include = ["signoff/trig.limits.toml", "signoff/trig_revb_power.toml", "signoff/trig_common.toml"]
design  = "build/metal1_b/src/design.json"

# The synthesized netlist is that of rev B's RTL with the change of metal
# revision 1. The layout is rev B's base with that change made in metal.
[files]
synth = "build/metal1_b/synth.v"
def   = "build/metal1_b/final.def"
gds   = "build/metal1_b/final.gds"

# ------------------------------------------------------------------------------
# Frozen against the base
# ------------------------------------------------------------------------------

# Cells, fill, pins and outline stay those of rev B's base. The change routes
# on met1 to met3, and the nets that it taps keep their wiring, so every shape
# on met4 and met5 and their vias stays as it is.
[frozen]
start  = "build/trig_revb/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "metal revision 1 rewires met1 to met3 and their vias only, since its new wiring stays below met4 and tapped nets keep theirs"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The run-time copy of the LEF that the base layout was made with
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/trig_revb/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = "tb/trig_sram_model.sv"
