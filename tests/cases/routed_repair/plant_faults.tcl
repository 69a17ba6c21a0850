# ===========================================================================
# plant_faults.tcl : routed layout with three cells moved off their wires
# ===========================================================================

# Three two-input NAND gates move 4.8 um to the right, so that their pins
# leave the wires that reach them.
read_db $::env(PLANT_INPUT)

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || ![string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4800}] $y
    puts "moved [$inst getName]"
    if {[incr moved] == 3} {
        break
    }
}
if {$moved != 3} {
    error "plant_faults.tcl: found $moved gates to move, not 3"
}

write_db $::env(PLANT_OUTPUT)
