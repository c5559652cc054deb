# ==============================================================================
# macro_check.mk    Kit SRAMs held to the flow's layers, grid and pins
# ==============================================================================

.PHONY: macro-check macro-check-mutants

MACRO_CHECK_DIR    := $(PROJECT_DIR)/build/macro_check
MACRO_CANDIDATES   := sky130_sram_1kbyte_1rw1r_32x256_8 sram_1rw1r_32_256_8_sky130
MACRO_CHECK_MACROS := $(SRAM) $(MACRO_CANDIDATES)
MACRO_CHECK_TAP    := $(shell sed -n 's/^export TAP_CELL_NAME *= *//p' $(PLATFORM_DIR)/config.mk)

# The sessions are small and share the machine with SPICE runs, so they take
# 4 threads, and one that hangs is stopped after 10 minutes.
MACRO_CHECK_LIMIT  := 600
macro-check macro-check-mutants: TOOL_THREADS = 4

# ------------------------------------------------------------------------------
# One macro
# ------------------------------------------------------------------------------

# The kit's views are read where they lie. Each step leaves its log and a
# status file with its exit code and run time in ms.
define macro_check_run
	rm -rf $(MACRO_CHECK_DIR)/$(1)
	mkdir -p $(MACRO_CHECK_DIR)/$(1)
	start=$$(date +%s%N); \
	MACRO=$(1) MACRO_LEF=$(SRAM_DIR)/lef/$(1).lef DEF_OUT=$(MACRO_CHECK_DIR)/$(1)/floorplan.def \
	  MAKE_TRACKS=$(PLATFORM_DIR)/make_tracks.tcl TAP_CELL_NAME=$(MACRO_CHECK_TAP) \
	  timeout $(MACRO_CHECK_LIMIT) $(call run_layout_script,flow/macro_check.tcl) \
	  > $(MACRO_CHECK_DIR)/$(1)/layout.log 2>&1; \
	echo $$? $$(( ($$(date +%s%N) - start) / 1000000 )) > $(MACRO_CHECK_DIR)/$(1)/layout.status
	start=$$(date +%s%N); \
	python3 scripts/macro_pins.py $(1) --lef $(SRAM_DIR)/lef/$(1).lef --verilog $(SRAM_DIR)/verilog/$(1).v \
	  --liberty $(SRAM_DIR)/lib/$(1)_*.lib > $(MACRO_CHECK_DIR)/$(1)/pins.log 2>&1; \
	echo $$? $$(( ($$(date +%s%N) - start) / 1000000 )) > $(MACRO_CHECK_DIR)/$(1)/pins.status

endef

# ------------------------------------------------------------------------------
# All macros
# ------------------------------------------------------------------------------

# A step without its closing line, or with an exit code other than 0 (pass)
# and 2 (fail), gave no verdict. The check fails unless the production macro
# passes and every candidate has a verdict, since a candidate that fails is a
# result.
macro-check:
	@test -n "$(MACRO_CHECK_TAP)" || { echo "no TAP_CELL_NAME in $(PLATFORM_DIR)/config.mk"; exit 1; }
	$(foreach macro,$(MACRO_CHECK_MACROS),$(call macro_check_run,$(macro)))
	@status=0; summary=$(MACRO_CHECK_DIR)/summary.txt; \
	printf '%-36s %-9s %-6s %-6s %-6s %-7s %9s %9s\n' Macro Role Layers Grid Pins Verdict "Layout ms" "Pins ms" > $$summary; \
	for macro in $(MACRO_CHECK_MACROS); do \
	  dir=$(MACRO_CHECK_DIR)/$$macro; \
	  role=candidate; [ $$macro = $(SRAM) ] && role=current; \
	  read layout_code layout_ms < $$dir/layout.status; \
	  read pins_code pins_ms < $$dir/pins.status; \
	  layers=none; grid=none; pins=none; \
	  if { [ $$layout_code -eq 0 ] && grep -q '^MACRO CHECK PASS' $$dir/layout.log; } \
	     || { [ $$layout_code -eq 2 ] && grep -q '^MACRO CHECK FAIL' $$dir/layout.log; }; then \
	    layers=$$(sed -n 's/^RESULT lef //p' $$dir/layout.log); \
	    grid=$$(sed -n 's/^RESULT grid //p' $$dir/layout.log); \
	  fi; \
	  if [ $$pins_code -eq 0 ] && grep -q '^PINS EQUAL' $$dir/pins.log; then pins=pass; \
	  elif [ $$pins_code -eq 2 ] && grep -q '^PINS DIFFER' $$dir/pins.log; then pins=FAIL; fi; \
	  case "$${layers:-none} $${grid:-none} $$pins" in \
	    *none*) verdict=none; status=1;; \
	    "pass pass pass") verdict=pass;; \
	    *) verdict=FAIL;; \
	  esac; \
	  [ $$role = current ] && [ $$verdict != pass ] && status=1; \
	  printf '%-36s %-9s %-6s %-6s %-6s %-7s %9s %9s\n' $$macro $$role $${layers:-none} $${grid:-none} $$pins \
	    $$verdict $$layout_ms $$pins_ms >> $$summary; \
	done; \
	for macro in $(MACRO_CHECK_MACROS); do \
	  dir=$(MACRO_CHECK_DIR)/$$macro; \
	  printf '\n%s, layout exit %s, pins exit %s\n' $$macro "$$(cut -d' ' -f1 $$dir/layout.status)" \
	    "$$(cut -d' ' -f1 $$dir/pins.status)"; \
	  grep -E '^(pass|FAIL|note) +supply_(via4|shape|met4)' $$dir/layout.log; \
	  grep -E '^FAIL|^MACRO CHECK|^Error' $$dir/layout.log | grep -vE '^FAIL +supply_(via4|met4)' || true; \
	  grep -E '^(difference|UNREADABLE|PINS)' $$dir/pins.log || true; \
	done >> $$summary; \
	cat $$summary; exit $$status

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each copy of the production macro's views carries one fault that the check
# must report: as a miss of the named item in the layout session, and as a
# difference (exit 2) or an unreadable line (exit 1) in the pin comparison.
# The LEFs for the layout session are written into the build folder, and the
# pin comparison reads its copy from a pipe.
MUTANT_DIR   := $(MACRO_CHECK_DIR)/mutants
MUTANT_LEF   := $(SRAM_DIR)/lef/$(SRAM).lef
MUTANT_LIB   := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
MUTANT_MODEL := $(SRAM_DIR)/verilog/$(SRAM).v

