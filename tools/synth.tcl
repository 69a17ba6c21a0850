# ===========================================================================
# synth.tcl : gatesyn synthesis of one level
# ===========================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set design   [setting DESIGN_NAME]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS_DIR]
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries and layout views
# ---------------------------------------------------------------------------
# The slow corner comes first because it sets the time unit; the macros'
# Liberty comes last.
set_thread_count [setting NUM_CORES]
foreach lib [setting SYNTH_LIB_FILES] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE_CELLS]

read_lef -tech [setting TECH_LEF]
read_lef -library [setting SC_LEF]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef -library $lef
    }
}

# ---------------------------------------------------------------------------
# Sources and design rules
# ---------------------------------------------------------------------------
read_rtl -top $design -language 1800-2017 {*}[setting SYNTH_SOURCES]

# Hardened levels below this one stay instances of their abstract views.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        read_rtl -blackbox $box
    }
}

# Registers keep their names and their polarity so that the sign-off check
# of the RTL and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ---------------------------------------------------------------------------
# Constraints and synthesis
# ---------------------------------------------------------------------------
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Instantiated clock gates are kept even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The stages guide the equivalence check of later netlists.
synthesize -effort [setting SYNTH_EFFORT] -stages $reports/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_netlist -flat $netlist
report_results          > $reports/synth_results.txt
report_cell_usage       > $reports/synth_cells.txt
report_estimate         > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_memories         > $reports/synth_memories.txt
