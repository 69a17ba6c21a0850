# ===========================================================================
# Makefile : aback-BB implementation flow
# ===========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := gds

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES ?= 4

# Router threads by level. The router's results depend on its thread
# count, and these counts made the signed-off layouts, so every build
# repeats them exactly.
channel_CORES := 6
top_CORES     := 8

# Setup margin of synthesis (ns), which times no wires. The channel's
# extracted layouts read up to 0.70 ns worse than its synthesized netlist
# (design specification, section 10.7).
SYNTH_SETUP_MARGIN := 0.8
BUILD     := $(abspath build)
ROOT      := $(abspath .)

# Committed files keep the date at which their content was first seen, so
# that a new checkout of unchanged sources does not rebuild the stages.
ifeq ($(MAKELEVEL),0)
CONTENT_DATES := $(shell python3 flow/common/content_dates.py $(ROOT) $(BUILD)/content_dates.txt 2>&1 || echo failed)
ifneq ($(CONTENT_DATES),)
$(error content dates: $(CONTENT_DATES))
endif
endif

# ===========================================================================
# Platform
# ===========================================================================
PLATFORM_DIR  := $(BUILD)/platform/ihp-sg13g2
PLATFORM_LIST := $(PLATFORM_DIR)/cell_lists.mk

.PHONY: platform
platform: $(PLATFORM_LIST)

$(PLATFORM_LIST): flow/common/make_platform.py
	python3 flow/common/make_platform.py \
	    --stock $(FLOW_HOME)/platforms/ihp-sg13g2 \
	    --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell \
	    --out $(PLATFORM_DIR)

cell_list = $$(sed -n 's/^export $(1) [+]*= //p' $(PLATFORM_LIST))
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
              $(foreach m,$(2),$(PLATFORM_DIR)/lib/$(m)_$(subst m40C,m55C,$(1)).lib)

# Each level's sources are those that its sign-off design file lists.
design_files = $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(*json.load(open("$(1)"))["files"])' 2>/dev/null))

SETTING_NAMES := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO CORE_MARGIN DIE_AREA CORE_AREA

