# ===========================================================================
# density.mk : layer density of both levels' final GDS
# ===========================================================================

include $(ROOT)/mk/revision.mk

DENSITY_DIR     := $(REVISION_DIR)/density
DENSITY_SCRIPTS := $(ROOT)/scripts/density
DENSITY_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DENSITY_THREADS ?= 3

# ===========================================================================
# Deck run of one level
# ===========================================================================
# The kit's runner is run on the final GDS with the density rules only. The
# GDS is read as it stands and never remade from here.
# density_level SHORT DESIGN
define density_level
$(1)_DENSITY_DIR := $(DENSITY_DIR)/$(2)
$(1)_DENSITY_GDS := $(call revision_final,$(2)).gds

.PHONY: density-layout-$(1)
$$($(1)_DENSITY_DIR)/layout.sha256: density-layout-$(1)
	@test -f $$($(1)_DENSITY_GDS) || { echo "density-$(1): $$($(1)_DENSITY_GDS) is missing"; exit 1; }
	@mkdir -p $$(dir $$@)
	@sha256sum $$($(1)_DENSITY_GDS) | cmp -s - $$@ || sha256sum $$($(1)_DENSITY_GDS) > $$@

# The runner's own verdict is not its exit status alone, so every output
# is kept and the parser judges the run.
$$($(1)_DENSITY_DIR)/deck/runner.log: $$($(1)_DENSITY_DIR)/layout.sha256
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cd $$(@D) && { /usr/bin/time -f '%e s' -o runner.time \
	    $(PYTHON_EXE) $(DENSITY_DECKS)/run_drc.py --path=$$($(1)_DENSITY_GDS) --topcell=$(2) \
	    --run_dir=$$(@D) --density_only --density_thr=$(DENSITY_THREADS) --mp=1 > runner.log.part 2>&1; \
	    echo "runner exit status $$$$?" >> runner.log.part; }
	mv $$(@D)/runner.log.part $$@

.PHONY: density-$(1)
density-$(1): $$($(1)_DENSITY_DIR)/deck/runner.log $(DENSITY_SCRIPTS)/report.py
	python3 $(DENSITY_SCRIPTS)/report.py --level $(2) --run-dir $$($(1)_DENSITY_DIR)/deck \
	    --table $$($(1)_DENSITY_DIR)/density.tsv

# Global densities alone, without the deck's 800 um windows, which take
# the top over an hour. Where the deck has run on the same GDS, its figures
# must be repeated within 0.01 percentage points.
$$($(1)_DENSITY_DIR)/global.tsv: $$($(1)_DENSITY_DIR)/layout.sha256 $(DENSITY_SCRIPTS)/global.py
	$(PYTHON_EXE) $(DENSITY_SCRIPTS)/global.py --gds $$($(1)_DENSITY_GDS) --topcell $(2) --threads $(DENSITY_THREADS) \
	    $$$$(test -f $$($(1)_DENSITY_DIR)/density.tsv && echo --deck-table $$($(1)_DENSITY_DIR)/density.tsv) \
	    --table $$@.part
	mv $$@.part $$@

.PHONY: density-global-$(1)
density-global-$(1): $$($(1)_DENSITY_DIR)/global.tsv

# The deck's 800 um windows and each fill layer's distance from the edge,
# measured in a minute or two, ahead of sign-off's DRC. Fails on a window
# outside the kit's limits.
$$($(1)_DENSITY_DIR)/windows.tsv: $$($(1)_DENSITY_DIR)/layout.sha256 $(DENSITY_SCRIPTS)/windows.py
	$(PYTHON_EXE) $(DENSITY_SCRIPTS)/windows.py --gds $$($(1)_DENSITY_GDS) --topcell $(2) --threads $(DENSITY_THREADS) \
	    --table $$@.part
	mv $$@.part $$@

.PHONY: density-windows-$(1)
density-windows-$(1): $$($(1)_DENSITY_DIR)/windows.tsv
endef

$(eval $(call density_level,channel,bb_channel))
$(eval $(call density_level,top,bb_top))

# The channel's deck run is short, so its global figures are always held
# against it.
$(channel_DENSITY_DIR)/global.tsv: | density-channel

.PHONY: density density-global density-windows
density: density-channel density-top
density-global: density-global-channel density-global-top
density-windows: density-windows-channel density-windows-top

