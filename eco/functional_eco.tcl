# ===========================================================================
# functional_eco.tcl : changed cones into the routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "functional_eco.tcl: $name is not set"
    }
    return $::env($name)
}

load_design [setting ECO_START] [setting ECO_START_SDC]
set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)
set prefix  [setting ECO_PREFIX]
source [setting ECO_EDIT]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Fillers leave with their places on record, so that those which the new
# cells leave free come back under their own names. Metal fill is laid
# again after routing.
set fillers [open $reports/eco_fillers.txt w]
set filler_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set location [$inst getLocation]
        puts $fillers "[$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
        odb::dbInst_destroy $inst
        incr filler_count
    }
}
close $fillers

set fill_count 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_count
}
puts "functional_eco.tcl: $filler_count fillers and $fill_count fill shapes taken out"

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------------------
# Net references of the edit
# ---------------------------------------------------------------------------
proc pin_net {instance_name pin_name} {
    set inst [$::block findInst $instance_name]
    if {$inst eq "NULL"} {
        error "functional_eco.tcl: no instance $instance_name in the layout"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "functional_eco.tcl: no pin $pin_name on $instance_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${::prefix}net_[$inst getId]_$pin_name"]
        $iterm connect $net
    }
    return $net
}

proc reference_net {reference} {
    lassign $reference kind first second
    switch $kind {
        pin  { return [pin_net $first $second] }
        port {
            set bterm [$::block findBTerm $first]
            if {$bterm eq "NULL"} {
                error "functional_eco.tcl: no port $first"
            }
            return [$bterm getNet]
        }
        new {
            set net [$::block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $first]
            }
            return $net
        }
    }
    error "functional_eco.tcl: bad reference $reference"
}

# ---------------------------------------------------------------------------
# New cones
# ---------------------------------------------------------------------------
set touched_nets [dict create]
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name terms
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco.tcl: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "functional_eco.tcl: $name exists already"
    }
    foreach {pin reference} $terms {
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] 1
    }
    lappend added $inst
}

# Sinks move to the new cones, and their old nets are swept
set swept_nets {}
foreach sink $eco_sinks {
    lassign $sink instance_name pin_name reference
    set iterm [[$block findInst $instance_name] findITerm $pin_name]
    set old_net [$iterm getNet]
    $iterm disconnect
    set net [reference_net $reference]
    $iterm connect $net
    dict set touched_nets [$net getName] 1
    lappend swept_nets [$old_net getName]
}

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------
# A gate whose outputs drive nothing goes, and its inputs are looked at in
# turn. Registers, macros, clock gates and physical cells always stay.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(s?df|dl|s?lgcp|slgcp)} [$master getName]]}]
}

set removed {}
set queue $swept_nets
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        if {![removable $inst]} {
            continue
        }
        set dead 1
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm isSpecial]} {
                continue
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                if {[net_loads $pin_net] > 0} {
                    set dead 0
                }
            } else {
                lappend inputs $pin_net
            }
        }
        if {!$dead} {
            continue
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        dict unset start_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set touched_nets [$input getName] 1
            lappend queue [$input getName]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# Nets left without a driver or a load are dropped
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
    }
}

global_connect

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# A new cell sees the driver of each of its inputs and the loads of its
# output, placed start cells fixed and new cells where they stand. Each
# starts at the registers that it feeds, and a few rounds of averaging then
# spread the cones along their paths. The last gate before a register
# stays beside it. Legalization places them with every
# start cell locked.
proc cell_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}

proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ([$other getIoType] eq "OUTPUT") == $output} {
                continue
            }
            if {$output && ![dict exists $::new_cells [$other_inst getName]] && [$other getMTerm] ne "NULL"
                && [lsearch -exact $::sink_pins [$other getName]] < 0} {
                continue
            }
            lappend points [cell_point $other_inst]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    return $points
}

set sink_pins [lmap sink $eco_sinks {string cat [lindex $sink 0] / [lindex $sink 1]}]

# Registers fed by each new cell
set fed [dict create]
foreach sink $eco_sinks {
    set register [$block findInst [lindex $sink 0]]
    set point [cell_point $register]
    set queue [list [[$register findITerm [lindex $sink 1]] getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "OUTPUT" || ![dict exists $new_cells [$inst getName]]
                || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            dict lappend fed [$inst getName] $point
            foreach input [$inst getITerms] {
                if {[$input getIoType] eq "INPUT" && ![$input isSpecial] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc put {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
                      [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

foreach inst $added {
    if {![dict exists $fed [$inst getName]]} {
        error "functional_eco.tcl: [$inst getName] feeds no moved register"
    }
    put $inst [mean_point [dict get $fed [$inst getName]]]
}
# Gates that drive a moved register stay beside it
set anchored [dict create]
foreach sink $eco_sinks {
    set net [[[$block findInst [lindex $sink 0]] findITerm [lindex $sink 1]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            dict set anchored [[$iterm getInst] getName] 1
        }
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set points [neighbours $inst]
        if {[llength $points] > 0} {
            put $inst [mean_point $points]
        }
    }
}

dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement

# The new cones are repaired on placement estimates with the platform's
# wire values, start cells and nets kept as they are, so that their long
# nets get buffers before routing.
source $::env(PLATFORM_DIR)/setRC.tcl
dict for {name status} $start_cells {
    [$block findInst $name] setDoNotTouch 1
}
set kept_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [setting ECO_PLACED_SETUP_MARGIN] -skip_pin_swap
detailed_placement
check_placement
foreach net $kept_nets {
    $net setDoNotTouch 0
}
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set route_args [list -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
                     -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 0]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && [info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) \
                       -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_args

# Rerouted nets can break the antenna rule again
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    global_connect
    detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_args
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines "Functional ECO of [$block getName]"
lappend lines "start [setting ECO_START], edit [setting ECO_EDIT]"
lappend lines ""
lappend lines [format "%-28s %8d" "sinks moved" [llength $eco_sinks]]
lappend lines [format "%-28s %8d" "cells added" [llength $added]]
lappend lines [format "%-28s %8d" "cells removed" [llength $removed]]
lappend lines [format "%-28s %8d" "nets rerouted" [dict size $touched_nets]]
lappend lines [format "%-28s %8d" "fillers taken out" $filler_count]
lappend lines [format "%-28s %8d" "antenna violations" [check_antennas]]
puts [join $lines \n]
lappend lines "" "Cells added (name master)"
foreach inst $added {
    lappend lines "  [$inst getName] [[$inst getMaster] getName]"
}
lappend lines "" "Cells removed (name master)" {*}[lmap item [lsort $removed] {string cat "  " $item}]
lappend lines "" "Nets rerouted" {*}[lmap item [lsort [dict keys $touched_nets]] {string cat "  " $item}]
set file [open $reports/eco_edit.rpt w]
puts $file [join $lines \n]
close $file

if {![design_is_routed]} {
    error "functional_eco.tcl: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/[setting ECO_OUTPUT]
