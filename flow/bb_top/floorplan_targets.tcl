# ===========================================================================
# floorplan_targets.tcl : bb_top floorplan and scan targets
# ===========================================================================

source [file join [file dirname [info script]] pin_order.tcl]

# The top has no utilization target of its own, so only the placed stage is
# checked. Every macro keeps at least 10 um clear, and SRAM backs and ends
# keep 40 um (macro_place.tcl).
set targets [dict create \
    halo_um         10.0 \
    scan_cell       sg13g2_sdfrbpq_* \
    scan_in_pattern {{scan_in\[1[6-9]\]} {scan_in\[2[01]\]}} \
    scan_chains     6 \
    scan_max_length 1200 \
    signal_layers   {Metal1 Metal5} \
    supply_layers   {Metal1 Metal5 TopMetal1 TopMetal2} \
]

# The pin runs are centred on the column, which spans about 34 to 66% of
# each edge between the channels.
dict set targets pin_groups {
    {adc_clk    bottom 0.35 0.65}
    {ant*       bottom 0.35 0.65}
    {axi_clk    bottom 0.35 0.65}
    {s_axi_*    bottom 0.35 0.65}
    {m_axis_*   bottom 0.35 0.65}
    {clk        top    0.35 0.65}
    {*rst_n     top    0.35 0.65}
    {scan_*     top    0.35 0.65}
}
dict set targets pin_order [list bottom [pin_order::names $::south_pins]]
