# ===========================================================================
# scan_flush.mk : scan shift simulation of the final netlists
# ===========================================================================

include $(ROOT)/tools/sim.mk
include $(ROOT)/mk/revision.mk

SCAN_FLUSH_DIR     := $(REVISION_DIR)/scan_flush
SCAN_FLUSH_SCRIPTS := $(ROOT)/scripts/scan_flush
SCAN_FLUSH_SEED    ?= 1

SCAN_FLUSH_CHANNEL_NETLIST ?= $(call revision_final,bb_channel).v
SCAN_FLUSH_TOP_NETLIST     ?= $(call revision_final,bb_top).v

# The synchronizers are named from the RTL.
SCAN_FLUSH_CHANNEL_RTL := $(channel_SOURCES)
SCAN_FLUSH_TOP_RTL     := $(top_SOURCES)

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
SCAN_FLUSH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
scan_flush_srams  = $(foreach macro,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------
# $(call scan_flush_run,DIR,DESIGN,NETLISTS,MACROS,SOURCES,HOLDS) traces the
# chains, writes the harness and shifts. Each step leaves its exit status
# behind, so that the self-test can judge a run that is meant to fail.
define scan_flush_run
	rm -rf $(1)
	mkdir -p $(1)
	{ python3 -B $(SCAN_FLUSH_SCRIPTS)/trace_chains.py $(addprefix --netlist ,$(abspath $(3))) --top $(2) \
	    --sdc $(ROOT)/constraints/$(2).shift.sdc --models $(SCAN_FLUSH_CELLS) $(call scan_flush_srams,$(4)) \
	    --rtl $(5) --json $(1)/chains.json > $(1)/trace.log 2>&1; echo $$? > $(1)/trace.status; }
	python3 -B $(SCAN_FLUSH_SCRIPTS)/make_harness.py --chains $(1)/chains.json \
	    --sdc $(ROOT)/constraints/$(2).shift.sdc $(if $(6),--hold $(6)) --out $(1)/scan_flush_harness.sv
	printf '%s\n' $(SCAN_FLUSH_SCRIPTS)/scan_flush_check.sv $(1)/scan_flush_harness.sv $(abspath $(3)) \
	    $(SCAN_FLUSH_CELLS) $(call scan_flush_srams,$(4)) > $(1)/files.f
	{ cd $(1) && $(call gate_sim,scan_flush_harness,$(1)/files.f,+seed=$(SCAN_FLUSH_SEED)) \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; }
endef

# Passes only on a clean trace and a shift in which every chain passed.
define scan_flush_verdict
	cat $(1)/trace.log
	sed -n '/^chain  *traced/,$$p' $(1)/sim.log
	test "$$(cat $(1)/trace.status)" = 0
	test "$$(cat $(1)/sim.status)" = 0
	grep -q '^scan flush: PASS' $(1)/sim.log
endef

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
# In shift mode the top's reset bypass passes the held reset pin to the
# channel, so the channel alone gets rst_n held inactive too.
.PHONY: scan-flush scan-flush-channel scan-flush-top scan-flush-selftest
scan-flush: scan-flush-channel scan-flush-top

scan-flush-channel: $(call revision_layouts,$(SCAN_FLUSH_CHANNEL_NETLIST))
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/channel,bb_channel,$(SCAN_FLUSH_CHANNEL_NETLIST),$(channel_MACROS),$(SCAN_FLUSH_CHANNEL_RTL),rst_n=1)
	$(call scan_flush_verdict,$(SCAN_FLUSH_DIR)/channel)

scan-flush-top: $(call revision_layouts,$(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_CHANNEL_NETLIST))
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/top,bb_top,$(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_CHANNEL_NETLIST),$(channel_MACROS) $(top_MACROS),$(SCAN_FLUSH_TOP_RTL),)
	$(call scan_flush_verdict,$(SCAN_FLUSH_DIR)/top)

# ---------------------------------------------------------------------------
# Self-test on planted faults
# ---------------------------------------------------------------------------
# Each case plants faults in a copy of a final netlist. The shift must fail,
# every expected fault must be reported, and nothing else may fail. The top
# case leaves the core reset synchronizer in the reset path, which must fail
# exactly the clk chains, and moves one flop to another clock, which only
# the trace can see while the simulated clocks run in phase.
SCAN_FLUSH_CASE := $(ROOT)/tests/cases/scan_flush
SCAN_FLUSH_TEST := $(SCAN_FLUSH_DIR)/selftest

# $(call scan_flush_expect,DIR,FAULTS)
define scan_flush_expect
	test "$$(cat $(1)/sim.status)" != 0 || { echo "scan flush passed $(1)"; exit 1; }
	grep -h '^FAIL' $(1)/trace.log $(1)/sim.log > $(1)/faults.txt || true
	while read -r fault; do \
	    grep -qF -- "$$fault" $(1)/faults.txt || { echo "scan flush missed: $$fault"; exit 1; }; \
	done < $(2)
	! grep -v -F -f $(2) $(1)/faults.txt || { echo "scan flush failed on faults not planted"; exit 1; }
	@echo "scan flush failed $(notdir $(1)) on all $$(wc -l < $(2)) expected faults and no other"
endef

scan-flush-selftest: $(call revision_layouts,$(SCAN_FLUSH_CHANNEL_NETLIST) $(SCAN_FLUSH_TOP_NETLIST))
	$(call scan_flush_run,$(SCAN_FLUSH_TEST)/channel_good,bb_channel,$(SCAN_FLUSH_CHANNEL_NETLIST),$(channel_MACROS),$(SCAN_FLUSH_CHANNEL_RTL),rst_n=1)
	python3 -B $(SCAN_FLUSH_SCRIPTS)/edit_netlist.py --netlist $(SCAN_FLUSH_CHANNEL_NETLIST) \
	    --chains $(SCAN_FLUSH_TEST)/channel_good/chains.json --recipe $(SCAN_FLUSH_CASE)/bad_channel.recipe \
	    --out $(SCAN_FLUSH_TEST)/bb_channel.v
	$(call scan_flush_run,$(SCAN_FLUSH_TEST)/channel,bb_channel,$(SCAN_FLUSH_TEST)/bb_channel.v,$(channel_MACROS),$(SCAN_FLUSH_CHANNEL_RTL),rst_n=1)
	$(call scan_flush_expect,$(SCAN_FLUSH_TEST)/channel,$(SCAN_FLUSH_CASE)/bad_channel.faults)
	$(call scan_flush_run,$(SCAN_FLUSH_TEST)/top_good,bb_top,$(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_CHANNEL_NETLIST),$(channel_MACROS) $(top_MACROS),$(SCAN_FLUSH_TOP_RTL),)
	python3 -B $(SCAN_FLUSH_SCRIPTS)/edit_netlist.py --netlist $(SCAN_FLUSH_TOP_NETLIST) \
	    --chains $(SCAN_FLUSH_TEST)/top_good/chains.json --recipe $(SCAN_FLUSH_CASE)/bad_top.recipe \
	    --out $(SCAN_FLUSH_TEST)/bb_top.v
	$(call scan_flush_run,$(SCAN_FLUSH_TEST)/top,bb_top,$(SCAN_FLUSH_TEST)/bb_top.v $(SCAN_FLUSH_CHANNEL_NETLIST),$(channel_MACROS) $(top_MACROS),$(SCAN_FLUSH_TOP_RTL),)
	$(call scan_flush_expect,$(SCAN_FLUSH_TEST)/top,$(SCAN_FLUSH_CASE)/bad_top.faults)
