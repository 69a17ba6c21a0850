# ===========================================================================
# phys.mk : utilization, outline, pins, IR-drop share and EM
# ===========================================================================

include $(ROOT)/mk/revision.mk

PHYS_STAGE   ?= final
PHYS_SCRIPTS := $(ROOT)/scripts/phys
PHYS_CASES   := $(ROOT)/tests/cases/phys

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
# The placed layouts have their grid but no tree, so they serve to try the
# checks out. They are read as they stand and never remade from here.
ifeq ($(PHYS_STAGE),final)
PHYS_DIR         := $(REVISION_DIR)/phys
PHYS_CHANNEL_DEF ?= $(call revision_final,bb_channel).def
PHYS_TOP_DEF     ?= $(call revision_final,bb_top).def
PHYS_CLOCK_TREE  := 1
else ifeq ($(PHYS_STAGE),placed)
PHYS_DIR         := $(BUILD)/phys/placed
PHYS_CHANNEL_DEF ?= $(BUILD)/bb_channel/bb_channel.placed.def
PHYS_TOP_DEF     ?= $(BUILD)/bb_top/bb_top.placed.def
PHYS_CLOCK_TREE  := 0
else
$(error PHYS_STAGE must be final or placed)
endif

# ---------------------------------------------------------------------------
# Settings by level
# ---------------------------------------------------------------------------
# Power comes from a toggle activity of 0.2 on every input. The channels
# draw the power of their own analysis in the top, so the top reads no
# Liberty view of the channel, which would count it twice.
PHYS_ACTIVITY := 0.2
PHYS_SUPPLY   := 1.2
PHYS_LAYER_RC ?=
PHYS_TECH_LEF  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
PHYS_CELL_LEF  = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

phys_channel_DESIGN := bb_channel
phys_channel_DEF     = $(PHYS_CHANNEL_DEF)
phys_channel_LEFS    = $(channel_LEFS)
phys_channel_LIBS    = $(channel_TYP)
phys_channel_NETLIST = $(call revision_synth,bb_channel)
phys_channel_HALO   := 40
phys_channel_TARGET := --target 0.53 --tolerance 0.01
phys_channel_IR_PCT := 2.0
phys_channel_BLOCKS :=

phys_top_DESIGN     := bb_top
phys_top_DEF         = $(PHYS_TOP_DEF)
phys_top_LEFS        = $(call revision_views,$(top_LEFS))
phys_top_LIBS        = $(filter-out $(top_EXTRA_TYP_LIBS),$(top_TYP))
phys_top_NETLIST     = $(call revision_synth,bb_top)
phys_top_HALO       := 10
phys_top_TARGET     :=
phys_top_IR_PCT     := 1.0
phys_top_BLOCKS      = $(PHYS_DIR)/bb_channel/grid/level_power.txt

# ---------------------------------------------------------------------------
# Checks by level
# ---------------------------------------------------------------------------
# phys_level SHORT
#   Every step runs on each call, since the layouts are read as they stand.
define phys_level
.PHONY: phys-$(1) phys-$(1)-facts phys-$(1)-utilization phys-$(1)-outline phys-$(1)-grid
phys-$(1): phys-$(1)-utilization phys-$(1)-outline phys-$(1)-grid

phys-$(1)-facts: $(PLATFORM_LIST)
	@test -f $$(phys_$(1)_DEF) || { echo "phys-$(1): no layout $$(phys_$(1)_DEF)"; exit 1; }
	mkdir -p $(PHYS_DIR)/$$(phys_$(1)_DESIGN)
	PHYS_LEFS="$$(phys_$(1)_LEFS)" PHYS_DEF=$$(phys_$(1)_DEF) PHYS_FACTS=$(PHYS_DIR)/$$(phys_$(1)_DESIGN)/facts.json \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(PHYS_SCRIPTS)/layout_facts.tcl \
	    > $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/facts.log 2>&1 \
	    || { tail -5 $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/facts.log; exit 1; }

phys-$(1)-utilization: phys-$(1)-facts
	@test -f $$(phys_$(1)_NETLIST) || { echo "phys-$(1): no synthesized netlist $$(phys_$(1)_NETLIST)"; exit 1; }
	python3 $(PHYS_SCRIPTS)/utilization.py --facts $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/facts.json \
	    --netlist $$(phys_$(1)_NETLIST) --cell-lef $(PHYS_CELL_LEF) --halo $$(phys_$(1)_HALO) \
	    $$(phys_$(1)_TARGET) --level $$(phys_$(1)_DESIGN) | tee $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/utilization.txt

phys-$(1)-outline: phys-$(1)-facts
	python3 $(PHYS_SCRIPTS)/outline_pins.py --facts $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/facts.json --level $(1) \
	    | tee $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/outline_pins.txt

