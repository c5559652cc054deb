# ==============================================================================
# trig.mk    Commands of the synthesis and layout tools
# ==============================================================================

SYNTHESIS    = gatesyn
LAYOUT_TOOL  = /usr/local/bin/laypnr
SYNTH_SCRIPT = tools/synth.tcl

# Synthesis and layout repeat exactly only at a fixed thread count, so they
# run on 8 threads whatever NUM_CORES says; NUM_CORES sets the other steps.
TOOL_THREADS = 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

define run_synthesis
	env NUM_CORES=$(TOOL_THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) SYNTH_NETLIST=$@ \
	    SLOW_LIB=$(firstword $(SLOW_LIB_FILES)) SRAM_LIB=$(VIEWS_DIR)/$(SRAM).lib \
	    TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(VIEWS_DIR)/$(SRAM).lef \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(SYNTHESIS) --run-record $(LOG_DIR)/synth.json $(SYNTH_SCRIPT) > $(LOG_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(LOG_DIR)/synth.log
endef

# Cells that the platform bars from layout are barred in synthesis too.
SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stock flow runs each stage in the layout tool. Stages are started through
# their do- targets, since the project's own rules decide what is out of date.
run_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
             OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(TOOL_THREADS)

# One script in a session of its own, on the layout tool's database.
run_layout_script = $(LAYOUT_TOOL) -no_init -threads $(TOOL_THREADS) -exit $(1)

# The tree builder spends skew on setup unless a limit binds it, and the tree
# is to be balanced, with no useful skew. Left free it picks buffers and
# inverters from the libraries; CTS_BUFFER_CELLS (flow/config.mk), where set,
# names the cells it builds with.
export CTS_ARGS = -max_skew 0.15$(if $(strip $(CTS_BUFFER_CELLS)), -buf_list {$(strip $(CTS_BUFFER_CELLS))})$(if $(strip $(CTS_SINK_CLUSTER)), -sink_clustering_size $(strip $(CTS_SINK_CLUSTER)))$(if $(strip $(CTS_CLUSTER_DIAMETER)), -sink_clustering_max_diameter $(strip $(CTS_CLUSTER_DIAMETER)))

# The routed ECO's repairs move no unchanged cell, which keeps them off the
# clock tree, and hold repair pads no end that meets its margin.
export ECO_SETUP_ARGS = -skip_cell_moves
export ECO_HOLD_ARGS  = -hold_missed_only -skip_cell_moves

# The metal ECO's route cures antennas with metal only, since a diode or a
# repeater would be a new cell. It reads no Liberty, so it routes untimed.
export METAL_ROUTE_ARGS = -bridge_antennas -no_timing

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIVALENCE = eqcheck

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
define write_reference
	$(SYNTHESIS) ref --top trig_top --lib $(firstword $(SLOW_LIB_FILES)) --lib $(VIEWS_DIR)/$(SRAM).lib \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
	  $(abspath $(RTL_FILES)) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
endef

define run_equivalence
	sed -e 's|@SLOW_LIB@|$(firstword $(SLOW_LIB_FILES))|' -e 's|@SRAM_LIB@|$(VIEWS_DIR)/$(SRAM).lib|' \
	    -e 's|@THREADS@|$(NUM_CORES)|' tools/equiv.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > equiv.out 2>&1; status=$$?; \
	  grep "Verdict" equiv.out; exit $$status
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIMULATOR = poppy

# One testbench top from a file list, its output in a log. The command returns
# the simulator's status.
run_simulator = $(SIMULATOR) sim --threads $(NUM_CORES) -f $(1) --top $(2) > $(3) 2>&1
