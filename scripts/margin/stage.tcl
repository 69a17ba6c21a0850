# ===========================================================================
# stage.tcl : setup slack of one flow stage database
# ===========================================================================

set stage      $::env(MARGIN_STAGE)
set database   $::env(MARGIN_DB)
set parasitics $::env(MARGIN_PARASITICS)
set clocks     $::env(MARGIN_CLOCKS)
set out_dir    $::env(MARGIN_OUT)
file mkdir $out_dir
foreach name {result.txt failure.txt worst_path.txt} {
    file delete -force $out_dir/$name
}
set started [clock milliseconds]

# A stage that cannot be timed leaves its reason and no result.
proc fail {text} {
    set text "FAIL margin: $::stage: $text"
    puts $text
    set handle [open $::out_dir/failure.txt w]
    puts $handle $text
    close $handle
    exit 1
}

proc step {what script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$what: [string map {"\n" " "} $message]"
    }
}

if {$parasitics ni {none placement global_routing}} {
    fail "unknown parasitics '$parasitics'"
}
if {$clocks ni {ideal propagated}} {
    fail "unknown clocks '$clocks'"
}
foreach path [concat $::env(MARGIN_LIBS) $database $::env(MARGIN_SDC) $::env(MARGIN_RC)] {
    if {![file readable $path]} { fail "input missing: $path" }
}

# ===========================================================================
# Design and constraints
# ===========================================================================
set_thread_count $::env(NUM_CORES)

step "Liberty" {
    foreach lib $::env(MARGIN_LIBS) {
        read_liberty $lib
    }
}
step "database" { read_db $database }

# Physical-only cells carry no timing. Any other cell without Liberty would
# leave its paths untimed.
set untimed {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set inst [$iterator next]
    if {[$inst liberty_cell] ne "NULL"} continue
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} continue
    dict incr untimed [$master getName]
}
$iterator finish
if {[dict size $untimed]} {
    fail "cells without Liberty: $untimed"
}

# Port budgets count from the tree's mean arrival once it stands.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
step "constraints" { read_sdc $::env(MARGIN_SDC) }
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
step "layer RC" { source $::env(MARGIN_RC) }

# ===========================================================================
# Setup endpoints
# ===========================================================================
# The set is that of sign-off's setup figure: setup checks at registers,
# SRAMs and channel instances. Output ports and recovery checks are left
# out, as sign-off reports them apart. Slacks are in seconds.
proc setup_ends {} {
    set limit [expr {[sta::endpoint_count] + 1}]
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1] {
        if {[$path_end check_role] eq "setup" && ![$path_end is_output_delay]} {
            set pin [$path_end pin]
            lappend ends [list [$path_end slack] [get_full_name $pin] $pin]
        }
    }
    return [lsort -real -index 0 $ends]
}

# ===========================================================================
# Parasitics
# ===========================================================================
# An estimate must rest on placed cells and must move the slack, since an
# estimate that did neither would pass the stage off as timed with ideal
# wires.
if {$parasitics ne "none"} {
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
    }
    if {$unplaced} {
        fail "$unplaced cells are unplaced, so a $parasitics estimate is void"
    }
    set ideal_worst [lindex [setup_ends] 0 0]
    step "$parasitics estimate" { estimate_parasitics -$parasitics }
}

step "timing" { set ends [setup_ends] }
if {![llength $ends]} {
    fail "no setup endpoint is timed"
}
lassign [lindex $ends 0] worst worst_name worst_pin
if {$parasitics ne "none" && abs($worst - $ideal_worst) < 1e-15} {
    fail "the $parasitics estimate left the worst setup slack unchanged"
}

set total 0.0
set violating 0
foreach end $ends {
    set slack [lindex $end 0]
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violating
    }
}

# ===========================================================================
# Results
# ===========================================================================
with_output_to_variable path_text {
    report_checks -path_delay max -to $worst_pin -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3
}
set handle [open $out_dir/worst_path.txt w]
puts $handle $path_text
close $handle

set handle [open $out_dir/result.txt w]
puts $handle [format "%-20s %s" stage $stage]
puts $handle [format "%-20s %s" database [file tail $database]]
puts $handle [format "%-20s %s" parasitics $parasitics]
puts $handle [format "%-20s %s" clocks $clocks]
puts $handle [format "%-20s %.6f" setup_wns_ns [expr {$worst * 1e9}]]
puts $handle [format "%-20s %.6f" setup_tns_ns [expr {$total * 1e9}]]
puts $handle [format "%-20s %d" setup_endpoints [llength $ends]]
puts $handle [format "%-20s %d" violating_endpoints $violating]
puts $handle [format "%-20s %s" worst_endpoint $worst_name]
puts $handle [format "%-20s %.1f" seconds [expr {([clock milliseconds] - $started) / 1000.0}]]
close $handle

puts [format "%s: setup WNS %.3f ns, TNS %.3f ns over %d endpoints, worst at %s" \
    $stage [expr {$worst * 1e9}] [expr {$total * 1e9}] [llength $ends] $worst_name]
