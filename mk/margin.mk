# ===========================================================================
# margin.mk : setup margin by stage against extracted slack
# ===========================================================================

MARGIN_DIR     := $(BUILD)/margin
MARGIN_SCRIPTS := $(ROOT)/scripts/margin
MARGIN_THREADS ?= 4
MARGIN_ITEM    := setup/func/slow_1p08V_125C

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Database, parasitics and clocks of each stage
MARGIN_STAGES    := synth floorplan global placed cts grt
margin_synth     := 1_synth      none           ideal
margin_floorplan := 2_floorplan  none           ideal
margin_global    := 3_3_place_gp placement      ideal
margin_placed    := 3_place      placement      ideal
margin_cts       := 4_cts        placement      propagated
margin_grt       := 5_1_grt      global_routing propagated

# Setup margin that the flow holds at each stage (ns). Synthesis closes
# against a clock tightened by SYNTH_SETUP_MARGIN, and the floorplan keeps
# its netlist. Global placement repairs no setup, so it holds none. The
# repair after legalization takes PLACE_SETUP_MARGIN, the one behind the
# clock tree CTS_SETUP_MARGIN and the one after global route
# SETUP_SLACK_MARGIN.
margin_setting = $(shell sed -n 's/^export $(2) *= *//p' $(ROOT)/flow/$(1)/config.mk)
margin_held    = synth=$(SYNTH_SETUP_MARGIN) floorplan=$(SYNTH_SETUP_MARGIN) global=0 \
                 placed=$(call margin_setting,$(1),PLACE_SETUP_MARGIN) \
                 cts=$(call margin_setting,$(1),CTS_SETUP_MARGIN) grt=$(call margin_setting,$(1),SETUP_SLACK_MARGIN)

# Sign-off inputs that must be the files read here, so that the stage
# databases belong to the layout that sign-off judged
margin_bb_channel_INPUTS = build/bb_channel/final/bb_channel.def=$(channel_FINAL)/bb_channel.def \
                           build/bb_channel/final/bb_channel.def=$(channel_RESULTS)/6_final.def \
                           constraints/bb_channel.func.sdc=$(ROOT)/constraints/bb_channel.func.sdc
margin_bb_top_INPUTS     = build/bb_top/final/bb_top.def=$(top_FINAL)/bb_top.def \
                           build/bb_top/final/bb_top.def=$(top_RESULTS)/6_final.def \
                           constraints/bb_top.func.sdc=$(ROOT)/constraints/bb_top.func.sdc \
                           build/bb_channel/abstract/bb_channel_slow.lib=$(CHANNEL_VIEWS)/bb_channel_slow.lib

# ===========================================================================
# Timing sessions
# ===========================================================================
# The stage databases are read as they stand and never remade from here. A
# session that fails leaves its reason, and the level's check counts it.
# margin_env SHORT DESIGN STAGE DATABASE PARASITICS CLOCKS OUT
margin_env = MARGIN_STAGE=$(3) MARGIN_DB=$(4) MARGIN_PARASITICS=$(5) MARGIN_CLOCKS=$(6) MARGIN_OUT=$(7) \
    MARGIN_LIBS="$($(1)_SLOW)" MARGIN_SDC=$(ROOT)/constraints/$(2).func.sdc \
    MARGIN_RC=$(call margin_rc,$(2)) NUM_CORES=$(MARGIN_THREADS)

# The stages estimate with the layer RC that the level's settings name.
margin_rc = $(if $(shell grep -l '^export LAYER_PARASITICS_FILE' $(ROOT)/flow/$(1)/config.mk),$(ROOT)/flow/$(1)/layer_rc.tcl,$(PLATFORM_DIR)/setRC.tcl)

# margin_session SHORT DESIGN STAGE
define margin_session
.PHONY: margin-$(1)-$(3)
margin-$(1)-$(3):
	rm -rf $(MARGIN_DIR)/$(2)/$(3)
	mkdir -p $(MARGIN_DIR)/$(2)
	-$$(call margin_env,$(1),$(2),$(3),$$($(1)_RESULTS)/$(word 1,$(margin_$(3))).odb,$(word 2,$(margin_$(3))),$(word 3,$(margin_$(3))),$(MARGIN_DIR)/$(2)/$(3)) \
	$(PNR_EXE) -exit -no_splash $(MARGIN_SCRIPTS)/stage.tcl > $(MARGIN_DIR)/$(2)/$(3).log 2>&1
