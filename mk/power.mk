# ===========================================================================
# power.mk : power of the final block at the top bench's workload activity
# ===========================================================================

include $(ROOT)/tools/sim.mk
include $(ROOT)/mk/revision.mk

POWER_DIR     := $(REVISION_DIR)/power
POWER_SCRIPTS := $(ROOT)/scripts/power
POWER_CASES   := $(ROOT)/tests/cases/power
POWER_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
POWER_STA     ?= sta

# ---------------------------------------------------------------------------
# Bench run
# ---------------------------------------------------------------------------
# The top bench's workload run on the revision's RTL, with the kit's cell
# and SRAM models. Every register bit, memory arrays included, goes to the
# VCD.
POWER_DESIGN  := $(call revision_design,bb_top)
POWER_TEST    := workload
POWER_SCOPE   := bb_top_tb.dut
POWER_CLOCKS  := clk axi_clk adc_clk
POWER_PERIOD  := 7.519
power_bench    = $(shell python3 -c 'import json; bench = json.load(open("$(POWER_DESIGN)"))["bench"]; print($(1))')
POWER_BENCH     = $(addprefix $(ROOT)/,$(call power_bench,*bench["files"]))
POWER_BENCH_TOP = $(call power_bench,bench["top"])
POWER_MODELS  := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(foreach macro,$(channel_MACROS) $(top_MACROS),$(POWER_KIT)/sg13g2_sram/verilog/$(macro).v)

$(POWER_DIR)/rtl.vcd: $(filter-out $(BUILD)/%,$(call design_files,$(POWER_DESIGN)) $(POWER_BENCH)) $(SRC_STAMP) $(POWER_DESIGN)
ifndef activity_sim
	@echo "FAIL power: tools/sim.mk has no activity_sim rule for the bench run"; exit 1
endif
	rm -f $@
	mkdir -p $(POWER_DIR)
	printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+$(REVISION_SOURCES)/,rtl model tb) \
	    $(POWER_MODELS) $(call design_files,$(POWER_DESIGN)) $(POWER_BENCH) > $(POWER_DIR)/files.f
	$(call activity_sim,$(POWER_BENCH_TOP),$(POWER_DIR)/files.f,$@.part,+test=$(POWER_TEST)) \
	    > $(POWER_DIR)/bench.log 2>&1 || { tail -5 $(POWER_DIR)/bench.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/bench.log && ! grep -q 'BENCH FAIL' $(POWER_DIR)/bench.log \
	    || { echo "FAIL power: the $(POWER_TEST) run did not pass, see $(POWER_DIR)/bench.log"; exit 1; }
	@grep '^FIGURE' $(POWER_DIR)/bench.log
	mv $@.part $@

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# Toggle rate and duty of every register, clock gate and input bit of the
# final netlists, matched by name to the RTL's registers.
POWER_TOP_NETLIST     := $(call revision_final,bb_top).v
POWER_CHANNEL_NETLIST := $(call revision_final,bb_channel).v
POWER_ACTIVITY_ARGS    = --scope $(POWER_SCOPE) --top $(POWER_TOP_NETLIST) \
                         --block bb_channel=$(POWER_CHANNEL_NETLIST) --period $(POWER_PERIOD) \
                         $(addprefix --clock ,$(POWER_CLOCKS))

$(POWER_DIR)/activity.tcl: $(POWER_DIR)/rtl.vcd $(POWER_SCRIPTS)/activity.py $(POWER_DIR)/layout.sha256
	python3 $(POWER_SCRIPTS)/activity.py --vcd $< $(POWER_ACTIVITY_ARGS) \
	    --tcl $@.part --summary $(POWER_DIR)/activity.txt --unmatched $(POWER_DIR)/unmatched.txt
	mv $@.part $@

# ---------------------------------------------------------------------------
# Layouts and parasitics
# ---------------------------------------------------------------------------
# The final layouts are read as they stand. A checksum stands in for them,
# so that this target never starts the flow that writes them.
POWER_CHANNEL_DEF := $(call revision_final,bb_channel).def
POWER_TOP_DEF     := $(call revision_final,bb_top).def

.PHONY: power-layout
$(POWER_DIR)/layout.sha256: power-layout
	@for file in $(POWER_CHANNEL_DEF) $(POWER_TOP_DEF) $(POWER_CHANNEL_NETLIST) $(POWER_TOP_NETLIST); do \
	    test -f $$file || { echo "FAIL power: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@sha256sum $(POWER_CHANNEL_DEF) $(POWER_TOP_DEF) $(POWER_CHANNEL_NETLIST) $(POWER_TOP_NETLIST) \
	    | cmp -s - $@ || sha256sum $(POWER_CHANNEL_DEF) $(POWER_TOP_DEF) $(POWER_CHANNEL_NETLIST) $(POWER_TOP_NETLIST) > $@

$(POWER_DIR)/bb_channel.spef: $(POWER_DIR)/layout.sha256 $(POWER_SCRIPTS)/extract.tcl
	POWER_LEFS="$(channel_LEFS)" POWER_DEF=$(POWER_CHANNEL_DEF) POWER_RULES=$(POWER_RULES) POWER_SPEF=$@.part \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(POWER_SCRIPTS)/extract.tcl > $(POWER_DIR)/extract_channel.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/extract_channel.log; exit 1; }
	mv $@.part $@

$(POWER_DIR)/bb_top.spef: $(POWER_DIR)/layout.sha256 $(POWER_SCRIPTS)/extract.tcl
	POWER_LEFS="$(call revision_views,$(top_LEFS))" POWER_DEF=$(POWER_TOP_DEF) POWER_RULES=$(POWER_RULES) POWER_SPEF=$@.part \
	$(OPENROAD_VIEW_EXE) -exit -no_splash $(POWER_SCRIPTS)/extract.tcl > $(POWER_DIR)/extract_top.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/extract_top.log; exit 1; }
	mv $@.part $@

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The typical corner, with the channel's netlist and parasitics in each of
# the four instances. The timer keeps the hierarchy, so the channels'
# parasitics are read under their instance paths.
POWER_LIBS := $(call corner_libs,typ_1p20V_25C,$(channel_MACROS) $(top_MACROS))

