# ===========================================================================
# bb_top.func.sdc : top constraints, function mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set clk_period 7.519
set axi_period 15.038
set adc_period 24.437
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]

# axi_clk is clk divided by two outside the block, with rising edges
# aligned, so the two are related: paths between them are timed in one clk
# period and need no exception.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Synthesis times no wires, so it closes against clocks tightened by the
# synthesis setup margin that the Makefile sets (design specification,
# section 10.7).
if {[info exists ::synthesis_setup_margin]} {
    set_clock_uncertainty -setup [expr {0.225 + $::synthesis_setup_margin}] [all_clocks]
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
    set_max_transition 0.600 -data_path  [get_clocks axi_clk]
    set_max_transition 0.600 -data_path  [get_clocks adc_clk]
    set_max_transition 0.230 -clock_path [get_clocks clk]
    set_max_transition 0.230 -clock_path [get_clocks axi_clk]
    set_max_transition 0.230 -clock_path [get_clocks adc_clk]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Function mode holds scan_mode and scan_en low. The implementation flow
# sets flow_scan_free before reading this file, so that shift paths are
# timed and get hold repair there too.
# scan_en then counts from the clock edge, since the tester settles it long
# before the 50 ns shift clock.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::flow_scan_free]} {
    set_input_delay -clock clk 0.0 [get_ports scan_en]
    # scan_en reaches scan_out only through the channels' scan output gates,
    # a path that exists in shift mode alone, where the period is 50 ns.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# ADC buses (adc_clk)
# ---------------------------------------------------------------------------
# The front end abuts the block and sends its clock with the data, so the
# budget counts from the adc_clk pin.
set adc_inputs [get_ports {ant0_* ant1_* ant2_* ant3_*}]
set_input_delay -clock adc_clk -max 8.6 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# ---------------------------------------------------------------------------
# AXI4-Lite (axi_clk)
# ---------------------------------------------------------------------------
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max 7.5 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# ---------------------------------------------------------------------------
# Stream (clk)
# ---------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]
set_input_delay  {*}$clk_outside -max 3.4 [get_ports m_axis_tready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 3.4 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

# ---------------------------------------------------------------------------
# Scan ports (clk)
# ---------------------------------------------------------------------------
# The chains carry no function here, but their ports still meet the scan
# flops' data pins and the channels' scan outputs, whose views do not know
# that the channels hold them at 0. They get half the clk period outside.
# Chain 20 holds the axi_clk flops and chain 21 the adc_clk flops, so their
# ports count from those clocks.
set scan_share 0.5
set clk_scan_in  [get_ports {scan_in[*]}]
set clk_scan_out [get_ports {scan_out[*]}]
set clk_scan_in  [delete_from_list $clk_scan_in [get_ports {scan_in[20] scan_in[21]}]]
set clk_scan_out [delete_from_list $clk_scan_out [get_ports {scan_out[20] scan_out[21]}]]
set adc_outside  [at_mean_arrival adc_clk]
set adc_period   [get_property [get_clocks adc_clk] period]

set_input_delay  {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay  {*}$axi_outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_in[20]}]
set_input_delay  {*}$axi_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$axi_outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[20]}]
set_input_delay  {*}$adc_outside -max [expr {$scan_share * $adc_period}] [get_ports {scan_in[21]}]
set_input_delay  {*}$adc_outside -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$adc_outside -max [expr {$scan_share * $adc_period}] [get_ports {scan_out[21]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[21]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# The three resets are asynchronous inputs. Each is asserted straight into
# its reset synchronizer and released through it, so its path to the
# synchronizer is bounded by one clk period and has no hold check.
set reset_ports [get_ports {rst_n axi_rst_n adc_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
# Asynchronous reset inputs have no hold relation to any clock.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Crossings between adc_clk and clk
# ---------------------------------------------------------------------------
# adc_clk is asynchronous to clk. Every path between them enters a two-stage
# synchronizer (run flags and Gray pointers) or is FIFO data that the Gray
# pointer announces two clk edges later. Each is bounded by one clk period,
# so that the Gray bits arrive within one destination cycle of each other.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
# The synchronizers and the pointer handshake make hold between the
# asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# The core's run flag enters the ADC side through a two-stage synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# The synchronizer makes hold between the asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
