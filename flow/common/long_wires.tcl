# ===========================================================================
# long_wires.tcl : buffer wires over the length limit
# ===========================================================================

# The stock repair before this hook fixes transitions only. Wires over the
# length limit are cut too, because their own RC delay cannot be repaired by
# a larger driver (design specification, section 10.8).
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN)