endef

# ===========================================================================
# Check of one level
# ===========================================================================
# margin_report SHORT DESIGN RESULTS OUT [EXTRA ARGUMENTS]
margin_report = python3 $(MARGIN_SCRIPTS)/report.py --level $(2) --stages $(MARGIN_STAGES) --results $(3) \
    --signoff-report $(BUILD)/signoff/$(2)/report.json --item $(MARGIN_ITEM) \
    $(addprefix --same-input ,$(margin_$(2)_INPUTS)) --csv $(4)/margin.csv --rst $(4)/margin.rst $(5)

# margin_level SHORT DESIGN
define margin_level
$(foreach stage,$(MARGIN_STAGES),$(eval $(call margin_session,$(1),$(2),$(stage))))

.PHONY: margin-$(1)
margin-$(1): $(foreach stage,$(MARGIN_STAGES),margin-$(1)-$(stage))
	$$(call margin_report,$(1),$(2),$(MARGIN_DIR)/$(2),$(MARGIN_DIR)/$(2),$$(addprefix --margin ,$$(call margin_held,$(2)))) \
	    | tee $(MARGIN_DIR)/$(2)/report.log
endef

$(eval $(call margin_level,channel,bb_channel))
$(eval $(call margin_level,top,bb_top))

# ===========================================================================
# Self-test
# ===========================================================================
# The channel's measured stages are judged again under stated margins. The
# first judgement, under the flow's own margins, only yields the drifts and
# may fail. Margins 1 ps above each measured drift must pass. Each bad case
# must fail with its own message: a margin 10 ps short at the stage that
# needs most, a report without the extracted figure, a report of another
# layout, a global-route estimate on the clock tree database, which holds
# no routes, the check over that failed session, and a placement estimate
# on the floorplan, whose cells are not placed.
MARGIN_CASES := $(MARGIN_DIR)/selftest

# margin_case NAME RESULTS REPORT
margin_case = python3 $(MARGIN_SCRIPTS)/report.py --level bb_channel --stages $(MARGIN_STAGES) --results $(2) \
    --signoff-report $(3) --item $(MARGIN_ITEM) $(addprefix --same-input ,$(margin_bb_channel_INPUTS)) \
    --csv $(MARGIN_CASES)/$(1)/margin.csv --rst $(MARGIN_CASES)/$(1)/margin.rst

# margin_must_fail NAME WHAT PATTERN COMMAND
margin_must_fail = mkdir -p $(MARGIN_CASES)/$(1); \
    if $(4) > $(MARGIN_CASES)/$(1).log 2>&1; then echo "margin-selftest: $(2) passed"; exit 1; fi; \
    grep -q -- "$(3)" $(MARGIN_CASES)/$(1).log || { echo "margin-selftest: $(2) failed without its message"; exit 1; }

margin_channel_REPORT := $(BUILD)/signoff/bb_channel/report.json

