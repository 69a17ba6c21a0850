# ===========================================================================
# coverage.mk : line and branch coverage of the level benches
# ===========================================================================

# The simulator of the flow counts no lines or branches, so the coverage
# builds of the benches are made with Verilator, as sign-off's bench is.
VERILATOR          ?= verilator
VERILATOR_COVERAGE ?= verilator_coverage
COVERAGE_THRESHOLD ?= 90
COVERAGE_JOBS      ?= 4
COVERAGE_REPORT    := $(ROOT)/scripts/coverage/cov_report.py
COVERAGE_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
# Kit cells and SRAMs as the kit describes them. Macros without a model in
# the kit (a hardened level) are simulated from their RTL.
COVERAGE_CELLS := $(COVERAGE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(COVERAGE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(COVERAGE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
coverage_macros = $(wildcard $(foreach macro,$(shell python3 -c 'import json; print(*json.load(open("$(1)"))["macros"])'),\
                    $(COVERAGE_KIT)/sg13g2_sram/verilog/$(macro).v))

# Bench files and runs, as sign-off reads them from the design file
coverage_bench = $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(*json.load(open("$(1)"))["bench"]["files"])'))
coverage_top   = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["bench"]["top"])')
coverage_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')

# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------
# $(call coverage_level,SHORT,DESIGN) defines coverage-SHORT. Each plusargs
# entry of the bench runs once and writes its own data file. A run that does
# not end in BENCH PASS stops the target, so coverage is never taken from a
# failing bench.
define coverage_level
$(1)_COV_DIR    := $(BUILD)/cov_$(1)
$(1)_COV_DESIGN := designs/$(2).json
$(1)_COV_BENCH  := $$(call coverage_bench,designs/$(2).json)
$(1)_COV_TOP    := $$(call coverage_top,designs/$(2).json)
$(1)_COV_BIN    := $$($(1)_COV_DIR)/obj/bench

$$($(1)_COV_BIN): $$(filter-out $(BUILD)/%,$$(call design_files,designs/$(2).json) $$($(1)_COV_BENCH)) $(SRC_STAMP) designs/$(2).json
	rm -rf $$($(1)_COV_DIR)/obj
	mkdir -p $$($(1)_COV_DIR)
	$(VERILATOR) --binary --timing --coverage-line --timescale 1ns/1ps -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    --x-initial unique --x-assign unique --output-groups $(COVERAGE_JOBS) \
	    --output-split-cfuncs 1000 -j $(COVERAGE_JOBS) --build-jobs $(COVERAGE_JOBS) \
	    --Mdir $$($(1)_COV_DIR)/obj --prefix Vbench -o bench --top-module $$($(1)_COV_TOP) \
	    -I$(SRC)/rtl -I$(SRC)/model -I$(SRC)/tb \
	    $(COVERAGE_CELLS) $$(call coverage_macros,designs/$(2).json) \
	    $$(call design_files,designs/$(2).json) $$($(1)_COV_BENCH) > $$($(1)_COV_DIR)/build.log 2>&1 \
	    || { tail -20 $$($(1)_COV_DIR)/build.log; exit 1; }

.PHONY: coverage-$(1)
coverage-$(1): $$($(1)_COV_BIN)
	rm -rf $$($(1)_COV_DIR)/runs $$($(1)_COV_DIR)/annotated
	mkdir -p $$($(1)_COV_DIR)/runs
	python3 -c 'import json; print(*json.load(open("$$($(1)_COV_DESIGN)"))["bench"]["plusargs"], sep="\n")' \
	    > $$($(1)_COV_DIR)/runs/plusargs.txt
	run=0; \
	while read -r plusargs; do \
	    run=$$$$((run + 1)); \
	    log=$$($(1)_COV_DIR)/runs/run$$$$run.log; \
	    echo "coverage-$(1): run $$$$run: $$$$plusargs"; \
	    $$($(1)_COV_BIN) +verilator+seed+1 +verilator+coverage+file+$$($(1)_COV_DIR)/runs/run$$$$run.dat \
	        $$$$plusargs +period_ns=$$(call coverage_period,designs/$(2).json) > $$$$log 2>&1 < /dev/null; \
	    if [ $$$$? -ne 0 ] || ! grep -q '^BENCH PASS' $$$$log || grep -q 'BENCH FAIL' $$$$log; then \
	        tail -5 $$$$log; echo "coverage-$(1): run $$$$run did not pass"; exit 1; \
	    fi; \
	done < $$($(1)_COV_DIR)/runs/plusargs.txt
	$(VERILATOR_COVERAGE) --write $$($(1)_COV_DIR)/merged.dat $$($(1)_COV_DIR)/runs/run*.dat
	$(VERILATOR_COVERAGE) --annotate $$($(1)_COV_DIR)/annotated $$($(1)_COV_DIR)/merged.dat \
	    > $$($(1)_COV_DIR)/annotate.log 2>&1
	python3 $(COVERAGE_REPORT) --design $$($(1)_COV_DESIGN) --bench $$($(1)_COV_TOP) \
	    --threshold $(COVERAGE_THRESHOLD) --report $$($(1)_COV_DIR)/coverage.txt \
	    --uncovered $$($(1)_COV_DIR)/uncovered.txt $$($(1)_COV_DIR)/merged.dat
endef

$(eval $(call coverage_level,channel,bb_channel))
$(eval $(call coverage_level,top,bb_top))

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# The report must fail, with its own status, on a threshold it cannot meet,
# on damaged and missing data, and on a bench run cut short after reset.
# Exit status 1 is a coverage shortfall and 2 is unreadable input.
COVERAGE_SELFTEST := $(BUILD)/cov_channel/selftest

# $(call coverage_expect,STATUS,NAME,COMMAND)
coverage_expect = status=0; $(3) > $(COVERAGE_SELFTEST)/$(2).log 2>&1 || status=$$?; \
    if [ $$status -ne $(1) ]; then \
        cat $(COVERAGE_SELFTEST)/$(2).log; echo "coverage-selftest: $(2) ended with $$status, expected $(1)"; exit 1; \
    fi; \
    echo "coverage-selftest: $(2) failed as it must ($$(tail -1 $(COVERAGE_SELFTEST)/$(2).log))"

.PHONY: coverage-selftest
coverage-selftest: coverage-channel
	rm -rf $(COVERAGE_SELFTEST)
	mkdir -p $(COVERAGE_SELFTEST)
	head -c 400 $(channel_COV_DIR)/merged.dat > $(COVERAGE_SELFTEST)/damaged.dat
	echo "C 'broken' x" >> $(COVERAGE_SELFTEST)/damaged.dat
	$(channel_COV_BIN) +verilator+seed+1 +verilator+coverage+file+$(COVERAGE_SELFTEST)/short.dat \
	    +test=workload +timeout=2000 > $(COVERAGE_SELFTEST)/short_run.log 2>&1 || true
	@$(call coverage_expect,1,threshold_101,python3 $(COVERAGE_REPORT) --design $(channel_COV_DESIGN) \
	    --bench $(channel_COV_TOP) --threshold 101 $(channel_COV_DIR)/merged.dat)
	@$(call coverage_expect,2,damaged_data,python3 $(COVERAGE_REPORT) --design $(channel_COV_DESIGN) \
	    --bench $(channel_COV_TOP) $(COVERAGE_SELFTEST)/damaged.dat)
	@$(call coverage_expect,2,missing_data,python3 $(COVERAGE_REPORT) --design $(channel_COV_DESIGN) \
	    --bench $(channel_COV_TOP) $(COVERAGE_SELFTEST)/absent.dat)
	@$(call coverage_expect,1,short_run,python3 $(COVERAGE_REPORT) --design $(channel_COV_DESIGN) \
	    --bench $(channel_COV_TOP) --threshold $(COVERAGE_THRESHOLD) $(COVERAGE_SELFTEST)/short.dat)
