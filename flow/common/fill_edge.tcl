# ===========================================================================
# fill_edge.tcl : metal fill out to an edge space (after density_fill)
# ===========================================================================
# The platform's rules give each layer a space to the outline, but the fill
# command placed Metal1 to Metal5 fill 0.315 um from the top's edge with it
# set to 0.42 um. This hook, sourced after the fill stage has written its
# database, removes every fill shape nearer the die's edge than FILL_EDGE_SPACE
# (um) and writes the database again, so that the chip's metal may come up
# to the edge with the kit's 0.42 um between fill and metal (MnFil.c).

set block [ord::get_db_block]
set space [expr {round($::env(FILL_EDGE_SPACE) * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Fill beyond the core
# The fill command fills the core unless given an area. A second pass over
# the die with the rules of FILL_DIE_CONFIG adds shapes between the core and
# the die's edge and keeps those already placed.
if {[info exists ::env(FILL_DIE_CONFIG)]} {
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    density_fill -rules $::env(FILL_DIE_CONFIG) -area [list [expr {[$die xMin] / $microns}] \
        [expr {[$die yMin] / $microns}] [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]
}

# Fill near the edge
set removed 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set distance [expr {min([$rect xMin] - [$die xMin], [$die xMax] - [$rect xMax], \
        [$rect yMin] - [$die yMin], [$die yMax] - [$rect yMax])}]
    if {$distance < $space} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "fill_edge: removed $removed fill shapes nearer than $::env(FILL_EDGE_SPACE) um to the die's edge"
write_verilog $::env(RESULTS_DIR)/6_1_fill.v
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
