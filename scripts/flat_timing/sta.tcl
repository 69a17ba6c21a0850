# ===========================================================================
# sta.tcl : one mode and corner of the flat or hierarchical view
# ===========================================================================

set view    $::env(FLAT_VIEW)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
foreach name {verdict.txt summary.txt} {
    file delete -force $out_dir/$name
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}

set figures {}
proc figure {name value} {
    lappend ::figures [list $name $value]
}

proc ns {value} {
    if {$value eq "" || abs($value) > 1e6} { return "-" }
    return [format %.3f $value]
}

# Waived endpoints and nets
set waivers {}
set parasitics $::env(FLAT_PARASITICS)
proc waive {kind pattern reason} {
    lappend ::waivers [list $kind $pattern $reason]
}
proc waived {kind name} {
    foreach entry $::waivers {
        lassign $entry entry_kind pattern
        if {$entry_kind eq $kind && [string match $pattern $name]} { return 1 }
    }
    return 0
}
source $::env(FLAT_WAIVERS)

figure parasitics $parasitics
figure clocks $::env(FLAT_CLOCKS)

proc finish {} {
    set handle [open $::out_dir/summary.txt w]
    foreach entry $::figures {
        puts $handle [format "%-28s %s" {*}$entry]
    }
    close $handle
    set handle [open $::out_dir/verdict.txt w]
    foreach text $::faults {
        puts $handle "FAIL: $text"
    }
    puts $handle [expr {[llength $::faults] ? "FAIL" : "PASS"}]
    close $handle
    puts "$::view $::env(FLAT_MODE) $::env(FLAT_CORNER): [expr {[llength $::faults] ? "FAIL" : "PASS"}]"
}

# A command that stops with an error ends the session with a fault.
proc step {kind script} {
    if {[catch {uplevel 1 $script} message]} {
        fault "$kind: [string map {"\n" " "} $message]"
        finish
        exit 1
    }
}

# ===========================================================================
# Inputs
# ===========================================================================
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
if {$view eq "flat"} {
    lappend inputs $::env(FLAT_BLOCK_SPEF)
}
foreach path $inputs {
    if {![file readable $path]} { fault "input missing: $path" }
}
if {[llength $faults]} {
    finish
    exit 1
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
# Each corner is timed in a session of its own, so the Liberty files are
# read without corner names.
step parse {
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    foreach netlist $::env(FLAT_NETLISTS) {
        read_verilog $netlist
    }
}
step link {
    link_design $::env(FLAT_DESIGN)
}

# An unresolved module is linked as an empty box, which times nothing.
set boxes 0
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        if {$boxes < 20} { fault "link: [get_full_name $cell] ([get_property $cell ref_name]) has no library cell" }
        incr boxes
    }
}
figure unresolved_cells $boxes
if {$boxes} { fault "link: $boxes instances have no library cell" }

# Copies of the block
# The flat view must hold the block's netlist at each copy, and the top
# view its timing view.
set blocks {}
if {$view ne "channel"} {
    set blocks [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
    if {![llength $blocks]} { fault "link: no instance of $::env(FLAT_BLOCK)" }
    foreach block $blocks {
        set hierarchical [get_property $block is_hierarchical]
        if {$view eq "flat" && !$hierarchical} {
            fault "link: [get_full_name $block] is a leaf cell, not the block's netlist"
        }
        if {$view eq "top" && $hierarchical} {
            fault "link: [get_full_name $block] is a netlist, not the block's timing view"
        }
    }
}
figure block_copies [llength $blocks]
if {[llength $faults]} {
    finish
    exit 1
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
step parasitics {
    read_spef $::env(FLAT_SPEF)
    if {$view eq "flat"} {
        foreach block $blocks {
            read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
        }
    }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The parasitics come first, so that the port budgets count from the clock
# arrivals with wires. The top file is read again afterwards, because a
# port load set after it is timed without the net's parasitics.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
step constraints {
    read_sdc $::env(FLAT_SDC)
}
step parasitics {
    read_spef $::env(FLAT_SPEF)
}

# ===========================================================================
# Slack
# ===========================================================================
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
figure setup_wns_ns [ns $setup_wns]
figure setup_tns_ns [ns $setup_tns]
figure hold_wns_ns  [ns $hold_wns]
figure hold_tns_ns  [ns $hold_tns]
if {$setup_wns < 0} { fault "setup: WNS [ns $setup_wns] ns, TNS [ns $setup_tns] ns" }
if {$hold_wns < 0}  { fault "hold: WNS [ns $hold_wns] ns, TNS [ns $hold_tns] ns" }

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $out_dir/hold_paths.txt
report_check_types -violators > $out_dir/violators.txt

# ===========================================================================
# Annotation and constraints
# ===========================================================================
# A driver without parasitics counts only where its net has a load.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr unloaded
        continue
    }
    lappend unannotated $name
}
set handle [open $out_dir/unannotated.txt w]
set counted 0
foreach name $unannotated {
    set excused [waived unannotated $name]
    puts $handle "[expr {$excused ? "waived" : "open  "}] $name"
    if {!$excused} { incr counted }
}
close $handle
figure unannotated_drivers $counted
figure unannotated_waived [expr {[llength $unannotated] - $counted}]
figure unloaded_drivers $unloaded
if {$counted} { fault "parasitics: $counted loaded drivers have no parasitics (unannotated.txt)" }

# Only the unconstrained endpoints judge here. The other findings of the
# constraint check are kept for the record, since sign-off judges them.
check_setup -verbose > $out_dir/check_setup.txt
set handle [open $out_dir/check_setup.txt]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $out_dir/unconstrained.txt w]
set section ""
set counted 0
set listed 0
foreach line $lines {
    if {[regexp {^\S} $line]} {
        set section $line
        continue
    }
    if {![string match -nocase "*unconstrained endpoint*" $section]} continue
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    incr listed
    set excused [waived unconstrained $name]
    puts $handle "[expr {$excused ? "waived" : "open  "}] $name"
    if {!$excused} { incr counted }
}
close $handle
figure unconstrained_endpoints $counted
figure unconstrained_waived [expr {$listed - $counted}]
if {$counted} { fault "constraints: $counted unconstrained endpoints (unconstrained.txt)" }

