# ==============================================================================
# metal.mk    Metal-only ECO on spare and tie cells
# ==============================================================================

.PHONY: metal-eco

# A routed layout database and a change list in; the patched DEF, its netlist
# and GDS out, in a folder of the stage's own.
METAL_BASE    ?= $(ECO_DIR)/6_final.odb
METAL_CHANGES ?=
METAL_DIR     ?= $(BUILD_DIR)/metal
override METAL_DIR := $(abspath $(METAL_DIR))
METAL_VARIANT := metal
METAL_RESULTS  = $(METAL_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(METAL_VARIANT)
METAL_LOGS     = $(METAL_DIR)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(METAL_VARIANT)

# New wiring stays on met1 to met3, so the masks of met4, met5, via3 and via4
# are those of the base layout.
export METAL_TOP_LAYER = met3

metal-eco: $(METAL_DIR)/final.gds $(METAL_DIR)/final.v
	cat $(METAL_DIR)/summary.log

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

$(METAL_DIR)/patched.def $(METAL_DIR)/changed_nets.txt $(METAL_DIR)/tapped_nets.txt &: $(METAL_BASE) $(METAL_CHANGES) flow/metal_eco.tcl
	$(if $(METAL_CHANGES),,$(error METAL_CHANGES names no change list))
	mkdir -p $(METAL_DIR)
	METAL_BASE=$(METAL_BASE) METAL_CHANGES=$(METAL_CHANGES) METAL_PATCHED_DEF=$(METAL_DIR)/patched.def \
	  METAL_NETS_OUT=$(METAL_DIR)/changed_nets.txt METAL_TAPS_OUT=$(METAL_DIR)/tapped_nets.txt \
	  $(call run_layout_script,flow/metal_eco.tcl) > $(METAL_DIR)/metal_eco.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/metal_eco.log; exit 1; }
	grep -E "FLW-(098|099)" $(METAL_DIR)/metal_eco.log

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

$(METAL_DIR)/routed.def: $(METAL_DIR)/patched.def $(METAL_DIR)/changed_nets.txt $(METAL_DIR)/tapped_nets.txt $(VIEWS) \
    flow/metal_route.tcl
	METAL_PATCHED_DEF=$(METAL_DIR)/patched.def METAL_NETS=$(METAL_DIR)/changed_nets.txt \
	  METAL_TAPS=$(METAL_DIR)/tapped_nets.txt \
	  METAL_WORK=$(METAL_DIR)/route METAL_ROUTED_DEF=$@ \
	  $(call run_layout_script,flow/metal_route.tcl) > $(METAL_DIR)/metal_route.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/metal_route.log; exit 1; }
	grep -E "FLW-09(83|92|93)" $(METAL_DIR)/metal_route.log
	grep -E "DRT-0199" $(METAL_DIR)/metal_route.log | tail -1

$(METAL_DIR)/final.def: $(METAL_DIR)/patched.def $(METAL_DIR)/routed.def scripts/splice_nets.py
	python3 scripts/splice_nets.py $(METAL_DIR)/patched.def $(METAL_DIR)/routed.def \
	  $(METAL_DIR)/changed_nets.txt $@ --lef $(TECH_LEF) --top-layer $(METAL_TOP_LAYER) > $(METAL_DIR)/summary.log

# ------------------------------------------------------------------------------
# Netlist and GDS
# ------------------------------------------------------------------------------

$(METAL_DIR)/final.v: $(METAL_DIR)/final.def flow/def_netlist.tcl
	LAYOUT=$< NETLIST_OUT=$@ $(call run_layout_script,flow/def_netlist.tcl) > $(METAL_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/netlist.log; exit 1; }

# The flow's GDS step streams the DEF of its variant's results, and finds the
# LEFs from that folder.
$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/gds_pins.py
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	cp $< $(METAL_RESULTS)/6_final.def
	$(run_flow) WORK_HOME=$(METAL_DIR) FLOW_VARIANT=$(METAL_VARIANT) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(METAL_RESULTS)/6_final.gds $@
