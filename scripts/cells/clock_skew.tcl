# ===========================================================================
# clock_skew.tcl : clk and axi_clk crossings at one corner
# ===========================================================================

set out_dir $::env(SKEW_OUT)
file mkdir $out_dir
file delete -force $out_dir/skew.txt

proc fail {text} {
    puts "FAIL: $text"
    set handle [open $::out_dir/skew.txt w]
    puts $handle "FAIL: $text"
    close $handle
    exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
foreach path [concat $::env(SKEW_LIBS) $::env(SKEW_NETLIST) $::env(SKEW_SPEF) $::env(SKEW_SDC)] {
    if {![file readable $path]} { fail "input missing: $path" }
}
if {[catch {
    foreach lib $::env(SKEW_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(SKEW_NETLIST)
    link_design $::env(SKEW_DESIGN)
    read_spef $::env(SKEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SKEW_SDC)
    read_spef $::env(SKEW_SPEF)
} message]} {
    fail "setup: [string map {"\n" " "} $message]"
}

set core $::env(SKEW_CORE_CLOCK)
set host $::env(SKEW_HOST_CLOCK)
foreach name [list $core $host] {
    if {![llength [get_clocks -quiet $name]]} { fail "no clock $name" }
    if {![get_property [get_clocks $name] is_propagated]} { fail "clock $name is not propagated" }
}

# ---------------------------------------------------------------------------
# Worst crossing slack by direction
# ---------------------------------------------------------------------------
proc worst {from to delay} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { fail "no $delay path from $from to $to" }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || abs($slack) > 1e3} { fail "no slack on the $delay path from $from to $to" }
    return $slack
}

proc crossing_slacks {} {
    global core host
    return [list \
        [worst $core $host max] [worst $core $host min] \
        [worst $host $core max] [worst $host $core min]]
}

lassign [crossing_slacks] core_host_setup core_host_hold host_core_setup host_core_hold

foreach {from to name} [list $core $host core_host $host $core host_core] {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 5 \
        -endpoint_path_count 1 -format full_clock_expanded > $out_dir/${name}_setup.txt
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min -group_path_count 5 \
        -endpoint_path_count 1 -format full_clock_expanded > $out_dir/${name}_hold.txt
}

# An extra delay d of the host clock at its pin adds d to the setup slack
# and takes d from the hold slack of paths into the host domain, and the
# reverse for paths out of it.
set low  [expr {max(-$core_host_setup, -$host_core_hold)}]
set high [expr {min($core_host_hold, $host_core_setup)}]

# ---------------------------------------------------------------------------
# Check at the two edges
# ---------------------------------------------------------------------------
# The window is confirmed by timing again with the host clock moved to each
# edge: the worst crossing slack there must be zero.
set edge_faults {}
foreach edge [list $low $high] {
    set_clock_latency -source $edge [get_clocks $host]
    set least [tcl::mathfunc::min {*}[crossing_slacks]]
    if {abs($least) > 0.002} {
        lappend edge_faults "worst crossing slack [format %.3f $least] ns with $host moved by [format %.3f $edge] ns"
    }
}
set_clock_latency -source 0 [get_clocks $host]

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------
# Registers and macros apart, since the hardened channels and SRAMs carry
# their own clock arrival.
proc insertion {clock} {
    set result {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property [get_property $cell liberty_cell] is_memory] ? "sram"
                        : [string match sg13g2_* [get_property $cell ref_name]] ? "registers" : "blocks"}]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} { fail "no arrival at [get_full_name $pin]" }
        dict lappend result $kind $early $late
    }
    return $result
}

# Clock pins of the registers that start and end the crossing paths, by
# the clock that each path gives them
proc crossing_registers {from to} {
    set pins {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] \
                clock [list $from $to] {
            set cell [get_cells -of_objects $point]
            foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
                dict set pins $clock [get_full_name $pin] 1
            }
        }
    }
    return $pins
}

set handle [open $out_dir/skew.txt w]
puts $handle "corner $::env(SKEW_CORNER)"
puts $handle [format "%-32s %8.3f" "${core}_to_${host}_setup_ns" $core_host_setup]
puts $handle [format "%-32s %8.3f" "${core}_to_${host}_hold_ns" $core_host_hold]
puts $handle [format "%-32s %8.3f" "${host}_to_${core}_setup_ns" $host_core_setup]
puts $handle [format "%-32s %8.3f" "${host}_to_${core}_hold_ns" $host_core_hold]
puts $handle [format "%-32s %8.3f" "${host}_delay_low_ns" $low]
puts $handle [format "%-32s %8.3f" "${host}_delay_high_ns" $high]
foreach clock [list $core $host] {
    dict for {kind values} [insertion $clock] {
        puts $handle [format "%-32s %8.3f %8.3f %5d" "insertion_${clock}_$kind" \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[llength $values] / 2}]]
    }
}
set crossing [dict merge [crossing_registers $core $host] {}]
foreach {clock names} [crossing_registers $host $core] {
    foreach name [dict keys $names] { dict set crossing $clock $name 1 }
}
foreach clock [list $core $host] {
    if {![dict exists $crossing $clock]} { fail "no crossing register on $clock" }
    set values {}
    foreach name [dict keys [dict get $crossing $clock]] {
        set pin [get_pins $name]
        lappend values [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
    puts $handle [format "%-32s %8.3f %8.3f %5d" "insertion_${clock}_crossing" \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[llength $values] / 2}]]
}
foreach text $edge_faults {
    puts $handle "FAIL: $text"
}
puts $handle [expr {[llength $edge_faults] ? "FAIL" : "PASS"}]
close $handle
puts "clock skew $::env(SKEW_CORNER): [expr {[llength $edge_faults] ? "FAIL" : "PASS"}]"
