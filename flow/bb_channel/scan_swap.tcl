# ===========================================================================
# scan_swap.tcl : channel scan flop swap after floorplan
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/scan.tcl
scan::swap scan_en
