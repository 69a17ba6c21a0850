# ===========================================================================
# integration.mk : pin cells of the final layouts
# ===========================================================================

include $(ROOT)/mk/revision.mk

INTEGRATION_DIR     := $(REVISION_DIR)/integration
INTEGRATION_SCRIPTS := $(ROOT)/scripts/integration
INTEGRATION_CASES   := $(ROOT)/tests/cases/integration

# The top's pins each take one buffer or inverter, except scan_mode and the
# unread byte-offset bits of the AXI addresses. Every channel input but its
# clock has an antenna diode.
PORT_CELLS_TOP     := --buffered --exempt scan_mode 's_axi_awaddr[0]' 's_axi_awaddr[1]' \
                      's_axi_araddr[0]' 's_axi_araddr[1]'
PORT_CELLS_CHANNEL := --diode-each-input --exempt clk

.PHONY: port-cells port-cells-selftest
port-cells: $(call revision_layouts,$(call revision_final,bb_channel).def $(call revision_final,bb_top).def) \
        $(INTEGRATION_SCRIPTS)/port_cells.py
	mkdir -p $(INTEGRATION_DIR)
	python3 $(INTEGRATION_SCRIPTS)/port_cells.py --def $(call revision_final,bb_channel).def $(PORT_CELLS_CHANNEL) \
	    > $(INTEGRATION_DIR)/port_cells.bb_channel.txt; status=$$?; \
	python3 $(INTEGRATION_SCRIPTS)/port_cells.py --def $(call revision_final,bb_top).def $(PORT_CELLS_TOP) \
	    > $(INTEGRATION_DIR)/port_cells.bb_top.txt || status=1; \
	cat $(INTEGRATION_DIR)/port_cells.bb_channel.txt $(INTEGRATION_DIR)/port_cells.bb_top.txt; exit $$status

# An input with two loads and one without a diode must each fail.
port-cells-selftest: $(INTEGRATION_SCRIPTS)/port_cells.py
	mkdir -p $(INTEGRATION_DIR)
	! python3 $(INTEGRATION_SCRIPTS)/port_cells.py --def $(INTEGRATION_CASES)/two_loads.def --buffered \
	    > $(INTEGRATION_DIR)/selftest.buffered.txt
	grep -q "FAIL port-cells: b (input)" $(INTEGRATION_DIR)/selftest.buffered.txt
	! python3 $(INTEGRATION_SCRIPTS)/port_cells.py --def $(INTEGRATION_CASES)/two_loads.def --diode-each-input \
	    > $(INTEGRATION_DIR)/selftest.diodes.txt
	grep -q "FAIL port-cells: b: no antenna diode" $(INTEGRATION_DIR)/selftest.diodes.txt
	@echo "port-cells-selftest: both cases failed as they must"
