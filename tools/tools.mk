# ===========================================================================
# tools.mk : tool commands of the implementation flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_EXE    ?= $(shell command -v gatesyn)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# The router runs the stock flow's scripts and reads OpenROAD's Tcl. Its
# databases are not readable by OpenROAD, so layouts leave it as DEF.
PNR_EXE      ?= $(shell command -v laypnr)

# ---------------------------------------------------------------------------
# Open tools
# ---------------------------------------------------------------------------
OPENROAD_VIEW_EXE ?= $(shell command -v openroad)

# ---------------------------------------------------------------------------
# Equivalence check
# ---------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the build folder's real path with its inputs in
# in/. The reference is the RTL as gatesyn writes it for the check. The
# candidate is a netlist of the level (STAGE synth or placed) with scan_en
# held at 0, under which each scan output is 0 as in the RTL.
# $(call equivalence_check,SHORT,DESIGN,CLOCKS,STAGE,NETLIST) defines
# equivalence-SHORT-STAGE.
EQUIV_EXE ?= $(shell command -v eqcheck)

define equivalence_check
$(1)_$(4)_EQUIV := $$(or $$(realpath $(BUILD)),$(BUILD))/$(2)/equivalence_$(4)

.PHONY: equivalence-$(1)-$(4)
equivalence-$(1)-$(4): $(5) $$($(1)_SYNTH)
	rm -rf $$($(1)_$(4)_EQUIV)
	mkdir -p $$($(1)_$(4)_EQUIV)/in
	$(SYNTH_EXE) ref --top $(2) $$(foreach lib,$$($(1)_SLOW),--lib $$(lib)) --findings $$($(1)_$(4)_EQUIV)/in/ref.findings \
	    -o $$($(1)_$(4)_EQUIV)/in/ref.v $$($(1)_SOURCES) > $$($(1)_$(4)_EQUIV)/ref.log 2>&1
	cp $$(patsubst %.def,%.v,$(5)) $$($(1)_$(4)_EQUIV)/in/net.v
	cp -r $$($(1)_DIR)/synth/stages $$($(1)_$(4)_EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(foreach lib,$$($(1)_SLOW),'$$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(3)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$($(1)_$(4)_EQUIV)/job.yaml
	cd $$($(1)_$(4)_EQUIV) && $(EQUIV_EXE) --config job.yaml
endef

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Poppy runs in four states, which the reset and scan checks of the final
# netlists rely on.
SIM_EXE ?= $(shell command -v poppy)

# ---------------------------------------------------------------------------
# Router settings of the stock flow
# ---------------------------------------------------------------------------
# The routed layout gets a last timing repair on extracted parasitics
# before fill.
PNR_FLOW_VARS := POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl)
