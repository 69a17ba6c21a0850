# ===========================================================================
# flat_timing.mk : flat timing across the channel and the top
# ===========================================================================

include $(ROOT)/mk/revision.mk

FLAT_STAGE   ?= final
FLAT_DIR     := $(REVISION_DIR)/flat_timing
FLAT_SCRIPTS := $(ROOT)/scripts/flat_timing
FLAT_CASES   := $(ROOT)/tests/cases/flat_timing
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_VIEWS   := flat top channel

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
# The final layouts are extracted and timed with propagated clocks. The
# placed ones have no wires and no tree, so they serve only to try the check
# out, on estimates and ideal clocks. They are read as they stand and never
# remade from here, since the flow's export would rewrite them.
ifeq ($(FLAT_STAGE),final)
flat_OUT            := $(FLAT_DIR)
flat_PARASITICS     := extracted
flat_CLOCKS         := propagated
flat_channel_LAYOUT := $(call revision_final,bb_channel)
flat_top_LAYOUT     := $(call revision_final,bb_top)
flat_DEPEND          = $(1)
else ifeq ($(FLAT_STAGE),placed)
flat_OUT            := $(FLAT_DIR)/placed
flat_PARASITICS     := estimated
flat_CLOCKS         := ideal
flat_channel_LAYOUT := $(BUILD)/bb_channel/bb_channel.placed
flat_top_LAYOUT     := $(BUILD)/bb_top/bb_top.placed
flat_DEPEND          =
else
$(error FLAT_STAGE must be final or placed)
endif

flat_SPEF := $(flat_OUT)/spef

# Revision 1's layouts and channel views are read as they stand, and their
# checksums stand in for them (revision.mk).
flat_STAMPED := $(flat_channel_LAYOUT).def $(flat_channel_LAYOUT).v $(flat_top_LAYOUT).def $(flat_top_LAYOUT).v \
                $(foreach corner,$(FLAT_CORNERS),$(REVISION_CHANNEL_VIEWS)/bb_channel_$(corner).lib)

.PHONY: flat-layout
$(flat_OUT)/layout.sha256: flat-layout
	@for file in $(flat_STAMPED); do test -f $$file || { echo "flat-timing: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $@)
	@sha256sum $(flat_STAMPED) | cmp -s - $@ || sha256sum $(flat_STAMPED) > $@

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Slow cells take maximum RC, fast cells minimum RC.
flat_lib_slow := slow_1p08V_125C
flat_lib_fast := fast_1p32V_m40C
flat_rc_slow  := max
flat_rc_fast  := min

flat_flat_LIBS    = $(call corner_libs,$(flat_lib_$(1)),$(channel_MACROS) $(top_MACROS))
flat_top_LIBS     = $(call corner_libs,$(flat_lib_$(1)),$(top_MACROS)) $(REVISION_CHANNEL_VIEWS)/bb_channel_$(1).lib
flat_channel_LIBS = $(call corner_libs,$(flat_lib_$(1)),$(channel_MACROS))

flat_flat_NETLISTS    := $(flat_channel_LAYOUT).v $(flat_top_LAYOUT).v
flat_top_NETLISTS     := $(flat_top_LAYOUT).v
flat_channel_NETLISTS := $(flat_channel_LAYOUT).v

# The netlist is copied out together with its DEF, which stands for both.
flat_flat_LAYOUTS    := $(flat_channel_LAYOUT).def $(flat_top_LAYOUT).def
flat_top_LAYOUTS     := $(flat_top_LAYOUT).def $(foreach corner,$(FLAT_CORNERS),$(REVISION_CHANNEL_VIEWS)/bb_channel_$(corner).lib)
flat_channel_LAYOUTS := $(flat_channel_LAYOUT).def

flat_flat_DESIGN    := bb_top
flat_top_DESIGN     := bb_top
flat_channel_DESIGN := bb_channel

# ===========================================================================
# Parasitics
# ===========================================================================
.PHONY: spef-channel spef-top
spef-channel: $(flat_SPEF)/bb_channel.max.spef $(flat_SPEF)/bb_channel.min.spef
spef-top:     $(flat_SPEF)/bb_top.max.spef $(flat_SPEF)/bb_top.min.spef

# flat_extract LEVEL SHORT
define flat_extract
$(flat_SPEF)/$(1).max.spef $(flat_SPEF)/$(1).min.spef &: $(call flat_DEPEND,$(flat_$(2)_LAYOUT).def) $(FLAT_SCRIPTS)/extract.tcl
	mkdir -p $(flat_SPEF)
	FLAT_LEFS="$$(call revision_views,$$($(2)_LEFS))" FLAT_LIBS="$$(call revision_views,$$($(2)_SLOW))" \
	FLAT_DEF=$(flat_$(2)_LAYOUT).def \
	FLAT_LEVEL=$(1) FLAT_SPEF_DIR=$(flat_SPEF) FLAT_PARASITICS=$(flat_PARASITICS) \
	FLAT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_EXE) -exit -no_splash $(FLAT_SCRIPTS)/extract.tcl > $(flat_SPEF)/$(1).log 2>&1
