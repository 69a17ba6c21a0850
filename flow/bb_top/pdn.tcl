# ===========================================================================
# pdn.tcl : bb_top power grid
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Column grid
# ---------------------------------------------------------------------------
# TopMetal2 runs east to west over the whole die and carries the block's
# supply pins, so it also feeds the channels. TopMetal1 stays in the column.
# Its offset of 51.4 um keeps the via stacks down to the rails out of the
# end keep-outs of u_kfstate, where they took 4 of 17 vertical tracks from
# the wires that pass the macro (run top-11). Each stack also takes vertical
# tracks at every rail it meets, and in the Kalman band the global route
# overflowed one track at a time along the stripes, so TopMetal1 keeps one
# stripe every 75.6 um, alternating VDD and VSS. The stacks down to the
# rails are three cuts wide, not five, so that each blocks fewer Metal2 to
# Metal5 tracks where a stripe crosses the dense bands (run top-13). Two cuts
# would leave their Metal3 pads short of the minimum area, and the grid would
# patch them on Metal3. The top's drop stays far below its 1% share.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid top_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.20 -pitch 151.20 -offset 51.40
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 13.60 \
    -extend_to_boundary

# Column edges
# The rails end at the channels, and the nearest straps of one net stood up
# to 155 um from an edge, so those rails were fed from one end only. A VDD
# and VSS pair stands just inside each edge, clear of the channels' 10 um
# keep-out (design specification, section 11). Beside the channels' pins
# the pair drops no vias to the rails (pdn_edges.tcl).
set column_left  [expr {[[[[ord::get_db_block] findInst u_ch0] getBBox] xMax] / 1000.0}]
set column_right [expr {[[[[ord::get_db_block] findInst u_ch2] getBBox] xMin] / 1000.0}]
set edge_space   12.00
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.20 -spacing 2.00 -pitch 1000.00 \
    -offset [expr {$column_left + $edge_space}] -number_of_straps 1 -starts_with GROUND
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.20 -spacing 2.00 -pitch 1000.00 \
    -offset [expr {$column_right - $edge_space - 6.40}] -number_of_straps 1 -starts_with POWER

add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAM supply pins run north to south on Metal4 (VDD! in the periphery,
# VDDARRAY! over the array, VSS! across both), so Metal5 straps cross all of
# them and reach TopMetal1 above.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Channel grid
# ---------------------------------------------------------------------------
# A channel brings its supply pins up on TopMetal1. The top only drops vias
# to them from its own TopMetal2 straps.
define_pdn_grid -macro -name channel_grid -cells {bb_channel} -voltage_domains CORE

add_pdn_connect -grid channel_grid -layers {TopMetal1 TopMetal2}