# ===========================================================================
# Sources
# ===========================================================================
# The models and testbenches in model/ and tb/ are locked. The delivered
# design's models and benches are those files with the patches in patches/
# applied, in a copy under build/src that is rewritten only when its content
# changes. The copy holds the RTL too, so that every check reads one tree.
SRC        := $(BUILD)/src
SRC_STAMP  := $(SRC)/sources.sha256
SRC_PATCHES   := $(sort $(wildcard patches/*.patch))
SRC_ORIGINALS := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: sources sources-check
sources: $(SRC_STAMP)

$(SRC_STAMP): sources-check
	@test -f $@ || { echo "sources: $@ was not made"; exit 1; }

sources-check: $(SRC_PATCHES) $(SRC_ORIGINALS)
	rm -rf $(BUILD)/src.new
	mkdir -p $(BUILD)/src.new
	cp -r rtl model tb $(BUILD)/src.new/
	for patch in $(SRC_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(BUILD)/src.new < $$patch || exit 1; \
	done
	cd $(BUILD)/src.new && sha256sum rtl/*.sv model/*.sv tb/*.sv > sources.sha256
	if cmp -s $(BUILD)/src.new/sources.sha256 $(SRC_STAMP); then \
	    rm -rf $(BUILD)/src.new; \
	else \
	    rm -rf $(SRC) && mv $(BUILD)/src.new $(SRC); \
	fi

# ===========================================================================
# Router settings
# ===========================================================================
# The stages depend on the router and the settings that it takes from
# tools/tools.mk, not on the rest of that file. The stamp is rewritten only
# when they change.
PNR_SETTINGS := $(BUILD)/pnr_settings.txt

.PHONY: pnr-settings
$(PNR_SETTINGS): pnr-settings
	mkdir -p $(dir $@)
	echo '$(PNR_EXE) $(PNR_FLOW_VARS) $(channel_PNR_FLOW_VARS) $(top_PNR_FLOW_VARS)' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Margins of the repair on the routed layout (ns). The earlier steps repair
# hold to 0.1 ns, and with that margin here the repair added 450 delay cells
# to a channel whose worst hold was 5 ps short of it. Its hold margin
# therefore only covers the drift from the router's extraction to
# sign-off's, which was 0.010 ns or less on both levels. The repair also
# recovers area and power on paths above its setup margin, which keeps the
# timing loss of the block's metal fill in hand (design specification,
# section 10.7). A change reruns the repair and what follows it only.
ECO_SETUP_MARGIN := 0.30
ECO_HOLD_MARGIN  := 0.05
ECO_RECOVER      := 1

# The repair holds data transitions to 0.54 ns, 10% inside the constraints'
# 0.600 ns, since sign-off's slow corner takes 12% more wire capacitance
# than the router's extraction. Hold buffers that the repair placed 480 um
# apart read 0.619 ns at sign-off with the constraints' limit alone.
ECO_SLEW_LIMIT   := 0.54
ECO_SETTINGS     := $(BUILD)/eco_settings.txt

.PHONY: eco-settings
$(ECO_SETTINGS): eco-settings
	mkdir -p $(dir $@)
	echo 'ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RECOVER=$(ECO_RECOVER) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT)' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Metal fill of the routed layout (Metal1 to TopMetal1): the platform's fill
# rules, with Metal1 to Metal5 at the kit's least fill widths and spacings
# (flow/common/fill_rules.py). The fill is in the final database and DEF,
# where the router's extraction sees it and sign-off's does not. A change
# reruns the fill and what follows it only. TopMetal2 is filled on the GDS
# at both levels, since the top's grid crosses the channels on that layer
# (front-end and TopMetal2 fill below).
USE_FILL          := 1
channel_FILL_SKIP := TopMetal2
top_FILL_SKIP     := TopMetal2
# The top's Metal1 to Metal5 fill keeps the kit's 0.42 um (MnFil.c) from the
# die's edge (flow/common/fill_edge.tcl), so that the chip's metal may come
# up to it.
top_FILL_EDGE_SPACE := 0.42
# The fill command fills the core alone. The channel's core lies 17.5 um
# inside its edge, and with that ring bare its Metal3 fell short of the
# kit's 35% global minimum (M3.j), so its Metal1 to Metal5 are filled out to
# the same 0.42 um from its edge, where the top's wires meet its pins.
channel_FILL_EDGE_SPACE := 0.42
channel_FILL_DIE        := 1
FILL_SETTINGS     := $(BUILD)/fill_settings.txt

.PHONY: fill-settings
$(FILL_SETTINGS): fill-settings
	mkdir -p $(dir $@)
	echo 'USE_FILL=$(USE_FILL) channel_FILL_SKIP=$(channel_FILL_SKIP) top_FILL_SKIP=$(top_FILL_SKIP)' \
	    'top_FILL_EDGE_SPACE=$(top_FILL_EDGE_SPACE) channel_FILL_EDGE_SPACE=$(channel_FILL_EDGE_SPACE)' \
	    'channel_FILL_DIE=$(channel_FILL_DIE)' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Kit's fill runner
KIT_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py

# ===========================================================================
# Levels
# ===========================================================================
# level_flow SHORT DESIGN
#   SHORT_MACROS, SHORT_SOURCES, SHORT_BLACKBOXES, SHORT_EXTRA_LIBS (slow,
#   for synthesis), SHORT_EXTRA_LEFS and the hook lists by stage are set
#   before the call.
define level_flow
$(1)_DIR      := $(BUILD)/$(2)
$(1)_CONFIG   := $(ROOT)/flow/$(2)/config.mk
$(1)_SYNTH    := $(BUILD)/$(2)/synth/$(2).v
$(1)_FLOW_SDC := $(BUILD)/$(2)/synth/$(2).flow.sdc
$(1)_SYNTH_SDC := $(BUILD)/$(2)/synth/$(2).synth.sdc
$(1)_RESULTS  := $(BUILD)/$(2)/results/ihp-sg13g2/$(2)/base
$(1)_SLOW     := $$(call corner_libs,slow_1p08V_125C,$$($(1)_MACROS)) $$($(1)_EXTRA_LIBS)
$(1)_FAST     := $$(call corner_libs,fast_1p32V_m40C,$$($(1)_MACROS)) $$($(1)_EXTRA_FAST_LIBS)
$(1)_TYP      := $$(call corner_libs,typ_1p20V_25C,$$($(1)_MACROS)) $$($(1)_EXTRA_TYP_LIBS)
$(1)_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef) $$($(1)_EXTRA_LEFS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
.PHONY: synth-$(1)
synth-$(1): $$($(1)_SYNTH)

$$($(1)_SYNTH): $$($(1)_SOURCES) $$($(1)_SYNTH_SDC) $(SYNTH_SCRIPT) $(PLATFORM_LIST) $$($(1)_EXTRA_LIBS)
	@if [ -z "$$($(1)_SOURCES)" ]; then echo "synth-$(1): designs/$(2).json lists no sources"; exit 1; fi
	mkdir -p $$(dir $$@)
	DESIGN_NAME=$(2) \
	SYNTH_SOURCES="$$($(1)_SOURCES)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_NETLIST=$$@ \
	SYNTH_REPORTS_DIR=$$($(1)_DIR)/synth \
	SYNTH_SDC=$$($(1)_SYNTH_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIB_FILES="$$($(1)_SLOW)" \
	SYNTH_DONT_USE_CELLS="$$(call cell_list,SYNTH_DONT_USE_CELLS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$$(filter-out $(PLATFORM_DIR)/lef/sg13g2_%,$$($(1)_LEFS))" \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 | tee $$($(1)_DIR)/synth/synth.log

# Synthesis closes with the synthesis setup margin. The constraints are
# copied in whole, since synthesis sources files from one folder only. The
# file is rewritten only when its content changes.
.PHONY: synth-sdc-$(1)
$$($(1)_SYNTH_SDC): synth-sdc-$(1)
	mkdir -p $$(dir $$@)
	{ echo 'set synthesis_setup_margin $(SYNTH_SETUP_MARGIN)'; cat constraints/$(2).func.sdc; } > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Place and route times scan paths too, so scan_en stays free there.
$$($(1)_FLOW_SDC): constraints/$(2).func.sdc
	mkdir -p $$(dir $$@)
	printf 'set flow_scan_free 1\nsource %s\n' $(ROOT)/constraints/$(2).func.sdc > $$@

# ---------------------------------------------------------------------------
# Place and route stages
# ---------------------------------------------------------------------------
# Each call names its stages in order, and the stock Makefile does not
# order them itself, so it runs one job at a time under make -j.
ORFS_$(1) = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$($(1)_CONFIG) \
    FLOW_HOME=$(FLOW_HOME) \
    WORK_HOME=$$($(1)_DIR) \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    NUM_CORES=$$($(1)_CORES) \
    OPENROAD_EXE=$(PNR_EXE) \
    SYNTH_NETLIST_FILES=$$($(1)_SYNTH) \
    SDC_FILE=$$($(1)_FLOW_SDC) \
    LEVEL_FLOW_SDC=$$($(1)_FLOW_SDC) \
    $(PNR_FLOW_VARS) $$($(1)_PNR_FLOW_VARS)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_SYNTH) $$($(1)_FLOW_SDC) $$($(1)_CONFIG) $$($(1)_OUTLINE) $(PNR_SETTINGS) \
        $(ROOT)/flow/$(2)/layer_rc.tcl
	$$(ORFS_$(1)) do-yosys do-1_synth

$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_FLOORPLAN_HOOKS)
	$$(ORFS_$(1)) do-2_1_floorplan

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb $$($(1)_MACRO_HOOKS)
	$$(ORFS_$(1)) do-2_2_floorplan_macro

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb $$($(1)_TAP_HOOKS)
	$$(ORFS_$(1)) do-2_3_floorplan_tapcell

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $$($(1)_GRID_HOOKS)
	$$(ORFS_$(1)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_HOOKS)
	$$(ORFS_$(1)) do-3_1_place_gp_skip_io

$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb
	$$(ORFS_$(1)) do-3_2_place_iop

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb $$($(1)_GLOBAL_HOOKS)
	$$(ORFS_$(1)) do-3_3_place_gp

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb flow/common/long_wires.tcl
	$$(ORFS_$(1)) do-3_4_place_resized

# Setup repair on the legal placement, so that the placed figures and the
# clock tree start from repaired paths. The stage's own script takes the
# place of the stock one, which would pad hold before the tree is built.
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_4_place_resized.odb flow/common/place_repair.tcl
	$$(ORFS_$(1)) do-3_5_place_dp do-3_place do-3_place.sdc
	$$(ORFS_$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	test -f $$($(1)_RESULTS)/3_6_place_repair_timing.odb
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb

# Clock tree, routing and the final database. The constraints are read
# again behind the tree (flow/common/post_cts.tcl), so the flow's own repair
# after the tree is left out.
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb flow/common/post_cts.tcl $$($(1)_CTS_HOOKS)
	$$(ORFS_$(1)) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_GRT_HOOKS)
	$$(ORFS_$(1)) do-5_1_grt

# The stock fill step reads its input as 5_2_route.odb. Detailed routing
# keeps its database as 5_2_detail_route.odb, and the repaired database is
# copied to the stock name just before fill, so that no stage rewrites
# another stage's input.
$$($(1)_RESULTS)/5_2_detail_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_ROUTE_HOOKS)
	$$(ORFS_$(1)) do-5_2_route
	mv $$($(1)_RESULTS)/5_2_route.odb $$@

# Routed repair on extracted parasitics. It reroutes only the nets that it
# changes and reports its changes in reports/.../5_2_eco.rpt.
$$($(1)_RESULTS)/5_2_eco.odb: $$($(1)_RESULTS)/5_2_detail_route.odb $(ECO_SCRIPT) $(ECO_SETTINGS)
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RECOVER=$(ECO_RECOVER) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
	ECO_INPUT=5_2_detail_route.odb ECO_OUTPUT=5_2_eco.odb \
	$$(ORFS_$(1)) run RUN_SCRIPT=$(ROOT)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco
	test -f $$@

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_2_eco.odb
	cp $$< $$($(1)_RESULTS)/5_2_route.odb
	$$(ORFS_$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

# The repair stage must stop on a routed layout with faults. Three cells of
# the detailed route are moved off their wires, and the stage judges that
# layout without repairing it.
$(1)_ECO_SELFTEST := $(BUILD)/selftest/eco_$(2)

.PHONY: eco-selftest-$(1)
eco-selftest-$(1): $$($(1)_RESULTS)/5_2_detail_route.odb $(ECO_SCRIPT) tests/cases/routed_repair/plant_faults.tcl
	rm -rf $$($(1)_ECO_SELFTEST)
	mkdir -p $$($(1)_ECO_SELFTEST)/results
	cp $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_ECO_SELFTEST)/results/
	PLANT_INPUT=$$< PLANT_OUTPUT=$$($(1)_ECO_SELFTEST)/results/5_2_detail_route.odb \
	$(PNR_EXE) -exit -no_splash tests/cases/routed_repair/plant_faults.tcl > $$($(1)_ECO_SELFTEST)/plant.log 2>&1
	if ECO_CHECK_ONLY=1 ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_INPUT=5_2_detail_route.odb ECO_OUTPUT=5_2_eco.odb \
	    $$(ORFS_$(1)) run RUN_SCRIPT=$(ROOT)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco \
	    RESULTS_DIR=$$($(1)_ECO_SELFTEST)/results REPORTS_DIR=$$($(1)_ECO_SELFTEST)/reports \
	    LOG_DIR=$$($(1)_ECO_SELFTEST)/logs OBJECTS_DIR=$$($(1)_ECO_SELFTEST)/objects \
	    > $$($(1)_ECO_SELFTEST)/stage.log 2>&1; then \
	    echo "eco-selftest-$(1): the stage passed a layout with planted faults"; exit 1; \
	fi
	grep -q 'faults remain: drc [1-9][0-9]*, wiring [1-9]' $$($(1)_ECO_SELFTEST)/stage.log
	test ! -e $$($(1)_ECO_SELFTEST)/results/5_2_eco.odb
	@echo "eco-selftest-$(1): the stage stopped on the planted faults"
	@grep -m1 'faults remain' $$($(1)_ECO_SELFTEST)/stage.log

# Level's fill rules: the platform's, less the layers that the level skips,
# with the kit's least fill shapes on Metal1 to Metal5
$(1)_FILL_RULES := $(BUILD)/$(2)/fill_rules.json

$$($(1)_FILL_RULES): $(PLATFORM_LIST) $(FILL_SETTINGS) flow/common/fill_rules.py
	mkdir -p $$(dir $$@)
	python3 flow/common/fill_rules.py $(PLATFORM_DIR)/fill.json $$@.new $$($(1)_FILL_SKIP)
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Rules of the pass out to the die's edge: Metal1 to Metal5 alone
$(1)_FILL_DIE_RULES := $$(if $$($(1)_FILL_DIE),$(BUILD)/$(2)/fill_rules_die.json)

$(BUILD)/$(2)/fill_rules_die.json: $(PLATFORM_LIST) $(FILL_SETTINGS) flow/common/fill_rules.py
	mkdir -p $$(dir $$@)
	python3 flow/common/fill_rules.py $(PLATFORM_DIR)/fill.json $$@.new TopMetal1 TopMetal2
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_FILL_RULES) $$($(1)_FILL_DIE_RULES) \
        $$(if $$($(1)_FILL_EDGE_SPACE),flow/common/fill_edge.tcl)
	$$(ORFS_$(1)) USE_FILL=$(USE_FILL) FILL_CONFIG=$$($(1)_FILL_RULES) \
	    $$(if $$($(1)_FILL_EDGE_SPACE),POST_DENSITY_FILL_TCL=$(ROOT)/flow/common/fill_edge.tcl FILL_EDGE_SPACE=$$($(1)_FILL_EDGE_SPACE)) \
	    $$(if $$($(1)_FILL_DIE_RULES),FILL_DIE_CONFIG=$$($(1)_FILL_DIE_RULES)) \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb $$($(1)_GDS_INPUTS)
	$$(ORFS_$(1)) do-gds

# ---------------------------------------------------------------------------
# Front-end and TopMetal2 fill
# ---------------------------------------------------------------------------
# The database holds no Activ or GatPoly, so these are filled on the GDS by
# the kit's own fill rules, run from the kit on a copy that carries an
# EdgeSeal frame. Only the fill shapes come back into the GDS. The cells in
# FILL_HIDE are filled in their own GDS and are kept out of the copy.
# TopMetal2: the top's is filled by the kit's runner too (FILL_TOP_METAL),
# clear of the channels, which fill their own between the top's straps
# (FILL_TM2_KEEP_OUT, the straps in the channel's coordinates).
$(1)_FILL_DIR := $(BUILD)/$(2)/fill

$$($(1)_FILL_DIR)/$(2).gds: $$($(1)_RESULTS)/6_final.gds flow/common/gds_fill.py
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(PYTHON_EXE) flow/common/gds_fill.py frame --gds $$< --topcell $(2) $$(addprefix --hide ,$$($(1)_FILL_HIDE)) \
	    $$(if $$($(1)_FILL_TOP_METAL),--top-metal) --out $$(@D)/framed.gds > $$(@D)/fill.log 2>&1
	cd $$(@D) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout /usr/bin/time -f '%e s, %M kB' -o kit_fill.time \
	    klayout -n sg13g2 -zz -r $(KIT_FILLER) -rd output_file=$$(@D)/filled.gds -rd no_metal \
	    $$(if $$($(1)_FILL_TOP_METAL),,-rd no_topmetal) framed.gds >> fill.log 2>&1
	$(PYTHON_EXE) flow/common/gds_fill.py merge --gds $$< --filled $$(@D)/filled.gds --topcell $(2) \
	    $$(if $$($(1)_FILL_TOP_METAL),--top-metal) --out $$@.part >> $$(@D)/fill.log 2>&1
	$$(if $$($(1)_FILL_TM2_KEEP_OUT),$(PYTHON_EXE) flow/common/gds_fill.py tm2 --gds $$@.part --topcell $(2) \
	    --keep-out $$($(1)_FILL_TM2_KEEP_OUT) --out $$@.tm2 >> $$(@D)/fill.log 2>&1 && mv $$@.tm2 $$@.part)
	rm $$(@D)/framed.gds $$(@D)/filled.gds
	mv $$@.part $$@

.PHONY: gds-fill-$(1)
gds-fill-$(1): $$($(1)_FILL_DIR)/$(2).gds

# Sign-off and the own checks read the final layout from here. The final
# database, DEF and netlist do not wait for the front-end fill, which is in
# the GDS alone.
$(1)_FINAL := $(BUILD)/$(2)/final
$$($(1)_FINAL)/$(2).def: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(2).v
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_FINAL)/$(2).sdc
	cp $$($(1)_RESULTS)/6_final.def $$@

$$($(1)_FINAL)/$(2).v $$($(1)_FINAL)/$(2).sdc: $$($(1)_FINAL)/$(2).def
	test -f $$@

$$($(1)_FINAL)/$(2).gds: $$($(1)_FILL_DIR)/$(2).gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

.PHONY: cts-$(1) grt-$(1) eco-$(1) route-$(1) final-db-$(1) final-$(1)
cts-$(1):      $$($(1)_RESULTS)/4_cts.odb
grt-$(1):      $$($(1)_RESULTS)/5_1_grt.odb
eco-$(1):      $$($(1)_RESULTS)/5_2_eco.odb
route-$(1):    $$($(1)_RESULTS)/5_route.odb
final-db-$(1): $$($(1)_FINAL)/$(2).def
final-$(1):    $$($(1)_FINAL)/$(2).def $$($(1)_FINAL)/$(2).gds

# ---------------------------------------------------------------------------
# Layout exports
# ---------------------------------------------------------------------------
# The router's databases leave it as DEF and Verilog for the other tools.
$$($(1)_DIR)/$(2).floorplan.def: $$($(1)_RESULTS)/2_floorplan.odb flow/common/export.tcl
$$($(1)_DIR)/$(2).global.def:    $$($(1)_RESULTS)/3_3_place_gp.odb flow/common/export.tcl
$$($(1)_DIR)/$(2).placed.def:    $$($(1)_RESULTS)/3_place.odb flow/common/export.tcl
$$($(1)_DIR)/$(2).floorplan.def $$($(1)_DIR)/$(2).global.def $$($(1)_DIR)/$(2).placed.def:
	DESIGN_ODB=$$< DESIGN_DEF=$$@ DESIGN_NETLIST=$$(@:.def=.v) \
	$(PNR_EXE) -exit -no_splash flow/common/export.tcl > $$(@:.def=.export.log) 2>&1

.PHONY: floorplan-$(1) global-place-$(1) place-$(1)
floorplan-$(1):    $$($(1)_DIR)/$(2).floorplan.def
global-place-$(1): $$($(1)_DIR)/$(2).global.def
place-$(1):        $$($(1)_DIR)/$(2).placed.def

# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------
.PHONY: report-$(1)
report-$(1): $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$($(1)_DIR)/reports
	DESIGN_ODB=$$< DESIGN_SDC=$$($(1)_RESULTS)/3_place.sdc REPORT_DIR=$$($(1)_DIR)/reports \
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER_LIBS_slow="$$($(1)_SLOW)" CORNER_LIBS_fast="$$($(1)_FAST)" \
	$(PNR_EXE) -exit -no_splash flow/common/report_timing.tcl 2>&1 | tee $$($(1)_DIR)/reports/placed_timing.log

.PHONY: check-flow-$(1)
check-flow-$(1): $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$($(1)_DIR)/reports
	for mode in func shift; do \
	    DESIGN_ODB=$$< DESIGN_SDC=constraints/$(2).$$$$mode.sdc REPORT_DIR=$$($(1)_DIR)/reports \
	    CHECK_LAYOUT=$$$$([ $$$$mode = func ] && echo 1 || echo 0) CHECK_LIBS="$$($(1)_SLOW)" \
	    CHECK_ASYNC_PORTS="$$($(1)_ASYNC_PORTS)" \
	    $(PNR_EXE) -exit -no_splash flow/common/check_flow.tcl 2>&1 | tee $$($(1)_DIR)/reports/check_flow.$$$$mode.log \
	    || exit 1; \
	done

$$($(1)_DIR)/flow_settings.txt: $$($(1)_CONFIG) $(PLATFORM_LIST) $$($(1)_OUTLINE) $$($(1)_EXTRA_LEFS)
	mkdir -p $$(dir $$@)
	$$(ORFS_$(1)) $(addprefix print-,$(SETTING_NAMES)) > $$@

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$($(1)_DIR)/$(2).floorplan.def $$($(1)_DIR)/$(2).placed.def $$($(1)_DIR)/flow_settings.txt
	mkdir -p $$($(1)_DIR)/reports
	for stage in $$($(1)_CHECK_STAGES); do \
	    CHECK_LEFS="$$($(1)_LEFS)" CHECK_DEF=$$($(1)_DIR)/$(2).$$$$stage.def CHECK_STAGE=$$$$stage \
	    CHECK_SETTINGS=$$($(1)_DIR)/flow_settings.txt CHECK_TARGETS=flow/$(2)/floorplan_targets.tcl \
	    $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	    | tee $$($(1)_DIR)/reports/check_floorplan.$$$$stage.log || exit 1; \
	done

# Sign-off's early run holds the committed constraints to the limits.
.PHONY: early-$(1)
early-$(1): $$($(1)_DIR)/$(2).placed.def
	signoff run signoff/$(2).toml --early $$< --out $(BUILD)/signoff/$(2).early

# ---------------------------------------------------------------------------
# Abstract views
# ---------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, so that the
# fast view does not take the slow corner's clock-to-output. The views come
# from constraints without driving cells.
$(1)_ABSTRACT := $(BUILD)/$(2)/abstract

.PHONY: abstract-$(1)
abstract-$(1): $$($(1)_ABSTRACT)/$(2).lef $$(foreach c,slow typ fast,$$($(1)_ABSTRACT)/$(2)_$$(c).lib)

$$($(1)_ABSTRACT)/$(2).sdc: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/6_final.sdc > $$@

$$($(1)_ABSTRACT)/$(2)_%.lib: $$($(1)_RESULTS)/6_final.odb $$($(1)_ABSTRACT)/$(2).sdc flow/common/abstract.tcl
	DESIGN_ODB=$$< DESIGN_SDC=$$($(1)_ABSTRACT)/$(2).sdc ABSTRACT_CORNER=$$* ABSTRACT_LIB=$$@ \
	CORNER_LIBS="$$(if $$(filter slow,$$*),$$($(1)_SLOW),$$(if $$(filter fast,$$*),$$($(1)_FAST),$$($(1)_TYP)))" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -no_splash flow/common/abstract.tcl > $$(@:.lib=.log) 2>&1

$$($(1)_ABSTRACT)/$(2).lef: $$($(1)_RESULTS)/6_final.odb flow/common/abstract.tcl
	mkdir -p $$(dir $$@)
	DESIGN_ODB=$$< ABSTRACT_LEF=$$@ $(PNR_EXE) -exit -no_splash flow/common/abstract.tcl > $$(@:.lef=.lef.log) 2>&1
endef

# ===========================================================================
# bb_channel
# ===========================================================================
channel_MACROS          := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
channel_SOURCES         := $(call design_files,designs/bb_channel.json)
channel_FLOORPLAN_HOOKS := flow/bb_channel/scan_swap.tcl flow/common/scan.tcl flow/bb_channel/pins.tcl \
                           flow/common/fastroute.tcl
channel_MACRO_HOOKS     := flow/bb_channel/macro_place.tcl flow/bb_channel/macro_blockages.tcl flow/common/floorplan_util.tcl
channel_TAP_HOOKS       := flow/common/tapcell.tcl
channel_GRID_HOOKS      := flow/bb_channel/pdn.tcl
channel_CTS_HOOKS       := flow/common/clock_latency.tcl
channel_PLACE_HOOKS     := flow/bb_channel/scan_stitch.tcl flow/common/scan.tcl
channel_GLOBAL_HOOKS    := flow/bb_channel/global_place.tcl flow/bb_channel/capture_place.tcl flow/common/capture_place.tcl \
                           flow/common/tie_share.tcl
channel_GRT_HOOKS       := flow/bb_channel/port_diodes.tcl
channel_CHECK_STAGES    := floorplan placed
channel_OUTLINE         := $(BUILD)/bb_channel/outline.mk

# Outline at 53% starting utilization. The three SRAM rows and their 40 um
# halos block 346,602 um2 of the core whatever its size. The core keeps the
# planned 1,135 x 775 um shape, and holds the SRAM stack (542 um) and the
# widest SRAM (784 um) with their halos and a band of logic. The die stays
# within the outline goal of the sign-off limits (1,132,000 um2), and the
# starting utilization within 53% +- 1%.
$(channel_OUTLINE): $(BUILD)/bb_channel/synth/bb_channel.v flow/common/size_outline.py
	python3 flow/common/size_outline.py --cells $(BUILD)/bb_channel/synth/synth_cells.txt \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --blocked 346602 --utilization 0.53 --aspect 1.4645 \
	    --least-width 864.48 --least-height 622.0 --margin 17.5 \
	    --most-die-area 1132000 --least-utilization 0.52 --most-utilization 0.54 --out $@

$(eval $(call level_flow,channel,bb_channel))

# The channel's synthesized, placed and final netlists are each proved
# equal to the RTL. The stitched netlists name their scan outputs, which
# are compared in a job of their own.
$(eval $(call equivalence_check,channel,bb_channel,'clk',synth,$(channel_SYNTH)))
$(eval $(call equivalence_check,channel,bb_channel,'clk',placed,$(channel_DIR)/bb_channel.placed.def,scan_out))
$(eval $(call equivalence_check,channel,bb_channel,'clk',final,$(channel_FINAL)/bb_channel.def,scan_out))
$(eval $(call equivalence_selftest,channel,bb_channel,'clk',$(channel_DIR)/bb_channel.placed.def,scan_out,u_code_gen.g1[))

# ===========================================================================
# bb_top
# ===========================================================================
# The channel enters the top as its abstract views. Every hook of the top
# counts for every stage from the floorplan on.
CHANNEL_VIEWS         := $(channel_ABSTRACT)
top_MACROS            := RM_IHPSG13_1P_256x64_c2_bm_bist
top_SOURCES           := $(call design_files,designs/bb_top.json)
top_BLACKBOXES        := bb_channel
top_ASYNC_PORTS       := rst_n axi_rst_n adc_rst_n
top_EXTRA_LIBS        := $(CHANNEL_VIEWS)/bb_channel_slow.lib
top_EXTRA_FAST_LIBS   := $(CHANNEL_VIEWS)/bb_channel_fast.lib
top_EXTRA_TYP_LIBS    := $(CHANNEL_VIEWS)/bb_channel_typ.lib
top_EXTRA_LEFS        := $(CHANNEL_VIEWS)/bb_channel.lef
top_HOOKS             := $(filter-out flow/bb_top/channel_antennas.tcl flow/bb_top/clock_latency.tcl,$(wildcard flow/bb_top/*.tcl)) flow/common/scan.tcl flow/common/floorplan_util.tcl \
                         flow/common/fastroute.tcl
top_FLOORPLAN_HOOKS   := $(top_HOOKS) $(top_EXTRA_LEFS)
top_MACRO_HOOKS       := $(top_HOOKS)
top_TAP_HOOKS         := $(top_HOOKS)
top_GRID_HOOKS        := $(top_HOOKS)
top_PLACE_HOOKS       := $(top_HOOKS)
top_GLOBAL_HOOKS      := flow/common/tie_share.tcl
top_CTS_HOOKS         := flow/bb_top/clock_latency.tcl flow/common/clock_latency.tcl
top_GRT_HOOKS         := flow/bb_top/channel_antennas.tcl flow/common/floorplan_util.tcl
top_GDS_INPUTS        := $(channel_FINAL)/bb_channel.gds
top_FILL_HIDE         := bb_channel
top_FILL_TOP_METAL    := 1
top_CHECK_STAGES      := placed

$(eval $(call level_flow,top,bb_top))

# The channel's TopMetal2 fill keeps clear of the top's straps over its four
# instances, taken from the top's floorplan in the channel's coordinates.
channel_FILL_TM2_KEEP_OUT := $(BUILD)/bb_channel/tm2_keep_out.txt
$(channel_FILL_TM2_KEEP_OUT): $(top_RESULTS)/2_floorplan.odb flow/common/tm2_lanes.tcl
	TOP_ODB=$< CHANNEL_MASTER=bb_channel LANES=$@.part $(PNR_EXE) -exit -no_splash flow/common/tm2_lanes.tcl \
	    > $(BUILD)/bb_channel/tm2_keep_out.log 2>&1
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(channel_FILL_DIR)/bb_channel.gds: $(channel_FILL_TM2_KEEP_OUT)

TOP_EQUIV_CLOCKS := 'clk', 'axi_clk', 'adc_clk'
$(eval $(call equivalence_check,top,bb_top,$(TOP_EQUIV_CLOCKS),synth,$(top_SYNTH)))

$(CHANNEL_VIEWS)/bb_channel_slow.lib $(CHANNEL_VIEWS)/bb_channel_fast.lib $(CHANNEL_VIEWS)/bb_channel_typ.lib \
$(CHANNEL_VIEWS)/bb_channel.lef: | $(channel_RESULTS)/6_final.odb

# The top's synthesis reads the channel's views.
$(top_SYNTH): $(top_EXTRA_LEFS) $(top_EXTRA_LIBS) $(top_EXTRA_FAST_LIBS) $(top_EXTRA_TYP_LIBS)

# ===========================================================================
# Floorplan check on a bad case
# ===========================================================================
# The case must fail, and on each of its planted faults.
CASE_DIR := tests/cases/check_floorplan

.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(PLATFORM_LIST)
	mkdir -p $(BUILD)/selftest
	for stage in floorplan placed; do \
	    if CHECK_LEFS="$(channel_LEFS)" CHECK_DEF=$(CASE_DIR)/bad_placed.def CHECK_STAGE=$$stage \
	        CHECK_SETTINGS=$(CASE_DIR)/bad_settings.txt CHECK_TARGETS=flow/bb_channel/floorplan_targets.tcl \
	        $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/check_floorplan.tcl \
	        > $(BUILD)/selftest/check_floorplan.$$stage.log 2>&1; then \
	        echo "check_floorplan passed the bad $$stage case"; exit 1; \
	    fi; \
	done
	cat $(BUILD)/selftest/check_floorplan.*.log | grep '^FAIL' > $(BUILD)/selftest/faults.txt
	while read -r fault; do \
	    grep -qF "$$fault" $(BUILD)/selftest/faults.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < $(CASE_DIR)/expected_faults.txt
	@echo "check_floorplan failed the bad case on all $$(wc -l < $(CASE_DIR)/expected_faults.txt) planted faults"

# ===========================================================================
# CI
# ===========================================================================
.PHONY: ci ci-flow ci-signoff early-top-synth
# The own checks that need no sign-off run, on the final netlists
ci: ci-signoff ci-flow early-top-synth
	$(MAKE) --no-print-directory ci-checks

ci-flow: place-channel report-channel check-flow-channel check-floorplan-channel check-floorplan-selftest \
         equivalence-channel-synth equivalence-channel-placed equivalence-channel-final equivalence-selftest \
         eco-selftest-channel early-channel final-db-channel final-db-top

# Own checks that need no sign-off run
.PHONY: ci-checks
ci-checks: coverage-channel coverage-top coverage-selftest phys-selftest scan-flush scan-flush-selftest reset-x \
           antenna-strict-selftest counters counters-selftest port-budgets-selftest port-cells-selftest

# Sources only: lock, design file, bench, mutants and coverage of each level
ci-signoff: ci-signoff-channel ci-signoff-top

.PHONY: ci-signoff-channel ci-signoff-top
ci-signoff-channel: $(SRC_STAMP)
	signoff run signoff/bb_channel.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/bb_channel.ci
ci-signoff-top: $(SRC_STAMP)
	signoff run signoff/bb_top.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/bb_top.ci

CI_CHECKS ?= lock,design,bench,mutants,coverage

# The top is not placed in CI, so its early run reads the synthesized netlist.
early-top-synth: $(top_SYNTH) abstract-channel
	signoff run signoff/bb_top.toml --early $(top_SYNTH) --out $(BUILD)/signoff/bb_top.early_synth

.PHONY: clean-channel clean-top
clean-channel:
	rm -rf $(channel_DIR)
clean-top:
	rm -rf $(top_DIR)

# ===========================================================================
# Pictures
# ===========================================================================
.PHONY: picture-channel picture-top figures
picture-channel: $(channel_FINAL)/bb_channel.png
picture-top:     $(top_FINAL)/bb_top.png

$(channel_FINAL)/bb_channel.png: PICTURE_LEFS = $(channel_LEFS)
$(top_FINAL)/bb_top.png:         PICTURE_LEFS = $(top_LEFS)
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_VIEW_EXE) -gui -no_init flow/common/picture.tcl > $(@:.png=.picture.log) 2>&1

# The pictures in doc/figures are made here from the final layouts, reduced
# for the documents.
figures: doc/figures/bb_channel_routed.png doc/figures/bb_top_routed.png
doc/figures/bb_channel_routed.png: $(channel_FINAL)/bb_channel.png
doc/figures/bb_top_routed.png:     $(top_FINAL)/bb_top.png
doc/figures/bb_channel_routed.png doc/figures/bb_top_routed.png:
	convert $< -resize 1000x -colors 32 $@

# Global-route congestion of each level: wires a gcell from the route guides,
# and the edges that the main global route left over capacity (none when
# its log shows that it ended clear and wrote no report).
figures: doc/figures/bb_top_congestion_after.png
$(top_DIR)/bb_top_congestion.png: $(top_FINAL)/bb_top.def flow/common/congestion_map.py
	python3 flow/common/congestion_map.py --def $< \
	    --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(CHANNEL_VIEWS)/bb_channel.lef \
	    --guide $(top_RESULTS)/route.guide \
	    --report $(top_DIR)/reports/ihp-sg13g2/bb_top/base/congestion.rpt \
	    --log $(top_DIR)/logs/ihp-sg13g2/bb_top/base/5_1_grt.log --out $@
doc/figures/bb_top_congestion_after.png: $(top_DIR)/bb_top_congestion.png
	convert $< -resize 800x -colors 32 $@

figures: doc/figures/bb_channel_congestion.png
$(channel_DIR)/bb_channel_congestion.png: $(channel_FINAL)/bb_channel.def flow/common/congestion_map.py
	python3 flow/common/congestion_map.py --def $< \
	    --lef $(foreach m,$(channel_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	    --guide $(channel_RESULTS)/route.guide \
	    --report $(channel_DIR)/reports/ihp-sg13g2/bb_channel/base/congestion.rpt \
	    --log $(channel_DIR)/logs/ihp-sg13g2/bb_channel/base/5_1_grt.log --out $@
doc/figures/bb_channel_congestion.png: $(channel_DIR)/bb_channel_congestion.png
	convert $< -resize 800x -colors 32 $@

# ===========================================================================
# GDS and sign-off
# ===========================================================================
.PHONY: gds signoff own-checks
gds: final-channel final-top

# Sign-off runs one level at a time, since each run takes most of the
# machine. Both levels run whatever the first one's verdict.
# The own checks come last, since flat timing compares with both runs.
# SIGNOFF_ARGS passes --record or --release to both runs.
SIGNOFF_ARGS ?=

signoff: gds abstract-channel $(SRC_STAMP)
	status=0; \
	signoff run signoff/bb_channel.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/bb_channel || status=1; \
	signoff run signoff/bb_top.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/bb_top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# ===========================================================================
# Own checks
# ===========================================================================
-include mk/*.mk

OWN_CHECKS := scan-flush scan-flush-selftest reset-x flat-timing flat-timing-selftest phys phys-selftest margin \
              coverage-channel coverage-top coverage-selftest rc-corr antenna-strict \
              equivalence-channel-synth equivalence-channel-placed equivalence-channel-final \
              equivalence-selftest equivalence-top-synth power power-selftest eco-selftest-channel \
              power-groups cells cells-selftest clock-skew clock-skew-selftest filled-timing filled-timing-selftest \
              views views-selftest cell-origin cell-origin-selftest \
              density-global density-windows density-selftest counters counters-selftest \
              port-budgets port-budgets-selftest port-cells port-cells-selftest taps-bench taps-bench-selftest

own-checks: $(OWN_CHECKS)
