# ===========================================================================
# scan_stitch.tcl : channel chains stitched after global placement
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/scan.tcl

set channel_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend channel_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan::stitch [dict create clk $channel_chains] 1200
