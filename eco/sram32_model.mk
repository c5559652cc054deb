# ==============================================================================
# sram32_model.mk    32x256 SRAM model against the kit's model
# ==============================================================================

.PHONY: sram32-model-check

# ------------------------------------------------------------------------------
# Comparison with the kit's model
# ------------------------------------------------------------------------------

# One random run of both ports within the port rules, with the kit's model and
# with ours, each compiled alone since both carry the macro's name. Each run
# writes dout0 and dout1 just ahead of every falling edge of core_clk, where
# both models must agree, and the traces must match line for line. Planted
# copies of our model, one that ignores the write mask and one that reverses
# its lanes, must differ from the kit, and one whose port 0 park is due after
# three periods must fail port0-park on the same traffic. The kit's model has
# no timescale of its own and takes the bench's, so the bench comes first in
# every file list.
SRAM32_MACRO       := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM32_MODEL       := sim/sram32/$(SRAM32_MACRO).sv
SRAM32_KIT_MODEL   := $(SRAM_DIR)/verilog/$(SRAM32_MACRO).v
SRAM32_MODEL_DIR   ?= build/sram32_model
SRAM32_MODEL_SEED  := 1
SRAM32_MODEL_STEPS := 4000
SRAM32_MODEL_LINES := $(shell echo $$((2 * $(SRAM32_MODEL_STEPS))))
SRAM32_MODEL_WORDS := 1000
SRAM32_PLANTED     := planted-mask planted-lane planted-park

sram32-model-check:
	rm -rf $(SRAM32_MODEL_DIR)
	mkdir -p $(SRAM32_MODEL_DIR)
	test -f $(SRAM32_KIT_MODEL)
	sed 's/if (port0_mask\[lane\])$$/if (1'\''b1)/' $(SRAM32_MODEL) > $(SRAM32_MODEL_DIR)/planted-mask.sv
	sed 's/port0_mask\[lane\]/port0_mask[LANES - 1 - lane]/' $(SRAM32_MODEL) > $(SRAM32_MODEL_DIR)/planted-lane.sv
	sed 's/PARK_DELAY  = 4\.0 \* PERIOD/PARK_DELAY  = 3.0 * PERIOD/' $(SRAM32_MODEL) > $(SRAM32_MODEL_DIR)/planted-park.sv
	for case in $(SRAM32_PLANTED); do \
	  ! cmp -s $(SRAM32_MODEL) $(SRAM32_MODEL_DIR)/$$case.sv || { echo "$$case: the fault was not planted"; exit 1; }; \
	done
	status=0; \
	for case in kit legal $(SRAM32_PLANTED); do \
	  case $$case in \
	    kit)   model="+define+SRAM32_KIT_MODEL $(SRAM32_KIT_MODEL)";; \
	    legal) model=$(abspath $(SRAM32_MODEL));; \
	    *)     model=$(abspath $(SRAM32_MODEL_DIR))/$$case.sv;; \
	  esac; \
	  trace=$(SRAM32_MODEL_DIR)/$$case.trace; log=$(SRAM32_MODEL_DIR)/$$case.log; \
	  printf '%s\n' $(abspath tests/sram32_model_tb.sv) $$model +seed=$(SRAM32_MODEL_SEED) \
	    +steps=$(SRAM32_MODEL_STEPS) +trace=$(abspath $(SRAM32_MODEL_DIR))/$$case.trace > $(SRAM32_MODEL_DIR)/$$case.f; \
	  $(call run_simulator,$(SRAM32_MODEL_DIR)/$$case.f,sram32_model_tb,$$log); \
	  exit_status=$$?; \
	  rules=$$(grep -o 'port rule [a-z0-9-]*' $$log | cut -d' ' -f3 | sort -u | tr '\n' ' ' | sed 's/ $$//'); \
	  if ! grep -q "^SRAM32 MODEL RUN DONE steps $(SRAM32_MODEL_STEPS) " $$log; then \
	    verdict="FAIL, run did not finish"; \
	  elif [ $$case = planted-park ]; then \
	    if [ "$$rules" != port0-park ]; then verdict="FAIL, rules seen: $${rules:-none}"; \
	    elif [ $$exit_status -eq 0 ]; then verdict="FAIL, exit status 0"; \
	    else verdict="pass, rules seen: $$rules"; fi; \
	  elif [ $$exit_status -ne 0 ] || [ -n "$$rules" ]; then \
	    verdict="FAIL, exit status $$exit_status, rules seen: $${rules:-none}"; \
	  elif [ $$case = kit ]; then \
	    verdict="reference, $$(grep '^SRAM32 MODEL RUN DONE' $$log | cut -d' ' -f5-)"; \
	  elif ! python3 tests/sram32_trace_compare.py $(SRAM32_MODEL_DIR)/kit.trace $$trace $(SRAM32_MODEL_LINES) \
	         > $(SRAM32_MODEL_DIR)/$$case.compare 2>&1; then \
	    verdict="FAIL, $$(tail -n 1 $(SRAM32_MODEL_DIR)/$$case.compare)"; \
	  else \
	    summary=$$(head -n 1 $(SRAM32_MODEL_DIR)/$$case.compare); \
	    differing=$$(echo "$$summary" | awk '$$1 == "compared" { print $$4 }'); \
	    words=$$(echo "$$summary" | awk '$$1 == "compared" { print $$6 }'); \
	    if [ -z "$$differing" ] || [ -z "$$words" ]; then verdict="FAIL, unparsed: $$summary"; \
	    elif [ $$words -lt $(SRAM32_MODEL_WORDS) ]; then verdict="FAIL, only $$words whole words read: $$summary"; \
	    elif [ $$case = legal ] && [ $$differing -ne 0 ]; then verdict="FAIL, $$summary"; \
	    elif [ $$case != legal ] && [ $$differing -eq 0 ]; then verdict="FAIL, no difference: $$summary"; \
	    else verdict="pass, $$summary"; fi; \
	  fi; \
	  echo "sram32 model $$case: $$verdict"; \
	  [ -f $(SRAM32_MODEL_DIR)/$$case.compare ] && tail -n +2 $(SRAM32_MODEL_DIR)/$$case.compare; \
	  case "$$verdict" in FAIL*) status=1;; esac; \
	  [ $$case = kit ] && [ $$status -ne 0 ] && exit 1; \
	done; \
	exit $$status
