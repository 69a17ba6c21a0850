# ===========================================================================
# cells.mk : placed cells by class and origin, and clock skew
# ===========================================================================

include $(ROOT)/mk/revision.mk

CELLS_DIR     := $(REVISION_DIR)/cells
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
	        --def $(call revision_final,$$level).def --verilog $(call revision_final,$$level).v \
	        $(call revision_synth_args,$$level) --out $(CELLS_DIR)/$$level.txt || status=1; \
	done; \
	exit $$status

cells-selftest:
	rm -rf $(CELLS_DIR)/selftest
	python3 $(CELLS_SCRIPTS)/selftest.py --cases $(CELLS_CASES)/expected_faults.txt --out $(CELLS_DIR)/selftest \
	    python3 $(CELLS_SCRIPTS)/count_cells.py --level tiny --synth $(CELLS_CASES)/synth.v --out '{out}/{name}.txt'

# ---------------------------------------------------------------------------
# Origin of the placed cells
# ---------------------------------------------------------------------------
# Each stage database of a level is listed, and every final cell is traced
# to the stage that inserted it. The final database is timed at the slow
# corner in function mode with the level's delivered SPEF, as filled timing
# times it. The layouts are read as they stand.
ORIGIN_DIR     := $(CELLS_DIR)/origin
ORIGIN_STAGES  := 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
                  3_5_place_dp 3_6_place_repair_timing 4_1_cts 5_1_grt 5_2_detail_route 5_2_eco
ORIGIN_THREADS ?= 4

# origin_list DATABASE LIST
origin_list = CELLS_DB=$(1) CELLS_OUT=$(2) $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/stage_cells.tcl

# origin_level SHORT DESIGN
define origin_level
.PHONY: cell-origin-$(2)
cell-origin-$(2):
	rm -rf $(ORIGIN_DIR)/$(2) $(ORIGIN_DIR)/$(2).txt
	mkdir -p $(ORIGIN_DIR)/$(2)
	for stage in $(ORIGIN_STAGES); do \
	    $$(call origin_list,$$($(1)_RESULTS)/$$$$stage.odb,$(ORIGIN_DIR)/$(2)/$$$$stage.txt) \
	        >> $(ORIGIN_DIR)/$(2)/stages.log 2>&1 || { grep '^FAIL' $(ORIGIN_DIR)/$(2)/stages.log; exit 1; }; \
	done
	$$(call origin_list,$(call revision_results,$(2))/6_final.odb,$(ORIGIN_DIR)/$(2)/6_final.txt) \
	    >> $(ORIGIN_DIR)/$(2)/stages.log 2>&1 || { grep '^FAIL' $(ORIGIN_DIR)/$(2)/stages.log; exit 1; }
	CELLS_LIBS="$$(call revision_views,$$($(1)_SLOW))" CELLS_ODB=$(call revision_results,$(2))/6_final.odb \
	CELLS_SPEF=$(REVISION_DIR)/views/$(2)/$(2).max.spef \
	CELLS_SDC=$(ROOT)/constraints/$(2).func.sdc CELLS_OUT=$(ORIGIN_DIR)/$(2)/slack.txt CELLS_THREADS=$(ORIGIN_THREADS) \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/cell_slack.tcl > $(ORIGIN_DIR)/$(2)/slack.log 2>&1 \
	    || { grep '^FAIL' $(ORIGIN_DIR)/$(2)/slack.log; exit 1; }
	python3 $(CELLS_SCRIPTS)/cell_origin.py --level $(2) --stages $(ORIGIN_DIR)/$(2) \
	    --def $(call revision_final,$(2)).def --verilog $(call revision_final,$(2)).v $$(call revision_synth_args,$(2)) \
	    --slack $(ORIGIN_DIR)/$(2)/slack.txt --out $(ORIGIN_DIR)/$(2).txt
endef
$(eval $(call origin_level,channel,bb_channel))
$(eval $(call origin_level,top,bb_top))

.PHONY: cell-origin cell-origin-selftest
cell-origin: cell-origin-bb_channel cell-origin-bb_top

