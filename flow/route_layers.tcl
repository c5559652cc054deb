# ==============================================================================
# route_layers.tcl    Global routing capacity by layer
# ==============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# Much of met1 and met2 is held back for pin access in detailed routing, and
# little of met3 to met5, whose supply straps the router counts already. The
# cuts are set here rather than in the floorplan, because the placer reads
# them too and swelled the cells of a flat block under them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10
