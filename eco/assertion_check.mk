# ==============================================================================
# assertion_check.mk    Port rule assertions from an all-ones start
# ==============================================================================

.PHONY: assertion-check

# Every bench run of DESIGN_JSON must pass with no assertion firing when all
# registers start at one, and a firing in the combiner is told apart from one
# elsewhere. The planted case slows the SRAM model's read to 10 ns, so that
# the lookup data arrive in the cycle before the decision edge, and
# port1_data_stable must fire in the workload run. The simulator starts
# registers unknown, where the power-up fault does not show, so both benches
# are built with Verilator in two states, as the sign-off bench is.
ASSERTION_DIR     := $(PROJECT_DIR)/build/assertion_check
ASSERTION_PLANTED := $(ASSERTION_DIR)/planted
ASSERTION_MODEL   ?= tb/trig_sram_model.sv

assertion_json = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); $(1)' $(DESIGN_JSON)

assertion_sources = $(shell $(call assertion_json,print(" ".join(["-I" + path for path in design["bench"]["inc"]] \
                      + design["files"] + design["bench"]["files"]))))
assertion_period  = $(shell $(call assertion_json,print(design["clocks"][0]["period_ns"])))

# One bench in its folder, from the kit's cells and an SRAM model
define assertion_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(NUM_CORES) \
	  --Mdir $(1)/obj --top-module trig_tb -o bench \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(2) $(assertion_sources) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

endef

# One run from all ones. Errors do not stop it, so that every firing is logged.
assertion_run = $(1)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 +verilator+error+limit+100000 \
                  $(2) +period_ns=$(assertion_period) > $(3) 2>&1

assertion-check:
	rm -rf $(ASSERTION_DIR)/legal $(ASSERTION_PLANTED)
	mkdir -p $(ASSERTION_PLANTED)
	sed 's/^\(  localparam real READ_DELAY  = \)3\.0;$$/\110.0;/' $(ASSERTION_MODEL) > $(ASSERTION_PLANTED)/sram_model.sv
	[ $$(grep -c "READ_DELAY  = 10.0;" $(ASSERTION_PLANTED)/sram_model.sv) -eq 1 ] || \
	  { echo "assertions planted: FAIL, the fault could not be planted"; exit 1; }
	$(call assertion_bench,$(ASSERTION_DIR)/legal,$(ASSERTION_MODEL))
	$(call assertion_bench,$(ASSERTION_PLANTED),$(ASSERTION_PLANTED)/sram_model.sv)
	$(call assertion_json,print("\n".join(design["bench"]["plusargs"]))) > $(ASSERTION_DIR)/runs.txt
	status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d + | tr ' ' ,); \
	  log=$(ASSERTION_DIR)/legal/$$name.log; \
	  $(call assertion_run,$(ASSERTION_DIR)/legal,$$plusargs,$$log); \
	  fired=$$(sed -n 's/.*Assertion failed in trig_tb\.dut\.\([^:]*\):.*/\1/p' $$log | sed 's/\[[0-9]*\]/[*]/g' \
	           | sort | uniq -c | awk '{ printf "%s%s (%d)", separator, $$2, $$1; separator = ", " }'); \
	  if ! grep -q "^BENCH PASS" $$log; then verdict="FAIL, no BENCH PASS"; \
	  elif echo "$$fired" | grep -q "u_combiner\."; then verdict="FAIL, combiner assertions fired: $$fired"; \
	  elif [ -n "$$fired" ]; then verdict="FAIL, outside the combiner: $$fired"; \
	  else verdict=pass; fi; \
	  echo "assertions from all ones, $$name: $$verdict"; \
	  case "$$verdict" in FAIL*) status=1;; esac; \
	done < $(ASSERTION_DIR)/runs.txt; \
	log=$(ASSERTION_PLANTED)/workload.log; \
	$(call assertion_run,$(ASSERTION_PLANTED),+test=workload +seed=1,$$log); \
	count=$$(grep -c "Assertion failed in trig_tb\.dut\.u_combiner\.port1_data_stable:" $$log); \
	if [ $$count -eq 0 ]; then verdict="FAIL, port1_data_stable did not fire"; \
	else verdict="pass, port1_data_stable fired $$count times"; fi; \
	echo "assertions planted, slow port 1 read: $$verdict"; \
	case "$$verdict" in FAIL*) status=1;; esac; \
	exit $$status
