# ===========================================================================
# macro_blockages.tcl : channel blockages after macro placement
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/floorplan_util.tcl

# The macro placer covers each halo and the dump band between the tap-sum
# macros with soft blockages. The halos are kept by cutting the rows, and
# the dump band must take the capture and adder registers of both macros,
# so those blockages are removed.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

set halo $::env(MACRO_HALO_UM)
set chstate [fp::macro_of u_chstate RM_IHPSG13_1P_64x64_c2_bm_bist]

# Nets between the loop north of u_chstate and the correlator and dump band
# south of it turn at the macro's north-east corner. Cells near the corner
# are held to 25% density so that those turns find free tracks (run top-11).
set corner_reach   160.0
set corner_density 25
set corner_x [fp::right $chstate]
set corner_y [fp::top $chstate]
create_blockage -region [list [expr {$corner_x - $corner_reach}] [expr {$corner_y - $corner_reach}] \
    [expr {$corner_x + $halo + $corner_reach}] [expr {$corner_y + $corner_reach}]] -max_density $corner_density
utl::info FLW 914 "corner density $corner_density% within $corner_reach um of u_chstate's north-east corner"