# name, item that must fail, edit
LAYOUT_MUTANTS := \
  "renamed_met4 lef_layer s/LAYER  *met4 *;/LAYER m4 ;/" \
  "renamed_supply supply_net s/vccd1/vdd/g" \
  "met3_supply supply_met4 /PIN vccd1/,/END vccd1/s/LAYER met4/LAYER met3/"

# name, expected exit code, view, edit
PIN_MUTANTS := \
  "lef_direction 1 lef 0,/DIRECTION INPUT/s//DIRECTION INPUTX/" \
  "lef_end_name 1 lef 0,/END din0\[1\]/s//END din0[9]/" \
  "lef_no_pins 1 lef /^ *PIN /,/^ *END [a-z]/d" \
  "lef_direction_swap 2 lef /PIN dout1\[3\]/,/DIRECTION/s/OUTPUT/INPUT/" \
  "lib_parenthesis 1 lib s/pin(csb0){/pin(csb0{/" \
  "lib_stray_character 1 lib s/area : 203273.238;/area : 203273.238 ? ;/" \
  "lib_direction 2 lib /bus(dout1)/,/direction/s/output/input/" \
  "lib_dropped_pin 2 lib s/pin(web0){/pin_removed(web0){/" \
  "model_parameter 1 model s/ADDR_WIDTH-1:0\] *addr1/ADDR_WIDHT-1:0] addr1/" \
  "model_declaration 1 model s/input *csb1;/input csb1 csb2;/" \
  "model_width 2 model s/output \[DATA_WIDTH-1:0\] dout1;/output [DATA_WIDTH-2:0] dout1;/" \
  "model_no_power 2 model s/USE_POWER_PINS/NO_POWER_PINS/"

macro-check-mutants:
	@test -n "$(MACRO_CHECK_TAP)" || { echo "no TAP_CELL_NAME in $(PLATFORM_DIR)/config.mk"; exit 1; }
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	@set -f; missed=0; \
	for mutant in $(LAYOUT_MUTANTS); do \
	  set -- $$mutant; name=$$1; item=$$2; shift 2; \
	  sed "$$*" $(MUTANT_LEF) > $(MUTANT_DIR)/$$name.lef; \
	  if cmp -s $(MUTANT_LEF) $(MUTANT_DIR)/$$name.lef; then echo "mutant $$name: edit changed nothing"; missed=1; continue; fi; \
	  MACRO=$(SRAM) MACRO_LEF=$(MUTANT_DIR)/$$name.lef MAKE_TRACKS=$(PLATFORM_DIR)/make_tracks.tcl \
	    TAP_CELL_NAME=$(MACRO_CHECK_TAP) timeout $(MACRO_CHECK_LIMIT) $(call run_layout_script,flow/macro_check.tcl) \
	    > $(MUTANT_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 2 ] && grep -q "^FAIL $$item " $(MUTANT_DIR)/$$name.log; then \
	    echo "mutant $$name: caught, exit 2, $$(grep -m1 "^FAIL $$item " $(MUTANT_DIR)/$$name.log)"; \
	  else echo "mutant $$name: MISSED, exit $$code"; missed=1; fi; \
	done; \
	for mutant in $(PIN_MUTANTS); do \
	  set -- $$mutant; name=$$1; expected=$$2; view=$$3; shift 3; \
	  lef=$(MUTANT_LEF); lib=$(MUTANT_LIB); model=$(MUTANT_MODEL); \
	  case $$view in \
	    lef) source=$$lef; lef=/dev/stdin;; \
	    lib) source=$$lib; lib=/dev/stdin;; \
	    model) source=$$model; model=/dev/stdin;; \
	  esac; \
	  if sed "$$*" $$source | cmp -s $$source -; then echo "mutant $$name: edit changed nothing"; missed=1; continue; fi; \
	  sed "$$*" $$source | python3 scripts/macro_pins.py $(SRAM) --lef $$lef --verilog $$model --liberty $$lib \
	    > $(MUTANT_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq $$expected ]; then \
	    echo "mutant $$name: caught, exit $$code, $$(grep -m1 -E '^(UNREADABLE|difference)' $(MUTANT_DIR)/$$name.log)"; \
	  else echo "mutant $$name: MISSED, exit $$code, expected $$expected"; missed=1; fi; \
	done; \
	exit $$missed
