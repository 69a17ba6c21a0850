# ===========================================================================
# timing.tcl : read-back timing of a level's hand-off views
# ===========================================================================

set out_dir $::env(VIEWS_OUT)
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

# The figures file is written last, and holds the faults, so that the
# comparison sees a session that stopped early as failed.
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

set_thread_count $::env(VIEWS_THREADS)

# ===========================================================================
# Views
# ===========================================================================
set spef $::env(VIEWS_SPEF)
set inputs [concat $::env(VIEWS_LIBS) $::env(VIEWS_LEFS) $::env(VIEWS_NETLIST) $spef $::env(VIEWS_SDC)]
foreach path $inputs {
    if {![file readable $path]} { fault "input missing: $path" }
}
if {[llength $faults]} {
    finish
    exit 1
}

step read {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(VIEWS_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(VIEWS_NETLIST)
}
step link {
    link_design $::env(VIEWS_DESIGN)
}

# Instance count
set instances [get_cells -hierarchical *]
set boxes 0
foreach cell $instances {
    if {[get_property $cell liberty_cell] in {"" NULL}} { incr boxes }
}
figure instances [llength $instances]
if {$boxes} { fault "link: $boxes instances have no library cell" }

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# The port budgets count from the clock arrivals with wires, so the SPEF
# comes first. It is read again after the constraints, whose port loads
# are otherwise timed without the net's parasitics. A wrapper around a
# timing view has no parasitics.
set ::clock_tree_built 1
if {$spef ne ""} {
    step spef {
        read_spef $spef
    }
}
step sdc {
    read_sdc $::env(VIEWS_SDC)
}
if {$spef ne ""} {
    step spef {
        read_spef $spef
    }
}

# Every driver with a load must carry parasitics.
set text ""
if {$spef ne ""} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
}
set unannotated 0
set handle [open $out_dir/unannotated.txt w]
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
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
figure setup_ns [ns [worst_slack -max]]
figure hold_ns  [ns [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $out_dir/hold_paths.txt

# ===========================================================================
# Port paths
# ===========================================================================
# Each data port's worst setup and hold slack, for the comparison with the
# timing view, together with the constraints as read and the clock arrival
# at every reference pin that they name.
proc worst {args} {
    set least ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    return $least
}

if {$::env(VIEWS_PORTS)} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set handle [open $out_dir/ports.tsv w]
    puts $handle [join {port direction setup_ns hold_ns} "\t"]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        set select [expr {$direction eq "input" ? "-from" : "-to"}]
        set setup [worst $select $port -path_delay max]
        set hold  [worst $select $port -path_delay min]
        puts $handle [join [list $name $direction [ns $setup] [ns $hold]] "\t"]
    }
    close $handle

    write_sdc -no_timestamp $out_dir/constraints.sdc
    set handle [open $out_dir/constraints.sdc]
    set text [read $handle]
    close $handle
    set handle [open $out_dir/reference_pins.tsv w]
    puts $handle [join {pin early_rise_ns late_rise_ns early_fall_ns late_fall_ns} "\t"]
    foreach name [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
        regexp {\{([^\}]+)\}} $name -> pin_name
        set pin [get_pins $pin_name]
        set row [list $pin_name]
        foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
            lappend row [ns [get_property $pin $property]]
        }
        puts $handle [join $row "\t"]
    }
    close $handle
}

finish
exit 0
