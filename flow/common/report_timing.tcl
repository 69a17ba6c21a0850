# ===========================================================================
# report_timing.tcl : placed-design timing at the slow and fast corners
# ===========================================================================

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(CORNER_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set summary [open $report_dir/summary.txt w]
foreach corner {slow fast} {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    puts $summary [format "%-5s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f" \
        $corner $setup_wns $setup_tns $hold_wns]
}
close $summary

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $report_dir/setup_slow.txt
report_checks -corner fast -path_delay min -group_path_count 10 \
    -format full_clock_expanded > $report_dir/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_design_area > $report_dir/area.txt

puts [exec cat $report_dir/summary.txt]