.PHONY: margin-selftest
margin-selftest: $(foreach stage,$(MARGIN_STAGES),margin-channel-$(stage))
	rm -rf $(MARGIN_CASES)
	mkdir -p $(MARGIN_CASES)/measured $(MARGIN_CASES)/covering
	-$(call margin_case,measured,$(MARGIN_DIR)/bb_channel,$(margin_channel_REPORT)) \
	    $(addprefix --margin ,$(call margin_held,bb_channel)) > $(MARGIN_CASES)/measured.log 2>&1
	awk -F, 'NR > 1 && $$8 != "" { printf " --margin %s=%.3f", $$1, 0.001 - $$8 }' \
	    $(MARGIN_CASES)/measured/margin.csv > $(MARGIN_CASES)/covering.args
	awk -F, 'NR > 1 && $$8 != "" { need = -$$8; if (!seen++ || need > most) { most = need; stage = $$1 } } \
	    END { print stage, most }' $(MARGIN_CASES)/measured/margin.csv > $(MARGIN_CASES)/short_stage.txt
	$(call margin_case,covering,$(MARGIN_DIR)/bb_channel,$(margin_channel_REPORT)) \
	    $$(cat $(MARGIN_CASES)/covering.args) > $(MARGIN_CASES)/covering.log 2>&1 \
	    || { echo "margin-selftest: margins that cover every drift failed"; tail -3 $(MARGIN_CASES)/covering.log; exit 1; }
	read -r stage most < $(MARGIN_CASES)/short_stage.txt; \
	short=$$(sed "s/--margin $$stage=[^ ]*/--margin $$stage=$$(awk "BEGIN { printf \"%.3f\", $$most - 0.010 }")/" \
	    $(MARGIN_CASES)/covering.args); \
	$(call margin_must_fail,short_margin,a margin 10 ps short at stage $$stage,FAIL margin: bb_channel: stage $$stage: margin,\
	    $(call margin_case,short_margin,$(MARGIN_DIR)/bb_channel,$(margin_channel_REPORT)) $$short); \
	test $$(grep -c '^FAIL margin: bb_channel: stage' $(MARGIN_CASES)/short_margin.log) -eq 1 \
	    || { echo "margin-selftest: the short margin failed other stages too"; exit 1; }
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["checks"]["slack"]["items"] = [i for i in report["checks"]["slack"]["items"] if i["name"] != sys.argv[2]]; \
	    json.dump(report, open(sys.argv[3], "w"))' $(margin_channel_REPORT) $(MARGIN_ITEM) $(MARGIN_CASES)/no_figure.json
	$(call margin_must_fail,no_figure,a report without the extracted figure,no extracted setup slack,\
	    $(call margin_case,no_figure,$(MARGIN_DIR)/bb_channel,$(MARGIN_CASES)/no_figure.json) $$(cat $(MARGIN_CASES)/covering.args))
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["inputs"]["build/bb_channel/final/bb_channel.def"] = "0" * 64; \
	    json.dump(report, open(sys.argv[2], "w"))' $(margin_channel_REPORT) $(MARGIN_CASES)/other_layout.json
	$(call margin_must_fail,other_layout,a report of another layout,not of the signed-off layout,\
	    $(call margin_case,other_layout,$(MARGIN_DIR)/bb_channel,$(MARGIN_CASES)/other_layout.json) $$(cat $(MARGIN_CASES)/covering.args))
	cp -r $(MARGIN_DIR)/bb_channel $(MARGIN_CASES)/no_routes
	$(call margin_must_fail,no_routes_session,a global-route estimate without routes,FAIL margin: grt: global_routing estimate,\
	    $(call margin_env,channel,bb_channel,grt,$(channel_RESULTS)/4_cts.odb,global_routing,propagated,$(MARGIN_CASES)/no_routes/grt) \
	    $(PNR_EXE) -exit -no_splash $(MARGIN_SCRIPTS)/stage.tcl)
	$(call margin_must_fail,no_routes,a stage that could not be timed,stage grt could not be timed,\
	    $(call margin_case,no_routes,$(MARGIN_CASES)/no_routes,$(margin_channel_REPORT)) $$(cat $(MARGIN_CASES)/covering.args))
	$(call margin_must_fail,unplaced,a placement estimate on unplaced cells,cells are unplaced,\
	    $(call margin_env,channel,bb_channel,floorplan,$(channel_RESULTS)/2_floorplan.odb,placement,ideal,$(MARGIN_CASES)/unplaced) \
	    $(PNR_EXE) -exit -no_splash $(MARGIN_SCRIPTS)/stage.tcl)
	@echo "margin-selftest: the covering margins passed, and all 6 bad cases failed with their own messages"

# ===========================================================================
# All
# ===========================================================================
# Each part runs whatever the verdicts of the others.
.PHONY: margin
margin:
	$(MAKE) --no-print-directory -k margin-channel margin-top margin-selftest
