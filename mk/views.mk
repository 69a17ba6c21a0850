# ===========================================================================
# views.mk : hand-off views of both levels and their read-back
# ===========================================================================

include $(ROOT)/mk/revision.mk

VIEWS_DIR     := $(REVISION_DIR)/views
VIEWS_WORK    := $(VIEWS_DIR)/check
VIEWS_SCRIPTS := $(ROOT)/scripts/views
VIEWS_CASES   := $(ROOT)/tests/cases/views
VIEWS_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_THREADS ?= 3

# Sign-off's figures of the signed-off layouts, shown beside the read-back
# and not judged, since sign-off's extraction does not see the metal fill
VIEWS_REPORT_bb_channel ?= $(call revision_report,bb_channel)
VIEWS_REPORT_bb_top     ?= $(call revision_report,bb_top)

# Read-back tolerances (ns)
# The netlist, SPEF and SDC of a level must give the worst slack of the
# filled final database on the same SPEF (filled_timing.mk) within 10 ps. A
# timing view must give each port path the netlist's slack within 1% of the
# clk period (runs/views.rst, section 3).
VIEWS_SLACK_TOLERANCE := 0.010
VIEWS_PORT_TOLERANCE  := 0.075

# Corners by view: slow cells take maximum RC, fast cells minimum RC
views_lib_slow := slow_1p08V_125C
views_lib_fast := fast_1p32V_m40C
views_rc_slow  := max
views_rc_fast  := min

# ===========================================================================
# Views of one level
# ===========================================================================
# views_level SHORT DESIGN
define views_level
$(1)_VIEWS      := $(VIEWS_DIR)/$(2)
$(1)_VIEWS_WORK := $(VIEWS_WORK)/$(2)
$(1)_VIEWS_FINAL := $(call revision_final,$(2))
$(1)_VIEWS_ODB  := $(call revision_results,$(2))/6_final.odb
$(1)_VIEWS_DEF  := $$($(1)_VIEWS_FINAL).def

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The final layout is read as it stands and never remade from here. Its
# checksums stand in for it as the prerequisite.
$(1)_VIEWS_STAMP := $$($(1)_VIEWS_WORK)/layout.sha256

.PHONY: views-layout-$(1)
$$($(1)_VIEWS_STAMP): views-layout-$(1)
	@for file in $$($(1)_VIEWS_ODB) $$($(1)_VIEWS_FINAL).{def,v,gds,sdc}; do \
	    test -f $$$$file || { echo "views-$(1): $$$$file is missing"; exit 1; }; \
	done
	@mkdir -p $$(dir $$@)
	@sha256sum $$($(1)_VIEWS_ODB) $$($(1)_VIEWS_FINAL).{def,v,gds} | cmp -s - $$@ \
	    || sha256sum $$($(1)_VIEWS_ODB) $$($(1)_VIEWS_FINAL).{def,v,gds} > $$@

# ---------------------------------------------------------------------------
# GDS and netlist
# ---------------------------------------------------------------------------
$$($(1)_VIEWS)/$(2).gds $$($(1)_VIEWS)/$(2).v &: $$($(1)_VIEWS_STAMP)
	mkdir -p $$($(1)_VIEWS)
	cp $$($(1)_VIEWS_FINAL).gds $$($(1)_VIEWS)/$(2).gds
	cp $$($(1)_VIEWS_FINAL).v $$($(1)_VIEWS)/$(2).v

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The constraints source sign-off's arrival procedures (sdc.tcl), which are
# delivered beside them, and the copies source them from there.
$$($(1)_VIEWS)/$(2).func.sdc $$($(1)_VIEWS)/$(2).shift.sdc $$($(1)_VIEWS)/sdc.tcl &: \
        $(ROOT)/constraints/$(2).func.sdc $(ROOT)/constraints/$(2).shift.sdc /opt/signoff/sdc.tcl
	mkdir -p $$($(1)_VIEWS)
	cp /opt/signoff/sdc.tcl $$($(1)_VIEWS)/sdc.tcl
	for mode in func shift; do \
	    grep -c '^source /opt/signoff/sdc.tcl$$$$' constraints/$(2).$$$$mode.sdc | grep -qx 1 \
	        || { echo "views-$(1): constraints/$(2).$$$$mode.sdc does not source sdc.tcl once"; exit 1; }; \
	    sed 's|^source /opt/signoff/sdc.tcl$$$$|source [file join [file dirname [info script]] sdc.tcl]|' \
	        constraints/$(2).$$$$mode.sdc > $$($(1)_VIEWS)/$(2).$$$$mode.sdc; \
	done

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Extracted by the router from the final database, which holds the metal
# fill, with the kit's rules, one session a corner, as the channel's timing
# views are. The slow session gives maximum RC, every capacitance x 1.12,
# and the fast one minimum RC, x 0.88. Each corner's SPEF thus comes from
# the session of that corner's timing view. The router's extraction of one
# database varies slightly with the libraries that the session read, so the
# two corners' nominal extractions are not required to be equal (the top's
# differ in the sixth digit). The channel's must equal those that its
# timing views were written on (VIEWS_SPEF_MATCH).
$(1)_VIEWS_EXTRACT := $$($(1)_VIEWS_WORK)/extract

