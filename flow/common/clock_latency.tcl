# ===========================================================================
# clock_latency.tcl : clock latency targets for the tree builder
# ===========================================================================

# The tree builder is set to build these latencies as skew from each
# clock's own latency and then remove them (tools/tools.mk). A latency set
# on every register of a clock therefore moves nothing.

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The SRAMs hold address and data for up to 1.08 ns at the slow corner, and
# their clock pins are built SRAM_CLOCK_ADVANCE early, so that hold repair
# needs fewer delay cells. The advance is taken from the setup slack at the
# SRAM inputs.
set advance [expr {abs($::env(SRAM_CLOCK_ADVANCE))}]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set_clock_latency -$advance [get_pins [get_full_name $macro]/A_CLK]
}