.PHONY: power power-selftest
power: $(POWER_DIR)/activity.tcl $(POWER_DIR)/bb_channel.spef $(POWER_DIR)/bb_top.spef
	POWER_LEFS= POWER_LIBS="$(POWER_LIBS)" POWER_NETLISTS="$(POWER_CHANNEL_NETLIST) $(POWER_TOP_NETLIST)" \
	POWER_DESIGN=bb_top POWER_SDC=$(ROOT)/constraints/bb_top.func.sdc POWER_SPEF=$(POWER_DIR)/bb_top.spef \
	POWER_BLOCK_SPEFS="$(foreach instance,u_ch0 u_ch1 u_ch2 u_ch3,$(instance) $(POWER_DIR)/bb_channel.spef)" \
	POWER_ACTIVITY=$(POWER_DIR)/activity.tcl POWER_REPORT=$(POWER_DIR)/power.rpt POWER_LEVELS=$(POWER_DIR)/levels.txt \
	POWER_INSTANCES=$(POWER_DIR)/instances.txt \
	$(POWER_STA) -no_splash -exit $(POWER_SCRIPTS)/power.tcl > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^FAIL\|^Error' $(POWER_DIR)/power.log || ! grep -q '^power: ' $(POWER_DIR)/power.log; then \
	    grep '^FAIL\|^Error' $(POWER_DIR)/power.log; echo "power: failed, see $(POWER_DIR)/power.log"; exit 1; \
	fi
	@cat $(POWER_DIR)/activity.txt $(POWER_DIR)/levels.txt

# Power by level and group, and of the channel's tree and repair cells, from
# the instances that the power session lists. Tie cells carry the timer's
# default activity on their constant nets, so their figure is an upper
# bound.
.PHONY: power-groups
power-groups: power
	python3 $(POWER_SCRIPTS)/power_groups.py --instances $(POWER_DIR)/instances.txt \
	    --top-synth $(top_SYNTH) --channel-synth $(channel_SYNTH) \
	    --out $(POWER_DIR)/groups.txt

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# The activity step must refuse a VCD without the design's scope and one
# that holds too few of the netlists' registers.
power-selftest: $(POWER_DIR)/layout.sha256
	mkdir -p $(POWER_DIR)/selftest
	@for case in wrong_scope:'has no scope' few_registers:'too few registers'; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 $(POWER_SCRIPTS)/activity.py --vcd $(POWER_CASES)/$$name.vcd $(POWER_ACTIVITY_ARGS) \
	        --tcl $(POWER_DIR)/selftest/$$name.tcl --summary $(POWER_DIR)/selftest/$$name.txt \
	        > $(POWER_DIR)/selftest/$$name.log 2>&1; then \
	        echo "power-selftest: $$name.vcd passed the activity step"; exit 1; \
	    fi; \
	    grep -q "^FAIL power-activity: .*$$expected" $(POWER_DIR)/selftest/$$name.log \
	        || { echo "power-selftest: $$name.vcd failed for another reason, see $(POWER_DIR)/selftest/$$name.log"; exit 1; }; \
	    echo "power-selftest: $$name.vcd refused ($$(grep '^FAIL' $(POWER_DIR)/selftest/$$name.log))"; \
	done
