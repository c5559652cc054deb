# ==============================================================================
# Makefile    Synthesis and layout of trig_top
# ==============================================================================

PROJECT_DIR := $(CURDIR)
BUILD_DIR   := $(PROJECT_DIR)/build/trig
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
SDC_FILES   := $(wildcard constraints/*.sdc)
SRAM        := sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF        = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

FLOORPLAN_SCRIPTS := flow/outline.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/tapcell.tcl \
                     flow/pdn.tcl flow/supply_pins.tcl
PLACE_SCRIPTS     := flow/scan_stitch.tcl flow/place_repair.tcl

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

include tools/trig.mk

.PHONY: synth floorplan place check-floorplan clean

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

$(RESULTS_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(VIEWS) \
    $(call stamp,floorplan,flow/config.mk $(SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/trig.mk)
	mkdir -p $(RESULTS_DIR)
	cp $(BUILD_DIR)/synth.v $(RESULTS_DIR)/1_2_yosys.v
	echo "source $(SDC_FILE)" > $(RESULTS_DIR)/1_2_yosys.sdc
	$(run_flow) do-1_synth do-floorplan

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------

place: $(BUILD_DIR)/trig_placed.def

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb $(call stamp,place,flow/config.mk $(PLACE_SCRIPTS) tools/trig.mk)
	$(run_flow) do-place

$(BUILD_DIR)/trig_placed.def: $(RESULTS_DIR)/3_place.odb
	LAYOUT=$< DEF_OUT=$@ $(call run_layout_script,flow/write_def.tcl)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Floorplan and scan targets, on the placed layout or on a DEF given as LAYOUT.
LAYOUT ?= $(BUILD_DIR)/trig_placed.def
check-floorplan: $(if $(filter $(BUILD_DIR)/%,$(LAYOUT)),$(LAYOUT))
	LAYOUT=$(LAYOUT) $(call run_layout_script,flow/check_floorplan.tcl)

clean:
	rm -rf $(BUILD_DIR)
