# ===========================================================================
# slews.mk : transitions of both levels' final layouts
# ===========================================================================

include $(ROOT)/mk/revision.mk

SLEW_DIR     := $(REVISION_DIR)/slews
SLEW_SCRIPTS := $(ROOT)/scripts/slews

# Nets over this transition are counted as well as those over the limits
SLEW_THRESHOLD := 0.5

# The limits are those of each level's function-mode constraints.
slew_limit = $(shell sed -n 's/^ *set_max_transition \([0-9.]*\) -$(2)_path .*clk\].*/\1/p' constraints/$(1).func.sdc | head -1)

# slew_level SHORT DESIGN
define slew_level
$$(SLEW_DIR)/$(2)/slews.csv: $$($(1)_RC_DIR)/nets.csv $(SLEW_SCRIPTS)/slews.tcl constraints/$(2).func.sdc
	mkdir -p $$(dir $$@)
	SLEW_LIBS="$$(call revision_views,$$($(1)_SLOW))" SLEW_LEFS="$$(call revision_views,$$($(1)_LEFS))" \
	SLEW_DEF=$$($(1)_RC_DEF) \
	SLEW_SPEF=$$($(1)_RC_DIR)/extracted_max.spef SLEW_SDC=$(ROOT)/constraints/$(2).func.sdc SLEW_CSV=$$@.part \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(SLEW_SCRIPTS)/slews.tcl > $$(dir $$@)slews.log 2>&1 \
	    || { grep '^FAIL' $$(dir $$@)slews.log; exit 1; }
	mv $$@.part $$@

.PHONY: slews-$(1)
slews-$(1): $$(SLEW_DIR)/$(2)/slews.csv $(SLEW_SCRIPTS)/summary.py
	@data=$$(call slew_limit,$(2),data); clock=$$(call slew_limit,$(2),clock); \
	test -n "$$$$data" -a -n "$$$$clock" || { echo "FAIL slews: constraints/$(2).func.sdc sets no transition limits on clk"; exit 1; }; \
	python3 $(SLEW_SCRIPTS)/summary.py --level $(2) --slews $$< --nets $$($(1)_RC_DIR)/nets.csv \
	    --data-limit $$$$data --clock-limit $$$$clock --threshold $(SLEW_THRESHOLD) --out $$(SLEW_DIR)/$(2)/summary.txt
endef

$(eval $(call slew_level,channel,bb_channel))
$(eval $(call slew_level,top,bb_top))

.PHONY: slews
slews: slews-channel slews-top
