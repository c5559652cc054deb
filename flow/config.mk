# ==============================================================================
# config.mk    Layout flow settings for trig_top
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build/trig
VIEWS_DIR   ?= $(BUILD_DIR)/views
LIB_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME         = trig_top
export DESIGN_NICKNAME     = trig
export PLATFORM            = sky130hd
export WORK_HOME           = $(BUILD_DIR)

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/trig_func.sdc

# Run-time copies of the SRAM views. The LEF gains antenna gate areas, and the
# Liberty has 0.5 ns in place of the 0.04 ns pin limit that no cell meets.
export ADDITIONAL_LEFS     = $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
export ADDITIONAL_LIBS     = $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_pins.tcl

# Outline and band targets in percent. REPAIR_GROWTH is the cell area that
# buffers, repair and the clock tree are expected to add to the scan netlist.
export OUTLINE_UTILIZATION = 42
export BAND_UTILIZATION    = 60
export REVB_GROWTH         = 8
export REPAIR_GROWTH       = 15
export EDGE_CHANNEL        = 30
export CENTRE_CHANNEL      = 60

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Uniform density without the routability mode, which swells cells in crowded
# bins and packs the rest of a band around them.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Global placement leaves the netlist alone, and place_repair.tcl repairs setup
# once the cells have their places.
export GPL_KEEP_OVERFLOW      = 0
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl

# Slew and load are repaired to 90% of their limits, to leave room for the
# moves of legalization and timing repair.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# scan chains
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = 4

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met5
