# ===========================================================================
# floorplan_targets.tcl : channel floorplan and scan targets
# ===========================================================================

set targets [dict create \
    utilization           0.53 \
    utilization_tolerance 0.01 \
    halo_um               40.0 \
    scan_cell             sg13g2_sdfrbpq_* \
    scan_in_pattern       {scan_in*} \
    scan_chains           4 \
    scan_max_length       1200 \
    signal_layers         {Metal1 Metal5} \
    supply_layers         {Metal1 Metal5 TopMetal1} \
]

# Every port lies on the east edge, in the north part.
dict set targets pin_groups {
    {* right 0.60 1.00}
}
