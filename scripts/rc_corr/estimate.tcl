# ===========================================================================
# estimate.tcl : global-route parasitics of a routed layout
# ===========================================================================

set_thread_count $::env(NUM_CORES)

foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The routed wires are dropped, so that the global router works on the
# final placement as it would before detailed routing.
set block [ord::get_db_block]
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
if {$dropped == 0} {
    puts "FAIL estimate: $::env(RC_DEF) has no routed signal net"
    exit 1
}

# The metal fill is drawn after detailed routing, so the global router
# never saw it. It is dropped too, or it would block the router's tracks.
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "estimate: dropped $dropped routed nets and $fills fill shapes"

# Another global-route model can be judged without editing the flow's own.
set fastroute $::env(ROOT)/flow/common/fastroute.tcl
if {[info exists ::env(RC_FASTROUTE)] && $::env(RC_FASTROUTE) ne ""} {
    set fastroute $::env(RC_FASTROUTE)
}
puts "estimate: global-route settings $fastroute"
source $fastroute

# The flow reads its layer RC before global route, and the router weighs
# layer resistance when it assigns layers, so the checked values come first.
source [lindex $::env(RC_FILES) end]

set start [clock milliseconds]
global_route -allow_congestion
puts [format "estimate: global route took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
report_wire_length -global_route -summary
if {[info exists ::env(RC_TRACE_NETS)]} {
    report_wire_length -net [get_nets $::env(RC_TRACE_NETS)] -global_route -verbose
}

# ---------------------------------------------------------------------------
# Estimates
# ---------------------------------------------------------------------------
set out $::env(RC_OUT)
set summary [open $out/estimate.txt w]
foreach {name rc_file} $::env(RC_FILES) {
    source $rc_file
    estimate_parasitics -global_routing -spef_file $out/$name.spef
    puts $summary [format "%-9s setup_wns %8.3f  setup_tns %10.3f" $name \
        [worst_slack -max] [total_negative_slack -max]]
}

# Capacitance of each layer alone, from the fitted values
foreach layer $::env(RC_LAYERS) {
    source [lindex $::env(RC_FILES) end]
    foreach other $::env(RC_LAYERS) {
        if {$other ne $layer} {
            set_layer_rc -layer $other -resistance 0 -capacitance 0
        }
    }
    estimate_parasitics -global_routing -spef_file $out/layer_$layer.spef
}
close $summary
