# ===========================================================================
# scan_swap.tcl : top-level scan flop swap after floorplan
# ===========================================================================

# The channels are hardened and bring their own chains, so only the top's
# own flops are swapped here.
source $::env(COMMON_FLOW_DIR)/scan.tcl
scan::swap scan_en
