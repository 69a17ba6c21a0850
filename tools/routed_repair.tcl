# ===========================================================================
# routed_repair.tcl : laypnr timing repair of the routed layout
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "routed_repair.tcl: $name is not set"
    }
    return $::env($name)
}

# ---------------------------------------------------------------------------
# Layout state
# ---------------------------------------------------------------------------
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# A net's wire is kept as its whole encoding, so that any change of
# shape, layer or via counts as a reroute.
proc net_wires {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set code {}
        set length [$wire length]
        for {set i 0} {$i < $length} {incr i} {
            lappend code [$wire getOpcode $i] [$wire getData $i]
        }
        dict set wires [$net getName] $code
    }
    return $wires
}

proc timing_figures {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
    return [dict create \
        setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
        hold_wns  [worst_slack -min] hold_tns  [total_negative_slack -min]]
}

# The router's markers and its report must agree, so that a report it
# cannot read fails the stage rather than reading as clean.
proc drc_count {report} {
    drt::check_drc -output_file $report
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        error "routed_repair.tcl: the DRC check left no markers"
    }
    set markers [$category getMarkerCount]
    set file [open $report]
    set listed [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$markers != $listed} {
        error "routed_repair.tcl: $markers DRC markers, $listed listed in $report"
    }
    return $markers
}

proc layout_checks {report} {
    return [dict create drc [drc_count $report] wiring [check_wiring] antennas [check_antennas]]
}

# ---------------------------------------------------------------------------
# Routed layout
# ---------------------------------------------------------------------------
set input   [setting ECO_INPUT]
set output  [setting ECO_OUTPUT]
set stage   [file rootname $output]
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports $::env(REPORTS_DIR)

load_design $input 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Sign-off times the slow corner with 12% more wire capacitance than this
# extraction, so the data transition limit is held 10% tighter here.
if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
    foreach clock [all_clocks] {
        set_max_transition $::env(ECO_SLEW_LIMIT) -data_path $clock
    }
}

set masters_before [cell_masters]
set wires_before   [net_wires]
set timing_before  [timing_figures $rules]
set checks_before  [layout_checks $reports/${stage}_drc_before.rpt]

set recover {}
if {[info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)} {
    set recover -recover
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only the nets whose pins change are routed again, on the wires that
# detailed routing left. With ECO_RECOVER, the first round gives the setup
# slack above the margin back for area and power. The self-test sets ECO_CHECK_ONLY, so that a
# planted layout is judged as it stands.
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
    puts "routed_repair.tcl: no repair, the layout is checked as it stands"
} else {
    repair_routed_timing {*}$recover \
        -setup_margin [setting ECO_SETUP_MARGIN] \
        -hold_margin  [setting ECO_HOLD_MARGIN] \
        -extract_args [list -ext_model_file $rules]
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
set masters_after [cell_masters]
set wires_after   [net_wires]
set timing_after  [timing_figures $rules]
set checks_after  [layout_checks $reports/${stage}_drc.rpt]
check_antennas -report_file $reports/${stage}_antennas.log

set added   {}
set removed {}
set resized {}
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized "$name [dict get $masters_before $name] $master"
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        lappend removed "$name $master"
    }
}

set new_nets     {}
set changed_nets {}
dict for {name code} $wires_after {
    if {![dict exists $wires_before $name]} {
        lappend new_nets $name
    } elseif {[dict get $wires_before $name] ne $code} {
        lappend changed_nets $name
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines "Routed repair of [[ord::get_db_block] getName]"
lappend lines "input $input, output $output"
lappend lines "setup margin [setting ECO_SETUP_MARGIN] ns, hold margin [setting ECO_HOLD_MARGIN] ns, area recovery [expr {$recover eq {} ? {off} : {on}}]"
lappend lines ""
lappend lines [format "%-26s %10s %10s" "Figure" "before" "after"]
foreach {key label} {setup_wns "setup WNS (ns)" setup_tns "setup TNS (ns)"
                     hold_wns "hold WNS (ns)" hold_tns "hold TNS (ns)"} {
    lappend lines [format "%-26s %10.3f %10.3f" $label \
        [dict get $timing_before $key] [dict get $timing_after $key]]
}
foreach {key label} {drc "DRC violations" wiring "wiring faults" antennas "antenna violations"} {
    lappend lines [format "%-26s %10d %10d" $label \
        [dict get $checks_before $key] [dict get $checks_after $key]]
}
lappend lines ""
lappend lines [format "%-26s %10d" "cells added" [llength $added]]
lappend lines [format "%-26s %10d" "cells removed" [llength $removed]]
lappend lines [format "%-26s %10d" "cells resized" [llength $resized]]
lappend lines [format "%-26s %10d" "nets rerouted" [expr {[llength $new_nets] + [llength $changed_nets]}]]
lappend lines [format "%-26s %10d" "  of which new" [llength $new_nets]]
lappend lines [format "%-26s %10d" "nets unchanged" \
    [expr {[dict size $wires_after] - [llength $new_nets] - [llength $changed_nets]}]]
puts [join $lines \n]

foreach {title items} [list "Cells added (name master)" $added \
                            "Cells removed (name master)" $removed \
                            "Cells resized (name from to)" $resized \
                            "Nets rerouted, new" $new_nets \
                            "Nets rerouted, changed" $changed_nets] {
    lappend lines "" "$title" {*}[lmap item [lsort $items] {string cat "  " $item}]
}
set file [open $reports/$stage.rpt w]
puts $file [join $lines \n]
close $file

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
# The layout leaves the stage clean, or the flow stops here. The repair
# reroutes faulty nets too, so faults of detailed routing can be mended.
set faults {}
foreach key {drc wiring antennas} {
    if {[dict get $checks_after $key] > 0} {
        lappend faults "$key [dict get $checks_after $key]"
    }
}
if {![design_is_routed]} {
    lappend faults "unrouted nets"
}
if {[llength $faults] > 0} {
    error "routed_repair.tcl: faults remain: [join $faults {, }]"
}

write_db $::env(RESULTS_DIR)/$output
