# ==============================================================================
# timing_report.mk    Latch, path, read and pulse reports of routed layouts
# ==============================================================================

.PHONY: timing-report timing-latches timing-trace timing-reads timing-phases

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each report times one corner in a session of its own, on a routed DEF and
# the parasitics of that layout's last sign-off run, with the Liberty files
# and constraints that sign-off loads. A later sign-off run replaces its
# parasitics, so a copy can be named here instead.
TIMING_REPORT_DIR   ?= $(PROJECT_DIR)/build/timing_report
TIMING_COMPACT_DEF  ?= $(PROJECT_DIR)/build/trig_compact/final.def
TIMING_COMPACT_RC   ?= $(PROJECT_DIR)/build/signoff/trig_compact/parasitics
TIMING_REVB_DEF     ?= $(PROJECT_DIR)/build/trig_revb/final.def
TIMING_REVB_RC      ?= $(PROJECT_DIR)/build/signoff/trig_revb/parasitics

TIMING_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$(SRAM).lef
timing_libs = $(LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

# Each layout's worst edge-triggered path is traced with the other layout's
# worst and the worst path of rev B into SRAM 0's port 0 clock flop.
PORT0_FLOP   = u_combiner.g_sram[0].u_sram.u_port0_clock.u_flop/D
TRACE_compact = worst {u_combiner.ports_in_reset$$_DFF_P_ $(PORT0_FLOP)} \
                {u_regfile.cfg_addr[4]$$_DFFE_PP_ u_regfile.rdata[28]$$_DFFE_PP_/D}
TRACE_revb    = worst {u_combiner.port0_read_wait[0]$$_DFF_P_ $(PORT0_FLOP)} \
                {u_combiner.ports_in_reset$$_DFF_P_ $(PORT0_FLOP)}

MUX_CELLS = sky130_fd_sc_hd__mux4_1 sky130_fd_sc_hd__mux4_2

# One script on one corner: script, label, DEF, parasitics folder and corner.
# A failed session is listed and the others still run.
define timing_session
	LAYOUT=$(3) SPEF=$(4)/$(5).spef TIMING_LIBS="$(call timing_libs,$(5))" TIMING_LEFS="$(TIMING_LEFS)" \
	  TIMING_SDC=$(PROJECT_DIR)/constraints/trig_func.sdc REPORT_DIR=$(TIMING_REPORT_DIR) TIMING_LABEL=$(2) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/$(1).tcl \
	  > $(TIMING_REPORT_DIR)/$(2).$(1).log 2>&1 || status=1; \
	grep -vE '^\[(INFO|WARNING)' $(TIMING_REPORT_DIR)/$(2).$(1).log
endef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Latch borrowing and closing-edge margins at ss, hold at ff
timing-latches:
	mkdir -p $(TIMING_REPORT_DIR)
	status=0; \
	$(call timing_session,latch_timing,compact_ss,$(TIMING_COMPACT_DEF),$(TIMING_COMPACT_RC),ss_100C_1v60); \
	$(call timing_session,latch_timing,compact_ff,$(TIMING_COMPACT_DEF),$(TIMING_COMPACT_RC),ff_n40C_1v95); \
	exit $$status

# The worst setup paths of the derivative and rev B, stage by stage, at ss
timing-trace:
	mkdir -p $(TIMING_REPORT_DIR)
	status=0; \
	TRACE_PATHS='$(TRACE_compact)' \
	  $(call timing_session,path_trace,compact_ss,$(TIMING_COMPACT_DEF),$(TIMING_COMPACT_RC),ss_100C_1v60); \
	TRACE_PATHS='$(TRACE_revb)' \
	  $(call timing_session,path_trace,revb_ss,$(TIMING_REVB_DEF),$(TIMING_REVB_RC),ss_100C_1v60); \
	exit $$status

# Read paths and port clock pulses at each corner, and the lane multiplexer's
# delay at the slew and load of the worst port 1 read at ss
timing-reads:
	mkdir -p $(TIMING_REPORT_DIR)
	status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  $(call timing_session,sram_read_timing,compact_$${corner%%_*},$(TIMING_COMPACT_DEF),$(TIMING_COMPACT_RC),$$corner); \
	done; \
	MUX_POINTS=$(TIMING_REPORT_DIR)/compact_ss.mux_points.tcl MUX_CELLS="$(MUX_CELLS)" \
	  $(call timing_session,mux_delay,compact_ss,,,ss_100C_1v60); \
	exit $$status

timing-report: timing-latches timing-trace timing-reads timing-phases

# ------------------------------------------------------------------------------
# Duty cycle
# ------------------------------------------------------------------------------

# Each level's half-cycle paths at ss on its last sign-off run's parasitics:
# label, DEF, sign-off folder, constraints and SRAM macro
PHASE_LEVELS = trig:build/trig/final.def:trig:constraints:$(SRAM) \
               trig_revb:build/trig_revb/final.def:trig_revb:constraints:$(SRAM) \
               trig_metal1:build/metal1_a/final.def:trig_metal1:constraints:$(SRAM) \
               trig_revb_metal1:build/metal1_b/final.def:trig_revb_metal1:constraints:$(SRAM) \
               trig_compact:build/trig_compact/final.def:trig_compact:constraints:$(SRAM) \
               trig_sram32:build/trig_sram32/final.def:trig_sram32:build/sram32/src/constraints:sky130_sram_1kbyte_1rw1r_32x256_8

timing-phases:
	mkdir -p $(TIMING_REPORT_DIR)
	status=0; \
	for level in $(PHASE_LEVELS); do \
	  set -- $$(echo $$level | tr : ' '); label=$$1; def=$$2; run=$$3; sdc_dir=$$4; macro=$$5; \
	  LAYOUT=$(PROJECT_DIR)/$$def SPEF=$(PROJECT_DIR)/build/signoff/$$run/parasitics/ss_100C_1v60.spef \
	    TIMING_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_DIR)/lib/$${macro}_TT_1p8V_25C.lib" \
	    TIMING_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$$macro.lef" TIMING_SDC=$(PROJECT_DIR)/$$sdc_dir/trig_func.sdc \
	    REPORT_DIR=$(TIMING_REPORT_DIR) TIMING_LABEL=$$label \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/phase_slack.tcl \
	    > $(TIMING_REPORT_DIR)/$$label.phase_slack.log 2>&1 || status=1; \
	  grep -E "phase|PHASE|FAIL|Error" $(TIMING_REPORT_DIR)/$$label.phase_slack.log; \
	done; \
	exit $$status
