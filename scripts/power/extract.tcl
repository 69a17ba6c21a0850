# ===========================================================================
# extract.tcl : nominal OpenRCX extraction of a final layout
# ===========================================================================

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# Nominal rules, as the typical corner of sign-off reads them
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(POWER_RULES)
write_spef $::env(POWER_SPEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    puts "FAIL power: $::env(POWER_DEF) holds no routed net"
    exit 1
}
puts "extract: $routed routed nets written to $::env(POWER_SPEF)"
