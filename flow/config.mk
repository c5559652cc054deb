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
export SDC_DIR            ?= constraints
export SDC_FILE            = $(PROJECT_DIR)/$(SDC_DIR)/trig_func.sdc

# Run-time copies of the SRAM views. The LEF gains antenna gate areas, and the
# Liberty has 0.5 ns in place of the 0.04 ns pin limit that no cell meets.
# The memory derivative (REVISION d) has the 32x256 macro.
ifeq ($(REVISION),d)
export SRAM_MACRO          = sky130_sram_1kbyte_1rw1r_32x256_8
else
export SRAM_MACRO          = sky130_sram_1kbyte_1rw1r_8x1024_8
endif
export ADDITIONAL_LEFS     = $(VIEWS_DIR)/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS     = $(VIEWS_DIR)/$(SRAM_MACRO).lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Rev A takes the frozen outline, SRAM places and pins from
# frozen_floorplan.tcl. Rev B starts from rev A's floorplan database, written
# without its standard cells, and keeps all of it.
# The compact derivative (REVISION c) takes its own outline, SRAM places and
# pins from compact_floorplan.tcl, and its strap offset puts both supplies
# over the rows of its narrower west and east bands. The memory derivative
# (REVISION d) keeps rev B's outline, pins and straps, with its own SRAM
# places from sram32_floorplan.tcl.
export REVISION           ?= a
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/pre_floorplan.tcl
export FLOORPLAN_TABLE     = frozen_floorplan.tcl
export STRAP_OFFSET        = 13.80
ifeq ($(REVISION),b)
export FLOORPLAN_DEF       = $(REVA_FLOORPLAN)
export UTILIZATION_TARGET  = 45
else ifeq ($(REVISION),c)
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export FLOORPLAN_TABLE     = compact_floorplan.tcl
export STRAP_OFFSET        = 6.90
export UTILIZATION_TARGET  = 45
export METAL_REVISION      = 1
export FLOORPLAN_HALO      = 10
export BAND_LIMITS         = west 60 comparator 60 sequencer 60 east 60
export EDGE_ROWS           = 20
export CHAIN_LENGTHS       = 514 530
else ifeq ($(REVISION),d)
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export FLOORPLAN_TABLE     = sram32_floorplan.tcl
export UTILIZATION_TARGET  = 35
export METAL_REVISION      = 1
export FLOORPLAN_HALO      = 10
export BAND_LIMITS         = west 60 comparator 60 sequencer 60 east 60
export EDGE_ROWS           = 20
export CHAIN_LENGTHS       = 514 550
export LANE_GATES_TCL      = $(FLOW_DIR)/lane_gates.tcl
else
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export UTILIZATION_TARGET  = 42
endif
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_pins.tcl

# The outline, SRAM places and pins are frozen in frozen_floorplan.tcl.
# REPAIR_GROWTH is the cell area that buffers, repair and the clock tree are
# expected to add to the scan netlist, for the utilization that outline.tcl
# reports. The channels are those of the frozen SRAM places.
export REPAIR_GROWTH       = 15
export EDGE_CHANNEL        = 30
export CENTRE_CHANNEL      = 60
export CHANNEL_DENSITY     = 20

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Uniform density without the routability mode, which swells cells in crowded
# bins and packs the rest of a band around them. The target is the bands'
# limit of 60%. At 0.50, below the comparator band's own 52 to 55%, global
# placement pushed the band's cells into the column channels and their mouths,
# and rev B's global route overflowed (run r19). With the spares, rev B's
# comparator band came to 60.4% of its rows at 0.60, global placement again
# spilled cells towards the SRAM edges, 13.1% of the die was over the global
# route's capacity and the routed ECO did not close. Rev B takes 0.62, where
# the band came to 59.6%, 7.7% of the die was over and both routes closed
# (run r25).
ifneq ($(REVISION),a)
export PLACE_DENSITY          = 0.62
else
export PLACE_DENSITY          = 0.60
endif
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Global placement leaves the netlist alone, and place_repair.tcl repairs setup
# once the cells have their places.
export GPL_KEEP_OVERFLOW      = 0
export PRE_RESIZE_TCL         = $(FLOW_DIR)/channel_release.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl

# Slew and load are repaired to 90% of their limits, to leave room for the
# moves of legalization and timing repair.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# Scan chains, then spare clusters. The placed-layout check holds every
# register to SPARE_REACH um, along x and y, from the nearest spare flop.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS            = 4
export SPARE_REACH            = 250

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Timing is repaired in cts_repair.tcl, after the port budgets have been set
# again against the built tree. The flow unsets SDC_FILE before this step, so
# the path is passed as FUNC_SDC.
export SKIP_CTS_REPAIR_TIMING = 1

