# ===========================================================================
# pins.tcl : channel pin group on the east edge
# ===========================================================================

# Every port sits on the east edge near the north end, where the channel
# faces the top's hub. The group spans the upper 320 um of the core edge.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set group_top    [expr {double([$core yMax]) / $scale}]
set group_bottom [expr {$group_top - 320.0}]

set_io_pin_constraint -pin_names [lmap term [$block getBTerms] { $term getName }] \
    -region right:$group_bottom-$group_top
