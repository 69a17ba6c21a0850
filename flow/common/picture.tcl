# ===========================================================================
# picture.tcl : layout picture from DEF
# ===========================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 800 $::env(PICTURE_PNG)
