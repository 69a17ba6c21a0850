# ===========================================================================
# ports.tcl : port budgets and port registers of the top
# ===========================================================================

# Port groups: name, direction, clock, external delay (ns), ports. The
# delays are those of the top's function-mode constraints.
set port_groups {
    {adc_inputs    input  adc_clk 8.6 {ant0_* ant1_* ant2_* ant3_*}}
    {axi_inputs    input  axi_clk 7.5 {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                                       s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}}
    {axi_outputs   output axi_clk 7.5 {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                                       s_axi_rdata* s_axi_rresp* s_axi_rvalid}}
    {m_axis_tready input  clk     3.4 {m_axis_tready}}
    {stream_outputs output clk    3.4 {m_axis_tdata* m_axis_tlast m_axis_tvalid}}
    {reset_pins    input  -       -   {rst_n axi_rst_n adc_rst_n}}
}

# Worst path of a selection: slack, startpoint and endpoint
proc worst_path {args} {
    set found {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

# Clock arrival of a register clock pin, midway between early and late
proc midway_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

# ---------------------------------------------------------------------------
# Worst paths of each group
# ---------------------------------------------------------------------------
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set handle [open $out_dir/ports.tsv w]
puts $handle [join {group direction clock delay_ns ports setup_ns setup_from setup_to hold_ns hold_from hold_to} "\t"]
set port_registers {}
foreach group $port_groups {
    lassign $group name direction clock delay patterns
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        fault "ports: group $name matches no port"
        continue
    }
    set select [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [worst_path $select $ports -path_delay max]
    set hold  [expr {$name eq "reset_pins" ? {} : [worst_path $select $ports -path_delay min]}]
    if {![llength $setup]} { fault "ports: group $name has no setup path" }
    if {$name ne "reset_pins" && ![llength $hold]} { fault "ports: group $name has no hold path" }
    lassign $setup setup_slack setup_from setup_to
    lassign $hold hold_slack hold_from hold_to
    puts $handle [join [list $name $direction $clock $delay [llength $ports] \
        [ns $setup_slack] $setup_from $setup_to [ns $hold_slack] $hold_from $hold_to] "\t"]

    # Registers that capture from the group's inputs or launch to its outputs
    if {$clock eq "-"} continue
    if {$direction eq "input"} {
        set cells [get_cells -quiet -of_objects [get_fanout -from $ports -endpoints_only -flat]]
    } else {
        set cells [get_cells -quiet -of_objects [get_fanin -to $ports -startpoints_only -flat]]
    }
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {[dict exists $register_clock_pins $cell_name]} {
            dict set port_registers $clock $cell_name [dict get $register_clock_pins $cell_name]
        }
    }
}
close $handle

# ---------------------------------------------------------------------------
# Clock arrival at the port registers
# ---------------------------------------------------------------------------
# The deviation is taken from the mean over every register of the top on
# that clock, which the port budgets count from.
set handle [open $out_dir/port_registers.tsv w]
puts $handle [join {clock registers mean_ns clock_mean_ns largest_deviation_ns} "\t"]
foreach clock [lsort [dict keys $port_registers]] {
    set all {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set arrival [midway_arrival $pin]
        if {$arrival ne ""} { lappend all $arrival }
    }
    set arrivals {}
    dict for {cell_name pin} [dict get $port_registers $clock] {
        set arrival [midway_arrival $pin]
        if {$arrival eq ""} {
            fault "ports: $cell_name has no clock arrival"
            continue
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals] || ![llength $all]} {
        fault "ports: no clock arrival at the port registers of $clock"
        continue
    }
    set clock_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set deviation 0.0
    foreach arrival $arrivals {
        set deviation [expr {max($deviation, abs($arrival - $clock_mean))}]
    }
    puts $handle [join [list $clock [llength $arrivals] [ns $mean] [ns $clock_mean] [ns $deviation]] "\t"]
}
close $handle
