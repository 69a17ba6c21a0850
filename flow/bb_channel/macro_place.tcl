# ===========================================================================
# macro_place.tcl : channel SRAM rows
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/floorplan_util.tcl

set core   [[ord::get_db_block] getCoreArea]
set core_x [fp::um [$core xMin]]
set core_y [fp::um [$core yMin]]

# ---------------------------------------------------------------------------
# Macros by wrapper
# ---------------------------------------------------------------------------
set tapsum0 [fp::macro_of u_tapsum0 RM_IHPSG13_1P_256x48_c2_bm_bist]
set tapsum1 [fp::macro_of u_tapsum1 RM_IHPSG13_1P_256x48_c2_bm_bist]
set chstate [fp::macro_of u_chstate RM_IHPSG13_1P_64x64_c2_bm_bist]

# ---------------------------------------------------------------------------
# Rows from the south-west corner
# ---------------------------------------------------------------------------
# The pins lie on the east edge near the north end, so the macros take the
# south-west. The tap-sum macros face each other across the dump band, and
# the state macro faces north into the loop and control logic. The pins of
# these macros are on their bottom edge, so MX turns them north. The dump
# band holds two halos and 60 um of rows. The backs of u_tapsum0 and
# u_chstate face no pins and stand 60 um apart, so their halos overlap and
# no cell is placed between them, where a cell could only be reached from
# the east end, 650 um away.
set dump_band 140.0
set back_gap  60.0

# The state macro stands clear of the west core edge. Nets between the logic
# north of it and the dump band pass its west end, and the 17.8 um die margin
# alone overflowed there (run top-11). The offset also puts its east edge
# just past a gcell boundary (820.96 um), so no sliver gcell is left at the
# corner where the loop's nets turn.
set state_offset 18.72

# The same nets pass the west end of u_tapsum0, and with the macro flush
# with the core edge they had the die margin alone, which overflowed (run
# ch-17). It stands one gcell (7.2 um) less far out than the state macro,
# since at 18.72 um the starting utilization would pass 54%. Both of its
# edges then lie within 0.64 um of a gcell boundary, so that no gcell beside
# it keeps only a track or two.
set tapsum0_offset [expr {$state_offset - 7.2}]

set row_y $core_y
fp::place $tapsum1 $core_x $row_y MX
set row_y [expr {$row_y + [fp::height $tapsum1] + $dump_band}]
fp::place $tapsum0 [expr {$core_x + $tapsum0_offset}] $row_y R0
set row_y [expr {$row_y + [fp::height $tapsum0] + $back_gap}]
fp::place $chstate [expr {$core_x + $state_offset}] $row_y MX

foreach inst [list $tapsum1 $tapsum0 $chstate] {
    $inst setPlacementStatus FIRM
    utl::info FLW 910 "[$inst getName] at [fp::left $inst] [fp::bottom $inst] [$inst getOrient]"
}
