# ===========================================================================
# capture_place.tcl : SRAM capture logic beside the macro pins
# ===========================================================================

# The macros drive their read data about 5.3 ns after the clock at the slow
# corner, and their output pins carry a capacitance limit that no wire
# meets. The gates that a read-data pin drives, and the registers behind
# them, are moved just outside the halo in front of the pin after global
# placement, and detailed placement then legalizes them there.

source $::env(COMMON_FLOW_DIR)/floorplan_util.tcl

proc fp::pin_side {inst} {
    set box [$inst getBBox]
    set sums {left 0 right 0 bottom 0 top 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [dict create left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
            bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
        dict incr sums [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

proc fp::pull_captures {halo} {
    set scale [dbu]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set moved 0
    foreach macro [macros] {
        set side [pin_side $macro]
        if {$side ni {top bottom}} {
            utl::warn FLW 920 "[$macro getName] has its pins on the $side edge, capture logic left in place"
            continue
        }
        set box [$macro getBBox]
        set step [expr {$side eq "top" ? 1 : -1}]
        set edge [expr {$side eq "top" ? [$box yMax] : [$box yMin]}]
        set first_row [expr {$edge + $step * round(($halo + 1.0) * $scale)}]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach sink [[$iterm getNet] getITerms] {
                if {$sink eq $iterm} continue
                set gate [$sink getInst]
                if {[[$gate getMaster] isBlock] || [$gate isFixed]} continue
                $gate setLocation $x [expr {$side eq "top" ? $first_row : $first_row - $row_height}]
                incr moved
                foreach output [$gate getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach load [[$output getNet] getITerms] {
                        set register [$load getInst]
                        if {[[$load getMTerm] getName] ne "D" || [$register isFixed]} continue
                        $register setLocation $x [expr {$first_row + $step * 2 * $row_height - ($side eq "top" ? 0 : $row_height)}]
                        incr moved
                    }
                }
            }
        }
    }
    utl::info FLW 921 "moved $moved capture cells beside the SRAM pins"
}