endef

$(eval $(call flat_extract,bb_channel,channel))
$(eval $(call flat_extract,bb_top,top))

# ===========================================================================
# Timing sessions
# ===========================================================================
# One session for each view, mode and corner. A session that finishes
# writes its verdict, and flat-timing judges them all together, so that a
# failing session does not hide the others.
flat_top_SPEF     = $(flat_SPEF)/bb_top.$(flat_rc_$(1)).spef
flat_channel_SPEF = $(flat_SPEF)/bb_channel.$(flat_rc_$(1)).spef

# flat_session VIEW MODE CORNER
define flat_session
$(flat_OUT)/$(1)/$(2).$(3)/verdict.txt: $(if $(filter channel,$(1)),,$(call flat_top_SPEF,$(3))) \
        $(if $(filter top,$(1)),,$(call flat_channel_SPEF,$(3))) \
        $(call flat_DEPEND,$(flat_$(1)_LAYOUTS)) $(FLAT_SCRIPTS)/sta.tcl $(FLAT_SCRIPTS)/waivers.tcl \
        $(FLAT_SCRIPTS)/ports.tcl \
        $(ROOT)/constraints/$(if $(filter channel,$(1)),bb_channel,bb_top).$(2).sdc
	mkdir -p $$(@D)
	-FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$$(@D) \
	FLAT_LIBS="$$(call flat_$(1)_LIBS,$(3))" FLAT_NETLISTS="$(flat_$(1)_NETLISTS)" \
	FLAT_DESIGN=$(flat_$(1)_DESIGN) FLAT_BLOCK=bb_channel FLAT_BLOCK_CLOCKS=clk \
	FLAT_SPEF=$(if $(filter channel,$(1)),$(call flat_channel_SPEF,$(3)),$(call flat_top_SPEF,$(3))) \
	FLAT_BLOCK_SPEF=$(call flat_channel_SPEF,$(3)) \
	FLAT_SDC=$(ROOT)/constraints/$(if $(filter channel,$(1)),bb_channel,bb_top).$(2).sdc \
	FLAT_CLOCKS=$(flat_CLOCKS) FLAT_PARASITICS=$(flat_PARASITICS) \
	FLAT_WAIVERS=$(FLAT_SCRIPTS)/waivers.tcl FLAT_PORTS=$(FLAT_SCRIPTS)/ports.tcl \
	$(PNR_EXE) -exit -no_splash $(FLAT_SCRIPTS)/sta.tcl > $$(@D)/session.log 2>&1
endef

$(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(eval $(call flat_session,$(view),$(mode),$(corner))))))

flat_SESSIONS := $(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(flat_OUT)/$(view)/$(mode).$(corner))))

# ===========================================================================
# Check
# ===========================================================================
# Each level's own sign-off report is read for comparison where it exists.
FLAT_LEVEL_REPORTS ?= bb_channel=$(call revision_report,bb_channel) bb_top=$(call revision_report,bb_top)

.PHONY: flat-timing flat-timing-placed
flat-timing: $(addsuffix /verdict.txt,$(flat_SESSIONS)) $(FLAT_SCRIPTS)/compare.py
	python3 $(FLAT_SCRIPTS)/compare.py --stage $(FLAT_STAGE) --out $(flat_OUT) \
	    --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --copies 4 $(FLAT_LEAST) \
	    $(addprefix --level-report ,$(FLAT_LEVEL_REPORTS))

flat-timing-placed:
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=placed

# ===========================================================================
# Self-test
# ===========================================================================
# Each case must fail with its own fault, which the unchanged inputs must
# not show. The cases run on the same layouts as the check, in function
# mode at the slow corner.
flat_CASE_DIR := $(flat_OUT)/selftest
flat_CASE_ENV = FLAT_VIEW=flat FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(flat_CASE_DIR)/$(1) \
    FLAT_LIBS="$(call flat_flat_LIBS,slow)" FLAT_DESIGN=bb_top FLAT_BLOCK=bb_channel FLAT_BLOCK_CLOCKS=clk \
    FLAT_SPEF=$(call flat_top_SPEF,slow) FLAT_CLOCKS=$(flat_CLOCKS) FLAT_PARASITICS=$(flat_PARASITICS) \
    FLAT_WAIVERS=$(FLAT_SCRIPTS)/waivers.tcl

