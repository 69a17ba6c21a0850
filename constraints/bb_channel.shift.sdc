# ===========================================================================
# bb_channel.shift.sdc : channel constraints, scan shift mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
# The tester drives every clock at 20 MHz in shift mode.
set shift_period 50.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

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
# Shift mode holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]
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
# The tester applies and strobes within 20 ns of the clock edge, as at the
# top's pins.
set tester_delay 20.0
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $tester_delay $data_inputs
set_input_delay  {*}$outside -min 0.0           $data_inputs
set_output_delay {*}$outside -max $tester_delay [all_outputs]
set_output_delay {*}$outside -min 0.0           [all_outputs]
