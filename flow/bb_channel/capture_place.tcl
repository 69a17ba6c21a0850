# ===========================================================================
# capture_place.tcl : channel SRAM capture logic after global placement
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/capture_place.tcl
fp::pull_captures $::env(MACRO_HALO_UM)
