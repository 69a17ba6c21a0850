# ===========================================================================
# rc_corr.mk : layer RC fit and parasitics correlation
# ===========================================================================

include $(ROOT)/mk/revision.mk

RC_DIR        := $(REVISION_DIR)/rc_corr
RC_SCRIPTS    := $(ROOT)/scripts/rc_corr
RC_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
RC_LAYERS     := Metal2 Metal3 Metal4 Metal5
RC_PATHS      := 200

# Sign-off times setup at the slow corner with max RC, which scales every
# capacitance of the nominal rules by 1.12.
RC_CAP_SCALE  := 1.12

# Slack error allowed under the fitted values: 1% of the 7.519 ns period
# on average and 5% on any one path
RC_MEAN_BOUND := 0.075
RC_MAX_BOUND  := 0.376

# Error allowed on each path's data delay and each layer's capacitance, in %
RC_DELAY_BOUND := 5
RC_LAYER_BOUND := 5

# Global-route settings under test
RC_FASTROUTE ?= $(ROOT)/flow/common/fastroute.tcl

# The routing layers of both levels' configurations
RC_ROUTING := MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# ===========================================================================
# Extraction, estimates and timing of one level
# ===========================================================================
# rc_level SHORT DESIGN
define rc_level
$(1)_RC_DIR    := $(RC_DIR)/$(2)
$(1)_RC_DEF    := $(call revision_final,$(2)).def
$(1)_RC_SDC    := $(ROOT)/constraints/$(2).func.sdc
$(1)_RC_STAMP  := $(RC_DIR)/$(2)/layout.sha256
$(1)_RC_LAYER_FILE := $(ROOT)/flow/$(2)/layer_rc.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The final layout is read as it stands. A checksum stands in for it as the
# prerequisite, so that these checks never start the flow that writes it,
# and rerun only when its content changes.
.PHONY: rc-layout-$(1)
$$($(1)_RC_STAMP): rc-layout-$(1)
	@test -f $$($(1)_RC_DEF) || { echo "rc-corr-$(1): $$($(1)_RC_DEF) is missing"; exit 1; }
	@mkdir -p $$(dir $$@)
	@sha256sum $$($(1)_RC_DEF) | cmp -s - $$@ || sha256sum $$($(1)_RC_DEF) > $$@

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
$$($(1)_RC_DIR)/nets.csv: $$($(1)_RC_STAMP) $(RC_SCRIPTS)/extract.py
	mkdir -p $$(dir $$@)
	RC_LEFS="$$(call revision_views,$$($(1)_LEFS))" RC_DEF=$$($(1)_RC_DEF) RC_RULES=$(RC_RULES) \
	RC_CAP_SCALE=$(RC_CAP_SCALE) \
	RC_SPEF=$$($(1)_RC_DIR)/extracted.spef RC_SPEF_MAX=$$($(1)_RC_DIR)/extracted_max.spef RC_NETS=$$@.part \
	$(OPENROAD_VIEW_EXE) -python -exit $(RC_SCRIPTS)/extract.py > $$($(1)_RC_DIR)/extract.log 2>&1 \
	    || { grep '^FAIL' $$($(1)_RC_DIR)/extract.log; exit 1; }
	mv $$@.part $$@

# ---------------------------------------------------------------------------
# Global-route estimates
# ---------------------------------------------------------------------------
$$($(1)_RC_DIR)/estimate/fit.spef: $$($(1)_RC_STAMP) $$($(1)_RC_LAYER_FILE) $(RC_FASTROUTE) $(RC_SCRIPTS)/estimate.tcl
	rm -rf $$(dir $$@)
	mkdir -p $$(dir $$@)
	RC_LIBS="$$(call revision_views,$$($(1)_SLOW))" RC_LEFS="$$(call revision_views,$$($(1)_LEFS))" \
	RC_DEF=$$($(1)_RC_DEF) RC_SDC=$$($(1)_RC_SDC) \
	RC_FILES="platform $(PLATFORM_DIR)/setRC.tcl fit $$($(1)_RC_LAYER_FILE)" RC_LAYERS="$(RC_LAYERS)" \
	RC_OUT=$$(dir $$@) RC_FASTROUTE=$(RC_FASTROUTE) ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(2) $(RC_ROUTING) \
	$(PNR_EXE) -exit -no_splash $(RC_SCRIPTS)/estimate.tcl > $$(dir $$@)estimate.log 2>&1 \
	    || { grep '^FAIL' $$(dir $$@)estimate.log; exit 1; }

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
$$($(1)_RC_DIR)/paths.csv: $$($(1)_RC_DIR)/nets.csv $$($(1)_RC_DIR)/estimate/fit.spef $(RC_SCRIPTS)/timing.tcl
	RC_LIBS="$$(call revision_views,$$($(1)_SLOW))" RC_LEFS="$$(call revision_views,$$($(1)_LEFS))" \
	RC_DEF=$$($(1)_RC_DEF) RC_SDC=$$($(1)_RC_SDC) \
	RC_SETS="extracted $$($(1)_RC_DIR)/extracted_max.spef platform $$($(1)_RC_DIR)/estimate/platform.spef \
	         fit $$($(1)_RC_DIR)/estimate/fit.spef" \
	RC_PATHS=$(RC_PATHS) RC_CSV=$$@.part RC_REPORTS=$$($(1)_RC_DIR)/reports \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(RC_SCRIPTS)/timing.tcl > $$($(1)_RC_DIR)/timing.log 2>&1 \
	    || { grep '^FAIL' $$($(1)_RC_DIR)/timing.log; exit 1; }
	mv $$@.part $$@

