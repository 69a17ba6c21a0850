# ===========================================================================
# counters.mk : channel counters at their ceiling
# ===========================================================================

include $(ROOT)/tools/sim.mk

COUNTERS_DIR  := $(BUILD)/counters
COUNTERS_CASE := $(ROOT)/tests/cases/counters
COUNTERS_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

COUNTERS_NETLIST := $(BUILD)/bb_channel/final/bb_channel.v
COUNTERS_RTL     := $(channel_SOURCES)

# Self-test: the channel RTL with counters that wrap at 0xFFFF
COUNTERS_WRAP_DIR := $(COUNTERS_DIR)/selftest/source
COUNTERS_WRAP_RTL := $(patsubst $(ROOT)/rtl/%,$(COUNTERS_WRAP_DIR)/%,$(channel_SOURCES))

# The SRAM models need FUNCTIONAL, since specify is off
COUNTERS_MODELS := +define+FUNCTIONAL \
                        $(COUNTERS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(COUNTERS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                        $(COUNTERS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(foreach macro,$(channel_MACROS),$(COUNTERS_KIT)/sg13g2_sram/verilog/$(macro).v)

# The bench's expected counts come from the model
COUNTERS_BENCH := $(SRC)/model/ch_model_pkg.sv $(COUNTERS_CASE)/counters_tb.sv

# ---------------------------------------------------------------------------
# Run and verdicts
# ---------------------------------------------------------------------------
# $(call counters_run,DIR,DESIGN FILES,PRELOAD) leaves the exit status
# behind, so that the self-test can judge a run that is meant to fail.
define counters_run
	rm -rf $(1)
	mkdir -p $(1)
	for file in $(2) $(COUNTERS_BENCH); do \
	    test -f $$file || { echo "counters: $$file is missing"; exit 1; }; \
	done
	printf '%s\n' $(COUNTERS_MODELS) $(2) $(COUNTERS_CASE)/$(3).sv $(COUNTERS_BENCH) > $(1)/files.f
	{ cd $(1) && $(call gate_sim,counters_tb,$(1)/files.f,) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; }
endef

# $(call counters_pass,DIR,NAME)
define counters_pass
	@grep '^counters' $(1)/sim.log || true
	@if [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q '^counters: PASS' $(1)/sim.log \
	    && ! grep -q 'counters: FAIL' $(1)/sim.log; then \
	    echo "$(2): PASS"; \
	else \
	    echo "$(2): FAIL, see $(1)/sim.log"; exit 1; \
	fi
endef

# $(call counters_caught,DIR,NAME): the run must fail on a wrapped count
# and not on a preload or a run that went wrong
define counters_caught
	@grep '^counters' $(1)/sim.log || true
	@if [ "$$(cat $(1)/sim.status)" = 0 ] || grep -q '^counters: PASS' $(1)/sim.log \
	    || ! grep -q 'counters: FAIL CH_MISSED after a push and a pop at FFFE reads 00000000' $(1)/sim.log \
	    || ! grep -q 'counters: FAIL CH_LOST past its ceiling reads 0000' $(1)/sim.log \
	    || ! grep -q 'counters: FAIL CH_ABORTS past its ceiling reads 0000' $(1)/sim.log \
	    || grep -q 'counters: FAIL .*preloaded' $(1)/sim.log \
	    || grep -q 'counters: FAIL \(bench\|no measurement\|record stream\|seed\|watchdog\)' $(1)/sim.log; then \
	    echo "$(2): the check did not fail on the wrapping counters as it must, see $(1)/sim.log"; exit 1; \
	fi
	@echo "$(2): failed on the wrapping counters, as it must"
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: counters counters-rtl counters-netlist counters-selftest
counters: counters-rtl counters-netlist

counters-rtl: $(SRC_STAMP)
	$(call counters_run,$(COUNTERS_DIR)/rtl,$(COUNTERS_RTL),preload_rtl)
	$(call counters_pass,$(COUNTERS_DIR)/rtl,counters-rtl)

counters-netlist: $(SRC_STAMP) $(COUNTERS_NETLIST)
	$(call counters_run,$(COUNTERS_DIR)/netlist,$(COUNTERS_NETLIST),preload_netlist)
	$(call counters_pass,$(COUNTERS_DIR)/netlist,counters-netlist)

# The RTL with the three ceilings taken out must fail
counters-selftest: $(SRC_STAMP) $(COUNTERS_CASE)/wrap.sed
	rm -rf $(COUNTERS_WRAP_DIR)
	mkdir -p $(COUNTERS_WRAP_DIR)
	cp $(channel_SOURCES) $(COUNTERS_WRAP_DIR)/
	sed -i -f $(COUNTERS_CASE)/wrap.sed $(COUNTERS_WRAP_DIR)/ch_ctrl.sv
	test $$(grep -c "_count *<= [a-z]*_sum\[15:0\];" $(COUNTERS_WRAP_DIR)/ch_ctrl.sv) -eq 3 \
	    || { echo "counters-selftest: wrap.sed did not take out all three ceilings"; exit 1; }
	$(call counters_run,$(COUNTERS_DIR)/selftest/rtl,$(COUNTERS_WRAP_RTL),preload_rtl)
	$(call counters_caught,$(COUNTERS_DIR)/selftest/rtl,counters-selftest)
