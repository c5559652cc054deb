# ==============================================================================
# metal_trial.mk    Trial metal-only change on rev A
# ==============================================================================

.PHONY: trial-src trial-synth metal-trial trial-equiv trial-signoff

# ------------------------------------------------------------------------------
# Trial sources
# ------------------------------------------------------------------------------

# The trial's RTL is rev A's with the metal revision raised to 1, and every
# bench run is told to expect it. Like rev B's, the copy lies in its own
# folder with a design.json that names its files from the project's root.
TRIAL_DIR     := build/metal_trial
TRIAL_SRC     := $(TRIAL_DIR)/src
TRIAL_PATCH   := eco/metal_trial_rtl.patch
TRIAL_INPUTS  := $(sort $(wildcard rtl/* model/* tb/*)) design.json $(TRIAL_PATCH) eco/metal_trial.mk

trial_stamp = $(shell mkdir -p $(TRIAL_DIR)/stamps; \
                file=$(TRIAL_DIR)/stamps/$(1); \
                sum=$$(sha1sum $(2) | sha1sum); \
                [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; \
                echo $$file)

trial-src: $(TRIAL_SRC)/design.json

$(TRIAL_SRC)/design.json: $(call trial_stamp,trial_src,$(TRIAL_INPUTS))
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)/staging
	cp -r rtl model tb design.json $(TRIAL_SRC)/staging/
	patch -p1 --no-backup-if-mismatch --forward -d $(TRIAL_SRC)/staging -i $(PROJECT_DIR)/$(TRIAL_PATCH)
	mv $(TRIAL_SRC)/staging/rtl $(TRIAL_SRC)/staging/model $(TRIAL_SRC)/staging/tb $(TRIAL_SRC)/
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  move = lambda path: prefix + "/" + path; \
	  design["files"] = [move(path) for path in design["files"]]; \
	  design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [move(path) for path in design["bench"]["inc"]]; \
	  design["model"] = move(design["model"]); \
	  design["bench"]["plusargs"] = [run + " +metal_revision=1" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(TRIAL_SRC)/staging/design.json $(TRIAL_SRC) $@.new
	rm -rf $(TRIAL_SRC)/staging
	mv $@.new $@

# ------------------------------------------------------------------------------
# Trial synthesis
# ------------------------------------------------------------------------------

# Sign-off's equivalence compares the changed layout with the synthesized
# netlist of the changed RTL.
trial_rtl = $(TRIAL_SRC)/rtl/trig_pkg.sv $(shell ls $(TRIAL_SRC)/rtl/*.sv | grep -v /trig_pkg.sv | tr '\n' ' ')

trial-synth: trial-src
	$(MAKE) --no-print-directory BUILD_DIR=$(PROJECT_DIR)/$(TRIAL_DIR) RTL_FILES="$(trial_rtl)" synth

# ------------------------------------------------------------------------------
# Trial change
# ------------------------------------------------------------------------------

# REVISION [24] of rev A's routed layout re-tied to 1, in the trial's folder
metal-trial: $(ECO_DIR)/6_final.odb trial-synth
	$(MAKE) --no-print-directory metal-eco METAL_BASE=$(ECO_DIR)/6_final.odb \
	  METAL_CHANGES=eco/metal_trial.changes METAL_DIR=$(PROJECT_DIR)/$(TRIAL_DIR)

# The changed layout's netlist against the changed RTL
trial-equiv: metal-trial
	$(MAKE) --no-print-directory BUILD_DIR=$(PROJECT_DIR)/$(TRIAL_DIR) RTL_FILES="$(trial_rtl)" \
	  EQ_NETLIST=$(PROJECT_DIR)/$(TRIAL_DIR)/final.v equiv

# Sign-off of the trial, with its frozen table against rev A's final DEF
trial-signoff: trial-equiv
	signoff run signoff/trig_metal_trial.toml --out build/signoff/trig_metal_trial -j $(NUM_CORES)