# The listing must refuse a missing database, and the tracing each of its
# cases: a missing stage list, a line of three fields and a hold cell that
# the routed repair's list lacks.
cell-origin-selftest:
	rm -rf $(ORIGIN_DIR)/selftest
	mkdir -p $(ORIGIN_DIR)/selftest
	if CELLS_DB=$(ORIGIN_DIR)/selftest/absent.odb CELLS_OUT=$(ORIGIN_DIR)/selftest/absent.txt \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/stage_cells.tcl > $(ORIGIN_DIR)/selftest/absent_db.log 2>&1; then \
	    echo "cell-origin-selftest: a missing database was listed"; exit 1; \
	fi
	grep '^FAIL stage-cells: input missing' $(ORIGIN_DIR)/selftest/absent_db.log
	python3 $(CELLS_SCRIPTS)/selftest.py --cases $(CELLS_CASES)/origin_faults.txt --out $(ORIGIN_DIR)/selftest/cases \
	    python3 $(CELLS_SCRIPTS)/cell_origin.py --level tiny --stages '{cases}/origin' --def '{cases}/good.def' \
	    --verilog '{cases}/good.v' --synth '{cases}/synth.v' --slack '{cases}/origin/slack.txt' --out '{out}/{name}.txt'

# ---------------------------------------------------------------------------
# Skew between clk and axi_clk
# ---------------------------------------------------------------------------
# The top's final layout is timed in function mode at each corner, with
# extracted parasitics and the channel's timing views, as flat timing does.
# The check fails when the measured window is narrower than the one that
# the integration notes state (section 3.1).
SKEW_DIR := $(CELLS_DIR)/clock_skew
skew_env = SKEW_CORNER=$(1) SKEW_OUT=$(2) SKEW_DESIGN=bb_top SKEW_CORE_CLOCK=clk SKEW_HOST_CLOCK=axi_clk \
    SKEW_LIBS="$(call flat_top_LIBS,$(1))" SKEW_NETLIST=$(call revision_final,bb_top).v \
    SKEW_SPEF=$(call flat_top_SPEF,$(1)) SKEW_SDC=$(ROOT)/constraints/bb_top.func.sdc

# Slow cells take maximum RC, fast cells minimum RC.
skew_rc_slow := max
skew_rc_fast := min

# skew_session CORNER
define skew_session
.PHONY: clock-skew-$(1)
clock-skew-$(1): $(REVISION_DIR)/flat_timing/spef/bb_top.$(skew_rc_$(1)).spef
	mkdir -p $(SKEW_DIR)/$(1)
	-$$(call skew_env,$(1),$(SKEW_DIR)/$(1)) \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/clock_skew.tcl > $(SKEW_DIR)/$(1)/session.log 2>&1
endef
$(foreach corner,slow fast,$(eval $(call skew_session,$(corner))))

.PHONY: clock-skew clock-skew-selftest
clock-skew: clock-skew-slow clock-skew-fast
	python3 $(CELLS_SCRIPTS)/skew_window.py --stated doc/integration.rst $(SKEW_DIR)/slow/skew.txt $(SKEW_DIR)/fast/skew.txt

# Each case must fail with its own fault. The sessions run on the slow
# corner's layout with a wrong clock name and without parasitics.
clock-skew-selftest: $(REVISION_DIR)/flat_timing/spef/bb_top.max.spef
	rm -rf $(SKEW_DIR)/selftest
	mkdir -p $(SKEW_DIR)/selftest
	-$(call skew_env,slow,$(SKEW_DIR)/selftest/wrong_clock) SKEW_HOST_CLOCK=axi_clock \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/clock_skew.tcl > $(SKEW_DIR)/selftest/wrong_clock.log 2>&1
	-$(call skew_env,slow,$(SKEW_DIR)/selftest/missing_spef) SKEW_SPEF=$(SKEW_DIR)/selftest/absent.spef \
	    $(PNR_EXE) -exit -no_splash $(CELLS_SCRIPTS)/clock_skew.tcl > $(SKEW_DIR)/selftest/missing_spef.log 2>&1
	python3 $(CELLS_SCRIPTS)/selftest.py --cases $(CELLS_CASES)/skew_faults.txt --out $(SKEW_DIR)/selftest/cases \
	    python3 $(CELLS_SCRIPTS)/skew_window.py
