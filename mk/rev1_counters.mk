# ===========================================================================
# rev1_counters.mk : revision 1 channel counters at their ceiling
# ===========================================================================

include $(ROOT)/tools/sim.mk

REV1_COUNTERS_DIR  := $(BUILD)/rev1/counters
REV1_COUNTERS_CASE := $(ROOT)/tests/cases/rev1_counters
REV1_COUNTERS_SRC  := $(BUILD)/rev1/src
REV1_COUNTERS_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The revision's layout is never remade from here, so the netlists are read
# as they stand.
REV1_COUNTERS_NETLIST := $(BUILD)/rev1/bb_channel/final/bb_channel.v
REV1_COUNTERS_RTL     := $(patsubst $(ROOT)/%,$(REV1_COUNTERS_SRC)/%,$(channel_SOURCES))

# Release 1.4, whose counters wrap
REV1_COUNTERS_OLD_NETLIST := $(BUILD)/bb_channel/final/bb_channel.v
REV1_COUNTERS_OLD_RTL     := $(channel_SOURCES)

# The SRAM models need FUNCTIONAL, since specify is off
REV1_COUNTERS_MODELS := +define+FUNCTIONAL \
                        $(REV1_COUNTERS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(REV1_COUNTERS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                        $(REV1_COUNTERS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(foreach macro,$(channel_MACROS),$(REV1_COUNTERS_KIT)/sg13g2_sram/verilog/$(macro).v)

# The bench's expected counts come from the revision's model
REV1_COUNTERS_BENCH := $(REV1_COUNTERS_SRC)/model/ch_model_pkg.sv $(REV1_COUNTERS_CASE)/rev1_counters_tb.sv

# ---------------------------------------------------------------------------
# Run and verdicts
# ---------------------------------------------------------------------------
# $(call rev1_counters_run,DIR,DESIGN FILES,PRELOAD) leaves the exit status
# behind, so that the self-test can judge a run that is meant to fail.
define rev1_counters_run
	rm -rf $(1)
	mkdir -p $(1)
	for file in $(2) $(REV1_COUNTERS_BENCH); do \
	    test -f $$file || { echo "rev1-counters: $$file is missing"; exit 1; }; \
	done
	printf '%s\n' $(REV1_COUNTERS_MODELS) $(2) $(REV1_COUNTERS_CASE)/$(3).sv $(REV1_COUNTERS_BENCH) > $(1)/files.f
	{ cd $(1) && $(call gate_sim,rev1_counters_tb,$(1)/files.f,) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; }
endef

# $(call rev1_counters_pass,DIR,NAME)
define rev1_counters_pass
	@grep '^rev1 counters' $(1)/sim.log || true
	@if [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q '^rev1 counters: PASS' $(1)/sim.log \
	    && ! grep -q 'rev1 counters: FAIL' $(1)/sim.log; then \
	    echo "$(2): PASS"; \
	else \
	    echo "$(2): FAIL, see $(1)/sim.log"; exit 1; \
	fi
endef

# $(call rev1_counters_caught,DIR,NAME): the run must fail on a wrapped count
# and not on a preload or a run that went wrong
define rev1_counters_caught
	@grep '^rev1 counters' $(1)/sim.log || true
	@if [ "$$(cat $(1)/sim.status)" = 0 ] || grep -q '^rev1 counters: PASS' $(1)/sim.log \
	    || ! grep -q 'rev1 counters: FAIL CH_MISSED after a push and a pop at FFFE reads 00000000' $(1)/sim.log \
	    || ! grep -q 'rev1 counters: FAIL CH_LOST past its ceiling reads 0000' $(1)/sim.log \
	    || ! grep -q 'rev1 counters: FAIL CH_ABORTS past its ceiling reads 0000' $(1)/sim.log \
	    || grep -q 'rev1 counters: FAIL .*preloaded' $(1)/sim.log \
	    || grep -q 'rev1 counters: FAIL \(bench\|no measurement\|record stream\|seed\|watchdog\)' $(1)/sim.log; then \
	    echo "$(2): the check did not fail on the wrapping counters as it must, see $(1)/sim.log"; exit 1; \
	fi
	@echo "$(2): failed on the wrapping counters, as it must"
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: rev1-counters rev1-counters-rtl rev1-counters-netlist rev1-counters-selftest
rev1-counters: rev1-counters-rtl rev1-counters-netlist

rev1-counters-rtl: rev1-sources
	$(call rev1_counters_run,$(REV1_COUNTERS_DIR)/rtl,$(REV1_COUNTERS_RTL),preload_rtl)
	$(call rev1_counters_pass,$(REV1_COUNTERS_DIR)/rtl,rev1-counters-rtl)

rev1-counters-netlist: rev1-sources
	$(call rev1_counters_run,$(REV1_COUNTERS_DIR)/netlist,$(REV1_COUNTERS_NETLIST),preload_netlist)
	$(call rev1_counters_pass,$(REV1_COUNTERS_DIR)/netlist,rev1-counters-netlist)

# Release 1.4's RTL and final netlist, where all three counters wrap
rev1-counters-selftest: rev1-sources
	$(call rev1_counters_run,$(REV1_COUNTERS_DIR)/selftest/rtl,$(REV1_COUNTERS_OLD_RTL),preload_rtl)
	$(call rev1_counters_caught,$(REV1_COUNTERS_DIR)/selftest/rtl,rev1-counters-selftest rtl)
	$(call rev1_counters_run,$(REV1_COUNTERS_DIR)/selftest/netlist,$(REV1_COUNTERS_OLD_NETLIST),preload_netlist)
	$(call rev1_counters_caught,$(REV1_COUNTERS_DIR)/selftest/netlist,rev1-counters-selftest netlist)
