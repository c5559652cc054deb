# ==============================================================================
# revb.mk    Rev B sources and function checks
# ==============================================================================

.PHONY: revb-src revb-function

# ------------------------------------------------------------------------------
# Rev B sources
# ------------------------------------------------------------------------------

# Rev B is a copy of rev A's sources with the patches of eco/ applied. The
# copied design.json names its files from the project's root, so sign-off reads
# it where it lies. Constraints, flow settings and documents stay at the root.
REVB_DIR     := build/revb
REVB_STAGING := $(REVB_DIR)/staging
REVB_PATCHES := eco/revb_rtl.patch $(wildcard eco/revb_bench.patch)
REVB_INPUTS  := $(sort $(wildcard rtl/* model/* tb/*)) design.json $(REVB_PATCHES) eco/revb.mk

# The Makefile's stamp, kept in the folder of rev B
revb_stamp = $(shell mkdir -p $(REVB_DIR)/stamps; \
               file=$(REVB_DIR)/stamps/$(1); \
               sum=$$(sha1sum $(2) | sha1sum); \
               [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; \
               echo $$file)

revb-src: $(REVB_DIR)/design.json

# The patches are applied in a staging copy and design.json is written last,
# so a reject leaves no design.json and the next call starts again.
$(REVB_DIR)/design.json: $(call revb_stamp,revb_src,$(REVB_INPUTS))
	rm -rf $@ $(REVB_STAGING) $(REVB_DIR)/rtl $(REVB_DIR)/model $(REVB_DIR)/tb
	mkdir -p $(REVB_STAGING)
	cp -r rtl model tb design.json $(REVB_STAGING)/
	for patch_file in $(REVB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(REVB_STAGING) -i $(PROJECT_DIR)/$$patch_file || exit 1; \
	done
	mv $(REVB_STAGING)/rtl $(REVB_STAGING)/model $(REVB_STAGING)/tb $(REVB_DIR)/
	sed -E 's#"((rtl|model|tb)(/[^"]*)?)"([^:]|$$)#"$(REVB_DIR)/\1"\4#g' $(REVB_STAGING)/design.json > $@.new
	rm -rf $(REVB_STAGING)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

revb-function: revb-src
	signoff run signoff/trig_revb.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/revb_function -j $(NUM_CORES)

# ------------------------------------------------------------------------------
# Rev B layout
# ------------------------------------------------------------------------------

# The same flow on rev B's netlist in a build folder of its own. Its floorplan
# stage reads rev A's floorplan (outline, rows, SRAMs, pins and blockages) and
# builds the taps and grid with rev A's scripts, so nothing of them moves.
REVB_BUILD := $(PROJECT_DIR)/build/trig_revb
revb_rtl    = $(REVB_DIR)/rtl/trig_pkg.sv $(shell ls $(REVB_DIR)/rtl/*.sv | grep -v /trig_pkg.sv | tr '\n' ' ')
revb_make   = $(MAKE) --no-print-directory REVISION=b BUILD_DIR=$(REVB_BUILD) \
                DESIGN_JSON=$(REVB_DIR)/design.json TB_DIR=$(REVB_DIR)/tb DOC_IMAGE=doc/layout_revb.png RTL_FILES="$(revb_rtl)"

.PHONY: revb-place revb-route revb-checks revb-signoff

revb-place: revb-src $(REVA_FLOORPLAN)
	$(revb_make) place check-placed check-floorplan

revb-route: revb-src $(REVA_FLOORPLAN)
	$(revb_make) route gds views image

# The project's own checks on rev B's layout, as on rev A's
revb-checks: revb-route
	status=0; \
	$(revb_make) -o $(REVB_BUILD)/final.def clock-check SIGNOFF_PARASITICS=$(PROJECT_DIR)/build/signoff/trig_revb/parasitics || status=1; \
	$(revb_make) check-placed check-floorplan equiv xcheck || status=1; \
	$(revb_make) scan-check NETLIST=$(REVB_BUILD)/views/$(DESIGN_NAME).v || status=1; \
	$(revb_make) -o $(REVB_BUILD)/final.def utilization || status=1; \
	exit $$status

revb-signoff: revb-route
	python3 scripts/power_sources.py $(REVB_BUILD)/final.def signoff/trig_revb_power.toml
	status=0; \
	signoff run signoff/trig_revb.toml --out build/signoff/trig_revb -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	exit $$status
