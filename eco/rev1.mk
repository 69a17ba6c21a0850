# ===========================================================================
# rev1.mk : revision 1 functional ECO on the release 1.4 layouts
# ===========================================================================

REV1     := $(BUILD)/rev1
REV1_SRC := $(REV1)/src

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The committed RTL, models and testbenches stay those of release 1.4. The
# patches in eco/ are applied to a copy, which is rewritten only when its
# content changes.
REV1_PATCHES   := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
REV1_ORIGINALS := $(wildcard rtl/*.sv model/*.sv tb/*.sv)
REV1_STAMP     := $(REV1_SRC)/sources.sha256

.PHONY: rev1-sources rev1-sources-check
rev1-sources: $(REV1_STAMP)

$(REV1_STAMP): rev1-sources-check
	@test -f eco/rtl.patch || { echo "rev1-sources: eco/rtl.patch is missing"; exit 1; }

rev1-sources-check: $(REV1_PATCHES) $(REV1_ORIGINALS)
	rm -rf $(REV1)/src.new
	mkdir -p $(REV1)/src.new
	cp -r rtl model tb $(REV1)/src.new/
	for patch in $(REV1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV1)/src.new < $$patch || exit 1; \
	done
	cd $(REV1)/src.new && sha256sum rtl/*.sv model/*.sv tb/*.sv > sources.sha256
	if cmp -s $(REV1)/src.new/sources.sha256 $(REV1_STAMP); then \
	    rm -rf $(REV1)/src.new; \
	else \
	    rm -rf $(REV1_SRC) && mv $(REV1)/src.new $(REV1_SRC); \
	fi

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# rev1_synth SHORT DESIGN: the frozen level's synthesis script, settings,
# constraints and libraries, on the patched copies of its sources.
define rev1_synth
$(1)_REV1_DIR     := $(REV1)/$(2)
$(1)_REV1_SOURCES := $$(patsubst $(ROOT)/%,$(REV1_SRC)/%,$$($(1)_SOURCES))
$(1)_REV1_SYNTH   := $(REV1)/$(2)/synth/$(2).v

.PHONY: rev1-synth-$(1)
rev1-synth-$(1): $$($(1)_REV1_SYNTH)

$$($(1)_REV1_SYNTH): $(REV1_STAMP) $$($(1)_SYNTH_SDC) $(SYNTH_SCRIPT) $(PLATFORM_LIST) $$($(1)_EXTRA_LIBS)
	mkdir -p $$(dir $$@)
	DESIGN_NAME=$(2) \
	SYNTH_SOURCES="$$($(1)_REV1_SOURCES)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_NETLIST=$$@.part \
	SYNTH_REPORTS_DIR=$$($(1)_REV1_DIR)/synth \
	SYNTH_SDC=$$($(1)_SYNTH_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIB_FILES="$$($(1)_SLOW)" \
	SYNTH_DONT_USE_CELLS="$$(call cell_list,SYNTH_DONT_USE_CELLS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$$(filter-out $(PLATFORM_DIR)/lef/sg13g2_%,$$($(1)_LEFS))" \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $$($(1)_REV1_DIR)/synth/synth.log 2>&1
	mv $$@.part $$@
endef

$(eval $(call rev1_synth,channel,bb_channel))
$(eval $(call rev1_synth,top,bb_top))

# ---------------------------------------------------------------------------
# ECO of the routed database
# ---------------------------------------------------------------------------
# rev1_eco SHORT DESIGN: the changed cones go into the release 1.4 final
# database, which is then repaired, filled and streamed out in the router's
# variant rev1 of the level. The frozen stages are never rerun from here.
# Routed repair keeps the frozen margins and recovers nothing, so that only
# the paths that the ECO touches change.
REV1_PREFIX  := eco1_
REV1_RECOVER := 0

# Setup margin of the cone repair on placement estimates (ns): the goal of
# 0.05 ns below release 1.4's worst channel slack (0.512 ns), and 0.1 ns
# for the drift from estimates to extraction
REV1_PLACED_SETUP_MARGIN := 0.6

define rev1_eco
$(1)_REV1_RESULTS := $$($(1)_DIR)/results/ihp-sg13g2/$(2)/rev1
$(1)_REV1_EDIT    := $$($(1)_REV1_DIR)/eco/edit.tcl
$(1)_REV1_FINAL   := $$($(1)_REV1_DIR)/final
ORFS_REV1_$(1)     = $$(ORFS_$(1)) FLOW_VARIANT=rev1 LAYER_PARASITICS_FILE=$(ROOT)/flow/common/eco_layer_rc.tcl \
                     $$($(1)_REV1_FLOW_VARS)

.PHONY: rev1-cones-$(1) rev1-$(1) rev1-db-$(1)
rev1-cones-$(1): $$($(1)_REV1_EDIT)
rev1-db-$(1):    $$($(1)_REV1_FINAL)/$(2).def
rev1-$(1):       $$($(1)_REV1_FINAL)/$(2).def $$($(1)_REV1_FINAL)/$(2).gds

# Changed next-state cones, as an edit of the layout
$$($(1)_REV1_EDIT): $$($(1)_SYNTH) $$($(1)_REV1_SYNTH) $$($(1)_FINAL)/$(2).v flow/common/eco_cones.py eco/$(2).changed
	mkdir -p $$(dir $$@)
	python3 flow/common/eco_cones.py --old $$($(1)_SYNTH) --new $$($(1)_REV1_SYNTH) \
	    --liberty $$($(1)_SLOW) --layout-netlist $$($(1)_FINAL)/$(2).v --prefix $(REV1_PREFIX) \
	    --expect eco/$(2).changed --edit $$@.part --report $$(dir $$@)cones.txt
	mv $$@.part $$@

# Edit, placement and incremental routing
$$($(1)_REV1_RESULTS)/5_2_detail_route.odb: $$($(1)_RESULTS)/6_final.odb $$($(1)_REV1_EDIT) flow/common/functional_eco.tcl \
        flow/common/eco_layer_rc.tcl
	mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_REV1_RESULTS)/5_0_release.odb
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_REV1_RESULTS)/5_0_release.sdc
	cp $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_REV1_RESULTS)/5_1_grt.sdc
	ECO_START=5_0_release.odb ECO_START_SDC=5_0_release.sdc ECO_EDIT=$$($(1)_REV1_EDIT) \
	ECO_PREFIX=$(REV1_PREFIX) ECO_OUTPUT=5_2_detail_route.odb ECO_PLACED_SETUP_MARGIN=$(REV1_PLACED_SETUP_MARGIN) \
	$$(ORFS_REV1_$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/functional_eco.tcl RUN_LOG_NAME_STEM=5_1_functional_eco
	test -f $$@

# Routed repair on extracted parasitics
$$($(1)_REV1_RESULTS)/5_2_eco.odb: $$($(1)_REV1_RESULTS)/5_2_detail_route.odb $(ECO_SCRIPT) $(ECO_SETTINGS)
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RECOVER=$(REV1_RECOVER) \
	ECO_INPUT=5_2_detail_route.odb ECO_OUTPUT=5_2_eco.odb \
	$$(ORFS_REV1_$(1)) run RUN_SCRIPT=$(ROOT)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco
	test -f $$@

# Start fillers back, then the stock fill steps
$$($(1)_REV1_RESULTS)/5_route.odb: $$($(1)_REV1_RESULTS)/5_2_eco.odb flow/common/eco_fillers.tcl
	ECO_INPUT=5_2_eco.odb ECO_OUTPUT=5_2_route.odb ECO_PREFIX=$(REV1_PREFIX) \
	ECO_FILLERS=$$($(1)_DIR)/reports/ihp-sg13g2/$(2)/rev1/eco_fillers.txt \
	$$(ORFS_REV1_$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/eco_fillers.tcl RUN_LOG_NAME_STEM=5_3_eco_fillers
	$$(ORFS_REV1_$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_REV1_RESULTS)/6_final.odb: $$($(1)_REV1_RESULTS)/5_route.odb $$($(1)_FILL_RULES) $$(if $$($(1)_FILL_EDGE_SPACE),flow/common/fill_edge.tcl)
	$$(ORFS_REV1_$(1)) USE_FILL=$(USE_FILL) FILL_CONFIG=$$($(1)_FILL_RULES) \
	    $$(if $$($(1)_FILL_EDGE_SPACE),POST_DENSITY_FILL_TCL=$(ROOT)/flow/common/fill_edge.tcl FILL_EDGE_SPACE=$$($(1)_FILL_EDGE_SPACE)) \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_REV1_RESULTS)/6_final.gds: $$($(1)_REV1_RESULTS)/6_final.odb $$($(1)_REV1_GDS_INPUTS)
	$$(ORFS_REV1_$(1)) do-gds

# Front-end and TopMetal2 fill, as for the frozen level
$$($(1)_REV1_DIR)/fill/$(2).gds: $$($(1)_REV1_RESULTS)/6_final.gds flow/common/gds_fill.py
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

# Final layout of revision 1
$$($(1)_REV1_FINAL)/$(2).def: $$($(1)_REV1_RESULTS)/6_final.odb
	mkdir -p $$(dir $$@)
	cp $$($(1)_REV1_RESULTS)/6_final.v $$($(1)_REV1_FINAL)/$(2).v
	cp $$($(1)_REV1_RESULTS)/6_final.sdc $$($(1)_REV1_FINAL)/$(2).sdc
	cp $$($(1)_REV1_RESULTS)/6_final.def $$@

$$($(1)_REV1_FINAL)/$(2).v $$($(1)_REV1_FINAL)/$(2).sdc: $$($(1)_REV1_FINAL)/$(2).def
	test -f $$@

$$($(1)_REV1_FINAL)/$(2).gds: $$($(1)_REV1_DIR)/fill/$(2).gds
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# The top of revision 1 takes the channel of revision 1
top_REV1_FLOW_VARS  = CHANNEL_ABSTRACT_DIR=$(channel_REV1_DIR)/abstract CHANNEL_GDS=$(channel_REV1_FINAL)/bb_channel.gds
top_REV1_GDS_INPUTS = $(channel_REV1_FINAL)/bb_channel.gds

$(eval $(call rev1_eco,channel,bb_channel))
$(eval $(call rev1_eco,top,bb_top))

.PHONY: rev1
rev1: rev1-channel rev1-top

# ---------------------------------------------------------------------------
# Channel views of revision 1
# ---------------------------------------------------------------------------
# The channel's LEF must stay that of release 1.4, since the top's
# database is not placed again: rev1-lef-check compares them.
channel_REV1_ABSTRACT := $(channel_REV1_DIR)/abstract
channel_REV1_VIEWS    := $(channel_REV1_ABSTRACT)/bb_channel.lef \
                         $(foreach c,slow typ fast,$(channel_REV1_ABSTRACT)/bb_channel_$(c).lib)

$(channel_REV1_ABSTRACT)/bb_channel.sdc: $(channel_REV1_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(channel_REV1_RESULTS)/6_final.sdc > $@

$(channel_REV1_ABSTRACT)/bb_channel_%.lib: $(channel_REV1_RESULTS)/6_final.odb $(channel_REV1_ABSTRACT)/bb_channel.sdc flow/common/abstract.tcl
	DESIGN_ODB=$< DESIGN_SDC=$(channel_REV1_ABSTRACT)/bb_channel.sdc ABSTRACT_CORNER=$* ABSTRACT_LIB=$@ \
	ABSTRACT_LAYER_RC=after \
	CORNER_LIBS="$(if $(filter slow,$*),$(channel_SLOW),$(if $(filter fast,$*),$(channel_FAST),$(channel_TYP)))" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -no_splash flow/common/abstract.tcl > $(@:.lib=.log) 2>&1

$(channel_REV1_ABSTRACT)/bb_channel.lef: $(channel_REV1_RESULTS)/6_final.odb flow/common/abstract.tcl
	mkdir -p $(dir $@)
	DESIGN_ODB=$< ABSTRACT_LEF=$@ $(PNR_EXE) -exit -no_splash flow/common/abstract.tcl > $(@:.lef=.lef.log) 2>&1

.PHONY: rev1-abstract-channel rev1-lef-check
rev1-abstract-channel: $(channel_REV1_VIEWS)
rev1-lef-check: $(channel_REV1_ABSTRACT)/lef_check.txt

$(channel_REV1_ABSTRACT)/lef_check.txt: $(channel_REV1_ABSTRACT)/bb_channel.lef $(channel_ABSTRACT)/bb_channel.lef
	diff $(channel_ABSTRACT)/bb_channel.lef $(channel_REV1_ABSTRACT)/bb_channel.lef > $@.part
	mv $@.part $@
	@echo "rev1-lef-check: the channel's LEF of revision 1 equals release 1.4's"

$(top_REV1_RESULTS)/5_2_detail_route.odb: $(channel_REV1_VIEWS) $(channel_REV1_ABSTRACT)/lef_check.txt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# Each ECO's final netlist is proved equal to the patched RTL, and the
# check is refuted against release 1.4's RTL on exactly the registers that
# eco/DESIGN.changed lists.
rev1-channel_SLOW    = $(channel_SLOW)
rev1-channel_SOURCES = $(channel_REV1_SOURCES)
rev1-channel_SYNTH   = $(channel_REV1_SYNTH)
rev1-channel_DIR     = $(channel_REV1_DIR)
rev1-top_SLOW        = $(top_SLOW)
rev1-top_SOURCES     = $(top_REV1_SOURCES)
rev1-top_SYNTH       = $(top_REV1_SYNTH)
rev1-top_DIR         = $(top_REV1_DIR)

EQUIV_ROOT_FROZEN := $(EQUIV_ROOT)
EQUIV_ROOT        := $(REV1)
$(eval $(call equivalence_check,rev1-channel,bb_channel,'clk',final,$(channel_REV1_FINAL)/bb_channel.def,scan_out))
$(eval $(call equivalence_check,rev1-top,bb_top,$(TOP_EQUIV_CLOCKS),final,$(top_REV1_FINAL)/bb_top.def,scan_out))
$(eval $(call equivalence_refuted,channel,bb_channel,'clk',rev1-channel-release14,$(channel_REV1_FINAL)/bb_channel.def,$(channel_SOURCES),$(channel_REV1_DIR)/synth/stages,scan_out,eco/bb_channel.changed))
$(eval $(call equivalence_refuted,top,bb_top,$(TOP_EQUIV_CLOCKS),rev1-top-release14,$(top_REV1_FINAL)/bb_top.def,$(top_SOURCES),$(top_REV1_DIR)/synth/stages,scan_out,eco/bb_top.changed))
EQUIV_ROOT        := $(EQUIV_ROOT_FROZEN)

.PHONY: rev1-equivalence
rev1-equivalence: equivalence-rev1-channel-final equivalence-rev1-top-final \
                  equivalence-rev1-channel-release14 equivalence-rev1-top-release14

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The channel of revision 1 with the cells that the ECO added highlighted
$(channel_REV1_DIR)/added_cells.txt: $(channel_FINAL)/bb_channel.def $(channel_REV1_FINAL)/bb_channel.def flow/common/eco_added.py
	python3 flow/common/eco_added.py --before $(channel_FINAL)/bb_channel.def --after $(channel_REV1_FINAL)/bb_channel.def > $@.part
	mv $@.part $@

$(channel_REV1_DIR)/bb_channel_eco.png: $(channel_REV1_FINAL)/bb_channel.def $(channel_REV1_DIR)/added_cells.txt flow/common/picture.tcl
	PICTURE_LEFS="$(channel_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_MARK=$(channel_REV1_DIR)/added_cells.txt \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEW_EXE) -gui -no_init flow/common/picture.tcl > $(@:.png=.picture.log) 2>&1

figures: doc/figures/bb_channel_rev1_eco.png
doc/figures/bb_channel_rev1_eco.png: $(channel_REV1_DIR)/bb_channel_eco.png
	convert $< -resize 1000x -colors 32 $@
