# ===========================================================================
# extract.tcl : one corner's delivered parasitics from the final database
# ===========================================================================

# The router's extraction of one database changes with what the session
# read before it (libraries, constraints, layer RC), so these commands are
# the flow's abstract script's, in its order, up to its SPEF.
set corner $::env(EXTRACT_CORNER)
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)

set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)
write_spef $spef.nominal

# Corner RC
# Slow takes every capacitance 12% higher and fast 12% lower, through the
# capacitance unit, as the abstract script and sign-off do.
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set source [open $spef.nominal r]
set target [open $spef w]
set found 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        incr found
    }
    puts $target $line
}
close $source
close $target
if {$found != 1} {
    error "$spef.nominal has $found *C_UNIT lines"
}
