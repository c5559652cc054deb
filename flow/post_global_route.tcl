# ==============================================================================
# post_global_route.tcl    Steps on the global routes
# ==============================================================================

source [file join [file dirname [info script]] route_antennas.tcl]