.PHONY: flat-timing-selftest
flat-timing-selftest: $(flat_OUT)/flat/func.slow/verdict.txt $(call flat_top_SPEF,slow) $(call flat_channel_SPEF,slow) \
        $(call flat_DEPEND,$(flat_flat_LAYOUTS)) $(FLAT_SCRIPTS)/compare.py
	rm -rf $(flat_CASE_DIR)
	mkdir -p $(flat_CASE_DIR)
	awk '/^\*D_NET/ { nets++ } nets <= 100' $(call flat_channel_SPEF,slow) > $(flat_CASE_DIR)/partial_channel.spef
	-$(call flat_CASE_ENV,tight_clock) FLAT_NETLISTS="$(flat_flat_NETLISTS)" \
	    FLAT_BLOCK_SPEF=$(call flat_channel_SPEF,slow) FLAT_SDC=$(FLAT_CASES)/tight_clock.sdc \
	    $(PNR_EXE) -exit -no_splash $(FLAT_SCRIPTS)/sta.tcl > $(flat_CASE_DIR)/tight_clock.log 2>&1
	-$(call flat_CASE_ENV,missing_spef) FLAT_NETLISTS="$(flat_flat_NETLISTS)" \
	    FLAT_BLOCK_SPEF=$(flat_CASE_DIR)/absent.spef FLAT_SDC=$(ROOT)/constraints/bb_top.func.sdc \
	    $(PNR_EXE) -exit -no_splash $(FLAT_SCRIPTS)/sta.tcl > $(flat_CASE_DIR)/missing_spef.log 2>&1
	-$(call flat_CASE_ENV,partial_spef) FLAT_NETLISTS="$(flat_flat_NETLISTS)" \
	    FLAT_BLOCK_SPEF=$(flat_CASE_DIR)/partial_channel.spef FLAT_SDC=$(ROOT)/constraints/bb_top.func.sdc \
	    $(PNR_EXE) -exit -no_splash $(FLAT_SCRIPTS)/sta.tcl > $(flat_CASE_DIR)/partial_spef.log 2>&1
	-$(call flat_CASE_ENV,missing_block) FLAT_NETLISTS="$(flat_top_LAYOUT).v" \
	    FLAT_BLOCK_SPEF=$(call flat_channel_SPEF,slow) FLAT_SDC=$(ROOT)/constraints/bb_top.func.sdc \
	    $(PNR_EXE) -exit -no_splash $(FLAT_SCRIPTS)/sta.tcl > $(flat_CASE_DIR)/missing_block.log 2>&1
	-$(call flat_CASE_ENV,missing_library) FLAT_NETLISTS="$(flat_flat_NETLISTS)" \
	    FLAT_LIBS="$(filter-out %/$(top_MACROS)_$(flat_lib_slow).lib,$(call flat_flat_LIBS,slow))" \
	    FLAT_BLOCK_SPEF=$(call flat_channel_SPEF,slow) FLAT_SDC=$(ROOT)/constraints/bb_top.func.sdc \
	    $(PNR_EXE) -exit -no_splash $(FLAT_SCRIPTS)/sta.tcl > $(flat_CASE_DIR)/missing_library.log 2>&1
	python3 $(FLAT_SCRIPTS)/compare.py --selftest $(FLAT_CASES)/expected_faults.txt --out $(flat_CASE_DIR) \
	    --base $(flat_OUT)/flat/func.slow

# ===========================================================================
# Port budgets
# ===========================================================================
# The top with its channel views in function mode: setup at the slow
# corner, hold at the fast corner.
FLAT_BUDGET_CASES := $(FLAT_CASES)/budgets

.PHONY: port-budgets port-budgets-selftest
port-budgets: $(flat_OUT)/top/func.slow/verdict.txt $(flat_OUT)/top/func.fast/verdict.txt $(FLAT_SCRIPTS)/budgets.py
	python3 $(FLAT_SCRIPTS)/budgets.py --sdc $(ROOT)/constraints/bb_top.func.sdc \
	    --slow $(flat_OUT)/top/func.slow --fast $(flat_OUT)/top/func.fast > $(flat_OUT)/budgets.txt; \
	    status=$$?; cat $(flat_OUT)/budgets.txt; exit $$status

# Each case must fail: a negative hold slack and a missing group.
port-budgets-selftest: $(FLAT_SCRIPTS)/budgets.py
	for case in negative_hold missing_group; do \
	    if python3 $(FLAT_SCRIPTS)/budgets.py --sdc $(ROOT)/constraints/bb_top.func.sdc \
	        --slow $(FLAT_BUDGET_CASES)/$$case/slow --fast $(FLAT_BUDGET_CASES)/$$case/fast; then \
	        echo "port-budgets-selftest: case $$case passed"; exit 1; \
	    fi; \
	done
	@echo "port-budgets-selftest: every case failed as it must"