phys-$(1)-grid: $(PLATFORM_LIST)
	@test -f $$(phys_$(1)_DEF) || { echo "phys-$(1): no layout $$(phys_$(1)_DEF)"; exit 1; }
	rm -rf $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/grid
	mkdir -p $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/grid
	PHYS_LEFS="$$(phys_$(1)_LEFS)" PHYS_LIBS="$$(phys_$(1)_LIBS)" PHYS_DEF=$$(phys_$(1)_DEF) \
	PHYS_SDC=$(ROOT)/constraints/$$(phys_$(1)_DESIGN).func.sdc PHYS_OUT=$(PHYS_DIR)/$$(phys_$(1)_DESIGN)/grid \
	PHYS_ACTIVITY=$(PHYS_ACTIVITY) PHYS_SUPPLY=$(PHYS_SUPPLY) PHYS_CLOCK_TREE=$(PHYS_CLOCK_TREE) \
	PHYS_BLOCK_POWER="$$(phys_$(1)_BLOCKS)" PHYS_LAYER_RC=$(PHYS_LAYER_RC) \
	$(OPENROAD_VIEW_EXE) -exit -no_splash -threads 4 $(PHYS_SCRIPTS)/power_grid.tcl \
	    > $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/grid/grid.log 2>&1 \
	    || { tail -5 $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/grid/grid.log; exit 1; }
	python3 $(PHYS_SCRIPTS)/ir_em.py --results $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/grid --tech-lef $(PHYS_TECH_LEF) \
	    --supply $(PHYS_SUPPLY) --limit-pct $$(phys_$(1)_IR_PCT) --level $$(phys_$(1)_DESIGN) \
	    --power-out $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/grid/level_power.txt \
	    | tee $(PHYS_DIR)/$$(phys_$(1)_DESIGN)/ir_em.txt
endef

$(eval $(call phys_level,channel))
$(eval $(call phys_level,top))

# The top's grid carries the channels' current.
phys-top-grid: phys-channel-grid

.PHONY: phys
phys: phys-channel phys-top

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Every check runs on a bad case and must fail on each planted fault.
PHYS_SELFTEST := $(PHYS_DIR)/selftest

.PHONY: phys-selftest
phys-selftest: $(PLATFORM_LIST)
	rm -rf $(PHYS_SELFTEST)
	mkdir -p $(PHYS_SELFTEST)
	for level in top pins channel; do \
	    PHYS_LEFS="$(channel_LEFS)" PHYS_DEF=$(PHYS_CASES)/bad_$$level.def PHYS_FACTS=$(PHYS_SELFTEST)/$$level.json \
	    $(OPENROAD_VIEW_EXE) -exit -no_splash $(PHYS_SCRIPTS)/layout_facts.tcl > $(PHYS_SELFTEST)/$$level.facts.log 2>&1 \
	        || { echo "phys-selftest: the bad $$level layout was not read"; exit 1; }; \
	done
	! python3 $(PHYS_SCRIPTS)/outline_pins.py --facts $(PHYS_SELFTEST)/top.json --level top \
	    --partition RM_IHPSG13_1P_64x64_c2_bm_bist > $(PHYS_SELFTEST)/outline_top.txt
	! python3 $(PHYS_SCRIPTS)/outline_pins.py --facts $(PHYS_SELFTEST)/pins.json --level top \
	    > $(PHYS_SELFTEST)/outline_pins.txt
	! python3 $(PHYS_SCRIPTS)/outline_pins.py --facts $(PHYS_SELFTEST)/channel.json --level channel \
	    --channel-pins 4 > $(PHYS_SELFTEST)/outline_channel.txt
	! python3 $(PHYS_SCRIPTS)/utilization.py --facts $(PHYS_SELFTEST)/channel.json --netlist $(PHYS_CASES)/bad_netlist.v \
	    --cell-lef $(PHYS_CELL_LEF) --halo 40 --target 0.53 --level bad_channel > $(PHYS_SELFTEST)/utilization.txt
	! python3 $(PHYS_SCRIPTS)/ir_em.py --results $(PHYS_CASES)/bad_grid --tech-lef $(PHYS_TECH_LEF) \
	    --supply $(PHYS_SUPPLY) --limit-pct 1.0 --level bad_grid > $(PHYS_SELFTEST)/ir_em.txt
	! PHYS_LEFS="$(channel_LEFS)" PHYS_LIBS="$(channel_TYP)" PHYS_DEF=$(PHYS_CASES)/bad_channel.def \
	    PHYS_SDC=$(PHYS_CASES)/bad_channel.sdc PHYS_OUT=$(PHYS_SELFTEST)/grid PHYS_ACTIVITY=$(PHYS_ACTIVITY) \
	    PHYS_SUPPLY=$(PHYS_SUPPLY) PHYS_CLOCK_TREE=0 PHYS_BLOCK_POWER= \
	    $(OPENROAD_VIEW_EXE) -exit -no_splash $(PHYS_SCRIPTS)/power_grid.tcl > $(PHYS_SELFTEST)/grid.log 2>&1
	cat $(PHYS_SELFTEST)/*.txt $(PHYS_SELFTEST)/grid.log | grep -E '^FAIL|^Error' > $(PHYS_SELFTEST)/faults.txt
	while read -r fault; do \
	    grep -qF -- "$$fault" $(PHYS_SELFTEST)/faults.txt || { echo "phys-selftest missed: $$fault"; exit 1; }; \
	done < $(PHYS_CASES)/expected_faults.txt
	@echo "phys-selftest: the checks failed the bad cases on all $$(wc -l < $(PHYS_CASES)/expected_faults.txt) planted faults"