# ===========================================================================
# Block boundary
# ===========================================================================
# Each port of each copy gets its worst setup and hold slack. The flat view
# takes the paths through the block's pin, the top view those that end or
# start at its timing view, and the channel view those from or to its port.
# The search returns the worst path of each path group.
proc worst {args} {
    set least ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    return $least
}

proc boundary_row {handle copy pin port direction} {
    set toward [expr {$direction eq "input"}]
    switch $::view {
        flat    { set select [list -through $pin] }
        top     { set select [list [expr {$toward ? "-to" : "-from"}] $pin] }
        channel { set select [list [expr {$toward ? "-from" : "-to"}] $pin] }
    }
    set setup [worst {*}$select -path_delay max]
    set hold  [worst {*}$select -path_delay min]
    puts $handle [join [list $copy $port $direction [ns $setup] [ns $hold]] "\t"]
}

set handle [open $out_dir/boundary.tsv w]
puts $handle [join {copy port direction setup_ns hold_ns} "\t"]
set boundary_pins {}
set block_clocks $::env(FLAT_BLOCK_CLOCKS)
if {$view eq "channel"} {
    foreach port [get_ports *] {
        if {[get_full_name $port] in $block_clocks} continue
        boundary_row $handle - $port [get_full_name $port] [get_property $port direction]
        lappend boundary_pins $port
    }
} else {
    foreach block $blocks {
        foreach pin [get_pins -of_objects $block] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {$port in $block_clocks} continue
            boundary_row $handle [get_full_name $block] $pin $port [get_property $pin direction]
            lappend boundary_pins $pin
        }
    }
}
close $handle

# Endpoints inside the copies and outside them
if {$view eq "flat"} {
    set inside {}
    set outside [all_outputs]
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        set within 0
        foreach block $blocks {
            if {[string first "[get_full_name $block]/" $name] == 0} { set within 1 }
        }
        if {$within} { lappend inside $pin } else { lappend outside $pin }
    }
    foreach {part pins} [list inside $inside outside $outside] {
        figure ${part}_setup_ns [ns [worst -to $pins -path_delay max]]
        figure ${part}_hold_ns  [ns [worst -to $pins -path_delay min]]
    }
}

# Worst crossing paths
if {$view eq "flat" && [llength $boundary_pins]} {
    report_checks -through $boundary_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded > $out_dir/crossing_setup.txt
    report_checks -through $boundary_pins -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded > $out_dir/crossing_hold.txt
    set crossing_setup [worst -through $boundary_pins -path_delay max]
    set crossing_hold  [worst -through $boundary_pins -path_delay min]
    figure crossing_setup_ns [ns $crossing_setup]
    figure crossing_hold_ns  [ns $crossing_hold]
    if {$crossing_setup ne "" && $crossing_setup < 0} { fault "crossing setup: [ns $crossing_setup] ns (crossing_setup.txt)" }
    if {$crossing_hold ne "" && $crossing_hold < 0}   { fault "crossing hold: [ns $crossing_hold] ns (crossing_hold.txt)" }
}

# ===========================================================================
# Clock arrival by level
# ===========================================================================
# Registers are grouped by the block copy that holds them, SRAMs apart. The
# arrival is midway between early and late, as for the port budgets.
set handle [open $out_dir/clocks.tsv w]
puts $handle [join {clock group registers min_ns mean_ns max_ns} "\t"]
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} continue
    set clock_name [get_name $clock]
    set groups {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set group $::env(FLAT_DESIGN)
        foreach block $blocks {
            if {[string first "[get_full_name $block]/" $name] == 0} { set group [get_full_name $block] }
        }
        if {[get_property [get_cells -of_objects $pin] is_memory]} { append group " sram" }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict lappend groups $group [expr {($early + $late) / 2.0}]
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $handle [join [list $clock_name $group [llength $values] [ns [tcl::mathfunc::min {*}$values]] \
            [ns $mean] [ns [tcl::mathfunc::max {*}$values]]] "\t"]
        if {$clock_name eq "clk" && ![string match "* sram" $group]} {
            figure "clk_mean_[string map {" " _} $group]_ns" [ns $mean]
        }
    }
}
close $handle
report_clock_skew > $out_dir/clock_skew.txt
report_clock_latency > $out_dir/clock_latency.txt

# ===========================================================================
# Port budgets
# ===========================================================================
# The top with its channel views is what the chip sees at the block's pins.
if {$view eq "top" && $::env(FLAT_MODE) eq "func"} {
    step ports {
        source $::env(FLAT_PORTS)
    }
}

finish
exit 0
