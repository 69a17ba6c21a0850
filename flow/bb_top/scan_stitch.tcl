# ===========================================================================
# scan_stitch.tcl : top-level chains stitched after global placement
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/scan.tcl

# Chains 0 to 15 run through the channels and are wired in the RTL. The
# top's own flops take chains 16 to 21, one clock domain each.
set top_chains [dict create \
    clk     {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]}
             {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}} \
    axi_clk {{scan_in[20] scan_out[20]}} \
    adc_clk {{scan_in[21] scan_out[21]}} \
]
scan::stitch $top_chains 1200

# The chain output gates are added after the power grid, so they are joined
# to the supply nets here.
global_connect
