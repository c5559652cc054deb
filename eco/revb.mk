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
