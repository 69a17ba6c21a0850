# ===========================================================================
# reset_x.mk : four-state reset check of the final netlists
# ===========================================================================

include $(ROOT)/tools/sim.mk
include $(ROOT)/mk/revision.mk

RESET_X_DIR     := $(REVISION_DIR)/reset_x
RESET_X_SCRIPTS := $(ROOT)/scripts/reset_x
RESET_X_CASES   := $(ROOT)/tests/cases/reset_x/mutants.txt
RESET_X_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------------------
# Netlists and models
# ---------------------------------------------------------------------------
# The routed netlist of each level
reset_x_netlist = $(call revision_final,$(1)).v

RESET_X_CHANNEL_NETLIST ?= $(call reset_x_netlist,bb_channel)
RESET_X_TOP_NETLIST     ?= $(call reset_x_netlist,bb_top)

RESET_X_MODELS := $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(foreach macro,$(channel_MACROS) $(top_MACROS),$(RESET_X_KIT)/sg13g2_sram/verilog/$(macro).v)

# Channel: three SRAMs. Top: five of its own and three in each channel.
RESET_X_CHANNEL_MACROS := 3
RESET_X_TOP_MACROS     := 17

RESET_X_PACKAGE := $(RESET_X_SCRIPTS)/reset_x_pkg.sv

RESET_X_RUN_ARGS ?= +reset_cycles=16 +run_cycles=2000 +single_cycles=500

# ---------------------------------------------------------------------------
# Run and verdicts
# ---------------------------------------------------------------------------
# reset_x_sim DIR, NETLIST, BLOCK OPTIONS, MACRO COUNT, NETLIST FILES, BENCH
# The SRAM models need FUNCTIONAL. Without it their inputs pass through the
# timing checks' delayed nets, which nothing drives once specify is off.
define reset_x_sim
rm -rf $(1)
mkdir -p $(1)
echo "$(2)" > $(1)/netlist.txt
python3 $(RESET_X_SCRIPTS)/make_probes.py --netlist $(2) $(3) --macros $(4) --out $(1)/reset_x_probes.svh
printf '%s\n' +define+FUNCTIONAL +incdir+$(1) $(RESET_X_MODELS) $(5) $(RESET_X_PACKAGE) $(RESET_X_SCRIPTS)/$(6).sv > $(1)/files.f
$(call gate_sim,$(6),$(1)/files.f) $(RESET_X_RUN_ARGS) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.rc
endef

# reset_x_pass DIR, NAME
define reset_x_pass
@grep '^RESET_X' $(1)/sim.log | grep -v ' NOTE ' || true
@if [ "$$(cat $(1)/sim.rc)" = 0 ] && grep -q '^RESET_X PASS' $(1)/sim.log \
    && ! grep -q '^RESET_X FAIL' $(1)/sim.log; then \
    echo "$(2): passed on $$(cat $(1)/netlist.txt)"; \
else \
    echo "$(2): failed on $$(cat $(1)/netlist.txt), see $(1)/sim.log"; exit 1; \
fi
endef

# reset_x_caught DIR, NAME, SIGNALS
define reset_x_caught
@grep '^RESET_X' $(1)/sim.log | grep -v ' NOTE ' || true
@if [ "$$(cat $(1)/sim.rc)" = 0 ] || ! grep -q '^RESET_X FAILED' $(1)/sim.log \
    || grep -q '^RESET_X PASS' $(1)/sim.log; then \
    echo "$(2): the check did not fail the bad netlist, see $(1)/sim.log"; exit 1; \
fi
@for signal in $(3); do \
    grep -qF "RESET_X FAIL $$signal unknown" $(1)/sim.log \
        || { echo "$(2): no unknown reported on $$signal"; exit 1; }; \
done
@echo "$(2): the check failed the bad netlist on $(3)"
endef

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
RESET_X_TOP_BLOCK := --block bb_channel=$(RESET_X_CHANNEL_NETLIST)
RESET_X_TOP_FILES := $(RESET_X_CHANNEL_NETLIST) $(RESET_X_TOP_NETLIST)

