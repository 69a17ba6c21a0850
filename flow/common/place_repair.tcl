# ===========================================================================
# place_repair.tcl : setup repair to the margin after legalization
# ===========================================================================

# The stock repair before this hook keeps no setup margin, so setup is
# repaired again to the level's margin (design specification, section 10.7).
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
