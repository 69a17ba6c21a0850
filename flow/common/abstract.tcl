# ===========================================================================
# abstract.tcl : LEF or one corner's Liberty of a routed level
# ===========================================================================

if {[info exists ::env(ABSTRACT_LEF)]} {
    read_db $::env(DESIGN_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    exit
}

set corner $::env(ABSTRACT_CORNER)
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)

# The top's own clock tree stands in front of the clock port, so the view
# takes no source latency. Its constraints carry no driving cells.
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ABSTRACT_LIB)].spef
write_spef $spef.nominal

# The kit's extraction rules are nominal. The slow view takes every
# capacitance 12% higher and the fast view 12% lower, as sign-off times the
# corners, so that the top reads the channel's ports as flat timing does.
# The SPEF's capacitance unit carries the factor.
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set source [open $spef.nominal r]
set target [open $spef w]
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
    }
    puts $target $line
}
close $source
close $target
read_spef $spef
# Layer RC after the extraction, which it would otherwise override
source $::env(PLATFORM_DIR)/setRC.tcl

write_timing_model -scene $corner $::env(ABSTRACT_LIB)
