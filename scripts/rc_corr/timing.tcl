# ===========================================================================
# timing.tcl : worst setup paths under each parasitics set
# ===========================================================================

# One corner a parasitics set, all at the slow corner's Liberty, so that
# the parasitics alone differ between them. The first set picks the paths.
set sets $::env(RC_SETS)
set names [dict keys $sets]
define_corners {*}$names
foreach name $names {
    foreach lib $::env(RC_LIBS) {
        read_liberty -corner $name $lib
    }
}
foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)
foreach name $names {
    read_spef -corner $name [dict get $sets $name]
}

set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# ---------------------------------------------------------------------------
# Worst setup paths
# ---------------------------------------------------------------------------
# Each path is found again through every pin of its data path, on the same
# edge at its end. The timer lists a path's pins from its end.
proc path_pins {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set pins {}
    set found 0
    foreach pin [lreverse [[$path_end path] pins]] {
        set name [get_full_name $pin]
        if {$name eq $start} { set found 1 }
        if {$found} { lappend pins $name }
    }
    return $pins
}

proc path_times {path_end} {
    set start [[[$path_end path] start_path] arrival]
    list [$path_end slack] [expr {[$path_end data_arrival_time] - $start}] $start
}

set reference [lindex $names 0]
set count $::env(RC_PATHS)
set ends {}
foreach path_end [find_timing_paths -path_delay max -corner $reference -group_path_count [expr {4 * $count}] \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end check_role] eq "setup" || [$path_end is_output_delay]} {
        lappend ends [list [$path_end slack] [path_pins $path_end] [[$path_end path] edge]]
    }
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    puts "FAIL timing: [llength $ends] setup paths found, $count wanted"
    exit 1
}

# ---------------------------------------------------------------------------
# Same paths under every set
# ---------------------------------------------------------------------------
set csv [open $::env(RC_CSV) w]
set columns {rank startpoint endpoint edge}
foreach name $names {
    lappend columns ${name}_slack ${name}_data ${name}_start
}
puts $csv [join $columns ,]

set reports {}
set rank 0
foreach path $ends {
    incr rank
    lassign $path slack pins edge
    set edge [dict get {^ rise rise rise v fall fall fall} $edge]
    set row [list $rank [lindex $pins 0] [lindex $pins end] $edge]
    set through {}
    foreach pin [lrange $pins 1 end-1] {
        lappend through -through [get_pins $pin]
    }
    foreach name $names {
        set selection [list -path_delay max -corner $name -from [lindex $pins 0] {*}$through \
                           -${edge}_to [lindex $pins end] -group_path_count 1]
        set again [find_timing_paths {*}$selection]
        if {[llength $again] != 1} {
            puts "FAIL timing: path $rank to [lindex $pins end] not found under $name"
            exit 1
        }
        foreach value [path_times [lindex $again 0]] {
            lappend row [format %.4f [expr {$value * 1e9}]]
        }

        # Full path with its launch and capture clocks, pin by pin. Warnings
        # of the timer land in the same string, so the report is cut out.
        sta::redirect_string_begin
        report_checks {*}$selection -format json -digits 4
        set text [sta::redirect_string_end]
        set begin [string first "\{\"checks\"" $text]
        set end [string last "\}" $text]
        if {$begin < 0 || $end < $begin} {
            puts "FAIL timing: no report of path $rank under $name"
            exit 1
        }
        dict lappend reports $name [string range $text $begin $end]
    }
    puts $csv [join $row ,]
    flush $csv
}
close $csv

file mkdir $::env(RC_REPORTS)
foreach name $names {
    set json [open $::env(RC_REPORTS)/$name.json w]
    puts $json "\{\"paths\": \["
    puts $json [join [dict get $reports $name] ",\n"]
    puts $json "\]\}"
    close $json
}
puts "timing: $rank paths under [llength $names] parasitics sets"
