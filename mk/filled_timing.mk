# ===========================================================================
# filled_timing.mk : timing of the filled final databases
# ===========================================================================

include $(ROOT)/mk/revision.mk

FILLED_DIR     := $(REVISION_DIR)/filled_timing
FILLED_SCRIPTS := $(ROOT)/scripts/filled_timing
FILLED_CASES   := $(ROOT)/tests/cases/filled_timing
FILLED_MODES   := func shift
FILLED_CORNERS := slow fast

# One thread a session: make -j4 runs four sessions at once.
FILLED_THREADS ?= 1

# Delivered SPEF of each level and the views' breaker for the self-test
# (views.mk, which is read after this file)
FILLED_SPEF_DIR := $(REVISION_DIR)/views
FILLED_BREAK    := $(ROOT)/scripts/views/break.py

# Corners: slow cells with maximum RC, fast cells with minimum RC, with the
# libraries of the views' sessions
filled_rc_slow   := max
filled_rc_fast   := min
filled_libs_slow := SLOW
filled_libs_fast := FAST

# ===========================================================================
# Sessions
# ===========================================================================
# The router reads the filled final database, the level's delivered SPEF,
# which is its own extraction of that database, and the committed
# constraints, one session for each level, mode and corner.
#
# filled_env SHORT DESIGN CORNER OUT SPEF SDC
filled_env = FILLED_OUT=$(4) FILLED_LIBS="$(call revision_views,$($(1)_$(filled_libs_$(3))))" \
    FILLED_ODB=$(call revision_results,$(2))/6_final.odb \
    FILLED_SPEF=$(5) FILLED_SDC=$(6) FILLED_THREADS=$(FILLED_THREADS)

# filled_session SHORT DESIGN MODE CORNER
define filled_session
$(FILLED_DIR)/$(2)/$(3).$(4)/figures.txt: $(FILLED_SPEF_DIR)/$(2)/$(2).$(filled_rc_$(4)).spef \
        $(ROOT)/constraints/$(2).$(3).sdc $(FILLED_SCRIPTS)/sta.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	-$$(call filled_env,$(1),$(2),$(4),$$(@D),$(FILLED_SPEF_DIR)/$(2)/$(2).$(filled_rc_$(4)).spef,$(ROOT)/constraints/$(2).$(3).sdc) \
	/usr/bin/time -f '%e s' -o $$(@D)/session.time \
	$(PNR_EXE) -exit -no_splash $(FILLED_SCRIPTS)/sta.tcl > $$(@D)/session.log 2>&1
	test -f $$@ || echo "FAIL: session ended early (see session.log)" > $$@
endef

$(foreach mode,$(FILLED_MODES),$(foreach corner,$(FILLED_CORNERS),\
    $(eval $(call filled_session,channel,bb_channel,$(mode),$(corner)))\
    $(eval $(call filled_session,top,bb_top,$(mode),$(corner)))))

# Each level's session figures, which the views' read-back compares with
filled_bb_channel_FIGURES := $(foreach mode,$(FILLED_MODES),$(foreach corner,$(FILLED_CORNERS),\
    $(FILLED_DIR)/bb_channel/$(mode).$(corner)/figures.txt))
filled_bb_top_FIGURES     := $(foreach mode,$(FILLED_MODES),$(foreach corner,$(FILLED_CORNERS),\
    $(FILLED_DIR)/bb_top/$(mode).$(corner)/figures.txt))

# ===========================================================================
# Check
# ===========================================================================
# Fails on negative setup or hold slack, and on a session that did not
# write every figure.

.PHONY: filled-timing
filled-timing: $(filled_bb_channel_FIGURES) $(filled_bb_top_FIGURES) $(FILLED_SCRIPTS)/judge.py
	python3 $(FILLED_SCRIPTS)/judge.py $(addprefix --session ,$(dir $(filled_bb_channel_FIGURES) $(filled_bb_top_FIGURES))) \
	    $(FILLED_LEAST) --out $(FILLED_DIR)/figures.txt

# ===========================================================================
# Self-test
# ===========================================================================
# Each case times the channel in function mode at the slow corner with one
# input spoiled, and must fail with its own fault, which the unspoiled
# session must not show: the clock period cut from 7.519 to 3.760 ns, every
# net of the worst setup path at 20 times its capacitance, the first 100
# nets of the SPEF alone, no SPEF, constraints that end the session, and a
# figures file with an unreadable slack.
filled_CASE_DIR := $(FILLED_DIR)/selftest
filled_BASE     := $(FILLED_DIR)/bb_channel/func.slow
filled_case_out  = $(filled_CASE_DIR)/$(1)/bb_channel/func.slow
filled_case_env  = $(call filled_env,channel,bb_channel,slow,$(call filled_case_out,$(1)),$(2),$(3))