# ---------------------------------------------------------------------------
# Correlation
# ---------------------------------------------------------------------------
.PHONY: rc-corr-$(1)
rc-corr-$(1): $$($(1)_RC_DIR)/paths.csv $(RC_SCRIPTS)/report.py
	python3 $(RC_SCRIPTS)/report.py --level $(2) --paths $$< --nets $$($(1)_RC_DIR)/nets.csv \
	    --estimates $$($(1)_RC_DIR)/estimate --reports $$($(1)_RC_DIR)/reports --layers $(RC_LAYERS) \
	    --layer-rc $$($(1)_RC_LAYER_FILE) --cap-scale $(RC_CAP_SCALE) --mean-bound $(RC_MEAN_BOUND) \
	    --max-bound $(RC_MAX_BOUND) --delay-bound $(RC_DELAY_BOUND) --layer-bound $(RC_LAYER_BOUND) \
	    --rst $$($(1)_RC_DIR)/correlation.rst --svg $$($(1)_RC_DIR)/correlation.svg

# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------
# Each level is fitted on its own routed layout, since the top's corridors
# couple differently from the channel. RC_INSTALL=1 copies the new values
# to the file that the level's flow reads.
.PHONY: rc-fit-$(1)
rc-fit-$(1): $$($(1)_RC_DIR)/nets.csv $(RC_SCRIPTS)/fit.py
	mkdir -p $$($(1)_RC_DIR)/fit
	python3 $(RC_SCRIPTS)/fit.py --nets $$< --source "the routed $(2).def" \
	    --platform-rc $(PLATFORM_DIR)/setRC.tcl --installed $$($(1)_RC_LAYER_FILE) --cap-scale $(RC_CAP_SCALE) \
	    --tcl $$($(1)_RC_DIR)/fit/layer_rc.tcl --table $$($(1)_RC_DIR)/fit/fit.rst
	$$(if $$(filter 1,$$(RC_INSTALL)),cp $$($(1)_RC_DIR)/fit/layer_rc.tcl $$($(1)_RC_LAYER_FILE))
endef

$(eval $(call rc_level,channel,bb_channel))
$(eval $(call rc_level,top,bb_top))

.PHONY: rc-fit
rc-fit: rc-fit-channel rc-fit-top

# ===========================================================================
# Self-test
# ===========================================================================
# Each bad case must fail with its own message: an extraction of the placed
# channel, which has no wires, a correlation whose estimates take three
# times the fitted capacitance, and one whose estimated paths are listed in
# another order than the extracted ones.
RC_BAD := $(RC_DIR)/selftest

# The placed layout is the flow's export of the placed database, which a
# clean checkout writes only when a target asks for it.
RC_PLACED := $(channel_DIR)/bb_channel.placed.def

