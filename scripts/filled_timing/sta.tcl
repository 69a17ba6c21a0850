# ===========================================================================
# sta.tcl : one mode and corner of a filled final database
# ===========================================================================

set out_dir $::env(FILLED_OUT)
file mkdir $out_dir
file delete -force $out_dir/figures.txt

set faults {}
set figures {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}
proc figure {name value} {
    lappend ::figures [list $name $value]
}
proc ns {value} {
    if {$value eq "" || abs($value) > 1e6} { return "-" }
    return [format %.4f $value]
}

# The figures file is written last, and holds the faults, so that a session
# that stopped early leaves none.
proc finish {} {
    set handle [open $::out_dir/figures.txt w]
    foreach entry $::figures {
        puts $handle [format "%-24s %s" {*}$entry]
    }
    foreach text $::faults {
        puts $handle "FAIL: $text"
    }
    close $handle
}
proc step {kind script} {
    if {[catch {uplevel 1 $script} message]} {
        fault "$kind: [string map {"\n" " "} $message]"
        finish
        exit 1
    }
}

set_thread_count $::env(FILLED_THREADS)

# ===========================================================================
# Inputs
# ===========================================================================
set spef $::env(FILLED_SPEF)
foreach path [concat $::env(FILLED_LIBS) $::env(FILLED_ODB) $spef $::env(FILLED_SDC)] {
    if {![file readable $path]} { fault "input missing: $path" }
}
if {[llength $faults]} {
    finish
    exit 1
}

# Each corner is timed in a session of its own, so the Liberty files are
# read without corner names.
step read {
    foreach lib $::env(FILLED_LIBS) {
        read_liberty $lib
    }
    read_db $::env(FILLED_ODB)
}

# A macro or hardened block without its Liberty would time nothing.
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![llength [get_lib_cells -quiet [$master getName]]]} {
        if {$blocks < 10} { fault "link: [$inst getName] ([$master getName]) has no library cell" }
        incr blocks
    }
}
figure instances [llength [[ord::get_db_block] getInsts]]
if {$blocks} {
    finish
    exit 1
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# Read as the views' netlist sessions and flat timing read them, which give
# sign-off's slack within 3 ps: with the clock tree built, so that the port
# budgets count from the clock arrivals with wires, and the SPEF before and
# after the constraints, whose port loads are otherwise timed without the
# net's parasitics. The derates (5% early and late on cells and nets) and
# the clock uncertainty (225 ps setup, 50 ps hold) are the constraints' own,
# as sign-off reads them, so none is added here. The router takes a
# reference register's early clock arrival for an output's maximum delay,
# where sign-off's timer takes the late one, so output paths read up to
# 0.07 ns less setup slack here than in the views' netlist sessions.
set ::clock_tree_built 1

step spef {
    read_spef $spef
}
step sdc {
    read_sdc $::env(FILLED_SDC)
}
step spef {
    read_spef $spef
}

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
        fault "clocks: [get_name $clock] is not propagated"
    }
}

# Every driver with a load must carry parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set handle [open $out_dir/unannotated.txt w]
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    puts $handle $name
    incr unannotated
}
close $handle
figure unannotated $unannotated
if {$unannotated} { fault "spef: $unannotated loaded drivers have no parasitics (unannotated.txt)" }

# ===========================================================================
# Slack
# ===========================================================================
# Failing endpoints: one path an endpoint, below zero slack
proc failing {check} {
    set names {}
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0] {
        if {[get_property $path slack] < 0} {
            lappend names [get_full_name [get_property $path endpoint]]
        }
    }
    return [llength [lsort -unique $names]]
}

foreach {check side} {setup max hold min} {
    figure ${check}_wns_ns [ns [worst_slack -$side]]
    figure ${check}_tns_ns [ns [total_negative_slack -$side]]
    figure ${check}_failing [failing $side]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    > $out_dir/hold_paths.txt

finish
exit 0