# filled_expect CASE: the judge must fail the case with its expected faults
filled_expect = if python3 $(FILLED_SCRIPTS)/judge.py --session $(call filled_case_out,$(1)) \
        --out $(filled_CASE_DIR)/$(1)/figures.txt > $(filled_CASE_DIR)/$(1)/judge.log 2>&1; then \
        echo "filled-timing-selftest: the case $(1) passed"; exit 1; fi; \
    grep -P '^$(1)\t' $(FILLED_CASES)/expected_faults.txt | cut -f2 > $(filled_CASE_DIR)/$(1)/expected.txt; \
    test -s $(filled_CASE_DIR)/$(1)/expected.txt || { echo "filled-timing-selftest: $(1) has no expected fault"; exit 1; }; \
    while read -r text; do \
        grep -qF "$$text" $(filled_CASE_DIR)/$(1)/figures.txt \
            || { echo "filled-timing-selftest: $(1) did not fail with: $$text"; exit 1; }; \
        ! grep -qF "$$text" $(FILLED_DIR)/selftest/base.txt \
            || { echo "filled-timing-selftest: the unspoiled session shows: $$text"; exit 1; }; \
    done < $(filled_CASE_DIR)/$(1)/expected.txt; \
    echo "filled-timing-selftest: $(1) failed as it must"

filled_SPEF := $(FILLED_SPEF_DIR)/bb_channel/bb_channel.max.spef
filled_SDC  := $(ROOT)/constraints/bb_channel.func.sdc
filled_CASES := short_period worst_path partial_spef missing_spef ended_early unreadable_figure

.PHONY: filled-timing-selftest
filled-timing-selftest: $(filled_BASE)/figures.txt $(filled_SPEF) $(filled_SDC) $(FILLED_SCRIPTS)/sta.tcl \
        $(FILLED_SCRIPTS)/judge.py $(FILLED_BREAK) $(FILLED_CASES)/expected_faults.txt \
        $(FILLED_CASES)/ended_early.sdc
	rm -rf $(filled_CASE_DIR)
	mkdir -p $(addprefix $(filled_CASE_DIR)/,$(filled_CASES))
	python3 $(FILLED_SCRIPTS)/judge.py --session $(filled_BASE) --out $(filled_CASE_DIR)/base.txt \
	    || { echo "filled-timing-selftest: the unspoiled session fails"; exit 1; }
	sed 's/^set clk_period 7\.519$$/set clk_period 3.760/' $(filled_SDC) > $(filled_CASE_DIR)/short_period/short_period.sdc
	grep -q '^set clk_period 3\.760$$' $(filled_CASE_DIR)/short_period/short_period.sdc
	python3 $(FILLED_BREAK) spef --whole-path --scale 20 --source $(filled_SPEF) \
	    --paths $(filled_BASE)/setup_paths.txt --target $(filled_CASE_DIR)/worst_path/worst_path.spef \
	    > $(filled_CASE_DIR)/worst_path/break.log
	awk '/^\*D_NET/ { nets++ } nets <= 100' $(filled_SPEF) > $(filled_CASE_DIR)/partial_spef/partial.spef
	mkdir -p $(call filled_case_out,unreadable_figure)
	sed 's/^\(setup_wns_ns  *\).*/\1n\/a/' $(filled_BASE)/figures.txt > $(call filled_case_out,unreadable_figure)/figures.txt
	-$(call filled_case_env,short_period,$(filled_SPEF),$(filled_CASE_DIR)/short_period/short_period.sdc) \
	    $(PNR_EXE) -exit -no_splash $(FILLED_SCRIPTS)/sta.tcl > $(filled_CASE_DIR)/short_period/session.log 2>&1 & \
	$(call filled_case_env,worst_path,$(filled_CASE_DIR)/worst_path/worst_path.spef,$(filled_SDC)) \
	    $(PNR_EXE) -exit -no_splash $(FILLED_SCRIPTS)/sta.tcl > $(filled_CASE_DIR)/worst_path/session.log 2>&1 & \
	$(call filled_case_env,partial_spef,$(filled_CASE_DIR)/partial_spef/partial.spef,$(filled_SDC)) \
	    $(PNR_EXE) -exit -no_splash $(FILLED_SCRIPTS)/sta.tcl > $(filled_CASE_DIR)/partial_spef/session.log 2>&1 & \
	$(call filled_case_env,missing_spef,$(filled_CASE_DIR)/missing_spef/absent.spef,$(filled_SDC)) \
	    $(PNR_EXE) -exit -no_splash $(FILLED_SCRIPTS)/sta.tcl > $(filled_CASE_DIR)/missing_spef/session.log 2>&1 & \
	wait
	-$(call filled_case_env,ended_early,$(filled_SPEF),$(FILLED_CASES)/ended_early.sdc) \
	    $(PNR_EXE) -exit -no_splash $(FILLED_SCRIPTS)/sta.tcl > $(filled_CASE_DIR)/ended_early/session.log 2>&1
	test -f $(call filled_case_out,ended_early)/figures.txt \
	    || echo "FAIL: session ended early (see session.log)" > $(call filled_case_out,ended_early)/figures.txt
	@$(foreach case,$(filled_CASES),$(call filled_expect,$(case));)
	@echo "filled-timing-selftest: all $(words $(filled_CASES)) spoiled inputs failed the check"
