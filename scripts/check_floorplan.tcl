# ===========================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ===========================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with the environment:
#   CHECK_LEFS       technology LEF first, then cell and macro LEFs
#   CHECK_TARGETS    the level's floorplan_targets.tcl
#   CHECK_SETTINGS   the flow's settings, one "NAME: value" a line
#   CHECK_DEF        the design to check
#   CHECK_STAGE      floorplan: the starting utilization
#                    placed: keep-outs, pins, macros, chains and layers

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}
proc pass {text} {
    puts "ok:   $text"
}

source $::env(CHECK_TARGETS)

set settings {}
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\w+):\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $handle
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fault "flow setting $name is missing"
        return ""
    }
    return [dict get $::settings $name]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}

# ---------------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------------
proc um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc grow {box amount} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

proc clip {box limit} {
    lassign $box x1 y1 x2 y2
    lassign $limit l1 m1 l2 m2
    return [list [expr {max($x1, $l1)}] [expr {max($y1, $m1)}] [expr {min($x2, $l2)}] [expr {min($y2, $m2)}]]
}

proc overlaps {a b} {
    lassign $a a1 b1 a2 b2
    lassign $b c1 d1 c2 d2
    return [expr {$a1 < $c2 - 1e-6 && $c1 < $a2 - 1e-6 && $b1 < $d2 - 1e-6 && $d1 < $b2 - 1e-6}]
}

# Area of the union of boxes, by the grid of their edges.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc macros {block} {
    return [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
}

proc is_filler {inst} {
    return [regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]]
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
set halo [dict get $targets halo_um]

# ===========================================================================
# Starting utilization
# ===========================================================================
# Standard-cell area over the core less the macros and their halos.
proc check_utilization {block core halo} {
    set blocked {}
    foreach inst [macros $block] {
        lappend blocked [clip [grow [box_um [$inst getBBox]] $halo] $core]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign $core x1 y1 x2 y2
    set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $blocked]}]
    set utilization [expr {$cell_area / $free}]
    set target [dict get $::targets utilization]
    set tolerance [dict get $::targets utilization_tolerance]
    set line [format "starting utilization %.2f%% (%.0f um2 of cells over %.0f um2 free), target %.1f%% +- %.1f" \
        [expr {100 * $utilization}] $cell_area $free [expr {100 * $target}] [expr {100 * $tolerance}]]
    if {abs($utilization - $target) > $tolerance} { fault $line } else { pass $line }
}

# ===========================================================================
# Keep-outs
# ===========================================================================
proc check_keepouts {block core halo} {
    lassign [setting MACRO_PLACE_HALO] halo_x halo_y
    if {$halo_x eq "" || $halo_x < $halo || $halo_y < $halo} {
        fault "flow halo '[setting MACRO_PLACE_HALO]' is below the $halo um target"
    } else {
        pass "flow halo $halo_x x $halo_y um"
    }
    set keepouts [lmap inst [macros $block] { list [$inst getName] [clip [grow [box_um [$inst getBBox]] $halo] $core] }]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [box_um [$inst getBBox]]
        foreach keepout $keepouts {
            if {[overlaps $box [lindex $keepout 1]]} {
                incr inside
                if {$inside <= 5} { puts "      [$inst getName] lies in the keep-out of [lindex $keepout 0]" }
            }
        }
    }
    if {$inside} { fault "$inside cells lie within $halo um of a macro" } else { pass "no cell within $halo um of a macro" }
}

