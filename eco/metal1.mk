# ==============================================================================
# metal1.mk    Metal revision 1 of both revisions
# ==============================================================================

.PHONY: metal1-src metal1-function

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Each revision's sources with the change of metal revision 1 applied, in a
# folder of their own. Rev B's take its own patches first. Every bench run is
# told to expect metal revision 1, and the run of FIRST's cases is added.
# Sign-off takes at most 12 runs, so in rev B it takes the place of the
# second arming run.
METAL1_PATCH   := eco/metal1_rtl.patch
METAL1_DIR_a   := build/metal1_a
METAL1_DIR_b   := build/metal1_b
METAL1_PATCHES_a := $(METAL1_PATCH)
METAL1_PATCHES_b := $(REVB_PATCHES) $(METAL1_PATCH)
METAL1_RUN     := +test=first +seed=1
METAL1_DROP_a  :=
METAL1_DROP_b  := +test=arming +seed=2 +revb
METAL1_INPUTS  := $(sort $(wildcard rtl/* model/* tb/*)) design.json $(REVB_PATCHES) $(METAL1_PATCH) eco/metal1.mk

metal1_stamp = $(shell mkdir -p $(1)/stamps; \
                 file=$(1)/stamps/$(2); \
                 sum=$$(sha1sum $(3) | sha1sum); \
                 [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; \
                 echo $$file)

metal1-src: $(METAL1_DIR_a)/src/design.json $(METAL1_DIR_b)/src/design.json

define metal1_sources
$(METAL1_DIR_$(1))/src/design.json: $(call metal1_stamp,$(METAL1_DIR_$(1)),src,$(METAL1_INPUTS))
	rm -rf $(METAL1_DIR_$(1))/src
	mkdir -p $(METAL1_DIR_$(1))/src/staging
	cp -r rtl model tb design.json $(METAL1_DIR_$(1))/src/staging/
	for patch_file in $(METAL1_PATCHES_$(1)); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(METAL1_DIR_$(1))/src/staging -i $(PROJECT_DIR)/$$$$patch_file || exit 1; \
	done
	mv $(METAL1_DIR_$(1))/src/staging/rtl $(METAL1_DIR_$(1))/src/staging/model $(METAL1_DIR_$(1))/src/staging/tb $(METAL1_DIR_$(1))/src/
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  move = lambda path: prefix + "/" + path; \
	  design["files"] = [move(path) for path in design["files"]]; \
	  design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [move(path) for path in design["bench"]["inc"]]; \
	  design["model"] = move(design["model"]); \
	  runs = design["bench"]["plusargs"]; drop = sys.argv[5]; \
	  assert not drop or drop in runs, "no run " + drop; \
	  runs = [run for run in runs if run != drop]; \
	  runs.append(sys.argv[4] + (" +revb" if all("+revb" in run for run in runs) else "")); \
	  design["bench"]["plusargs"] = [run + " +metal_revision=1" for run in runs]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(METAL1_DIR_$(1))/src/staging/design.json $(METAL1_DIR_$(1))/src $$@.new "$(METAL1_RUN)" "$(METAL1_DROP_$(1))"
	rm -rf $(METAL1_DIR_$(1))/src/staging
	mv $$@.new $$@
endef
$(eval $(call metal1_sources,a))
$(eval $(call metal1_sources,b))

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

metal1-function: metal1-src
	status=0; \
	signoff run signoff/trig_metal1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/metal1_a_function -j $(NUM_CORES) || status=1; \
	signoff run signoff/trig_revb_metal1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/metal1_b_function -j $(NUM_CORES) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Changed layouts
# ------------------------------------------------------------------------------

# Each change is made on its revision's routed base by the metal stage, in the
# folder that also holds the synthesized netlist of the changed RTL, against
# which sign-off and the equivalence check compare the layout.
METAL1_BUILD_a := $(PROJECT_DIR)/$(METAL1_DIR_a)
METAL1_BUILD_b := $(PROJECT_DIR)/$(METAL1_DIR_b)
METAL1_BASE_a  := $(PROJECT_DIR)/build/trig/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco/6_final.odb
METAL1_BASE_b  := $(PROJECT_DIR)/build/trig_revb/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco/6_final.odb
METAL1_CONFIG_a := trig_metal1
METAL1_CONFIG_b := trig_revb_metal1
METAL1_ROUTE_a := route
METAL1_ROUTE_b := revb-route

metal1_rtl   = $(METAL1_DIR_$(1))/src/rtl/trig_pkg.sv \
               $(shell ls $(METAL1_DIR_$(1))/src/rtl/*.sv | grep -v /trig_pkg.sv | tr '\n' ' ')
metal1_make  = $(MAKE) --no-print-directory REVISION=$(1) BUILD_DIR=$(METAL1_BUILD_$(1)) \
                 DESIGN_JSON=$(METAL1_DIR_$(1))/src/design.json TB_DIR=$(METAL1_DIR_$(1))/src/tb \
                 RTL_FILES="$(call metal1_rtl,$(1))"
metal1_spares = $(sort $(filter spare_%,$(shell awk '!/^\#/ && NF > 1 { print $$2 }' eco/metal1_$(1).changes)))

METAL1_VIEWS = $(addprefix views/$(DESIGN_NAME),.v .lef _func.sdc _shift.sdc \
                 $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

.PHONY: metal1 metal1-a metal1-b metal1-views-a metal1-views-b metal1-checks-a metal1-checks-b \
        metal1-signoff-a metal1-signoff-b

metal1: metal1-a metal1-b

define metal1_layout
metal1-$(1): metal1-src
	$(MAKE) --no-print-directory $(METAL1_ROUTE_$(1))
	$$(call metal1_make,$(1)) synth
	$(MAKE) --no-print-directory metal-eco METAL_BASE=$(METAL1_BASE_$(1)) \
	  METAL_CHANGES=eco/metal1_$(1).changes METAL_DIR=$(METAL1_BUILD_$(1))
	$(MAKE) --no-print-directory metal1-views-$(1)

# Hand-off views of the changed layout, written as the base's are
metal1-views-$(1): $(addprefix $(METAL1_BUILD_$(1))/,$(METAL1_VIEWS))

$(METAL1_BUILD_$(1))/final.odb: $(METAL1_BUILD_$(1))/final.def flow/def_database.tcl
	LAYOUT=$$< DB_OUT=$$@ $$(call run_layout_script,flow/def_database.tcl) > $(METAL1_BUILD_$(1))/database.log 2>&1 \
	  || { tail -20 $(METAL1_BUILD_$(1))/database.log; exit 1; }

$(METAL1_BUILD_$(1))/views/$(DESIGN_NAME).v: $(METAL1_BUILD_$(1))/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(METAL1_BUILD_$(1))/views/$(DESIGN_NAME).lef: $(METAL1_BUILD_$(1))/final.odb flow/write_abstract.tcl
	mkdir -p $$(@D)
	LAYOUT=$$< LEF_OUT=$$@ $$(call run_layout_script,flow/write_abstract.tcl) > $(METAL1_BUILD_$(1))/views_lef.log 2>&1 \
	  || { tail -20 $(METAL1_BUILD_$(1))/views_lef.log; exit 1; }

$(METAL1_BUILD_$(1))/views/$(DESIGN_NAME)_%.sdc: $(METAL1_BUILD_$(1))/final.odb $(SDC_FILES) flow/write_mode_sdc.tcl flow/mode_sdc.tcl
	mkdir -p $$(@D)
	LAYOUT=$$< SDC_IN=constraints/trig_$$*.sdc SDC_OUT=$$@ $$(call run_layout_script,flow/write_mode_sdc.tcl) \
	  > $(METAL1_BUILD_$(1))/views_$$*_sdc.log 2>&1 || { tail -20 $(METAL1_BUILD_$(1))/views_$$*_sdc.log; exit 1; }

$(METAL1_BUILD_$(1))/views/$(DESIGN_NAME)_%.lib $(METAL1_BUILD_$(1))/views/$(DESIGN_NAME)_%.spef: \
    $(METAL1_BUILD_$(1))/final.odb $(addprefix $(VIEW_SDC_DIR)/,$(notdir $(SDC_FILES))) flow/write_timing_views.tcl flow/mode_sdc.tcl
	mkdir -p $$(@D)
	LAYOUT=$$< CORNER=$$* RC_RULES=$$(RC_RULES_$$*) VIEW_SDC=$(VIEW_SDC_DIR)/trig_func.sdc \
	  LIB_OUT=$(METAL1_BUILD_$(1))/views/$(DESIGN_NAME)_$$*.lib SPEF_OUT=$(METAL1_BUILD_$(1))/views/$(DESIGN_NAME)_$$*.spef \
	  $$(call run_layout_script,flow/write_timing_views.tcl) > $(METAL1_BUILD_$(1))/views_$$*.log 2>&1 \
	  || { tail -20 $(METAL1_BUILD_$(1))/views_$$*.log; exit 1; }

# The project's own checks on the changed layout. Its placement is the base's,
# so the floorplan check judges spares, scan chains, macros and pins here and
# leaves the utilization and band figures to the base's placed layout.
metal1-checks-$(1): metal1-$(1)
	status=0; \
	$$(call metal1_make,$(1)) -o $(METAL1_BUILD_$(1))/final.def clock-check \
	  SIGNOFF_PARASITICS=$(PROJECT_DIR)/build/signoff/$(METAL1_CONFIG_$(1))/parasitics || status=1; \
	ROUTED_LAYOUT=1 METAL_REVISION=1 SPARES_USED="$$(call metal1_spares,$(1))" \
	  $$(call metal1_make,$(1)) -o $(METAL1_BUILD_$(1))/final.def check-floorplan LAYOUT=$(METAL1_BUILD_$(1))/final.def || status=1; \
	LAYOUT=$(METAL1_BUILD_$(1))/final.odb SLOW_LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(SDC_FILE) \
	  $$(call run_layout_script,flow/check_placed.tcl) > $(METAL1_BUILD_$(1))/check_placed.log 2>&1 || status=1; \
	grep -E "FAIL|PASS|STA-|not found" $(METAL1_BUILD_$(1))/check_placed.log; \
	$$(call metal1_make,$(1)) EQ_NETLIST=$(METAL1_BUILD_$(1))/final.v equiv xcheck || status=1; \
	$$(call metal1_make,$(1)) scan-check NETLIST=$(METAL1_BUILD_$(1))/final.v || status=1; \
	exit $$$$status

metal1-signoff-$(1): metal1-$(1)
	status=0; \
	signoff run signoff/$(METAL1_CONFIG_$(1)).toml --out build/signoff/$(METAL1_CONFIG_$(1)) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory metal1-checks-$(1) || status=1; \
	exit $$$$status
endef
$(eval $(call metal1_layout,a))
$(eval $(call metal1_layout,b))

# ------------------------------------------------------------------------------
# Wrong changes
# ------------------------------------------------------------------------------

# Rev A's change made wrong, in a folder of its own. The target passes only if
# the equivalence check finds the difference from the patched RTL. The default
# case adds an inversion of the next TRIGGER, which shows from reset on. The
# case that leaves out the inversion of TRIGGERED (METAL1_WRONG_CASE =
# metal1_missing_inversion) shows only after an arming and a triggering
# packet, and the check ends there without an answer.
METAL1_WRONG      := $(PROJECT_DIR)/build/metal1_wrong
METAL1_WRONG_CASE ?= metal1_extra_inversion

.PHONY: metal1-wrong

metal1-wrong: metal1-a
	$(MAKE) --no-print-directory metal-eco METAL_BASE=$(METAL1_BASE_a) \
	  METAL_CHANGES=tests/cases/$(METAL1_WRONG_CASE).changes METAL_DIR=$(METAL1_WRONG)
	-$(MAKE) --no-print-directory REVISION=a BUILD_DIR=$(METAL1_WRONG) RTL_FILES="$(call metal1_rtl,a)" \
	  EQ_NETLIST=$(METAL1_WRONG)/final.v equiv
	grep -q "Verdict: NOT-EQUIVALENT" $(METAL1_WRONG)/eq/equiv.out \
	  && echo "metal1-wrong: PASS, $(METAL1_WRONG_CASE) was found to differ" \
	  || { echo "metal1-wrong: FAIL, $(METAL1_WRONG_CASE) was not found to differ"; exit 1; }

# ------------------------------------------------------------------------------
# Pictures of the changed regions
# ------------------------------------------------------------------------------

# Three pictures of each change, drawn from its final DEF: the whole change,
# the tap on TRIGGERED with the spare buffer, and the multiplexer with both
# decision bits. The tapped nets are highlighted but do not size the picture.
region_image = LAYOUT=$(1) IMAGE=runs/$(2).png REGION_INSTS='$(3)' REGION_NETS='$(4)' REGION_LONG_NETS='$(5)' \
                 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/region_image.tcl \
                 > $(dir $(1))$(2).log 2>&1 || { tail -5 $(dir $(1))$(2).log; exit 1; }

.PHONY: metal1-region-images

metal1-region-images: metal1
	$(call region_image,$(METAL1_DIR_a)/final.def,r28_region_a,spare_centre_b_buf_4_0 spare_centre_c_mux2_1_0 u_sequencer.decision[14]$$_DFF_P_,metal1_triggered metal1_first,_7746_ net30264)
	$(call region_image,$(METAL1_DIR_a)/final.def,r28_region_a2,u_sequencer.triggered$$_DFFE_PP_ spare_centre_b_buf_4_0,,metal1_triggered metal1_first _7746_ net30264)
	$(call region_image,$(METAL1_DIR_a)/final.def,r28_region_a3,spare_centre_c_mux2_1_0 u_sequencer.decision[1]$$_DFF_P_ u_sequencer.decision[14]$$_DFF_P_,,metal1_triggered metal1_first _7746_ net30264)
	$(call region_image,$(METAL1_DIR_b)/final.def,r28_region_b,spare_decision_buf_4_0 spare_output_mux2_1_0 u_sequencer.decision[14]$$_DFF_P_,metal1_triggered metal1_first,net31754 net29291)
	$(call region_image,$(METAL1_DIR_b)/final.def,r28_region_b2,u_sequencer.triggered$$_DFFE_PP_ u_sequencer.u_rule_table.current[34]$$_DFF_P_ spare_decision_buf_4_0,,metal1_triggered metal1_first net31754 net29291)
	$(call region_image,$(METAL1_DIR_b)/final.def,r28_region_b3,spare_output_mux2_1_0 u_sequencer.decision[1]$$_DFF_P_ u_sequencer.decision[14]$$_DFF_P_,,metal1_triggered metal1_first net31754 net29291)
