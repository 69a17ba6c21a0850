# ===========================================================================
# antenna.mk : stricter antenna check of the final GDS
# ===========================================================================

include $(ROOT)/mk/revision.mk

ANTENNA_DIR     := $(REVISION_DIR)/antenna
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK    := $(ANTENNA_DIR)/strict.drc
ANTENNA_THREADS ?= 4

# ---------------------------------------------------------------------------
# Deck
# ---------------------------------------------------------------------------
# The kit's deck clears every gate whose net has a diode anywhere, even one
# that only a higher metal joins, as at a channel pin whose diode the top
# reaches on Metal5. This copy counts a diode only where the layers up to
# the one being checked join it, and no gate is cleared for the whole net.
# It is made at run time from the installed deck, which stays unchanged.
$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.part
	test $$(diff $< $@.part | grep -c '^>') -eq 4 || { echo "antenna-strict: the kit's deck no longer matches the edits"; exit 1; }
	mv $@.part $@

# antenna_run NAME GDS TOPCELL
antenna_run = klayout -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) \
    -rd report=$(ANTENNA_DIR)/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(1).log 2>&1

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
.PHONY: antenna-strict antenna-strict-channel antenna-strict-top antenna-strict-selftest
antenna-strict: antenna-strict-channel antenna-strict-top antenna-strict-selftest

antenna-strict-channel: $(ANTENNA_DECK)
	rm -f $(ANTENNA_DIR)/bb_channel.lyrdb
	$(call antenna_run,bb_channel,$(call revision_final,bb_channel).gds,bb_channel)
	python3 scripts/antenna/count.py --report $(ANTENNA_DIR)/bb_channel.lyrdb --level bb_channel

antenna-strict-top: $(ANTENNA_DECK)
	rm -f $(ANTENNA_DIR)/bb_top.lyrdb
	$(call antenna_run,bb_top,$(call revision_final,bb_top).gds,bb_top)
	python3 scripts/antenna/count.py --report $(ANTENNA_DIR)/bb_top.lyrdb --level bb_top

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# A gate under 840 um2 of Metal1 with no diode must fail.
antenna-strict-selftest: $(ANTENNA_DECK)
	rm -f $(ANTENNA_DIR)/bad_gate.lyrdb
	python3 tests/cases/antenna/bad_gate.py $(ANTENNA_DIR)/bad_gate.gds
	$(call antenna_run,bad_gate,$(ANTENNA_DIR)/bad_gate.gds,antenna_bad)
	if python3 scripts/antenna/count.py --report $(ANTENNA_DIR)/bad_gate.lyrdb --level bad_gate \
	    > $(ANTENNA_DIR)/bad_gate.count; then echo "antenna-strict-selftest: the bad gate passed"; exit 1; fi
	grep -q 'FAIL antenna-strict: bad_gate: Ant.b_Metal1' $(ANTENNA_DIR)/bad_gate.count
	@echo "antenna-strict-selftest: the bad gate failed as it must"
