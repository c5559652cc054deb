# ==============================================================================
# Makefile    Synthesis and layout of trig_top
# ==============================================================================

PROJECT_DIR := $(CURDIR)
BUILD_DIR   := $(PROJECT_DIR)/build/trig
DESIGN_JSON ?= design.json
TB_DIR      ?= tb

# Rev B starts from this floorplan of rev A, so its path stays the same in
# either revision's build.
export REVA_FLOORPLAN := $(PROJECT_DIR)/build/trig/floorplan.def
VIEWS_DIR   := $(BUILD_DIR)/views
LOG_DIR     := $(BUILD_DIR)/logs
NUM_CORES   ?= 4
export NUM_CORES

include flow/config.mk
RESULTS_DIR := $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_FILES   := rtl/trig_pkg.sv $(filter-out rtl/trig_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES   := $(wildcard $(SDC_DIR)/*.sdc)
SRAM        := $(SRAM_MACRO)
SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF        = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

FLOORPLAN_SCRIPTS := flow/frozen_floorplan.tcl flow/outline.tcl flow/floorplan.tcl flow/pre_floorplan.tcl \
                     flow/scan_replace.tcl flow/sram_port_hold.tcl flow/metal_revision_hold.tcl flow/tapcell.tcl \
                     flow/pdn.tcl flow/supply_pins.tcl flow/lane_gates.tcl
PLACE_SCRIPTS     := flow/post_global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/place_repair.tcl \
                     flow/channel_release.tcl
CTS_SCRIPTS       := flow/pre_cts.tcl flow/tie_padding.tcl flow/sram_port_cells.tcl flow/sram_pins.tcl \
                     flow/crossing_hold.tcl flow/cts_repair.tcl
ROUTE_SCRIPTS     := flow/tie_padding.tcl flow/route_layers.tcl flow/post_global_route.tcl \
                     flow/route_antennas.tcl

# A stamp is rewritten only when the contents of its files change, so a stage
# is redone after an edit and not after a checkout or a touch.
stamp = $(shell mkdir -p $(BUILD_DIR)/stamps; \
          file=$(BUILD_DIR)/stamps/$(1); \
          sum=$$(sha1sum $(2) | sha1sum); \
          [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; \
          echo $$file)

# The same for the text of a command
text_stamp = $(shell mkdir -p $(BUILD_DIR)/stamps; \
               file=$(BUILD_DIR)/stamps/$(1); \
               sum=$$(echo '$(2)' | sha1sum); \
               [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; \
               echo $$file)

# The same for the values of flow settings, so that a value given on make's
# command line or in the environment in place of config.mk's reruns the
# stages that read it. Each stage names the settings that change its result.
settings_stamp = $(call text_stamp,$(1)_settings,$(foreach name,$(2),$(name)=$($(name))))

FLOORPLAN_SETTINGS := REVISION SRAM_MACRO SDC_DIR FLOORPLAN_TABLE STRAP_OFFSET UTILIZATION_TARGET METAL_REVISION \
                      MACRO_PLACE_HALO EDGE_CHANNEL CENTRE_CHANNEL CHANNEL_DENSITY REPAIR_GROWTH
PLACE_SETTINGS     := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_KEEP_OVERFLOW SLEW_MARGIN CAP_MARGIN \
                      SCAN_CHAINS SPARE_REACH
CTS_SETTINGS       := CTS_SINK_CLUSTER CTS_CLUSTER_DIAMETER CTS_BUFFER_CELLS HCLK_BALANCE_NS CLOCK_DELAY_CELL HOLD_SLACK_MARGIN \
                      SLEW_MARGIN CAP_MARGIN
GRT_SETTINGS       := MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_SETTINGS       := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_SLEW

include tools/trig.mk
include eco/revb.mk

# The hand-off views of both revisions, of their metal revision 1 and of the
# compact and memory derivatives
.DEFAULT_GOAL := all
all: route gds views image
	$(MAKE) --no-print-directory revb-route
	$(MAKE) --no-print-directory metal1
	$(MAKE) --no-print-directory compact
	$(MAKE) --no-print-directory sram32

.PHONY: all synth floorplan place cts grt route eco eco-margin gds views image check-floorplan utilization clock-report tree-cells clock-check equiv early ci signoff clean

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

# In the Liberty copy the 0.04 ns limit on address and mask pins, which no cell
# meets, becomes 0.5 ns, the library's default, so the layout still drives them
# hard. The LEF copy gives every input an antenna gate area, so that the router
# protects the nets into the macro.
LIB_EDIT := s/max_transition *: *0\.04 *;/max_transition : 0.5 ;/
LEF_EDIT := { print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }

$(VIEWS_DIR)/$(SRAM).lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(call text_stamp,lib_edit,$(LIB_EDIT))
	mkdir -p $(@D)
	sed '$(LIB_EDIT)' $< > $@

$(VIEWS_DIR)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef $(call text_stamp,lef_edit,$(LEF_EDIT))
	mkdir -p $(@D)
	awk '$(LEF_EDIT)' $< > $@

VIEWS := $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/trig.mk) $(VIEWS)
	mkdir -p $(LOG_DIR)
	$(run_synthesis)

# ------------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ------------------------------------------------------------------------------

floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(VIEWS) $(FLOORPLAN_DEF) \
    $(call stamp,floorplan,flow/config.mk $(SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/trig.mk) \
    $(call settings_stamp,floorplan,$(FLOORPLAN_SETTINGS))
	mkdir -p $(RESULTS_DIR)
	cp $(BUILD_DIR)/synth.v $(RESULTS_DIR)/1_2_yosys.v
	echo "source $(SDC_FILE)" > $(RESULTS_DIR)/1_2_yosys.sdc
	$(run_flow) do-1_synth do-floorplan

# Rev A's floorplan without its standard cells, for rev B to start from
$(REVA_FLOORPLAN): $(PROJECT_DIR)/build/trig/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/2_floorplan.odb flow/floorplan_abstract.tcl
	LAYOUT=$< DEF_OUT=$@ $(call run_layout_script,flow/floorplan_abstract.tcl) > $(@D)/floorplan_abstract.log 2>&1 \
	  || { tail -20 $(@D)/floorplan_abstract.log; exit 1; }

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------

place: $(BUILD_DIR)/trig_placed.def

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb $(call stamp,place,flow/config.mk $(PLACE_SCRIPTS) tools/trig.mk) \
    $(call settings_stamp,place,$(PLACE_SETTINGS))
	$(run_flow) do-place

$(BUILD_DIR)/trig_placed.def: $(RESULTS_DIR)/3_place.odb
	LAYOUT=$< DEF_OUT=$@ $(call run_layout_script,flow/write_def.tcl)

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb \
    $(call stamp,cts,flow/config.mk $(SDC_FILES) $(CTS_SCRIPTS) tools/trig.mk) $(call settings_stamp,cts,$(CTS_SETTINGS))
	$(run_flow) do-cts

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global routing is a target of its own, so that a change can be judged on its
# overflow and timing before the detailed route is started.
grt: $(RESULTS_DIR)/5_1_grt.odb

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb $(call stamp,grt,flow/config.mk $(ROUTE_SCRIPTS) tools/trig.mk) \
    $(call settings_stamp,grt,$(GRT_SETTINGS))
	$(run_flow) do-5_1_grt

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_1_grt.odb
	$(run_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final step writes 6_final.odb, its DEF, the netlist and a SPEF.
$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_route.odb
	$(run_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

route: $(BUILD_DIR)/final.def

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# Setup is repaired on the routed layout with extracted wires, and only the
# changed cells and their nets are placed and routed again. The result is the
# fill stage of the flow variant eco, whose own final step then writes the
# final database, DEF and netlist.
ECO_DIR       := $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_WORK      := $(BUILD_DIR)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/eco/timing
RC_RULES_slow := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_fast := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RC_RULES_typical := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# The typical corner is written for the hand-off views only.
export TYPICAL_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
ECO_SCRIPTS   := flow/timing_eco.tcl flow/route_layers.tcl flow/tie_padding.tcl flow/clock_split.tcl \
                 flow/crossing_hold.tcl flow/hole_fill.tcl

eco: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_1_fill.odb: $(RESULTS_DIR)/6_final.odb \
    $(call stamp,eco,flow/config.mk $(SDC_FILES) $(ECO_SCRIPTS) tools/trig.mk) $(call settings_stamp,eco,$(ECO_SETTINGS))
	mkdir -p $(ECO_DIR) $(LOG_DIR)
	rm -f $@
	LAYOUT=$< ECO_OUT=$@ ECO_WORK=$(ECO_WORK) SLOW_RC_RULES=$(RC_RULES_slow) FAST_RC_RULES=$(RC_RULES_fast) \
	  TYPICAL_RC_RULES=$(RC_RULES_typical) \
	  $(call run_layout_script,flow/timing_eco.tcl) > $(LOG_DIR)/timing_eco.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/timing_eco.log; exit 1; }
	grep -E "FLW-09(6|7)" $(LOG_DIR)/timing_eco.log
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_DIR)/6_1_fill.sdc

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_1_fill.odb
	cp $(ECO_DIR)/6_1_fill.sdc $(ECO_DIR)/6_final.sdc
	$(run_flow) FLOW_VARIANT=eco do-6_report

$(BUILD_DIR)/final.def: $(ECO_DIR)/6_final.odb
	cp $(ECO_DIR)/6_final.def $@

# The repair's own extraction against the sign-off's, on the final layout, for
# the setup and hold margins that the repair aims for.
eco-margin: $(ECO_DIR)/6_final.odb
	LAYOUT=$< MARGIN=setup LIB_FILES="$(SLOW_LIB_FILES)" ECO_SPEF=$(ECO_WORK)/eco_slow.spef \
	  SIGNOFF_SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef \
	  $(call run_layout_script,flow/eco_margin.tcl) > $(LOG_DIR)/eco_margin_setup.log 2>&1; \
	  status=$$?; grep -E "^(endpoints|ECO)" $(LOG_DIR)/eco_margin_setup.log; [ $$status -eq 0 ]
	LAYOUT=$< MARGIN=hold LIB_FILES="$(FAST_LIB_FILES)" ECO_SPEF=$(ECO_WORK)/eco_fast.spef \
	  SIGNOFF_SPEF=$(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef \
	  $(call run_layout_script,flow/eco_margin.tcl) > $(LOG_DIR)/eco_margin_hold.log 2>&1; \
	  status=$$?; grep -E "^(endpoints|ECO)" $(LOG_DIR)/eco_margin_hold.log; [ $$status -eq 0 ]

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout streams the final DEF with the layouts of the cells and SRAMs. The
# pin shapes are then copied from the pin datatype to the drawing one, or the
# wires of a level above can stop short of them.
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(ECO_DIR)/6_final.odb flow/gds_pins.py
	$(run_flow) FLOW_VARIANT=eco do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(ECO_DIR)/6_final.gds $@

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# Spare and tie cells rewired on a routed layout, with every other wire kept
include eco/metal.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each corner's Liberty and SPEF are written in a session that holds that
# corner alone, since with both loaded the fast view takes the slow
# clock-to-output. The constraints for the Liberty leave out set_driving_cell,
# whose slow cell would be counted into every arc.
VIEW_SDC_DIR := $(VIEWS_DIR)/sdc
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
                $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc \
                $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
views: $(VIEW_FILES)

$(VIEW_SDC_DIR)/%.sdc: $(SDC_DIR)/%.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(ECO_DIR)/6_final.odb \
    $(addprefix $(VIEW_SDC_DIR)/,$(notdir $(SDC_FILES))) flow/write_timing_views.tcl flow/mode_sdc.tcl
	LAYOUT=$< CORNER=$* RC_RULES=$(RC_RULES_$*) VIEW_SDC=$(VIEW_SDC_DIR)/trig_func.sdc \
	  LIB_OUT=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib SPEF_OUT=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef \
	  $(call run_layout_script,flow/write_timing_views.tcl) > $(LOG_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(ECO_DIR)/6_final.odb flow/write_abstract.tcl
	LAYOUT=$< LEF_OUT=$@ $(call run_layout_script,flow/write_abstract.tcl) > $(LOG_DIR)/views_lef.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_lef.log; exit 1; }

# The written constraints name the register at the mean clock arrival of this
# layout, in place of the sign-off helper that finds it.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(ECO_DIR)/6_final.odb $(SDC_FILES) flow/write_mode_sdc.tcl flow/mode_sdc.tcl
	LAYOUT=$< SDC_IN=$(SDC_DIR)/trig_$*.sdc SDC_OUT=$@ $(call run_layout_script,flow/write_mode_sdc.tcl) > $(LOG_DIR)/views_$*_sdc.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_$*_sdc.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(ECO_DIR)/6_final.odb
	cp $(ECO_DIR)/6_final.v $@

# Each level's mode SDCs and timing models hold scan_en and scan_mode at the
# mode's constants, as sign-off times them.
VIEW_LEVELS := trig=build/trig/views trig_revb=build/trig_revb/views trig_metal1=build/metal1_a/views \
               trig_revb_metal1=build/metal1_b/views trig_compact=build/trig_compact/views \
               trig_sram32=build/trig_sram32/views
.PHONY: view-modes
view-modes:
	python3 scripts/view_modes.py $(VIEW_LEVELS)

# Metal revision 1 of both revisions, with the views of its layouts
include eco/metal1.mk

# The compact derivative in its narrower slot
include eco/compact.mk

# The memory derivative with the 32x256 macro, in rev B's outline
include eco/sram32.mk
include eco/sram32_model.mk

# Port rule assertions from an all-ones start
include eco/assertion_check.mk

# Integration check of the kit's 1 KB dual-port SRAMs
include eco/macro_check.mk

# Latch, path, read and pulse reports on sign-off's parasitics
include eco/timing_report.mk

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders the final DEF.
OPENROAD := openroad

DOC_IMAGE ?= doc/layout.png
image: $(BUILD_DIR)/layout.png $(DOC_IMAGE)

# The README's small picture is written by the same script.
$(DOC_IMAGE): $(BUILD_DIR)/final.def flow/layout_image.tcl
	LAYOUT=$< IMAGE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl > $(LOG_DIR)/image_small.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/image_small.log; exit 1; }

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.def flow/layout_image.tcl
	LAYOUT=$< IMAGE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl > $(LOG_DIR)/image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/image.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Floorplan and scan targets, on the placed layout or on a DEF given as LAYOUT.
LAYOUT ?= $(BUILD_DIR)/trig_placed.def
check-floorplan: $(if $(filter $(BUILD_DIR)/%,$(LAYOUT)),$(LAYOUT))
	LAYOUT=$(LAYOUT) $(call run_layout_script,flow/check_floorplan.tcl)

# Utilization of the routed layout: the floorplan check's own measure (cell
# area with the tree, repair and taps, without fill and decap, over the core
# less the SRAMs) on the final DEF. Only that line is read; the check's other
# items judge the placed layout and are not taken from this run.
utilization: $(BUILD_DIR)/final.def
	mkdir -p $(LOG_DIR)
	-LAYOUT=$< $(call run_layout_script,flow/check_floorplan.tcl) > $(LOG_DIR)/utilization.log 2>&1
	grep -E '^pass utilization|^FAIL utilization' $(LOG_DIR)/utilization.log

# Clock windows on the tree's database, or on a placed layout given as
# CLOCK_LAYOUT, with estimated wires.
CLOCK_LAYOUT ?= $(RESULTS_DIR)/4_cts.odb
clock-report: $(if $(filter $(BUILD_DIR)/%,$(CLOCK_LAYOUT)),$(CLOCK_LAYOUT))
	mkdir -p $(LOG_DIR)
	status=0; : > $(LOG_DIR)/clock_report.log; \
	for corner in slow fast; do \
	  LAYOUT=$(CLOCK_LAYOUT) CLOCK_CORNERS=$$corner $(call run_layout_script,flow/clock_report.tcl) \
	    >> $(LOG_DIR)/clock_report.log 2>&1 || status=1; \
	done; \
	grep -E '^(pass|FAIL|CLOCK|clock|core_clk|hclk|u_combiner|Error)' $(LOG_DIR)/clock_report.log; exit $$status

# The tree's cells, leaf cells and port clock taps on the tree's database
tree-cells: $(if $(filter $(BUILD_DIR)/%,$(CLOCK_LAYOUT)),$(CLOCK_LAYOUT))
	mkdir -p $(LOG_DIR)
	LAYOUT=$(CLOCK_LAYOUT) $(call run_layout_script,flow/tree_cells.tcl) > $(LOG_DIR)/tree_cells.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/tree_cells.log; exit 1; }
	grep -E '^(tree|  cell|  leaf|  port)' $(LOG_DIR)/tree_cells.log

# The same on the final layout, timed in OpenROAD on the parasitics of the last
# sign-off timing run. The router's own extraction differed from those by more
# than the SRAM windows allow.
SIGNOFF_PARASITICS ?= $(PROJECT_DIR)/build/signoff/route_timing/parasitics
clock-check: $(BUILD_DIR)/final.def
	mkdir -p $(LOG_DIR)
	status=0; : > $(LOG_DIR)/clock_check.log; \
	for corner in slow fast; do \
	  LAYOUT=$< SLOW_SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef FAST_SPEF=$(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef \
	    CLOCK_CORNERS=$$corner $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_report.tcl \
	    >> $(LOG_DIR)/clock_check.log 2>&1 || status=1; \
	done; \
	grep -E '^(pass|FAIL|CLOCK|clock|core_clk|hclk|u_combiner|Error)' $(LOG_DIR)/clock_check.log; exit $$status

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies stop the flow here.
check-placed: $(RESULTS_DIR)/3_place.odb
	mkdir -p $(LOG_DIR)
	LAYOUT=$< SLOW_LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(SDC_FILE) \
	  $(call run_layout_script,flow/check_placed.tcl) > $(LOG_DIR)/check_placed.log 2>&1; \
	  status=$$?; grep -E "FAIL|PASS|STA-|not found" $(LOG_DIR)/check_placed.log; \
	  if grep -qE "not found|matches no|does nothing" $(LOG_DIR)/check_placed.log; then echo "a constraint matches nothing"; exit 1; fi; \
	  exit $$status

# ------------------------------------------------------------------------------
# Placed netlist and its equivalence to the RTL
# ------------------------------------------------------------------------------

$(BUILD_DIR)/trig_placed.v: $(RESULTS_DIR)/3_place.odb
	LAYOUT=$< NETLIST_OUT=$@ $(call run_layout_script,flow/write_netlist.tcl)

# Scan outputs exist only in the netlist, so they leave its copy and the
# reference, and scan_en is held at 0 by the job.
EQ_DIR     := $(abspath $(shell realpath -m $(BUILD_DIR)))/eq
EQ_NETLIST ?= $(BUILD_DIR)/trig_placed.v

equiv: $(EQ_NETLIST) $(VIEWS)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	sed -e '/^    scan_out,$$/d' -e '/^ output \[3:0\] scan_out;$$/d' -e '/^ assign scan_out\[/d' $< > $(EQ_DIR)/in/net.v
	! grep -q 'scan_out\[' $(EQ_DIR)/in/net.v
	$(write_reference)
	$(run_equivalence)

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

early: $(BUILD_DIR)/trig_placed.def
	signoff run signoff/trig.toml --early $< --out build/signoff/early -j $(NUM_CORES)

# ------------------------------------------------------------------------------
# Four-state check of the RTL
# ------------------------------------------------------------------------------

# No control output may be unknown once reset has acted, although the
# configuration words have no reset. The kit's cell and SRAM models are read
# where they lie.
XCHECK_DIR   := $(BUILD_DIR)/xcheck
CELL_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL   := $(SRAM_DIR)/verilog/$(SRAM).v
DESIGN_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(CELL_MODELS)/primitives.v \
	  $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(abspath $(DESIGN_FILES)) \
	  $(abspath $(TB_DIR)/trig_xcheck_tb.sv) > $(XCHECK_DIR)/sources.f
	$(call run_simulator,$(XCHECK_DIR)/sources.f,trig_xcheck_tb,$(XCHECK_DIR)/xcheck.log); \
	  status=$$?; grep -E "unknown|PASS|FAIL|rror" $(XCHECK_DIR)/xcheck.log | grep -v Reading | tail -5; exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The checks of the function, then the flow through placement with its own
# checks, equivalence, the scan shift and the early sign-off on the placed DEF,
# and the compact and memory derivatives' placements with their own checks.
function:
	signoff run signoff/trig.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function -j $(NUM_CORES)

ci: function
	$(MAKE) unit-sequencer sram-model-check
	$(MAKE) place check-placed check-floorplan equiv scan-check xcheck
	signoff run signoff/trig.toml --early $(BUILD_DIR)/trig_placed.def --out build/signoff/ci_early -j $(NUM_CORES)
	$(MAKE) --no-print-directory compact-ci
	$(MAKE) --no-print-directory sram32-ci
	$(MAKE) --no-print-directory macro-check

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every stage to GDS and the hand-off views, the sign-off command on the
# result, then the project's own checks on the same layout, for rev A, rev B,
# metal revision 1 of each and the compact and memory derivatives, and the test
# pin constants of their views. The feed points of
# the drop analysis are written again from the routed DEF, and a change of
# them shows as a change of signoff/trig_power.toml. Each step runs even when
# an earlier one fails, and the target fails if any did.
signoff: route gds views image
	python3 scripts/power_sources.py $(BUILD_DIR)/final.def signoff/trig_power.toml
	status=0; \
	signoff run signoff/trig.toml --out build/signoff/trig -j $(NUM_CORES) || status=1; \
	$(MAKE) -o $(BUILD_DIR)/final.def clock-check SIGNOFF_PARASITICS=$(PROJECT_DIR)/build/signoff/trig/parasitics || status=1; \
	$(MAKE) check-placed check-floorplan equiv xcheck || status=1; \
	$(MAKE) scan-check NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v || status=1; \
	$(MAKE) -o $(BUILD_DIR)/final.def utilization || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	$(MAKE) --no-print-directory metal1-signoff-a || status=1; \
	$(MAKE) --no-print-directory metal1-signoff-b || status=1; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory sram32-signoff || status=1; \
	$(MAKE) --no-print-directory view-modes || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Scan shift check
# ------------------------------------------------------------------------------

# The chains of a netlist are traced, shifted in the simulator and compared.
# NETLIST may name any netlist of trig_top, the routed one included.
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim
NETLIST      ?= $(BUILD_DIR)/trig_placed.v

.PHONY: scan-check

scan-check: $(if $(filter $(BUILD_DIR)/%,$(NETLIST)),$(NETLIST))
	python3 scripts/scan_shift.py prepare $(NETLIST) $(SCAN_SIM_DIR)
	$(call run_simulator,$(SCAN_SIM_DIR)/sources.f,trig_scan_tb,$(SCAN_SIM_DIR)/shift.log); \
	  python3 scripts/scan_shift.py judge $(SCAN_SIM_DIR) --status $$?

# ------------------------------------------------------------------------------
# Unit testbench of the sequencer
# ------------------------------------------------------------------------------

# Counter and timer saturation at 0xFFFF_FFFF lies 2^32 events away, beyond
# the top-level testbench, so this bench presets the flops by force and
# checks from there. It is not part of the sign-off command.
UNIT_DIR ?= $(PROJECT_DIR)/build/unit
UNIT_RTL := rtl/trig_pkg.sv rtl/trig_clock_gate.sv rtl/trig_cfg_word.sv rtl/trig_rule_table.sv \
            rtl/trig_sequencer.sv

.PHONY: unit-sequencer

unit-sequencer:
	mkdir -p $(UNIT_DIR)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(CELL_MODELS)/primitives.v \
	  $(CELL_MODELS)/sky130_fd_sc_hd.v $(abspath $(UNIT_RTL)) $(abspath tb/trig_sequencer_tb.sv) \
	  > $(UNIT_DIR)/sources.f
	$(call run_simulator,$(UNIT_DIR)/sources.f,trig_sequencer_tb,$(UNIT_DIR)/unit.log); \
	  status=$$?; grep -E "^UNIT|^unit run" $(UNIT_DIR)/unit.log | tail -21; \
	  grep -q "^UNIT PASS" $(UNIT_DIR)/unit.log || status=1; exit $$status

# ------------------------------------------------------------------------------
# Unit testbench of the SRAM model
# ------------------------------------------------------------------------------

# The legal sequence must end clean, and each illegal one must fail on its own
# port rule and on no other. The part of a case's name before the dot is the
# rule it breaks. The kit's model is renamed into the build folder and runs
# beside ours, so that every change of the read data is compared.
SRAM_UNIT_DIR   := $(UNIT_DIR)/sram_model
SRAM_UNIT_CASES := clock-grid pulse-width reset-hold reset-park.late reset-park.selected \
                   port0-park.late port0-park.early port0-park.selected port1-spacing \
                   write-meets-lookup lookup-meets-write

.PHONY: sram-model-check

sram-model-check:
	mkdir -p $(SRAM_UNIT_DIR)
	sed 's/^module $(SRAM)\b/module sram_kit_reference/' $(SRAM_MODEL) > $(SRAM_UNIT_DIR)/sram_kit_reference.v
	grep -q '^module sram_kit_reference' $(SRAM_UNIT_DIR)/sram_kit_reference.v
	printf '%s\n' $(abspath tb/trig_sram_model.sv) $(SRAM_UNIT_DIR)/sram_kit_reference.v \
	  $(abspath tests/trig_sram_model_tb.sv) > $(SRAM_UNIT_DIR)/sources.f
	status=0; \
	for case in legal $(SRAM_UNIT_CASES); do \
	  log=$(SRAM_UNIT_DIR)/$$case.log; \
	  printf '%s\n' -f $(SRAM_UNIT_DIR)/sources.f +case=$$case > $(SRAM_UNIT_DIR)/$$case.f; \
	  $(call run_simulator,$(SRAM_UNIT_DIR)/$$case.f,trig_sram_model_tb,$$log); \
	  exit_status=$$?; \
	  expected=$${case%%.*}; [ $$case = legal ] && expected=; \
	  seen=$$(grep -o 'port rule [a-z0-9-]*' $$log | cut -d' ' -f3 | sort -u | tr '\n' ' ' | sed 's/ $$//'); \
	  if ! grep -q "^UNIT CASE $$case DONE" $$log; then verdict="FAIL, bench did not finish clean"; \
	  elif [ "$$seen" != "$$expected" ]; then verdict="FAIL, rules seen: $${seen:-none}"; \
	  elif [ -z "$$expected" ] && [ $$exit_status -ne 0 ]; then verdict="FAIL, exit status $$exit_status"; \
	  elif [ -n "$$expected" ] && [ $$exit_status -eq 0 ]; then verdict="FAIL, exit status 0"; \
	  else verdict="pass, rules seen: $${seen:-none}"; fi; \
	  echo "sram model $$case: $$verdict"; \
	  case "$$verdict" in FAIL*) status=1;; esac; \
	done; \
	exit $$status
