# ===========================================================================
# slews.tcl : worst transition of every routed net
# ===========================================================================

foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
}
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------
# A net's transition is the worst over its driver and load pins. Nets that
# the tree builder marked as clock nets are reported as clock.
set csv [open $::env(SLEW_CSV) w]
puts $csv "net,use,driver,driver_cell,fanout,slew_ns"
set missing 0
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set driver ""
    set cell ""
    set worst -1.0
    set loads 0
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver $name
            set cell [[[$iterm getInst] getMaster] getName]
        } else {
            incr loads
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$driver eq "" || $loads == 0} {
        continue
    }
    if {$worst < 0} {
        incr missing
        continue
    }
    set use [expr {$type eq "CLOCK" ? "clock" : "data"}]
    puts $csv "[$net getName],$use,$driver,$cell,$loads,[format %.4f $worst]"
}
close $csv
if {$missing > 0} {
    puts "FAIL slews: $missing driven nets have no transition"
    exit 1
}
