# ===========================================================================
# post_cts.tcl : constraints again and repair behind the tree
# ===========================================================================

# Port budgets count from the mean arrival at the registers, which the
# constraints can take only once the tree stands. They are read again here,
# before the flow's own repair, from the path that the Makefile passes.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_FLOW_SDC)
set_propagated_clock [all_clocks]

# Clock ports over the fanout limit
# The tree builder can leave clock gates on a clock port's own net beside
# the tree's root buffer. The kit's fanout limit of 8 holds on clock nets
# too, so such gates get a buffer of their own.
foreach clock [all_clocks] {
    set port [get_ports -quiet [get_name $clock]]
    if {$port eq ""} {
        continue
    }
    set all_loads {}
    set off_tree {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        lappend all_loads $pin
        if {![string match clkbuf_* [get_name [get_property $pin instance]]]} {
            lappend off_tree $pin
        }
    }
    if {[llength $all_loads] > 8 && [llength $off_tree] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $off_tree -buffer_name clkport_buf \
            -net_name clkport_net
        puts "post_cts.tcl: [llength $off_tree] loads of [get_name $clock] moved behind a buffer"
    }
}

# The repair behind the tree keeps the level's clock-tree margin, which
# covers the drift from placement estimates to extraction (design
# specification, section 10.7).
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
