# ===========================================================================
# equivalence.mk : equivalence checks of the level netlists
# ===========================================================================

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the real path of its folder with its inputs
# in in/. The reference is the RTL as gatesyn writes it for the check.
EQUIV_EXE     ?= $(shell command -v eqcheck)
EQUIV_THREADS ?= 4
EQUIV_ROOT    ?= $(BUILD)

# $(call equivalence_job,DIR,DESIGN,LIBS,SOURCES,CLOCKS,NETLIST,HINTS,DROPPED,KEYS)
# writes the reference, the netlist copy and the job file into DIR. Each
# output in DROPPED goes from both designs, and KEYS are more job lines,
# each in single quotes.
# Reasons for the keys that let something off:
#   mode replace       u_code_gen.g1 is stored inverted and chains add readers, so registers cannot pair
#   coarse_cells true  gatesyn ref writes the reference in word-level cells
#   scan_en 0          function mode only, since scan-flush simulates the shift
define equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(8)) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1
	python3 -B $(ROOT)/scripts/equivalence/netlist_copy.py --netlist $(6) --out $(1)/in/net.v $(addprefix --drop-output ,$(8))
	cp -r $(7) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(foreach lib,$(3),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(5)]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(strip $(9)),printf '%s\n' $(9);) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

# $(call equivalence_check,SHORT,DESIGN,CLOCKS,STAGE,NETLIST[,SCAN_OUTPUTS])
# defines equivalence-SHORT-STAGE, which passes on exit 0 of each job.
# CLOCKS with commas must come in a variable. EQUIV_KEYS_DESIGN adds job
# lines for one level.
# A stitched netlist names its SCAN_OUTPUTS. The control rule follows a scan
# output back along its chain and stops at the inverted g1, so the main job
# drops the scan outputs and keeps the rule. The ports job compares every
# output again with the rule off.
#   --remove-port      the ports job still compares the scan outputs
#   control_rule off   the main job has checked every clock, clear and gate, and scan_out is chain end AND scan_en
define equivalence_check
$(1)_$(4)_EQUIV  := $$(or $$(realpath $(EQUIV_ROOT)),$(EQUIV_ROOT))/$(2)/equivalence_$(4)
$(1)_$(4)_CLOCKS := $(3)

.PHONY: equivalence-$(1)-$(4)
equivalence-$(1)-$(4): $(5) $$($(1)_SYNTH)
	$$(call equivalence_job,$$($(1)_$(4)_EQUIV),$(2),$$($(1)_SLOW),$$($(1)_SOURCES),$$($(1)_$(4)_CLOCKS),$$(patsubst %.def,%.v,$(5)),$$($(1)_DIR)/synth/stages,$(6),$$(EQUIV_KEYS_$(2)))
	cd $$($(1)_$(4)_EQUIV) && $(EQUIV_EXE) --config job.yaml
ifneq ($(strip $(6)),)
	$$(call equivalence_job,$$($(1)_$(4)_EQUIV)/ports,$(2),$$($(1)_SLOW),$$($(1)_SOURCES),$$($(1)_$(4)_CLOCKS),$$(patsubst %.def,%.v,$(5)),$$($(1)_DIR)/synth/stages,,$$(EQUIV_KEYS_$(2)) 'control_rule: off')
	cd $$($(1)_$(4)_EQUIV)/ports && $(EQUIV_EXE) --config job.yaml
endif
endef

# Keys of the top
#   golden_x dont_care  slot_sched and rec_merge read past their arrays (SV-276), where the netlist may hold any value
#   control_rule off    with several clocks no relation is found under the rule, so crossings and glitches go unchecked
EQUIV_KEYS_bb_top := 'golden_x: dont_care' 'control_rule: off'

# Two-input gates that the self-test may turn into their opposite
EQUIV_SWAPS := sg13g2_and2=sg13g2_or2 sg13g2_or2=sg13g2_and2 sg13g2_nand2=sg13g2_nor2 \
               sg13g2_nor2=sg13g2_nand2 sg13g2_xor2=sg13g2_xnor2 sg13g2_xnor2=sg13g2_xor2