.PHONY: rc-corr-selftest
rc-corr-selftest: $(channel_RC_DIR)/paths.csv $(RC_PLACED)
	rm -rf $(RC_BAD)
	mkdir -p $(RC_BAD)/estimate
	if RC_LEFS="$(channel_LEFS)" RC_DEF=$(RC_PLACED) RC_RULES=$(RC_RULES) RC_SPEF=$(RC_BAD)/placed.spef \
	    RC_SPEF_MAX=$(RC_BAD)/placed_max.spef RC_NETS=$(RC_BAD)/placed.csv \
	    $(OPENROAD_VIEW_EXE) -python -exit $(RC_SCRIPTS)/extract.py > $(RC_BAD)/placed.log 2>&1; then \
	    echo "rc-corr-selftest: the extraction passed a layout without wires"; exit 1; fi
	grep -q '^FAIL extract: .* has no routed signal net' $(RC_BAD)/placed.log
	perl -pe 's/(-capacitance )(\S+)/$$1 . sprintf("%.5E", 3 * $$2)/e' $(channel_RC_LAYER_FILE) > $(RC_BAD)/layer_rc_x3.tcl
	RC_LIBS="$(channel_SLOW)" RC_LEFS="$(channel_LEFS)" RC_DEF=$(channel_RC_DEF) RC_SDC=$(channel_RC_SDC) \
	RC_FILES="fit $(RC_BAD)/layer_rc_x3.tcl" RC_LAYERS="$(RC_LAYERS)" RC_OUT=$(RC_BAD)/estimate/ \
	RC_FASTROUTE=$(RC_FASTROUTE) ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) DESIGN_NAME=bb_channel $(RC_ROUTING) \
	$(PNR_EXE) -exit -no_splash $(RC_SCRIPTS)/estimate.tcl > $(RC_BAD)/estimate.log 2>&1
	RC_LIBS="$(channel_SLOW)" RC_LEFS="$(channel_LEFS)" RC_DEF=$(channel_RC_DEF) RC_SDC=$(channel_RC_SDC) \
	RC_SETS="extracted $(channel_RC_DIR)/extracted_max.spef fit $(RC_BAD)/estimate/fit.spef" \
	RC_PATHS=$(RC_PATHS) RC_CSV=$(RC_BAD)/paths.csv RC_REPORTS=$(RC_BAD)/reports \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(RC_SCRIPTS)/timing.tcl > $(RC_BAD)/timing.log 2>&1
	if python3 $(RC_SCRIPTS)/report.py --level bb_channel --paths $(RC_BAD)/paths.csv \
	    --nets $(channel_RC_DIR)/nets.csv --estimates $(RC_BAD)/estimate --reports $(RC_BAD)/reports \
	    --layers $(RC_LAYERS) --layer-rc $(RC_BAD)/layer_rc_x3.tcl --cap-scale $(RC_CAP_SCALE) \
	    --mean-bound $(RC_MEAN_BOUND) --max-bound $(RC_MAX_BOUND) \
	    --delay-bound $(RC_DELAY_BOUND) --layer-bound $(RC_LAYER_BOUND) \
	    --rst $(RC_BAD)/correlation.rst --svg $(RC_BAD)/correlation.svg > $(RC_BAD)/report.log 2>&1; then \
	    echo "rc-corr-selftest: the correlation passed three times the capacitance"; exit 1; fi
	grep -q '^FAIL report: bb_channel path .* exceeds $(RC_DELAY_BOUND)%' $(RC_BAD)/report.log
	grep -q '^FAIL report: bb_channel Metal. capacitance .* exceeds $(RC_LAYER_BOUND)%' $(RC_BAD)/report.log
	grep -q '^FAIL report: bb_channel slack error .* exceeds' $(RC_BAD)/report.log
	mkdir -p $(RC_BAD)/swapped
	cp $(channel_RC_DIR)/reports/*.json $(RC_BAD)/swapped/
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); data["paths"].reverse(); \
	    json.dump(data, open(sys.argv[2], "w"))' $(channel_RC_DIR)/reports/fit.json $(RC_BAD)/swapped/fit.json
	if python3 $(RC_SCRIPTS)/report.py --level bb_channel --paths $(channel_RC_DIR)/paths.csv \
	    --nets $(channel_RC_DIR)/nets.csv --estimates $(channel_RC_DIR)/estimate --reports $(RC_BAD)/swapped \
	    --layers $(RC_LAYERS) --layer-rc $(channel_RC_LAYER_FILE) --cap-scale $(RC_CAP_SCALE) \
	    --mean-bound $(RC_MEAN_BOUND) --max-bound $(RC_MAX_BOUND) \
	    --delay-bound $(RC_DELAY_BOUND) --layer-bound $(RC_LAYER_BOUND) \
	    --rst $(RC_BAD)/swapped/correlation.rst --svg $(RC_BAD)/swapped/correlation.svg \
	    > $(RC_BAD)/swapped/report.log 2>&1; then \
	    echo "rc-corr-selftest: the correlation passed paths that differ"; exit 1; fi
	grep -q '^FAIL report: path 1 to .* takes other pins under fit' $(RC_BAD)/swapped/report.log
	@echo "rc-corr-selftest: all three bad cases failed as they must"

# ===========================================================================
# All
# ===========================================================================
.PHONY: rc-corr
rc-corr: rc-fit rc-corr-channel rc-corr-top rc-corr-selftest
