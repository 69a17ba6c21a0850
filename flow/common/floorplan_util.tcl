# ===========================================================================
# floorplan_util.tcl : shared floorplan queries and placement helpers
# ===========================================================================

namespace eval fp {}

proc fp::dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc fp::um {value} {
    return [expr {double($value) / [dbu]}]
}

# The macro inside a wrapper instance, found by its master.
proc fp::macro_of {wrapper master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match "${wrapper}\[./\]*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "expected one $master in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc fp::macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc fp::height {inst} { return [um [[$inst getMaster] getHeight]] }
proc fp::width  {inst} { return [um [[$inst getMaster] getWidth]] }
proc fp::left   {inst} { return [um [[$inst getBBox] xMin]] }
proc fp::right  {inst} { return [um [[$inst getBBox] xMax]] }
proc fp::bottom {inst} { return [um [[$inst getBBox] yMin]] }
proc fp::top    {inst} { return [um [[$inst getBBox] yMax]] }

# Lower-left corner on the site and row grid.
proc fp::place {inst x y orient} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site [$row getSite]
    set step_x [um [$site getWidth]]
    set step_y [um [$site getHeight]]
    set origin_x [um [lindex [$row getOrigin] 0]]
    set origin_y [um [lindex [$row getOrigin] 1]]
    set x [expr {$origin_x + ceil(($x - $origin_x) / $step_x - 1e-6) * $step_x}]
    set y [expr {$origin_y + ceil(($y - $origin_y) / $step_y - 1e-6) * $step_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
