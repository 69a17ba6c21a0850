# ===========================================================================
# revision.mk : layouts and result folders of the checked revision
# ===========================================================================

# The own checks and the hand-off views read one revision: rev1, the
# functional ECO of rev1.mk, or 1.4, the frozen release. Each revision keeps
# its results in a folder of its own, so that both can stand side by side.
# Each check's file includes this one, since the Makefile reads mk/ in name
# order.
REVISION ?= rev1

ifeq ($(REVISION),rev1)
REVISION_DIR      := $(BUILD)/rev1
REVISION_VARIANT  := rev1
REVISION_SUFFIX   := _rev1
REVISION_SOURCES  := $(BUILD)/rev1/src
REVISION_LAYER_RC := after
else ifeq ($(REVISION),1.4)
REVISION_DIR      := $(BUILD)
REVISION_VARIANT  := base
REVISION_SUFFIX   :=
REVISION_SOURCES  := $(ROOT)
REVISION_LAYER_RC := before
else
$(error REVISION must be rev1 or 1.4, not $(REVISION))
endif

# Final layout without its extension, synthesized netlist, router results
# and sign-off report of a level (bb_channel or bb_top)
revision_final   = $(REVISION_DIR)/$(1)/final/$(1)
revision_synth   = $(REVISION_DIR)/$(1)/synth/$(1).v
revision_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(REVISION_VARIANT)
revision_report  = $(BUILD)/signoff/$(1)$(REVISION_SUFFIX)/report.json
revision_design  = designs/$(1)$(REVISION_SUFFIX).json

# Source files and the top's libraries and LEF files, with the revision's
# sources and channel views in place of release 1.4's
REVISION_CHANNEL_VIEWS := $(REVISION_DIR)/bb_channel/abstract
revision_sources = $(patsubst $(ROOT)/%,$(REVISION_SOURCES)/%,$(1))
revision_views   = $(patsubst $(CHANNEL_VIEWS)/%,$(REVISION_CHANNEL_VIEWS)/%,$(1))

# Synthesized logic of a level's layout: release 1.4's netlist, and for
# revision 1 the gates of its changed cones, which the ECO placed under its
# prefix (rev1.mk). For recipes only, since rev1.mk is read later.
revision_synth_args = --synth $(BUILD)/$(1)/synth/$(1).v \
    $(if $(filter rev1,$(REVISION)),--revision-synth $(REV1_PREFIX)=$(call revision_synth,$(1)))

# Layout files as prerequisites. Release 1.4's checks remake a missing
# layout through the Makefile's rules. Revision 1's layouts come from
# rev1.mk's targets alone, so its checks read them as they stand and never
# start that flow.
revision_layouts = $(if $(filter 1.4,$(REVISION)),$(1))