# ===========================================================================
# Self-test
# ===========================================================================
# Copies of the channel's run, each with one part spoiled, must fail the
# parser with their own message: the deck's log cut before its table, and
# the deck's report with markers of a rule that the runner does not name
# (its M2Fil.h markers taken out where it names that rule, a planted one
# where it names none). The global
# figures must fail against a deck table with Metal3 one point higher, and
# the windows on the channel's GDS without its Metal2 fill.
DENSITY_CASES_DIR := $(DENSITY_DIR)/selftest

.PHONY: density-selftest
density-selftest: density-channel $(DENSITY_SCRIPTS)/report.py $(DENSITY_SCRIPTS)/global.py
	rm -rf $(DENSITY_CASES_DIR)
	mkdir -p $(DENSITY_CASES_DIR)
	cp -r $(channel_DENSITY_DIR)/deck $(DENSITY_CASES_DIR)/cut_log
	cp -r $(channel_DENSITY_DIR)/deck $(DENSITY_CASES_DIR)/odd_rules
	sed -i '/Density Report/,$$d' $(DENSITY_CASES_DIR)/cut_log/*_density.log
	python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	    had = "<category>\x27M2Fil.h\x27</category>" in text; \
	    text, count = re.subn(r"<item>(?:(?!</item>).)*?<category>.M2Fil\.h.</category>.*?</item>", "", text, flags=re.S); \
	    item = "<item><tags/><category>\x27M2Fil.h\x27</category><cell>bb_channel</cell><visited>false</visited>" \
	           "<multiplicity>1</multiplicity><comment/><image/><values><value>text: \x27ratio_percent     : 20.000\x27</value>" \
	           "</values></item>"; \
	    category = "<category><name>M2Fil.h</name><description>planted</description><categories/></category>"; \
	    text = text if had else text.replace("<items>", "<items>" + item, 1).replace("<categories>", "<categories>" + category, 1); \
	    assert had or "planted" in text, "no place for a marker"; open(path, "w").write(text)' $(DENSITY_CASES_DIR)/odd_rules/*_density.lyrdb
	for case in cut_log odd_rules; do \
	    if python3 $(DENSITY_SCRIPTS)/report.py --level bb_channel --run-dir $(DENSITY_CASES_DIR)/$$case \
	        --table $(DENSITY_CASES_DIR)/$$case.tsv > $(DENSITY_CASES_DIR)/$$case.log 2>&1; then \
	        echo "density-selftest: the parser passed the case $$case"; exit 1; fi; \
	done
	grep -q 'FAIL density-bb_channel: the deck did not finish' $(DENSITY_CASES_DIR)/cut_log.log
	grep -q "FAIL density-bb_channel: the report's rules .* differ from the runner's" $(DENSITY_CASES_DIR)/odd_rules.log
	awk -F'\t' 'BEGIN { OFS = FS } $$1 == "Metal3" { $$3 += 1 } { print }' $(channel_DENSITY_DIR)/density.tsv \
	    > $(DENSITY_CASES_DIR)/shifted_table.tsv
	if $(PYTHON_EXE) $(DENSITY_SCRIPTS)/global.py --gds $(channel_DENSITY_GDS) --topcell bb_channel \
	    --threads $(DENSITY_THREADS) --deck-table $(DENSITY_CASES_DIR)/shifted_table.tsv \
	    --table $(DENSITY_CASES_DIR)/shifted_global.tsv > $(DENSITY_CASES_DIR)/shifted_table.log 2>&1; then \
	    echo "density-selftest: the global figures passed a deck table one point off on Metal3"; exit 1; fi
	grep -q 'FAIL density-global: Metal3: .* from the deck' $(DENSITY_CASES_DIR)/shifted_table.log
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    index = layout.find_layer(10, 22); assert index is not None, "no Metal2 fill"; \
	    layout.clear_layer(index); layout.write(sys.argv[2])' $(channel_DENSITY_GDS) $(DENSITY_CASES_DIR)/no_metal2_fill.gds
	if $(PYTHON_EXE) $(DENSITY_SCRIPTS)/windows.py --gds $(DENSITY_CASES_DIR)/no_metal2_fill.gds --topcell bb_channel \
	    --threads $(DENSITY_THREADS) --table $(DENSITY_CASES_DIR)/no_metal2_fill.tsv \
	    > $(DENSITY_CASES_DIR)/no_metal2_fill.log 2>&1; then \
	    echo "density-selftest: the windows passed the channel without its Metal2 fill"; exit 1; fi
	grep -q 'FAIL density-windows: Metal2: [1-9][0-9]* windows under 25%' $(DENSITY_CASES_DIR)/no_metal2_fill.log
	rm $(DENSITY_CASES_DIR)/no_metal2_fill.gds
	@echo "density-selftest: all four spoiled inputs failed as they must"
