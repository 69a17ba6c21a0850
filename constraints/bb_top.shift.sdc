# ===========================================================================
# bb_top.shift.sdc : top constraints, scan shift mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester drives every clock port at 20 MHz, in phase, in shift mode.
set shift_period 50.0
create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
create_clock -name adc_clk -period $shift_period [get_ports adc_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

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
    set_max_transition 0.600 -data_path  [get_clocks axi_clk]
    set_max_transition 0.600 -data_path  [get_clocks adc_clk]
    set_max_transition 0.230 -clock_path [get_clocks clk]
    set_max_transition 0.230 -clock_path [get_clocks axi_clk]
    set_max_transition 0.230 -clock_path [get_clocks adc_clk]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds scan_mode and scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin inactive while it shifts, and the reset
# synchronizers pass the pins straight to the registers.
set_case_analysis 1 [get_ports {rst_n axi_rst_n adc_rst_n}]

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The tester applies and strobes within 20 ns of the clock edge. Each port
# counts from the clock of the registers behind it.
set tester_delay 20.0
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set adc_outside [at_mean_arrival adc_clk]

# Chain 20 holds the axi_clk flops and chain 21 the adc_clk flops.
set clk_inputs  [delete_from_list [get_ports {scan_in* m_axis_tready}] [get_ports {scan_in[20] scan_in[21]}]]
set clk_outputs [delete_from_list [get_ports {scan_out* m_axis_tdata* m_axis_tlast m_axis_tvalid}] \
                     [get_ports {scan_out[20] scan_out[21]}]]
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in[20]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[20]}]
set adc_inputs  [get_ports {ant0_* ant1_* ant2_* ant3_* scan_in[21]}]
set adc_outputs [get_ports {scan_out[21]}]

set_input_delay  {*}$clk_outside -max $tester_delay $clk_inputs
set_input_delay  {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $tester_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_input_delay  {*}$axi_outside -max $tester_delay $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $tester_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_input_delay  {*}$adc_outside -max $tester_delay $adc_inputs
set_input_delay  {*}$adc_outside -min 0.0 $adc_inputs
set_output_delay {*}$adc_outside -max $tester_delay $adc_outputs
set_output_delay {*}$adc_outside -min 0.0 $adc_outputs

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# No chain mixes clocks, so shift paths stay inside one domain. The paths
# between adc_clk and clk are those of function mode, which the scan flops'
# data pins keep in the timing graph although scan_en deselects them. They
# keep the function-mode bound and no hold check.
set_max_delay 7.519 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
# Hold between adc_clk and clk belongs to no shift path.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 7.519 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# Hold between clk and adc_clk belongs to no shift path.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
