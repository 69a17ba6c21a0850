# ===========================================================================
# bb_channel.func.sdc : channel constraints, function mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
set clk_period 7.519
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# Synthesis times no wires, so it closes against a clock tightened by the
# synthesis setup margin that the Makefile sets (design specification,
# section 10.7).
if {[info exists ::synthesis_setup_margin]} {
    set_clock_uncertainty -setup [expr {0.225 + $::synthesis_setup_margin}] [get_clocks clk]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Transition limits
# ---------------------------------------------------------------------------
# Data nets stay within the SRAM input tables and clock pins within 150 ps
# at the typical corner (design specification, section 10.8). Synthesis
# times no wires, so the limits apply from placement on.
if {![info exists ::synthesis_setup_margin]} {
    set_max_transition 0.600 -data_path  [get_clocks clk]
    set_max_transition 0.230 -clock_path [get_clocks clk]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Function mode holds scan_en low. The implementation flow sets
# flow_scan_free before reading this file, so that shift paths are timed and
# get hold repair there too. scan_en then counts from the clock edge, since
# the tester settles it long before the 50 ns shift clock.
if {[info exists ::flow_scan_free]} {
    set_input_delay -clock clk 0.0 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Each output drives up to about 1 mm of the top's wire to the hub (0.17
# pF at the layers' fitted capacitance) and one gate, so the channel sizes
# its own output drivers for the top's transition limit. Synthesis times
# no wires and keeps the gate load alone.
if {[info exists ::synthesis_setup_margin]} {
    set_load 0.020 [all_outputs]
} else {
    set_load 0.180 [all_outputs]
}

# ---------------------------------------------------------------------------
# Port budgets (clk)
# ---------------------------------------------------------------------------
# Every channel port is registered at both ends. A crossing path has one
# period less setup uncertainty (7.294 ns), shared as follows:
#   top side     0.60 x 7.519 = 4.511 ns: top register, hub logic and up to
#                about 1 mm of wire between the hub and the channel's pins
#   channel side 7.294 - 4.511 = 2.783 ns: port buffer and wire from the
#                east-edge pins to the first register, or clock-to-output
#                and wire from the last register
# rst_n reaches every register of the channel through a buffer tree. The
# top drives it from one register beside the pin group, so it takes
# 0.30 x 7.519 = 2.256 ns outside and leaves 5.038 ns to the tree.
# Minimum delays are 0, so the channel alone guarantees hold at its ports.
set port_share 0.60
set tree_share 0.30
set tree_inputs [get_ports rst_n]
set data_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {rst_n scan_en}]]
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {$port_share * $clk_period}] $data_inputs
set_input_delay  {*}$outside -max [expr {$tree_share * $clk_period}] $tree_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_input_delay  {*}$outside -min 0.0 $tree_inputs
set_output_delay {*}$outside -max [expr {$port_share * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
