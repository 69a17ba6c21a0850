# ===========================================================================
# pdn_edges.tcl : bb_top edge straps kept clear of channel pins
# ===========================================================================

# The top's wires fan out along the column edges to the channels' pins, and
# there the global route already ran short of vertical tracks. The edge
# straps therefore drop no vias to the rails within 20 um of a channel's
# pins, and those rails stay fed from the inner straps only.
set block       [ord::get_db_block]
set edge_reach  25.0
set pin_margin  20.0

proc um {value} { expr {$value / 1000.0} }

# Pin bands by side
set bands {}
foreach {side names} {west {u_ch0 u_ch1} east {u_ch2 u_ch3}} {
    set low  1e9
    set high -1e9
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set low  [expr {min($low,  [um [$box yMin]])}]
            set high [expr {max($high, [um [$box yMax]])}]
        }
    }
    if {$high < $low} {
        utl::error FLW 921 "no signal pins found on $names"
    }
    dict set bands $side [list [expr {$low - $pin_margin}] [expr {$high + $pin_margin}]]
}
set column_left  [um [[[$block findInst u_ch0] getBBox] xMax]]
set column_right [um [[[$block findInst u_ch2] getBBox] xMin]]

# Via stacks under the edge straps
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "TopMetal1"} continue
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$x > $column_left && $x < $column_left + $edge_reach} {
                set side west
            } elseif {$x < $column_right && $x > $column_right - $edge_reach} {
                set side east
            } else {
                continue
            }
            lassign [dict get $bands $side] low high
            if {$y < $low || $y > $high} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
utl::info FLW 922 [format "edge straps: %d vias removed in pin bands west %.1f-%.1f um, east %.1f-%.1f um" \
    $removed {*}[dict get $bands west] {*}[dict get $bands east]]
if {$removed == 0} {
    utl::error FLW 923 "edge straps: no via found in the pin bands"
}
