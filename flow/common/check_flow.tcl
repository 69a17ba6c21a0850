# ===========================================================================
# check_flow.tcl : constraint, macro and supply checks of a layout
# ===========================================================================

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------
# Each query of the SDC is counted; one that finds nothing is a fault unless
# it was asked with -quiet.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::check_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::check_QUERY {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(DESIGN_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::check_$query $query
}
foreach query $empty_queries {
    fail "constraint matches nothing: $query"
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ---------------------------------------------------------------------------
set gaps_file $::env(REPORT_DIR)/check_setup.[file rootname [file tail $::env(DESIGN_SDC)]].txt
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -generated_clocks -loops > $gaps_file
set handle [open $gaps_file]
set report [split [read $handle] "\n"]
close $handle

# Tool warnings are not gaps. Asynchronous inputs that the SDC bounds by
# set_max_delay have no input delay by design, so they are taken off the
# list of ports without one. Every other line is a gap.
set async_ports {}
if {[info exists ::env(CHECK_ASYNC_PORTS)]} {
    set async_ports $::env(CHECK_ASYNC_PORTS)
}
set gaps {}
set in_input_list 0
foreach line $report {
    if {[string trim $line] eq "" || [string match {\[WARNING *} $line]} {
        continue
    }
    if {[regexp {input ports missing set_input_delay} $line]} {
        set in_input_list 1
        continue
    }
    if {$in_input_list && [string match {  *} $line]} {
        set port [string trim $line]
        if {$port in $async_ports && [llength [get_ports $port]] == 1} {
            continue
        }
    } else {
        set in_input_list 0
    }
    lappend gaps $line
}
foreach line $gaps {
    puts "gap: $line"
}
if {[llength $gaps]} {
    fail "timing gaps in [file tail $::env(DESIGN_SDC)] (see $gaps_file)"
}

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------
    set core [$block getCoreArea]
    set row  [lindex [$block getRows] 0]
    set site_w [[$row getSite] getWidth]
    set site_h [[$row getSite] getHeight]
    lassign [$row getOrigin] origin_x origin_y
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
            fail "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {([$box xMin] - $origin_x) % $site_w || ([$box yMin] - $origin_y) % $site_h} {
            fail "macro $name is off the site and row grid"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set peer [$other getBBox]
            if {[$box xMin] < [$peer xMax] && [$peer xMin] < [$box xMax] &&
                [$box yMin] < [$peer yMax] && [$peer yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
    }

    # -----------------------------------------------------------------------
    # Standard-cell placement
    # -----------------------------------------------------------------------
    set placement_file $::env(REPORT_DIR)/check_placement.txt
    if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
        fail "illegal placement: $message"
    }

    # -----------------------------------------------------------------------
    # Supplies
    # -----------------------------------------------------------------------
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr unconnected
                if {$unconnected <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$unconnected} {
        fail "$unconnected supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            fail "supply net $net is missing"
        } elseif {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.rpt} message]} {
            fail "supply net $net is not connected: $message"
        }
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $failures]} {
    puts "check_flow: [llength $failures] faults"
    exit 1
}
puts "check_flow: passed"
