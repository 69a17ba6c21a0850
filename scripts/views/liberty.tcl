# ===========================================================================
# liberty.tcl : one corner's timing view from the delivered parasitics
# ===========================================================================

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)

# Clock as in the flow's abstract
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

# The view is timed on the SPEF that is delivered beside it, at the
# corner's RC, so that it agrees with sign-off. The router's own
# extraction gives shorter wire delays, which moved the top's port slack
# by up to 0.08 ns against the netlist.
read_spef $::env(VIEW_SPEF)

write_timing_model -scene $corner $::env(VIEW_LIB)