.PHONY: reset-x reset-x-channel reset-x-top reset-x-selftest
reset-x: reset-x-channel reset-x-top reset-x-selftest

reset-x-channel: $(call revision_layouts,$(RESET_X_CHANNEL_NETLIST))
	$(call reset_x_sim,$(RESET_X_DIR)/channel,$(RESET_X_CHANNEL_NETLIST),,$(RESET_X_CHANNEL_MACROS),$(RESET_X_CHANNEL_NETLIST),reset_x_channel_tb)
	$(call reset_x_pass,$(RESET_X_DIR)/channel,reset-x-channel)

# The top reads the channel's netlist for module bb_channel.
reset-x-top: $(call revision_layouts,$(RESET_X_TOP_FILES))
	$(call reset_x_sim,$(RESET_X_DIR)/top,$(RESET_X_TOP_NETLIST),$(RESET_X_TOP_BLOCK),$(RESET_X_TOP_MACROS),$(RESET_X_TOP_FILES),reset_x_top_tb)
	$(call reset_x_pass,$(RESET_X_DIR)/top,reset-x-top)

# ---------------------------------------------------------------------------
# Bad netlists
# ---------------------------------------------------------------------------
# Each line of the case file names a level, the register bit whose reset is
# removed, and the signals that must then be reported unknown.
reset_x_case = $(shell awk '$$1 == "$(1)" { $$1 = ""; print }' $(RESET_X_CASES))

RESET_X_CHANNEL_CASE := $(call reset_x_case,channel)
RESET_X_TOP_CASE     := $(call reset_x_case,top)
RESET_X_BAD          := $(RESET_X_DIR)/selftest
RESET_X_BAD_CHANNEL  := $(RESET_X_BAD)/bb_channel.bad.v
RESET_X_BAD_TOP      := $(RESET_X_BAD)/bb_top.bad.v

.PHONY: reset-x-selftest-channel reset-x-selftest-top
reset-x-selftest: reset-x-selftest-channel reset-x-selftest-top

reset-x-selftest-channel: $(call revision_layouts,$(RESET_X_CHANNEL_NETLIST)) $(RESET_X_CASES)
	@test -n "$(RESET_X_CHANNEL_CASE)" || { echo "reset-x-selftest: no channel case"; exit 1; }
	mkdir -p $(RESET_X_BAD)
	python3 $(RESET_X_SCRIPTS)/strip_reset.py --netlist $(RESET_X_CHANNEL_NETLIST) \
	    --register '$(word 1,$(RESET_X_CHANNEL_CASE))' --out $(RESET_X_BAD_CHANNEL)
	$(call reset_x_sim,$(RESET_X_BAD)/channel,$(RESET_X_BAD_CHANNEL),,$(RESET_X_CHANNEL_MACROS),$(RESET_X_BAD_CHANNEL),reset_x_channel_tb)
	$(call reset_x_caught,$(RESET_X_BAD)/channel,reset-x-selftest-channel,$(wordlist 2,99,$(RESET_X_CHANNEL_CASE)))

reset-x-selftest-top: $(call revision_layouts,$(RESET_X_TOP_FILES)) $(RESET_X_CASES)
	@test -n "$(RESET_X_TOP_CASE)" || { echo "reset-x-selftest: no top case"; exit 1; }
	mkdir -p $(RESET_X_BAD)
	python3 $(RESET_X_SCRIPTS)/strip_reset.py --netlist $(RESET_X_TOP_NETLIST) \
	    --register '$(word 1,$(RESET_X_TOP_CASE))' --out $(RESET_X_BAD_TOP)
	$(call reset_x_sim,$(RESET_X_BAD)/top,$(RESET_X_BAD_TOP),$(RESET_X_TOP_BLOCK),$(RESET_X_TOP_MACROS),$(RESET_X_CHANNEL_NETLIST) $(RESET_X_BAD_TOP),reset_x_top_tb)
	$(call reset_x_caught,$(RESET_X_BAD)/top,reset-x-selftest-top,$(wordlist 2,99,$(RESET_X_TOP_CASE)))