# $(call equivalence_selftest,SHORT,DESIGN,CLOCKS,NETLIST,SCAN_OUTPUTS,REGISTERS)
# defines equivalence-selftest. The two-input gate of EQUIV_SWAPS nearest
# to the D pins of REGISTERS becomes its opposite in a copy of NETLIST, and
# the target passes only when the main job of equivalence_check reports
# that difference (exit 1).
define equivalence_selftest
$(1)_SELFTEST_EQUIV  := $$(or $$(realpath $(EQUIV_ROOT)),$(EQUIV_ROOT))/$(2)/equivalence_selftest
$(1)_SELFTEST_CLOCKS := $(3)

.PHONY: equivalence-selftest
equivalence-selftest: $(4) $$($(1)_SYNTH)
	rm -rf $$($(1)_SELFTEST_EQUIV)
	mkdir -p $$($(1)_SELFTEST_EQUIV)
	python3 -B $(ROOT)/scripts/equivalence/netlist_copy.py --netlist $$(patsubst %.def,%.v,$(4)) --out $$($(1)_SELFTEST_EQUIV)/bad.v \
	    $(addprefix --swap ,$(EQUIV_SWAPS)) --near '$(6)' | tee $$($(1)_SELFTEST_EQUIV)/mutate.log
	$$(call equivalence_job,$$($(1)_SELFTEST_EQUIV)/run,$(2),$$($(1)_SLOW),$$($(1)_SOURCES),$$($(1)_SELFTEST_CLOCKS),$$($(1)_SELFTEST_EQUIV)/bad.v,$$($(1)_DIR)/synth/stages,$(5))
	cd $$($(1)_SELFTEST_EQUIV)/run && { $(EQUIV_EXE) --config job.yaml; echo $$$$? > status; }
	test "$$$$(cat $$($(1)_SELFTEST_EQUIV)/run/status)" = 1 || { echo "equivalence check did not refute the bad netlist"; exit 1; }
	grep -q '"differences_found":[1-9]' $$($(1)_SELFTEST_EQUIV)/run/report.json
	grep -o '"why":"[^"]*"' $$($(1)_SELFTEST_EQUIV)/run/report.json
	@echo "equivalence check found the planted difference"
endef

# $(call equivalence_refuted,SHORT,DESIGN,CLOCKS,NAME,NETLIST,SOURCES,STAGES,SCAN_OUTPUTS,EXPECTED)
# defines equivalence-NAME, which passes only when the netlist is not
# proved equal to SOURCES and the registers that eqcheck names as failing
# are exactly those that EXPECTED lists (patterns of REGISTER/D, one a line).
# The diagnosis lists up to max_reported_differences registers (16 unless set).
# Against the RTL before an ECO, eqcheck finds no relation between the
# registers and ends undecided (exit 2), and its diagnosis names the
# registers whose next state differs.
define equivalence_refuted
$(4)_EQUIV  := $$(or $$(realpath $(EQUIV_ROOT)),$(EQUIV_ROOT))/$(2)/equivalence_$(4)
$(4)_CLOCKS := $(3)

.PHONY: equivalence-$(4)
equivalence-$(4): $(5)
	$$(call equivalence_job,$$($(4)_EQUIV),$(2),$$($(1)_SLOW),$(6),$$($(4)_CLOCKS),$$(patsubst %.def,%.v,$(5)),$(7),$(8),$$(EQUIV_KEYS_$(2)) 'max_reported_differences: 200')
	cd $$($(4)_EQUIV) && { $(EQUIV_EXE) --config job.yaml; echo $$$$? > status; }
	test "$$$$(cat $$($(4)_EQUIV)/status)" != 0 || { echo "equivalence-$(4): the netlist was proved equal"; exit 1; }
	python3 -B $(ROOT)/tools/equivalence_refuted.py --report $$($(4)_EQUIV)/report.json --expected $(9)
endef
