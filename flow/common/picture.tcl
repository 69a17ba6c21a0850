# ===========================================================================
# picture.tcl : layout picture of one level
# ===========================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -gui -no_init picture.tcl, with the
# environment:
#   PICTURE_LEFS   technology LEF first, then cell and macro LEFs
#   PICTURE_DEF    the layout
#   PICTURE_PNG    the picture to write
#   PICTURE_WIDTH  width in pixels (default 1600)
#   PICTURE_MARK   file of cell names to highlight (optional)

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Cells narrower than about a pixel are left out of the picture, so a die of
# 3.8 mm needs some 1,600 pixels to show its standard cells.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# Supply straps hide the cells at this scale.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true

# Cells named in PICTURE_MARK, one a line, are highlighted.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    set file [open $::env(PICTURE_MARK)]
    set marked 0
    foreach name [split [string trim [read $file]] \n] {
        if {[$block findInst $name] eq "NULL"} {
            error "picture.tcl: no instance $name to mark"
        }
        select -type Inst -name $name -highlight 0
        incr marked
    }
    close $file

    # Wires would hide the marked cells, so only cells and macros are drawn.
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    puts "picture.tcl: $marked cells marked"
}

# The viewer has no window size of its own offscreen, so the area is given.
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
exit
