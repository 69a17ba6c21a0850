# ===========================================================================
# revision.mk : layouts and result folders of the delivered revision
# ===========================================================================

# Each check's file includes this one, since the Makefile reads mk/ in name
# order.
REVISION          := 3
REVISION_DIR      := $(BUILD)
REVISION_VARIANT  := base
REVISION_SOURCES  := $(BUILD)/src

# Final layout without its extension, synthesized netlist, router results
# and sign-off report of a level (bb_channel or bb_top)
revision_final   = $(REVISION_DIR)/$(1)/final/$(1)
revision_synth   = $(REVISION_DIR)/$(1)/synth/$(1).v
revision_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(REVISION_VARIANT)
revision_report  = $(BUILD)/signoff/$(1)/report.json
revision_design  = designs/$(1).json

# The top's libraries and LEF files
REVISION_CHANNEL_VIEWS := $(REVISION_DIR)/bb_channel/abstract
revision_views   = $(patsubst $(CHANNEL_VIEWS)/%,$(REVISION_CHANNEL_VIEWS)/%,$(1))

# Synthesized logic of a level's layout. For recipes.
revision_synth_args = --synth $(BUILD)/$(1)/synth/$(1).v

# Layout files as prerequisites
revision_layouts = $(1)
