# ===========================================================================
# taps.mk : channel bench at other accepted tap counts
# ===========================================================================

# The built channel has TAPS = 16, and the sign-off bench runs that. These
# builds run the whole channel bench, with the model, at the other tap
# counts that the design accepts, since the sample buffer's depth follows
# TAPS.
TAPS_COUNTS   ?= 24 32
TAPS_DIR      := $(BUILD)/taps
TAPS_JOBS     ?= 4
TAPS_DESIGN   := designs/bb_channel.json
TAPS_RTL_NAME := $(notdir $(channel_SOURCES))

# $(call taps_build,DIR,RTL_DIR,COUNT)
define taps_build
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DCH_TAPS=$(3) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    --x-initial unique --x-assign unique --output-groups $(TAPS_JOBS) \
	    --output-split-cfuncs 1000 -j $(TAPS_JOBS) --build-jobs $(TAPS_JOBS) \
	    --Mdir $(1)/obj --prefix Vbench -o bench --top-module $(call coverage_top,$(TAPS_DESIGN)) \
	    -I$(2) -I$(SRC)/model -I$(SRC)/tb \
	    $(COVERAGE_CELLS) $(call coverage_macros,$(TAPS_DESIGN)) \
	    $(addprefix $(2)/,$(TAPS_RTL_NAME)) $(call coverage_bench,$(TAPS_DESIGN)) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call taps_run,DIR): every run of the design file's bench; the status of
# each is left in DIR/status.txt
define taps_run
	python3 -c 'import json; print(*json.load(open("$(TAPS_DESIGN)"))["bench"]["plusargs"], sep="\n")' \
	    > $(1)/plusargs.txt
	rm -f $(1)/status.txt
	while read -r plusargs; do \
	    name=$${plusargs#+test=}; \
	    $(1)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(call coverage_period,$(TAPS_DESIGN)) \
	        > $(1)/run.$$name.log 2>&1 < /dev/null; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/run.$$name.log && ! grep -q 'BENCH FAIL' $(1)/run.$$name.log; then \
	        echo "$$name PASS" >> $(1)/status.txt; \
	    else \
	        echo "$$name FAIL" >> $(1)/status.txt; \
	    fi; \
	done < $(1)/plusargs.txt
	cat $(1)/status.txt
endef

.PHONY: taps-bench taps-bench-selftest
taps-bench: $(foreach count,$(TAPS_COUNTS),$(TAPS_DIR)/$(count)/status.txt)
	@for count in $(TAPS_COUNTS); do \
	    test -s $(TAPS_DIR)/$$count/status.txt || { echo "taps-bench: TAPS = $$count ran nothing"; exit 1; }; \
	    ! grep -q FAIL $(TAPS_DIR)/$$count/status.txt || { echo "taps-bench: a run failed at TAPS = $$count"; exit 1; }; \
	done
	@echo "taps-bench: every run passed at TAPS = $(TAPS_COUNTS)"

$(TAPS_DIR)/%/status.txt: $(SRC_STAMP) $(TAPS_DESIGN)
	$(call taps_build,$(TAPS_DIR)/$*,$(SRC)/rtl,$*)
	$(call taps_run,$(TAPS_DIR)/$*)

# A sample buffer of 16 entries, as release 1.5 had, must lose a sample of
# the hand-over test at TAPS = 32.
taps-bench-selftest: $(SRC_STAMP)
	rm -rf $(TAPS_DIR)/selftest/rtl
	mkdir -p $(TAPS_DIR)/selftest/rtl
	cp $(SRC)/rtl/*.sv $(TAPS_DIR)/selftest/rtl/
	sed -i 's/^\(  localparam int DEPTH *= \).*;/\116;/' $(TAPS_DIR)/selftest/rtl/ch_ctrl.sv
	grep -q '^  localparam int DEPTH *= 16;' $(TAPS_DIR)/selftest/rtl/ch_ctrl.sv \
	    || { echo "taps-bench-selftest: the depth was not set"; exit 1; }
	$(call taps_build,$(TAPS_DIR)/selftest/32,$(TAPS_DIR)/selftest/rtl,32)
	$(call taps_run,$(TAPS_DIR)/selftest/32)
	@grep -q '^handover FAIL' $(TAPS_DIR)/selftest/32/status.txt \
	    || { echo "taps-bench-selftest: the hand-over test passed a 16-entry buffer at TAPS = 32"; exit 1; }
	@echo "taps-bench-selftest: the hand-over test failed on a 16-entry buffer at TAPS = 32, as it must"
