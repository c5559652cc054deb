# ==============================================================================
# sram32.mk    Memory derivative: sources, trial, layout and checks
# ==============================================================================

.PHONY: sram32-src sram32-function sram32-route sram32 sram32-trial sram32-ci sram32-checks sram32-signoff sram32-loads sram32-read-paths sram32-cfg-word sram32-cfg-phase sram32-timing sram32-read-slack

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The compact derivative's sources and the constraints with the memory
# patches, in a folder of their own. The bench runs are the compact
# derivative's.
SRAM32_DIR     := build/sram32
SRAM32_PATCH   := eco/sram32_rtl.patch eco/sram32_sdc.patch
SRAM32_PATCHES := $(COMPACT_PATCHES) $(SRAM32_PATCH)
SRAM32_INPUTS  := $(sort $(wildcard rtl/* model/* tb/* constraints/*)) design.json $(SRAM32_PATCHES) eco/sram32.mk

sram32-src: $(SRAM32_DIR)/src/design.json

$(SRAM32_DIR)/src/design.json: $(call metal1_stamp,$(SRAM32_DIR),src,$(SRAM32_INPUTS))
	rm -rf $(SRAM32_DIR)/src
	mkdir -p $(SRAM32_DIR)/src/staging
	cp -r rtl model tb constraints design.json $(SRAM32_DIR)/src/staging/
	for patch_file in $(SRAM32_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(SRAM32_DIR)/src/staging -i $(PROJECT_DIR)/$$patch_file || exit 1; \
	done
	mv $(SRAM32_DIR)/src/staging/rtl $(SRAM32_DIR)/src/staging/model $(SRAM32_DIR)/src/staging/tb \
	  $(SRAM32_DIR)/src/staging/constraints $(SRAM32_DIR)/src/
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  move = lambda path: prefix + "/" + path; \
	  design["files"] = [move(path) for path in design["files"]]; \
	  design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [move(path) for path in design["bench"]["inc"]]; \
	  design["model"] = move(design["model"]); \
	  runs = design["bench"]["plusargs"]; drop = sys.argv[5]; \
	  assert drop in runs, "no run " + drop; \
	  runs = [run for run in runs if run != drop]; \
	  runs.append(sys.argv[4] + " +revb"); \
	  design["bench"]["plusargs"] = [run + " +metal_revision=1" for run in runs]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(SRAM32_DIR)/src/staging/design.json $(SRAM32_DIR)/src $@.new "$(METAL1_RUN)" "$(METAL1_DROP_b)"
	rm -rf $(SRAM32_DIR)/src/staging
	mv $@.new $@

sram32-function: sram32-src
	signoff run signoff/trig_sram32.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/sram32_function -j $(NUM_CORES)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The derivative's floorplan (sram32_floorplan.tcl) keeps rev B's outline,
# pins and grid and places the 32x256 macros in its columns.
SRAM32_BUILD := $(PROJECT_DIR)/build/trig_sram32
sram32_rtl    = $(SRAM32_DIR)/src/rtl/trig_pkg.sv $(shell ls $(SRAM32_DIR)/src/rtl/*.sv | grep -v /trig_pkg.sv | tr '\n' ' ')
sram32_make   = $(MAKE) --no-print-directory REVISION=d BUILD_DIR=$(SRAM32_BUILD) \
                  DESIGN_JSON=$(SRAM32_DIR)/src/design.json TB_DIR=$(SRAM32_DIR)/src/tb \
                  SDC_DIR=$(SRAM32_DIR)/src/constraints DOC_IMAGE=doc/layout_sram32.png RTL_FILES="$(sram32_rtl)"

sram32-route: sram32-src
	$(sram32_make) route gds views image

sram32: sram32-route

# ------------------------------------------------------------------------------
# Trial
# ------------------------------------------------------------------------------

# Placement, the tree and the global route, judged before any detailed route
# on the band densities, the overflow and congestion picture, the lane gates
# and the read paths at placement. A global route that stops on congestion is
# the trial's result, so its exit status is not taken.
sram32-trial: sram32-src
	$(sram32_make) place
	$(sram32_make) cts
	-$(sram32_make) grt
	-$(sram32_make) check-floorplan
	$(call trial_figures,$(SRAM32_BUILD),runs/r32_trial_congestion.png)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The derivative's placement with its own checks, the macro model's check and
# the early sign-off, in continuous integration
sram32-ci: sram32-src
	$(sram32_make) place check-placed check-floorplan
	$(MAKE) --no-print-directory sram32-model-check
	signoff run signoff/trig_sram32.toml --early $(SRAM32_BUILD)/trig_placed.def \
	  --out build/signoff/sram32_ci_early -j $(NUM_CORES)

# The configuration latches' benches of the compact derivative, on this
# level's sources, which the memory patch leaves as they are. The compact
# targets run with this level's folders and its sources held as built.
sram32_latch_make = $(MAKE) --no-print-directory REVISION=d COMPACT_DIR=$(SRAM32_DIR) COMPACT_BUILD=$(SRAM32_BUILD) \
                      COMPACT_INPUTS="$(SRAM32_INPUTS)" \
                      -o $(SRAM32_DIR)/src/design.json

sram32-cfg-word: sram32-src
	$(sram32_latch_make) compact-cfg-word

sram32-cfg-phase: sram32-src
	$(sram32_latch_make) compact-cfg-phase

# The project's own checks on the derivative, as on the compact derivative,
# with the macro model's check in place of the 8x1024 model's. Its pins are
# frozen against rev B's in sign-off, as rev B's are against rev A's.
sram32-checks: sram32-route
	status=0; \
	$(sram32_make) -o $(SRAM32_BUILD)/final.def clock-check SIGNOFF_PARASITICS=$(PROJECT_DIR)/build/signoff/trig_sram32/parasitics || status=1; \
	$(sram32_make) check-placed check-floorplan equiv xcheck || status=1; \
	$(sram32_make) scan-check NETLIST=$(SRAM32_BUILD)/views/$(DESIGN_NAME).v || status=1; \
	$(sram32_make) -o $(SRAM32_BUILD)/final.def utilization || status=1; \
	$(MAKE) --no-print-directory sram32-model-check || status=1; \
	$(MAKE) --no-print-directory sram32-cfg-word || status=1; \
	$(MAKE) --no-print-directory sram32-cfg-phase || status=1; \
	$(MAKE) --no-print-directory sram32-loads || status=1; \
	exit $$status

sram32-signoff: sram32-route
	python3 scripts/power_sources.py $(SRAM32_BUILD)/final.def signoff/trig_sram32_power.toml
	status=0; \
	signoff run signoff/trig_sram32.toml --out build/signoff/trig_sram32 -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory sram32-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Read-pin loads
# ------------------------------------------------------------------------------

# Each read pin's load and charged read delay at ss on the parasitics of the
# derivative's last sign-off run, against the window and the charged read of
# the constraints' derate (specification, section 15.6). The same check on the
# compact derivative's layout of run r30, whose read buffers stand at
# different distances and whose derate charges the 8x1024's read, must fail.
SRAM32_READ_WINDOW  := 2.0
SRAM32_READ_CHARGED := 9.375
SRAM32_LOADS_DIR    := $(PROJECT_DIR)/build/sram32_loads
define read_loads_session
	LAYOUT=$(2) SPEF=$(3)/ss_100C_1v60.spef SRAM_MACRO=$(4) TIMING_SDC=$(5) \
	  TIMING_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_DIR)/lib/$(4)_TT_1p8V_25C.lib" \
	  TIMING_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$(4).lef" REPORT_DIR=$(SRAM32_LOADS_DIR) TIMING_LABEL=$(1) \
	  READ_WINDOW=$(SRAM32_READ_WINDOW) READ_CHARGED=$(SRAM32_READ_CHARGED) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/read_loads.tcl > $(SRAM32_LOADS_DIR)/$(1).log 2>&1
endef

sram32-loads: sram32-src
	mkdir -p $(SRAM32_LOADS_DIR)
	status=0; \
	$(call read_loads_session,sram32,$(SRAM32_BUILD)/final.def,$(PROJECT_DIR)/build/signoff/trig_sram32/parasitics,sky130_sram_1kbyte_1rw1r_32x256_8,$(PROJECT_DIR)/$(SRAM32_DIR)/src/constraints/trig_func.sdc); \
	code=$$?; grep -E "^(late|lightest|heaviest|window|FAIL|READ LOADS)" $(SRAM32_LOADS_DIR)/sram32.log; \
	grep -q "^READ LOADS PASS" $(SRAM32_LOADS_DIR)/sram32.log && [ $$code -eq 0 ] \
	  && echo "read-pin loads trig_sram32: pass" || { echo "read-pin loads trig_sram32: FAIL"; status=1; }; \
	$(call read_loads_session,compact,$(PROJECT_DIR)/build/trig_compact/final.def,$(PROJECT_DIR)/build/signoff/trig_compact/parasitics,sky130_sram_1kbyte_1rw1r_8x1024_8,$(PROJECT_DIR)/constraints/trig_func.sdc); \
	code=$$?; grep -E "^(late|lightest|heaviest|window|READ LOADS)" $(SRAM32_LOADS_DIR)/compact.log; \
	grep -q "^READ LOADS FAIL" $(SRAM32_LOADS_DIR)/compact.log && [ $$code -eq 1 ] \
	  && echo "read-pin loads on the compact derivative's layout (bad input): failed as it must" \
	  || { echo "read-pin loads on the compact derivative's layout (bad input): FAIL, not rejected"; status=1; }; \
	exit $$status

# Read paths of the trial at the slow corner on placement's wire estimate, with
# the constraints' read derate
sram32-read-paths:
	mkdir -p $(SRAM32_BUILD)/logs
	LAYOUT=$(SRAM32_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/4_cts.odb \
	  SLOW_LIB_FILES="$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM32_BUILD)/views/$(SRAM32_MACRO).lib" \
	  SDC_FILE=$(PROJECT_DIR)/$(SRAM32_DIR)/src/constraints/trig_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_MACRO=$(SRAM32_MACRO) $(call run_layout_script,flow/read_paths_placed.tcl) \
	  > $(SRAM32_BUILD)/logs/read_paths.log 2>&1 || { tail -20 $(SRAM32_BUILD)/logs/read_paths.log; exit 1; }
	grep -E "^read port" $(SRAM32_BUILD)/logs/read_paths.log

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------

# The latches' borrowing and margins at ss and their hold at ff, with the
# edge-triggered endpoints beside them, on the parasitics of the derivative's
# last sign-off run (latch_timing.tcl, as make timing-latches does for the
# compact derivative)
SRAM32_TIMING_DIR := $(PROJECT_DIR)/build/sram32_timing
define sram32_timing_session
	LAYOUT=$(SRAM32_BUILD)/final.def SPEF=$(PROJECT_DIR)/build/signoff/trig_sram32/parasitics/$(2).spef \
	  TIMING_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(SRAM_DIR)/lib/$(SRAM32_MACRO)_TT_1p8V_25C.lib" \
	  TIMING_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$(SRAM32_MACRO).lef" \
	  TIMING_SDC=$(PROJECT_DIR)/$(SRAM32_DIR)/src/constraints/trig_func.sdc REPORT_DIR=$(SRAM32_TIMING_DIR) SRAM_MACRO=$(SRAM32_MACRO) \
	  TIMING_LABEL=sram32_$(firstword $(subst _, ,$(2))) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/$(1).tcl \
	  > $(SRAM32_TIMING_DIR)/sram32_$(firstword $(subst _, ,$(2))).$(1).log 2>&1 || status=1; \
	grep -vE '^\[(INFO|WARNING)' $(SRAM32_TIMING_DIR)/sram32_$(firstword $(subst _, ,$(2))).$(1).log
endef

sram32-timing: sram32-src
	mkdir -p $(SRAM32_TIMING_DIR)
	status=0; \
	$(call sram32_timing_session,latch_timing,ss_100C_1v60); \
	$(call sram32_timing_session,latch_timing,ff_n40C_1v95); \
	exit $$status

# Read-path slack of both ports at ss, on the same parasitics
sram32-read-slack: sram32-src
	mkdir -p $(SRAM32_TIMING_DIR)
	status=0; \
	$(call sram32_timing_session,read_slack,ss_100C_1v60); \
	exit $$status
