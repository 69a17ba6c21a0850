# ===========================================================================
# eco_fillers.tcl : start fillers back around the ECO cells
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set db    [ord::get_db]

# Occupied spans by row
set rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {spans x_min x_max} {
    foreach span $spans {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
            return 1
        }
    }
    return 0
}

# A filler comes back where no cell stands now
set restored 0
set dropped  0
set file [open $::env(ECO_FILLERS)]
while {[gets $file line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set spans [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
    if {[overlaps $spans $x $x_max] || [$block findInst $name] ne "NULL"} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file
puts "eco_fillers.tcl: $restored start fillers restored, $dropped left out"

# The gaps that are left get new fillers
filler_placement -prefix $::env(ECO_PREFIX)FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