$$($(1)_VIEWS_EXTRACT)/$(2)_%.spef: $$($(1)_VIEWS_STAMP) $$($(1)_VIEWS_WORK)/abstract/$(2).sdc $(VIEWS_SCRIPTS)/extract.tcl
	mkdir -p $$(@D)
	DESIGN_ODB=$$($(1)_VIEWS_ODB) DESIGN_SDC=$$($(1)_VIEWS_WORK)/abstract/$(2).sdc EXTRACT_CORNER=$$* \
	EXTRACT_SPEF=$$@ EXTRACT_RULES=$(VIEWS_RULES) CORNER_LIBS="$$($(1)_VIEWS_LIBS_$$*)" PLATFORM_DIR=$(PLATFORM_DIR) \
	/usr/bin/time -f '%e s' -o $$(@D)/$(2)_$$*.time \
	$(PNR_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/extract.tcl > $$(@D)/$(2)_$$*.log 2>&1

$$($(1)_VIEWS)/$(2).max.spef $$($(1)_VIEWS)/$(2).min.spef $$($(1)_VIEWS_WORK)/$(2).nom.spef &: \
        $$($(1)_VIEWS_EXTRACT)/$(2)_slow.spef $$($(1)_VIEWS_EXTRACT)/$(2)_fast.spef $$($(1)_VIEWS_SPEF_DEPEND)
	for folder in $$($(1)_VIEWS_SPEF_MATCH); do \
	    for file in $(2)_slow.spef $(2)_slow.spef.nominal $(2)_fast.spef $(2)_fast.spef.nominal; do \
	        cmp $$($(1)_VIEWS_EXTRACT)/$$$$file $$$$folder/$$$$file \
	            || { echo "views-$(1): $$$$file differs from that of $$$$folder"; exit 1; }; \
	    done; \
	done
	mkdir -p $$($(1)_VIEWS)
	cp $$($(1)_VIEWS_EXTRACT)/$(2)_slow.spef $$($(1)_VIEWS)/$(2).max.spef
	cp $$($(1)_VIEWS_EXTRACT)/$(2)_fast.spef $$($(1)_VIEWS)/$(2).min.spef
	cp $$($(1)_VIEWS_EXTRACT)/$(2)_slow.spef.nominal $$($(1)_VIEWS_WORK)/$(2).nom.spef

# Fill-free reference: the open extraction of the final DEF, which, like
# sign-off's, does not see the fill. It stays in the work folder, for the
# fill's effect on the ports.
$(1)_VIEWS_FILL_FREE := $$($(1)_VIEWS_WORK)/fill_free

$$($(1)_VIEWS_FILL_FREE)/$(2).max.spef $$($(1)_VIEWS_FILL_FREE)/$(2).min.spef &: $$($(1)_VIEWS_STAMP) \
        $(FLAT_SCRIPTS)/extract.tcl
	mkdir -p $$($(1)_VIEWS_FILL_FREE)
	/usr/bin/time -f '%e s' -o $$($(1)_VIEWS_FILL_FREE)/extract.time \
	env FLAT_LEFS="$$($(1)_VIEWS_LEFS)" FLAT_LIBS="$$($(1)_VIEWS_LIBS_slow)" FLAT_DEF=$$($(1)_VIEWS_DEF) \
	FLAT_LEVEL=$(2) FLAT_SPEF_DIR=$$($(1)_VIEWS_FILL_FREE) FLAT_PARASITICS=extracted \
	FLAT_RULES=$(VIEWS_RULES) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(FLAT_SCRIPTS)/extract.tcl > $$($(1)_VIEWS_FILL_FREE)/extract.log 2>&1

$$($(1)_VIEWS_WORK)/capacitance.txt: $$($(1)_VIEWS_WORK)/$(2).nom.spef $$($(1)_VIEWS_FILL_FREE)/$(2).max.spef \
        $(VIEWS_SCRIPTS)/capacitance.py
	python3 $(VIEWS_SCRIPTS)/capacitance.py --spef fill-free $$($(1)_VIEWS_FILL_FREE)/$(2).nom.spef \
	    --spef delivered $$($(1)_VIEWS_WORK)/$(2).nom.spef --out $$@ > /dev/null

# ---------------------------------------------------------------------------
# LEF and Liberty
# ---------------------------------------------------------------------------
# The flow's abstract script writes them from the final database, one
# session for each corner, from constraints without driving cells. Its
# parasitics stay in the work folder. The top's timing views are written
# the same way, but on the SPEF delivered with them (runs/views.rst,
# section 8).
$$($(1)_VIEWS_WORK)/abstract/$(2).sdc: $$($(1)_VIEWS_STAMP)
	mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$($(1)_VIEWS_FINAL).sdc > $$@

$$($(1)_VIEWS)/$(2)_%.lib: $$($(1)_VIEWS_STAMP) $$($(1)_VIEWS_WORK)/abstract/$(2).sdc $$($(1)_VIEWS_LIB_SCRIPT) \
        $$($(1)_VIEWS_LIB_SPEF)
	mkdir -p $$($(1)_VIEWS)
	DESIGN_ODB=$$($(1)_VIEWS_ODB) DESIGN_SDC=$$($(1)_VIEWS_WORK)/abstract/$(2).sdc ABSTRACT_CORNER=$$* VIEW_CORNER=$$* \
	ABSTRACT_LIB=$$($(1)_VIEWS_WORK)/abstract/$(2)_$$*.lib VIEW_LIB=$$($(1)_VIEWS_WORK)/abstract/$(2)_$$*.lib \
	VIEW_SPEF=$$(if $$($(1)_VIEWS_LIB_SPEF),$$(views_spef_$$*)) \
	CORNER_LIBS="$$($(1)_VIEWS_LIBS_$$*)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -no_splash $$($(1)_VIEWS_LIB_SCRIPT) \
	    > $$($(1)_VIEWS_WORK)/abstract/$(2)_$$*.log 2>&1
	cp $$($(1)_VIEWS_WORK)/abstract/$(2)_$$*.lib $$@

$$($(1)_VIEWS)/$(2).lef: $$($(1)_VIEWS_STAMP) $(ROOT)/flow/common/abstract.tcl
	mkdir -p $$($(1)_VIEWS) $$($(1)_VIEWS_WORK)/abstract
	DESIGN_ODB=$$($(1)_VIEWS_ODB) ABSTRACT_LEF=$$($(1)_VIEWS_WORK)/abstract/$(2).lef \
	$(PNR_EXE) -exit -no_splash $(ROOT)/flow/common/abstract.tcl > $$($(1)_VIEWS_WORK)/abstract/$(2).lef.log 2>&1
	cp $$($(1)_VIEWS_WORK)/abstract/$(2).lef $$@

$(1)_VIEW_FILES := $$(addprefix $$($(1)_VIEWS)/$(2),.gds .v .lef _slow.lib _typ.lib _fast.lib \
                   .max.spef .min.spef .func.sdc .shift.sdc) $$($(1)_VIEWS)/sdc.tcl

# ---------------------------------------------------------------------------
# Read-back: netlist, parasitics and constraints
# ---------------------------------------------------------------------------
# One session for each mode and corner, as sign-off times them.
$(1)_VIEWS_LIBS_slow = $$(call revision_views,$$($(1)_SLOW))
$(1)_VIEWS_LIBS_fast = $$(call revision_views,$$($(1)_FAST))
$(1)_VIEWS_LIBS_typ  = $$(call revision_views,$$($(1)_TYP))
$(1)_VIEWS_LEFS      = $$(call revision_views,$$($(1)_LEFS))

$(1)_VIEWS_SESSIONS := $$(foreach mode,func shift,$$(foreach corner,slow fast,$$($(1)_VIEWS_WORK)/timing/$$(mode).$$(corner)))

$$($(1)_VIEWS_WORK)/timing/%/figures.txt: $$($(1)_VIEW_FILES) $(VIEWS_SCRIPTS)/timing.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	-VIEWS_OUT=$$(@D) VIEWS_DESIGN=$(2) VIEWS_LIBS="$$($(1)_VIEWS_LIBS_$$(lastword $$(subst ., ,$$*)))" \
	VIEWS_LEFS="$$($(1)_VIEWS_LEFS)" VIEWS_NETLIST=$$($(1)_VIEWS)/$(2).v \
	VIEWS_SPEF=$$($(1)_VIEWS)/$(2).$$(views_rc_$$(lastword $$(subst ., ,$$*))).spef \
	VIEWS_SDC=$$($(1)_VIEWS)/$(2).$$(firstword $$(subst ., ,$$*)).sdc VIEWS_THREADS=$(VIEWS_THREADS) \
	VIEWS_PORTS=$$(if $$(filter func.%,$$*),1,0) \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/timing.tcl > $$(@D)/session.log 2>&1
	test -f $$@ || echo "FAIL: session ended early (see session.log)" > $$@

# The same in function mode on the fill-free SPEF, for the fill's effect on
# each port, which is listed and not judged
$$($(1)_VIEWS_FILL_FREE)/timing/%/figures.txt: $$($(1)_VIEW_FILES) $$($(1)_VIEWS_FILL_FREE)/$(2).max.spef \
        $(VIEWS_SCRIPTS)/timing.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	-VIEWS_OUT=$$(@D) VIEWS_DESIGN=$(2) VIEWS_LIBS="$$($(1)_VIEWS_LIBS_$$(lastword $$(subst ., ,$$*)))" \
	VIEWS_LEFS="$$($(1)_VIEWS_LEFS)" VIEWS_NETLIST=$$($(1)_VIEWS)/$(2).v \
	VIEWS_SPEF=$$($(1)_VIEWS_FILL_FREE)/$(2).$$(views_rc_$$(lastword $$(subst ., ,$$*))).spef \
	VIEWS_SDC=$$($(1)_VIEWS)/$(2).$$(firstword $$(subst ., ,$$*)).sdc VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_PORTS=1 \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/timing.tcl > $$(@D)/session.log 2>&1
	test -f $$@ || echo "FAIL: session ended early (see session.log)" > $$@

# ---------------------------------------------------------------------------
# Read-back: LEF and Liberty
# ---------------------------------------------------------------------------
# The level's timing view is linked as one cell in a wrapper that has its
# ports, under the constraints that its netlist's session read. Port delays
# that count from a register's clock pin count from the clock port there,
# with that pin's arrival added. The derates are kept, because the view's
# arcs are nominal.
$$($(1)_VIEWS_WORK)/wrapper/%/figures.txt: $$($(1)_VIEWS_WORK)/timing/func.%/figures.txt $(VIEWS_SCRIPTS)/wrapper.py \
        $$($(1)_VIEWS)/$(2).lef $$($(1)_VIEWS)/$(2)_%.lib
	rm -rf $$(@D)
	mkdir -p $$(@D)
	python3 $(VIEWS_SCRIPTS)/wrapper.py --design $(2) --netlist $$($(1)_VIEWS)/$(2).v \
	    --constraints $$(<D)/constraints.sdc --reference-pins $$(<D)/reference_pins.tsv \
	    --out-netlist $$(@D)/wrapper.v --out-sdc $$(@D)/wrapper.sdc > $$(@D)/wrapper.log
	-VIEWS_OUT=$$(@D) VIEWS_DESIGN=$(2)_wrapper \
	VIEWS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$(views_lib_$$*).lib $$($(1)_VIEWS)/$(2)_$$*.lib" \
	VIEWS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$($(1)_VIEWS)/$(2).lef" \
	VIEWS_NETLIST=$$(@D)/wrapper.v VIEWS_SPEF= VIEWS_SDC=$$(@D)/wrapper.sdc VIEWS_THREADS=$(VIEWS_THREADS) \
	VIEWS_PORTS=1 $(OPENROAD_VIEW_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/timing.tcl > $$(@D)/session.log 2>&1
	test -f $$@ || echo "FAIL: session ended early (see session.log)" > $$@

# ---------------------------------------------------------------------------
# Read-back: GDS
# ---------------------------------------------------------------------------
$$($(1)_VIEWS_WORK)/gds.tsv: $$($(1)_VIEWS)/$(2).gds $$($(1)_VIEWS)/$(2).lef $(VIEWS_SCRIPTS)/gds.py
	-$(PYTHON_EXE) $(VIEWS_SCRIPTS)/gds.py --design $(2) --gds $$($(1)_VIEWS)/$(2).gds --def $$($(1)_VIEWS_DEF) \
	    --lef $$($(1)_VIEWS)/$(2).lef $$($(1)_VIEWS_GDS_ARGS) --out $$@ > $$($(1)_VIEWS_WORK)/gds.log 2>&1
	test -f $$@ || echo "FAIL: the GDS check ended early (see gds.log)" > $$@

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
.PHONY: views-$(1)-results views-$(1)
views-$(1)-results: $$($(1)_VIEW_FILES) $$(addsuffix /figures.txt,$$($(1)_VIEWS_SESSIONS)) \
        $$(foreach corner,slow fast,$$($(1)_VIEWS_WORK)/wrapper/$$(corner)/figures.txt) $$($(1)_VIEWS_WORK)/gds.tsv \
        $$(foreach corner,slow fast,$$($(1)_VIEWS_FILL_FREE)/timing/func.$$(corner)/figures.txt) \
        $$(filled_$(2)_FIGURES) $$($(1)_VIEWS_WORK)/capacitance.txt

views-$(1): views-$(1)-results $(VIEWS_SCRIPTS)/compare.py
	python3 $(VIEWS_SCRIPTS)/compare.py --level $(2) --work $$($(1)_VIEWS_WORK) $$(call views_reference_args,$(1),$(2)) \
	    --slack-tolerance $(VIEWS_SLACK_TOLERANCE) --port-tolerance $(VIEWS_PORT_TOLERANCE) \
	    --unjudged $$($(1)_VIEWS_UNJUDGED) --view-lib $$($(1)_VIEWS)/$(2)_slow.lib --lumped-slope $(VIEWS_LUMPED_SLOPE) \
	    --fill-effect $$($(1)_VIEWS_WORK)/fill_effect.tsv --out $$($(1)_VIEWS_WORK)/comparison.txt
	@for file in $$($(1)_VIEWS_MATCH); do \
	    cmp -s $$($(1)_VIEWS)/$$$$(basename $$$$file) $$$$file \
	        || { echo "views-$(1): $$$$(basename $$$$file) differs from $$$$file"; exit 1; }; \
	done
endef

# The asynchronous resets of the top are bounded by set_max_delay
# -ignore_clock_latency. A timing view folds the clock latency into its
# recovery arcs, where the bound cannot remove it, so those ports are
# listed and not judged (runs/views.rst, section 3).
channel_VIEWS_UNJUDGED :=
top_VIEWS_UNJUDGED      = $(top_ASYNC_PORTS)

# An input's Liberty pin holds the level's wire as one capacitance, which
# the inputs' driving cell (sg13g2_buf_4) charges at 1.09 ns/pF at the slow
# corner (its cell_rise table from 0.09 to 1.2 pF). An input's setup may read
# worse in the view by that much of its pin capacitance on top of the
# tolerance (runs/views.rst, section 8.4).
VIEWS_LUMPED_SLOPE := 1.09

# Timing views by level. The channel's come from the flow's abstract
# script, since they must equal those that the top was built against. The
# top's are read by no later step of the flow, so they are written on the
# delivered SPEF.
channel_VIEWS_LIB_SCRIPT := $(ROOT)/flow/common/abstract.tcl
channel_VIEWS_LIB_SPEF   :=
top_VIEWS_LIB_SCRIPT     := $(VIEWS_SCRIPTS)/liberty.tcl
top_VIEWS_LIB_SPEF        = $(top_VIEWS)/bb_top.max.spef $(top_VIEWS)/bb_top.min.spef
views_spef_slow = $(top_VIEWS)/bb_top.max.spef
views_spef_typ  = $(top_VIEWS_WORK)/bb_top.nom.spef
views_spef_fast = $(top_VIEWS)/bb_top.min.spef

# The channel's delivered SPEF must come from the extraction that its views
# were written on, and the top's views are written on its delivered SPEF.
channel_VIEWS_SPEF_DEPEND = $(channel_VIEWS)/bb_channel_slow.lib $(channel_VIEWS)/bb_channel_fast.lib
channel_VIEWS_SPEF_MATCH  = $(channel_VIEWS_WORK)/abstract $(REVISION_CHANNEL_VIEWS)
top_VIEWS_SPEF_DEPEND    :=
top_VIEWS_SPEF_MATCH     :=

# The channel's views must be the ones that the top was built against.
channel_VIEWS_MATCH = $(addprefix $(REVISION_CHANNEL_VIEWS)/,bb_channel.lef bb_channel_slow.lib bb_channel_typ.lib \
                      bb_channel_fast.lib)
top_VIEWS_MATCH     :=

# The netlist sessions' references: filled timing judged, sign-off shown,
# and the fill-free sessions and capacitance for the fill's effect
views_reference_args = --filled $(FILLED_DIR)/$(2) --report $(VIEWS_REPORT_$(2)) \
    --fill-free $($(1)_VIEWS_FILL_FREE)/timing --capacitance $($(1)_VIEWS_WORK)/capacitance.txt

# The merged GDS must hold each macro and hardened block that the DEF places.
channel_VIEWS_GDS_ARGS = --macros $(channel_MACROS)
top_VIEWS_GDS_ARGS     = --macros $(top_MACROS) --block bb_channel $(call revision_final,bb_channel).gds \
                         --threads $(VIEWS_THREADS)

$(eval $(call views_level,channel,bb_channel))
$(eval $(call views_level,top,bb_top))

.PHONY: views
views: views-channel views-top

# ===========================================================================
# Self-test
# ===========================================================================
# Each case breaks one view and must fail the comparison with its own
# fault: the top's slow Liberty with one output's delay tables scaled by
# 1.5, the channel's max-RC SPEF with the capacitance of the net into the
# worst setup endpoint scaled by 20, the channel's netlist cut in half, and
# the channel's GDS and LEF held against a DEF with one SRAM too few and a
# shorter die. The other parts of each case are the unbroken ones.
VIEWS_CASES_DIR := $(VIEWS_WORK)/selftest

# views_case CASE LEVEL-SHORT: a case folder with the unbroken results linked
views_case = rm -rf $(VIEWS_CASES_DIR)/$(1) && mkdir -p $(VIEWS_CASES_DIR)/$(1)/timing $(VIEWS_CASES_DIR)/$(1)/wrapper && \
    for part in timing/func.slow timing/func.fast timing/shift.slow timing/shift.fast wrapper/slow wrapper/fast gds.tsv; do \
        ln -s $($(2)_VIEWS_WORK)/$$part $(VIEWS_CASES_DIR)/$(1)/$$part; done

# views_expect CASE DESIGN UNJUDGED SHORT: the comparison must fail with the case's faults
views_expect = if python3 $(VIEWS_SCRIPTS)/compare.py --level $(2) --work $(VIEWS_CASES_DIR)/$(1) \
        $(call views_reference_args,$(4),$(2)) \
        --slack-tolerance $(VIEWS_SLACK_TOLERANCE) --port-tolerance $(VIEWS_PORT_TOLERANCE) --unjudged $(3) \
        --view-lib $(VIEWS_DIR)/$(2)/$(2)_slow.lib --lumped-slope $(VIEWS_LUMPED_SLOPE) \
        --fill-effect $(VIEWS_CASES_DIR)/$(1)/fill_effect.tsv \
        --out $(VIEWS_CASES_DIR)/$(1)/comparison.txt > $(VIEWS_CASES_DIR)/$(1)/compare.log 2>&1; then \
        echo "views-selftest: the comparison passed the case $(1)"; exit 1; fi; \
    grep -P '^$(1)\t' $(VIEWS_CASES)/expected_faults.txt | cut -f2 | while read -r text; do \
        grep -qF "$$text" $(VIEWS_CASES_DIR)/$(1)/comparison.txt \
            || { echo "views-selftest: $(1) did not fail with: $$text"; exit 1; }; \
    done; \
    echo "views-selftest: $(1) failed as it must"

.PHONY: views-selftest
views-selftest: views-channel-results views-top-results $(VIEWS_SCRIPTS)/break.py $(VIEWS_CASES)/expected_faults.txt
	$(call views_case,slow_arc,top)
	rm $(VIEWS_CASES_DIR)/slow_arc/wrapper/slow
	mkdir -p $(VIEWS_CASES_DIR)/slow_arc/wrapper/slow
	python3 $(VIEWS_SCRIPTS)/break.py liberty --pin m_axis_tvalid --scale 1.5 --source $(top_VIEWS)/bb_top_slow.lib \
	    --target $(VIEWS_CASES_DIR)/slow_arc/bb_top_slow.lib
	-VIEWS_OUT=$(VIEWS_CASES_DIR)/slow_arc/wrapper/slow VIEWS_DESIGN=bb_top_wrapper \
	VIEWS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(views_lib_slow).lib $(VIEWS_CASES_DIR)/slow_arc/bb_top_slow.lib" \
	VIEWS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(top_VIEWS)/bb_top.lef" \
	VIEWS_NETLIST=$(top_VIEWS_WORK)/wrapper/slow/wrapper.v VIEWS_SPEF= VIEWS_SDC=$(top_VIEWS_WORK)/wrapper/slow/wrapper.sdc \
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_PORTS=1 \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/timing.tcl > $(VIEWS_CASES_DIR)/slow_arc/session.log 2>&1
	$(call views_expect,slow_arc,bb_top,$(top_VIEWS_UNJUDGED),top)
	$(call views_case,spef_net,channel)
	rm $(VIEWS_CASES_DIR)/spef_net/timing/func.slow
	mkdir -p $(VIEWS_CASES_DIR)/spef_net/timing/func.slow
	python3 $(VIEWS_SCRIPTS)/break.py spef --scale 20 --source $(channel_VIEWS)/bb_channel.max.spef \
	    --paths $(channel_VIEWS_WORK)/timing/func.slow/setup_paths.txt --target $(VIEWS_CASES_DIR)/spef_net/bb_channel.max.spef
	-$(call views_netlist_env,spef_net,$(channel_VIEWS)/bb_channel.v,$(VIEWS_CASES_DIR)/spef_net/bb_channel.max.spef) \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/timing.tcl > $(VIEWS_CASES_DIR)/spef_net/session.log 2>&1
	$(call views_expect,spef_net,bb_channel,,channel)
	$(call views_case,truncated_netlist,channel)
	rm $(VIEWS_CASES_DIR)/truncated_netlist/timing/func.slow
	mkdir -p $(VIEWS_CASES_DIR)/truncated_netlist/timing/func.slow
	python3 $(VIEWS_SCRIPTS)/break.py netlist --source $(channel_VIEWS)/bb_channel.v \
	    --target $(VIEWS_CASES_DIR)/truncated_netlist/bb_channel.v
	-$(call views_netlist_env,truncated_netlist,$(VIEWS_CASES_DIR)/truncated_netlist/bb_channel.v,$(channel_VIEWS)/bb_channel.max.spef) \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/timing.tcl > $(VIEWS_CASES_DIR)/truncated_netlist/session.log 2>&1
	$(call views_expect,truncated_netlist,bb_channel,,channel)
	$(call views_case,bad_outline,channel)
	rm $(VIEWS_CASES_DIR)/bad_outline/gds.tsv
	-$(PYTHON_EXE) $(VIEWS_SCRIPTS)/gds.py --design bb_channel --gds $(channel_VIEWS)/bb_channel.gds \
	    --def $(VIEWS_CASES)/bad_channel.def --lef $(channel_VIEWS)/bb_channel.lef $(channel_VIEWS_GDS_ARGS) \
	    --out $(VIEWS_CASES_DIR)/bad_outline/gds.tsv > $(VIEWS_CASES_DIR)/bad_outline/gds.log 2>&1
	$(call views_expect,bad_outline,bb_channel,,channel)
	@echo "views-selftest: all four broken views failed the comparison"

# views_netlist_env CASE NETLIST SPEF: the channel's function-mode session at the slow corner
views_netlist_env = VIEWS_OUT=$(VIEWS_CASES_DIR)/$(1)/timing/func.slow VIEWS_DESIGN=bb_channel \
    VIEWS_LIBS="$(channel_SLOW)" VIEWS_LEFS="$(channel_LEFS)" VIEWS_NETLIST=$(2) VIEWS_SPEF=$(3) \
    VIEWS_SDC=$(channel_VIEWS)/bb_channel.func.sdc VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_PORTS=1
