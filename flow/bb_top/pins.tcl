# ===========================================================================
# pins.tcl : bb_top pin placement on the column edges
# ===========================================================================

source [file join $::env(TOP_FLOW_DIR) pin_order.tcl]

# ---------------------------------------------------------------------------
# Pin rules
# ---------------------------------------------------------------------------
# Both edges use Metal4, above the rows' own wiring. Pins stand 8 tracks
# apart, and groups are 3 pitches apart. Each edge's run is centred on the
# column between the channels, the only stretch of edge that they leave free.
set ::pin_layer     Metal4
set ::pin_pitch     3.84
set ::group_spacing 3

proc place_edge {edge groups} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set channel [[$block findInst u_ch0] getMaster]
    set column_left  [expr {[$channel getWidth] / double($dbu)}]
    set column_right [expr {([$die xMax] - [$channel getWidth]) / double($dbu)}]

    set slots {}
    foreach {group items} $groups {
        if {[llength $slots] > 0} {
            for {set i 0} {$i < $::group_spacing} {incr i} {
                lappend slots {}
            }
        }
        foreach item $items {
            foreach pin [pin_order::expand $item] {
                if {[$block findBTerm $pin] eq "NULL"} {
                    error "pins.tcl: port $pin of group $group is not in the design"
                }
                lappend slots $pin
            }
        }
    }

    set run    [expr {([llength $slots] - 1) * $::pin_pitch}]
    set centre [expr {($column_left + $column_right) / 2.0}]
    set x      [expr {$centre - $run / 2.0}]
    set y      [expr {$edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
    if {$x < $column_left} {
        error "pins.tcl: the $edge run of $run um is wider than the column"
    }

    foreach pin $slots {
        if {$pin ne ""} {
            place_pin -pin_name $pin -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
        }
        set x [expr {$x + $::pin_pitch}]
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
place_edge south $::south_pins
place_edge north $::north_pins

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins.tcl: ports without a place in the order: $unplaced"
}
