# ===========================================================================
# layout_facts.tcl : outline, macro, pin and cell facts of a layout
# ===========================================================================

package require json::write

foreach lef $::env(PHYS_LEFS) {
    read_lef $lef
}
read_def $::env(PHYS_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }

proc box_json {box} {
    return [json::write array [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc string_json {text} { return [json::write string $text] }

# Physical-only cells do not count as logic.
proc cell_kind {master} {
    set name [$master getName]
    if {[regexp {^sg13g2_fill_} $name]} { return filler }
    if {[regexp {^sg13g2_decap_} $name]} { return decap }
    if {[$master getType] eq "CORE_WELLTAP"} { return tap }
    return logic
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------
set blocks {}
set areas [dict create logic 0.0 filler 0.0 decap 0.0 tap 0.0]
set counts [dict create logic 0 filler 0 decap 0 tap 0]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            if {[$box xMin] > [$box xMax]} continue
            lappend pins [box_json $box]
        }
        lappend blocks [json::write object \
            name   [string_json [$inst getName]] \
            master [string_json [$master getName]] \
            orient [string_json [$inst getOrient]] \
            box    [box_json [$inst getBBox]] \
            pins   [json::write array {*}$pins]]
        continue
    }
    set kind [cell_kind $master]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}

# ---------------------------------------------------------------------------
# Placement blockages
# ---------------------------------------------------------------------------
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [json::write object \
        soft        [expr {[$blockage isSoft] ? "true" : "false"}] \
        max_density [$blockage getMaxDensity] \
        box         [box_json [$blockage getBBox]]]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach box [$bpin getBoxes] {
            lappend shapes [json::write object \
                layer [string_json [[$box getTechLayer] getName]] \
                box   [box_json $box]]
        }
    }
    lappend ports [json::write object \
        name   [string_json [$bterm getName]] \
        use    [string_json [$net getSigType]] \
        dir    [string_json [$bterm getIoType]] \
        shapes [json::write array {*}$shapes]]
}

# ---------------------------------------------------------------------------
# Facts file
# ---------------------------------------------------------------------------
set cell_areas [json::write object {*}[dict map {kind area} $areas { format %.4f $area }]]
set handle [open $::env(PHYS_FACTS) w]
puts $handle [json::write object \
    design     [string_json [$block getName]] \
    def        [string_json $::env(PHYS_DEF)] \
    die        [box_json [$block getDieArea]] \
    core       [box_json [$block getCoreArea]] \
    rows       [llength [$block getRows]] \
    unplaced   $unplaced \
    cell_area  $cell_areas \
    cell_count [json::write object {*}$counts] \
    blocks     [json::write array {*}$blocks] \
    blockages  [json::write array {*}$blockages] \
    ports      [json::write array {*}$ports]]
close $handle
puts "facts of [$block getName]: [llength $blocks] macros, [dict get $counts logic] cells, [llength $ports] ports"
