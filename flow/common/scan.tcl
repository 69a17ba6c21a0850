# ===========================================================================
# scan.tcl : scan flop swap and location-based chain stitching
# ===========================================================================

namespace eval scan {
    variable flop_pattern {^sg13g2_dfrbpq_\d+$}
    variable buffer_pattern {^sg13g2_(buf|inv)_\d+$}
    variable gate_pattern {^sg13g2_s?lgcp_\d+$}
}

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
proc scan::block {} {
    return [ord::get_db_block]
}

proc scan::driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Clock root of a register: the input port behind buffers, inverters and
# clock gates on its clock pin.
proc scan::clock_root {inst} {
    variable buffer_pattern
    variable gate_pattern
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        if {[string match "*dbBTerm*" $source]} { return [$source getName] }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[regexp $buffer_pattern $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp $gate_pattern $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Register that drives a pin, looking through buffers and inverters.
proc scan::source_register {iterm} {
    variable buffer_pattern
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set source [driver $net]
        if {$source eq "" || [string match "*dbBTerm*" $source]} { return "" }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[regexp $buffer_pattern $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[$cell findITerm CLK] ne "NULL" && [$cell findITerm Q] ne "NULL"} {
            return $cell
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops of any drive strength, since repair may have resized some.
proc scan::scan_flops {} {
    set family "[regsub {_\d+$} $::env(SCAN_FLOP_CELL) {}]_*"
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $family [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Swap every flop for the scan flop
# ---------------------------------------------------------------------------
proc scan::swap {enable_port} {
    variable flop_pattern
    set block [block]
    set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        utl::error FLW 901 "scan enable port $enable_port has no net"
    }

    set count 0
    set others {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::env(SCAN_FLOP_CELL)} continue
        if {![regexp $flop_pattern $master]} {
            if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} { lappend others $master }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SCE] connect $enable_net
        incr count
    }
    if {[llength $others]} {
        utl::error FLW 902 "registers without a scan twin: [lsort -unique $others]"
    }
    utl::info FLW 903 "scan swap: $count flops now $::env(SCAN_FLOP_CELL)"
}

# ---------------------------------------------------------------------------
# Stitch chains by location
# ---------------------------------------------------------------------------
# chains: {clock_port {{scan_in scan_out} ...} ...}, one list per domain.
proc scan::stitch {chains max_length {enable_port scan_en}} {
    set block [block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set by_domain {}
    foreach inst [scan_flops] {
        dict lappend by_domain [clock_root $inst] $inst
    }
    dict for {root flops} $by_domain {
        if {![dict exists $chains $root]} {
            utl::error FLW 904 "[llength $flops] scan flops on clock '$root' have no chain"
        }
    }

    set report {}
    dict for {root ports} $chains {
        set flops [expr {[dict exists $by_domain $root] ? [dict get $by_domain $root] : {}}]
        set count [llength $ports]
        if {[llength $flops] > $count * $max_length} {
            utl::error FLW 905 "[llength $flops] flops on $root need more than $count chains of $max_length"
        }
        set ordered [serpentine $flops $count]
        set size [expr {int(ceil(double([llength $ordered]) / $count))}]
        for {set chain 0} {$chain < $count} {incr chain} {
            lassign [lindex $ports $chain] in_port out_port
            set members [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
            set members [avoid_sync_end $members $root]
            connect_chain $members $in_port $out_port $enable_net
            lappend report [format "%-8s %-14s %-14s %5d" $root $in_port $out_port [llength $members]]
        }
    }
    foreach line $report { puts "scan chain $line" }

    # The output gates join the supplies by the grid's global connections.
    global_connect
}

# Rows of bands, left to right then right to left, so that neighbours in a
# chain are neighbours on the die.
proc scan::serpentine {flops count} {
    set die [[block] getDieArea]
    set bands [expr {max(1, int(sqrt([llength $flops] / 16.0)))}]
    set height [expr {double([$die dy]) / $bands}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int(($y - [$die yMin]) / $height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed { lindex $item 3 }]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port. The last flop that is no such stage moves to the end.
proc scan::first_stage {inst root} {
    set source [source_register [$inst findITerm D]]
    return [expr {$source ne "" && [clock_root $source] ne $root}]
}

proc scan::avoid_sync_end {members root} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set member [lindex $members $index]
        if {![first_stage $member $root]} {
            return [concat [lreplace $members $index $index] [list $member]]
        }
    }
    utl::error FLW 907 "every flop of a chain on $root is a synchronizer's first stage"
}

proc scan::connect_chain {members in_port out_port enable_net} {
    set block [block]
    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        utl::error FLW 906 "scan ports $in_port or $out_port are missing"
    }

    # chain input
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $in_port]
        $in_term connect $in_net
    }
    set previous $in_net
    foreach inst $members {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
    }

    # chain output, replacing the tie that the RTL left there
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }

    # The scan output stays 0 in function mode, as the RTL's tie did, so an
    # AND with the scan enable drives the port.
    set tag [string map {[ _ ] {}} $out_port]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "${tag}_gate"]
    set out_net [odb::dbNet_create $block "${tag}_gated"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $out_net
    $out_term connect $out_net
}
