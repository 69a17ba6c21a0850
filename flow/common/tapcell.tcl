# ===========================================================================
# tapcell.tcl : row cutting around macros
# ===========================================================================

# The kit's cells carry their own well taps, so no tap cell is placed. Rows
# are cut back by the macro halo, which keeps every cell out of it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