# ===========================================================================
# Macro orientation
# ===========================================================================
# The edge that holds a macro's signal pins must face logic: a strip beyond
# it, as deep as the halo and 20 um more, lies in the core and meets no other
# macro.
proc pin_side {inst} {
    set box [box_um [$inst getBBox]]
    set sums {left 0 right 0 bottom 0 top 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [box_um [$iterm getBBox]]
        set x [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
        set y [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]
        set distances [dict create left [expr {$x - [lindex $box 0]}] right [expr {[lindex $box 2] - $x}] \
            bottom [expr {$y - [lindex $box 1]}] top [expr {[lindex $box 3] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
        dict incr sums $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

proc check_orientation {block core halo} {
    set all [macros $block]
    foreach inst $all {
        set side [pin_side $inst]
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set depth [expr {$halo + 20.0}]
        switch $side {
            bottom { set strip [list $x1 [expr {$y1 - $depth}] $x2 $y1] }
            top    { set strip [list $x1 $y2 $x2 [expr {$y2 + $depth}]] }
            left   { set strip [list [expr {$x1 - $depth}] $y1 $x1 $y2] }
            right  { set strip [list $x2 $y1 [expr {$x2 + $depth}] $y2] }
        }
        set faces "logic"
        if {$strip ne [clip $strip $core]} { set faces "the core edge" }
        foreach other $all {
            if {$other ne $inst && [overlaps $strip [box_um [$other getBBox]]]} { set faces [$other getName] }
        }
        set line "[$inst getName] [$inst getOrient] has its pins on the $side edge, facing $faces"
        if {$faces ne "logic"} { fault $line } else { pass $line }
    }
}

# ===========================================================================
# Pins
# ===========================================================================
proc port_side {bterm die} {
    set box [box_um [$bterm getBBox]]
    lassign $die x1 y1 x2 y2
    set distances [dict create left [expr {[lindex $box 0] - $x1}] right [expr {$x2 - [lindex $box 2]}] \
        bottom [expr {[lindex $box 1] - $y1}] top [expr {$y2 - [lindex $box 3]}]]
    return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

proc port_position {bterm side die} {
    set box [box_um [$bterm getBBox]]
    lassign $die x1 y1 x2 y2
    if {$side in {left right}} {
        return [expr {(([lindex $box 1] + [lindex $box 3]) / 2 - $y1) / ($y2 - $y1)}]
    }
    return [expr {(([lindex $box 0] + [lindex $box 2]) / 2 - $x1) / ($x2 - $x1)}]
}

proc check_pins {block die} {
    set signals [lmap term [$block getBTerms] { expr {[[$term getNet] getSigType] in {POWER GROUND} ? [continue] : $term} }]
    foreach group [dict get $::targets pin_groups] {
        lassign $group pattern side low high
        set members [lmap term $signals { expr {[string match $pattern [$term getName]] ? $term : [continue]} }]
        set wrong {}
        foreach term $members {
            if {[llength [$term getBPins]] == 0} {
                lappend wrong "[$term getName] (unplaced)"
                continue
            }
            set where [port_side $term $die]
            set at [port_position $term $where $die]
            if {$where ne $side || $at < $low || $at > $high} { lappend wrong "[$term getName] ($where [format %.2f $at])" }
        }
        set line "[llength $members] ports '$pattern' on the $side edge between [expr {100 * $low}]% and [expr {100 * $high}]%"
        if {![llength $members]} {
            fault "no port matches '$pattern'"
        } elseif {[llength $wrong]} {
            fault "$line: [llength $wrong] misplaced, such as [lrange $wrong 0 2]"
        } else {
            pass $line
        }
    }
    if {[dict exists $::targets pin_order]} {
        lassign [dict get $::targets pin_order] side names
        set last -1.0
        set order_fault ""
        foreach name $names {
            set term [$block findBTerm $name]
            if {$term eq "NULL"} { set order_fault "$name is missing"; break }
            set at [port_position $term $side $die]
            if {[port_side $term $die] ne $side || $at < $last} { set order_fault "$name is out of order"; break }
            set last $at
        }
        if {$order_fault ne ""} { fault "pin order on the $side edge: $order_fault" } else { pass "[llength $names] ports in order on the $side edge" }
    }
}

# ===========================================================================
# Scan chains
# ===========================================================================
proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    return ""
}

# Clock port behind buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [net_driver $net]
        if {$source eq ""} { return "" }
        if {[string match "*dbBTerm*" $source]} { return [$source getName] }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan flop and the scan outputs behind a net, through the
# buffers, inverters and delay cells that placement and repair insert, and
# the gate that holds each scan output at 0 in function mode.
proc scan_next {net} {
    set flop ""
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} {
                    set flop $inst
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
                    lappend further [[$inst findITerm X] getNet]
                } elseif {$pin eq "A" && [regexp {^sg13g2_and2_\d+$} $master]} {
                    lappend further [[$inst findITerm X] getNet]
                } elseif {$pin eq "A" && [regexp {^sg13g2_inv_\d+$} $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets [lmap item $further { expr {$item eq "NULL" ? [continue] : $item} }]
    }
    return [list $flop $ports]
}

proc check_chains {block} {
    set expected [dict get $::targets scan_chains]
    set longest [dict get $::targets scan_max_length]
    set scan_cell [dict get $::targets scan_cell]
    set flops [lmap inst [$block getInsts] { expr {[string match $scan_cell [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set others [lmap inst [$block getInsts] {
        expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && ![string match $scan_cell [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    if {[llength $others]} {
        fault "[llength $others] registers are no scan flops, such as [[lindex $others 0] getName]"
    }

    set chains 0
    set seen 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {![llength [lmap pattern [dict get $::targets scan_in_pattern] { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set net [$term getNet]
        lassign [expr {$net eq "NULL" ? {{} {}} : [scan_next $net]}] inst ends
        set length 0
        set domains {}
        set last ""
        while {$inst ne "" && $length <= [llength $flops]} {
            incr length
            dict set domains [clock_port $inst] 1
            set last $inst
            set net [[$inst findITerm Q] getNet]
            lassign [expr {$net eq "NULL" ? {{} {}} : [scan_next $net]}] inst ends
        }
        set out_pattern [expr {[dict exists $::targets scan_out_pattern] ? [dict get $::targets scan_out_pattern] : "scan_out*"}]
        set ends [lmap out $ends { expr {[string match $out_pattern $out] ? $out : [continue]} }]
        if {$length == 0} { fault "chain $name drives no scan flop"; continue }
        incr chains
        incr seen $length
        if {![llength $ends]} { fault "chain $name does not end on a scan output" }
        if {$length > $longest} { fault "chain $name holds $length flops, over $longest" }
        if {[dict size $domains] != 1 || [dict keys $domains] eq ""} {
            fault "chain $name spans clocks [dict keys $domains]"
        }
        set source [net_driver [[$last findITerm D] getNet]]
        if {$source ne "" && ![string match "*dbBTerm*" $source] && [[$source getInst] findITerm CLK] ne "NULL"} {
            if {[clock_port [$source getInst]] ne [dict keys $domains]} {
                fault "chain $name ends on a synchronizer's first stage [$last getName]"
            }
        }
        puts [format "      chain %-12s -> %-14s %5d flops on %s" $name [lindex $ends 0] $length [dict keys $domains]]
    }
    if {$chains != $expected} { fault "$chains chains found, $expected expected" } else { pass "$chains scan chains, longest at most $longest" }
    if {$seen != [llength $flops]} {
        fault "[expr {[llength $flops] - $seen}] of [llength $flops] scan flops are in no chain"
    } else {
        pass "all [llength $flops] scan flops are chained"
    }
}

# ===========================================================================
# Routing layers
# ===========================================================================
proc layer_index {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { return -1 }
    return [$layer getRoutingLevel]
}

proc check_layers {block} {
    lassign [dict get $::targets signal_layers] lowest highest
    set low [layer_index [setting MIN_ROUTING_LAYER]]
    set high [layer_index [setting MAX_ROUTING_LAYER]]
    if {$low < [layer_index $lowest] || $high > [layer_index $highest] || $low < 1 || $high < $low} {
        fault "flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], outside $lowest to $highest"
    } else {
        pass "flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
    }
    set above 0
    foreach term [$block getBTerms] {
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                if {[layer_index [[$box getTechLayer] getName]] > [layer_index $highest]} { incr above }
            }
        }
    }
    if {$above} { fault "$above signal pin shapes lie above $highest" } else { pass "signal pins lie on $highest or below" }
    set supply_layers [dict get $::targets supply_layers]
    set stray {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set name [[$box getTechLayer] getName]
                if {$name ni $supply_layers} { dict set stray $name 1 }
            }
        }
    }
    if {[dict size $stray]} { fault "supply straps on [dict keys $stray], outside $supply_layers" } else { pass "supply straps on $supply_layers only" }
}

# ===========================================================================
# Checks by stage
# ===========================================================================
switch $::env(CHECK_STAGE) {
    floorplan {
        check_utilization $block $core $halo
    }
    placed {
        check_keepouts $block $core $halo
        check_orientation $block $core $halo
        check_pins $block $die
        check_chains $block
        check_layers $block
    }
    default {
        fault "unknown stage $::env(CHECK_STAGE)"
    }
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: passed"