# Each SRAM port clock inverter hangs one level above its leaf buffer (plan,
# section 9), which a leaf inverter does not allow, since its input carries
# the other polarity. Left free, the tree builder took inverters for all twelve
# port leaves of rev B in run r25, and two port clocks missed their windows.
# Rev B's tree is therefore built from the cells that rev A's tree builder
# chose by itself in that run, the buffers of the buf_1 family. Rev A keeps its
# tree of release 1.3, whose port leaves are all buffers: naming the cells
# there too gives another tree, and rev A's base is to stay as released
# (run r27). cts_repair.tcl stops the flow on any port leaf but a buffer.
ifneq ($(REVISION),a)
export CTS_BUFFER_CELLS = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 \
                          sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
else
export CTS_BUFFER_CELLS =
endif
# The derivative's sinks are denser, and left free the tree builder gave 50
# of its 165 named core_clk leaf nets 24 to 39 sinks, where rev B has 13 of
# 203 with 24 to 31.
# Those leaf buffers grew slow and the tree a level deeper (4.2 to 4.3 ns at
# the slow corner), and since each port clock inverter skips its leaf buffer,
# port 0 of g0 fell 1.006 ns before its capture registers, past the window's
# 1.0 ns. Clusters of at most 24 sinks give 833 leaves and a tree of 3.0 to
# 3.1 ns. At 10 sinks the tree's skew rose to 211 ps and the port registers
# spread to 321 ps against the 300 ps that the port budgets assume (run r30).
ifneq ($(filter c d,$(REVISION)),)
export CTS_SINK_CLUSTER       = 24
endif
# In the memory derivative the tree builder hung SRAM 5's port 0 clock
# inverter, in the north channel above column C, on a leaf buffer in the
# column's centre channel 500 um away, and cts_repair.tcl then moved it to
# that buffer's input net in the sequencer band. The routed ECO split that
# net, its new driver was pushed out of the macro to the north channel, and
# the east band's port registers, behind the same net, arrived 0.516 ns after
# the mean (limit 0.5; run r32). Clusters of at most 100 um keep each leaf
# beside its sinks.
ifeq ($(REVISION),d)
export CTS_CLUSTER_DIAMETER   = 100
endif
export FUNC_SDC               = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# hclk is delayed by clock delay cells until its mean arrival is within this
# many ns of core_clk's at the slow corner.
export HCLK_BALANCE_NS        = 0.15
export CLOCK_DELAY_CELL       = sky130_fd_sc_hd__clkdlybuf4s50_1

# Hold is repaired to 0.15 ns on estimated wires, so that it still holds at
# the fast corner once they are routed and extracted.
export HOLD_SLACK_MARGIN      = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = met1
export MAX_ROUTING_LAYER      = met5
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl

# Antennas are repaired once, with margin, in route_antennas.tcl rather than
# by the flow's own pass without margin.
export SKIP_ANTENNA_REPAIR    = 1

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# Setup slack in ns that the repair on the routed layout aims for. On the 1,337
# worst endpoints of run r14 the repair's own extraction read at most 0.221 ns
# more slack than the sign-off's (make eco-margin). With the SRAM read derate
# of 21.1 it read at most 0.530 ns on rev A's layout of run r23, on an SRAM
# read path, where the derate multiplies the two extractions' difference in
# the read data's load, and 0.236 ns on any other path; 0.125 ns on rev B's.
# The repair aims that far above 0.
export ECO_SETUP_MARGIN       = 0.53

# Hold slack in ns that the repair aims for, at the fast corner. On the 1,965
# worst hold endpoints of rev B's r20 layout, with the crossings timed as in
# shift, the repair's own extraction read at most 0.064 ns more slack than the
# sign-off's; on the layouts of run r21, make eco-margin read at most 0.036 ns
# (rev A) and 0.043 ns (rev B).
export ECO_HOLD_MARGIN        = 0.07

# Clock nets whose loads read more than this slew in ns at the typical corner
# are mended by clock_split.tcl. Sign-off's limit is 0.150 ns; on the worst
# clock pin of rev A's r20 layout the repair's extraction and the sign-off's
# agreed to 0.2 ps, and the margin of 5 ps covers that with room.
export ECO_CLOCK_SLEW         = 0.145

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export ADDITIONAL_GDS         = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MACRO).gds
