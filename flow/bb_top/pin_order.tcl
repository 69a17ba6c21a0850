# ===========================================================================
# pin_order.tcl : bb_top port order by edge and group
# ===========================================================================

# ---------------------------------------------------------------------------
# Port order
# ---------------------------------------------------------------------------
# Each edge is listed west to east, one group a line. A bus is written in the
# order of its pins, so [3:0] puts bit 3 first and [0:15] bit 0 first. The
# antenna buses keep the front end's frozen order, and the AXI4-Lite and
# stream ports keep the fabric's order.
set ::south_pins {
    adc_clock   {adc_clk}
    antennas    {ant2_i[3:0] ant2_q[3:0] ant0_i[3:0] ant0_q[3:0]
                 ant3_i[3:0] ant3_q[3:0] ant1_i[3:0] ant1_q[3:0]}
    axi_clock   {axi_clk}
    axi_aw      {s_axi_awaddr[0:15] s_axi_awvalid s_axi_awready}
    axi_w       {s_axi_wdata[0:31] s_axi_wstrb[0:3] s_axi_wvalid s_axi_wready}
    axi_b       {s_axi_bresp[0:1] s_axi_bvalid s_axi_bready}
    axi_ar      {s_axi_araddr[0:15] s_axi_arvalid s_axi_arready}
    axi_r       {s_axi_rdata[0:31] s_axi_rresp[0:1] s_axi_rvalid s_axi_rready}
    stream      {m_axis_tdata[0:31] m_axis_tlast m_axis_tvalid m_axis_tready}
}

set ::north_pins {
    core_clock  {clk}
    resets      {rst_n axi_rst_n adc_rst_n}
    test        {scan_en scan_mode}
    scan_in     {scan_in[0:21]}
    scan_out    {scan_out[0:21]}
}

namespace eval pin_order {}

proc pin_order::expand {item} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name first last]} {
        return [list $item]
    }
    set step [expr {$first <= $last ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Port names of one edge, west to east.
proc pin_order::names {groups} {
    set names {}
    foreach {group items} $groups {
        foreach item $items {
            lappend names {*}[expand $item]
        }
    }
    return $names
}
