# ==============================================================================
# compact.mk    Compact derivative: sources, trials, layout and checks
# ==============================================================================

.PHONY: compact-src compact-function compact-trial1 compact-trial2 compact compact-route compact-checks \
        compact-signoff compact-pins compact-ci compact-cfg-word compact-cfg-phase \
        compact-trial-reference

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Rev B's sources with metal revision 1's change and the derivative's own
# patch, in a folder of their own. The bench runs are those of rev B's metal
# revision 1.
COMPACT_DIR     := build/compact
COMPACT_PATCH   := eco/compact_rtl.patch
COMPACT_PATCHES := $(REVB_PATCHES) $(METAL1_PATCH) $(COMPACT_PATCH)
COMPACT_INPUTS  := $(sort $(wildcard rtl/* model/* tb/*)) design.json $(COMPACT_PATCHES) eco/compact.mk

compact-src: $(COMPACT_DIR)/src/design.json

$(COMPACT_DIR)/src/design.json: $(call metal1_stamp,$(COMPACT_DIR),src,$(COMPACT_INPUTS))
	rm -rf $(COMPACT_DIR)/src
	mkdir -p $(COMPACT_DIR)/src/staging
	cp -r rtl model tb design.json $(COMPACT_DIR)/src/staging/
	for patch_file in $(COMPACT_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(COMPACT_DIR)/src/staging -i $(PROJECT_DIR)/$$patch_file || exit 1; \
	done
	mv $(COMPACT_DIR)/src/staging/rtl $(COMPACT_DIR)/src/staging/model $(COMPACT_DIR)/src/staging/tb $(COMPACT_DIR)/src/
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
	  $(COMPACT_DIR)/src/staging/design.json $(COMPACT_DIR)/src $@.new "$(METAL1_RUN)" "$(METAL1_DROP_b)"
	rm -rf $(COMPACT_DIR)/src/staging
	mv $@.new $@

compact-function: compact-src
	signoff run signoff/trig_compact.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/compact_function -j $(NUM_CORES)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The derivative's floorplan (compact_floorplan.tcl) narrows the bands and
# keeps the columns, channels, grid and pin order of rev B.
COMPACT_BUILD := $(PROJECT_DIR)/build/trig_compact
compact_rtl    = $(COMPACT_DIR)/src/rtl/trig_pkg.sv $(shell ls $(COMPACT_DIR)/src/rtl/*.sv | grep -v /trig_pkg.sv | tr '\n' ' ')
compact_make   = $(MAKE) --no-print-directory REVISION=c BUILD_DIR=$(COMPACT_BUILD) \
                   DESIGN_JSON=$(COMPACT_DIR)/src/design.json TB_DIR=$(COMPACT_DIR)/src/tb \
                   DOC_IMAGE=doc/layout_compact.png RTL_FILES="$(compact_rtl)"

compact-route: compact-src
	$(compact_make) route gds views image

compact: compact-route

# ------------------------------------------------------------------------------
# Trials in the slot
# ------------------------------------------------------------------------------

# Trial 1 places rev B's netlist with metal revision 1's change, and nothing
# else, in the slot and routes it globally. Trial 2 does the same with the
# latch version. Neither is routed in detail. A global route that stops on
# congestion is the trial's result, so its exit status is not taken: the
# overflow, the band figures and the congestion picture are printed instead.
COMPACT_TRIAL1 := $(PROJECT_DIR)/build/compact_trial1
trial1_make     = $(MAKE) --no-print-directory REVISION=c BUILD_DIR=$(COMPACT_TRIAL1) \
                    DESIGN_JSON=$(METAL1_DIR_b)/src/design.json RTL_FILES="$(call metal1_rtl,b)"
trial_figures   = grep -A10 "Final congestion report" $(1)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_1_grt.log; \
                  grep -E "GRT-901[12]" $(1)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_1_grt.log; \
                  grep -A2 "report_worst_slack" $(1)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_detailed_place.rpt; \
                  python3 scripts/congestion_map.py $(1)/trig_placed.def \
                    $(1)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/congestion.rpt $(2)

compact-trial1: metal1-src
	$(trial1_make) place
	-$(trial1_make) grt
	-$(trial1_make) check-floorplan
	$(call trial_figures,$(COMPACT_TRIAL1),runs/r29_trial1_congestion.png)

compact-trial2: compact-src
	$(compact_make) place
	-$(compact_make) grt
	-$(compact_make) check-floorplan
	$(call trial_figures,$(COMPACT_BUILD),runs/r29_trial2_congestion.png)

# Rev B's routed base, drawn the same way for comparison
compact-trial-reference: revb-route
	python3 scripts/congestion_map.py build/trig_revb/trig_placed.def \
	  build/trig_revb/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/congestion.rpt runs/r29_revb_congestion.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# West and east pins against rev B's final layout, and the same check on a
# copy with one east pin moved in y, which it must fail
compact-pins: $(COMPACT_BUILD)/final.def
	python3 scripts/check_pins.py $(PROJECT_DIR)/build/trig_revb/final.def $<
	sh tests/cases/compact_pin_moved.sh $(PROJECT_DIR)/build/trig_revb/final.def $< | tail -1

# The derivative's placement with its own checks and the early sign-off, in
# continuous integration
compact-ci: compact-src
	$(compact_make) place check-placed check-floorplan
	$(MAKE) --no-print-directory compact-cfg-word compact-cfg-phase
	signoff run signoff/trig_compact.toml --early $(COMPACT_BUILD)/trig_placed.def \
	  --out build/signoff/compact_ci_early -j $(NUM_CORES)

# The configuration latches alone: a legal write must read back, and a write
# whose data change after the edge must fail the wrapper's assertion.
CFG_WORD_DIR := $(COMPACT_BUILD)/cfg_word

compact-cfg-word: compact-src
	mkdir -p $(CFG_WORD_DIR)
	status=0; \
	for case in legal changed; do \
	  printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(abspath $(COMPACT_DIR)/src/rtl/trig_clock_gate.sv $(COMPACT_DIR)/src/rtl/trig_cfg_word.sv tests/trig_cfg_word_tb.sv) \
	    +case=$$case > $(CFG_WORD_DIR)/$$case.f; \
	  $(call run_simulator,$(CFG_WORD_DIR)/$$case.f,trig_cfg_word_tb,$(CFG_WORD_DIR)/$$case.log); \
	  exit_status=$$?; \
	  if ! grep -q "^UNIT CASE $$case DONE" $(CFG_WORD_DIR)/$$case.log; then verdict="FAIL, bench did not finish"; \
	  elif [ $$case = legal ] && [ $$exit_status -ne 0 ]; then verdict="FAIL, exit status $$exit_status"; \
	  elif [ $$case = changed ] && ! grep -q "write data changed across the write edge" $(CFG_WORD_DIR)/$$case.log; then \
	    verdict="FAIL, write_data_held did not fire"; \
	  else verdict=pass; fi; \
	  echo "configuration word $$case: $$verdict"; \
	  case "$$verdict" in FAIL*) status=1;; esac; \
	done; \
	exit $$status

# Every configuration word's gate must open only in core_clk's high phase
# after a write edge of its own word, over real AHB writes to every word. The
# planted case inverts core_clk at the gate of MASK_CMP 14 word 0 in a copy of
# the sources, as mutant 14 of the sign-off draw does, and must fail there.
CFG_PHASE_DIR     := $(COMPACT_BUILD)/cfg_phase
CFG_PHASE_PLANTED := $(CFG_PHASE_DIR)/planted

compact-cfg-phase: compact-src
	rm -rf $(CFG_PHASE_DIR)
	mkdir -p $(CFG_PHASE_PLANTED)
	cp $(COMPACT_DIR)/src/rtl/*.sv $(CFG_PHASE_PLANTED)/
	sed -i -e 's/parameter int WIDTH = 32$$/parameter int WIDTH = 32, parameter bit PLANTED = 0/' \
	  -e 's/\.clk         (clk),/.clk         (clk ^ PLANTED),/' $(CFG_PHASE_PLANTED)/trig_cfg_word.sv
	sed -i "s/\.WIDTH (32)$$/.WIDTH (32), .PLANTED (WORD_ADDR == 16'h0780)/" $(CFG_PHASE_PLANTED)/trig_mask_cmp.sv
	[ $$(grep -c PLANTED $(CFG_PHASE_PLANTED)/trig_cfg_word.sv) -eq 2 ] && \
	  [ $$(grep -c PLANTED $(CFG_PHASE_PLANTED)/trig_mask_cmp.sv) -eq 1 ] || \
	  { echo "configuration phase planted: FAIL, the fault could not be planted"; exit 1; }
	status=0; \
	for case in legal planted; do \
	  if [ $$case = legal ]; then rtl="$(abspath $(compact_rtl))"; \
	  else rtl="$(abspath $(patsubst $(COMPACT_DIR)/src/rtl/%,$(CFG_PHASE_PLANTED)/%,$(compact_rtl)))"; fi; \
	  printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(SRAM_MODEL) $$rtl $(abspath tests/trig_cfg_phase_tb.sv) +seed=1 > $(CFG_PHASE_DIR)/$$case.f; \
	  $(call run_simulator,$(CFG_PHASE_DIR)/$$case.f,trig_cfg_phase_tb,$(CFG_PHASE_DIR)/$$case.log); \
	  exit_status=$$?; \
	  if [ $$case = legal ]; then \
	    if ! grep -q "^BENCH PASS" $(CFG_PHASE_DIR)/$$case.log; then verdict="FAIL, no BENCH PASS"; \
	    elif [ $$exit_status -ne 0 ]; then verdict="FAIL, exit status $$exit_status"; \
	    else verdict=pass; fi; \
	  elif [ $$exit_status -eq 0 ] || grep -q "^BENCH PASS" $(CFG_PHASE_DIR)/$$case.log; then verdict="FAIL, the bench passed"; \
	  elif ! grep -q "g_mask\[14\]\.u_mask_cmp\.g_word\[0\]\..*gated clock rose while core_clk was low" $(CFG_PHASE_DIR)/$$case.log; then \
	    verdict="FAIL, not on the planted gate's phase"; \
	  elif grep "gated clock" $(CFG_PHASE_DIR)/$$case.log | grep -qv "g_mask\[14\]\.u_mask_cmp\.g_word\[0\]\."; then \
	    verdict="FAIL, other gates reported"; \
	  else verdict=pass; fi; \
	  echo "configuration phase $$case: $$verdict"; \
	  case "$$verdict" in FAIL*) status=1;; esac; \
	done; \
	exit $$status

# The project's own checks on the derivative, as on rev B
compact-checks: compact-route
	status=0; \
	$(compact_make) -o $(COMPACT_BUILD)/final.def clock-check SIGNOFF_PARASITICS=$(PROJECT_DIR)/build/signoff/trig_compact/parasitics || status=1; \
	$(compact_make) check-placed check-floorplan equiv xcheck || status=1; \
	$(compact_make) scan-check NETLIST=$(COMPACT_BUILD)/views/$(DESIGN_NAME).v || status=1; \
	$(compact_make) -o $(COMPACT_BUILD)/final.def utilization || status=1; \
	$(MAKE) --no-print-directory compact-pins || status=1; \
	$(compact_make) sram-model-check || status=1; \
	$(MAKE) --no-print-directory compact-cfg-word || status=1; \
	$(MAKE) --no-print-directory compact-cfg-phase || status=1; \
	exit $$status

compact-signoff: compact-route
	python3 scripts/power_sources.py $(COMPACT_BUILD)/final.def signoff/trig_compact_power.toml
	status=0; \
	signoff run signoff/trig_compact.toml --out build/signoff/trig_compact -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status
