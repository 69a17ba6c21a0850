# ===========================================================================
# cells.mk : placed cells by class, and clock skew between clk and axi_clk
# ===========================================================================

CELLS_DIR     := $(BUILD)/cells
CELLS_SCRIPTS := $(ROOT)/scripts/cells
CELLS_CASES   := $(ROOT)/tests/cases/cells

# ---------------------------------------------------------------------------
# Cells by class
# ---------------------------------------------------------------------------
# Each level's final layout is counted against its own synthesized netlist,
# which names the design's logic. The layouts are read as they stand and
# never remade from here.
.PHONY: cells cells-selftest
cells:
	mkdir -p $(CELLS_DIR)
	status=0; \
	for level in bb_channel bb_top; do \
	    python3 $(CELLS_SCRIPTS)/count_cells.py --level $$level \
	        --def $(BUILD)/$$level/final/$$level.def --verilog $(BUILD)/$$level/final/$$level.v \
	        --synth $(BUILD)/$$level/synth/$$level.v --out $(CELLS_DIR)/$$level.txt || status=1; \
	done; \
	exit $$status

cells-selftest:
	rm -rf $(CELLS_DIR)/selftest
	python3 $(CELLS_SCRIPTS)/selftest.py --cases $(CELLS_CASES)/expected_faults.txt --out $(CELLS_DIR)/selftest \
	    python3 $(CELLS_SCRIPTS)/count_cells.py --level tiny --synth $(CELLS_CASES)/synth.v --out '{out}/{name}.txt'

# ---------------------------------------------------------------------------
# Skew between clk and axi_clk
# ---------------------------------------------------------------------------
# The top's final layout is timed in function mode at each corner, with
# extracted parasitics and the channel's timing views, as flat timing does.
SKEW_DIR := $(CELLS_DIR)/clock_skew
skew_env = SKEW_CORNER=$(1) SKEW_OUT=$(2) SKEW_DESIGN=bb_top SKEW_CORE_CLOCK=clk SKEW_HOST_CLOCK=axi_clk \
    SKEW_LIBS="$(call flat_top_LIBS,$(1))" SKEW_NETLIST=$(top_FINAL)/bb_top.v \
    SKEW_SPEF=$(call flat_top_SPEF,$(1)) SKEW_SDC=$(ROOT)/constraints/bb_top.func.sdc

# Slow cells take maximum RC, fast cells minimum RC.
skew_rc_slow := max
skew_rc_fast := min

# skew_session CORNER
define skew_session
.PHONY: clock-skew-$(1)
clock-skew-$(1): $(BUILD)/flat_timing/spef/bb_top.$(skew_rc_$(1)).spef
	mkdir -p $(SKEW_DIR)/$(1)
	-$$(call skew_env,$(1),$(SKEW_DIR)/$(1)) \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/clock_skew.tcl > $(SKEW_DIR)/$(1)/session.log 2>&1
endef
$(foreach corner,slow fast,$(eval $(call skew_session,$(corner))))

.PHONY: clock-skew clock-skew-selftest
clock-skew: clock-skew-slow clock-skew-fast
	python3 $(CELLS_SCRIPTS)/skew_window.py $(SKEW_DIR)/slow/skew.txt $(SKEW_DIR)/fast/skew.txt

# Each case must fail with its own fault. The sessions run on the slow
# corner's layout with a wrong clock name and without parasitics.
clock-skew-selftest: $(BUILD)/flat_timing/spef/bb_top.max.spef
	rm -rf $(SKEW_DIR)/selftest
	mkdir -p $(SKEW_DIR)/selftest
	-$(call skew_env,slow,$(SKEW_DIR)/selftest/wrong_clock) SKEW_HOST_CLOCK=axi_clock \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/clock_skew.tcl > $(SKEW_DIR)/selftest/wrong_clock.log 2>&1
	-$(call skew_env,slow,$(SKEW_DIR)/selftest/missing_spef) SKEW_SPEF=$(SKEW_DIR)/selftest/absent.spef \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/clock_skew.tcl > $(SKEW_DIR)/selftest/missing_spef.log 2>&1
	python3 $(CELLS_SCRIPTS)/selftest.py --cases $(CELLS_CASES)/skew_faults.txt --out $(SKEW_DIR)/selftest/cases \
	    python3 $(CELLS_SCRIPTS)/skew_window.py
