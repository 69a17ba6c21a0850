// ==========================================================================
// netlist_mismatch.v : routed netlist without the hold cell
// ==========================================================================
module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire clknet_0_clk;
 sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
 sg13g2_inv_1 _1_ (.A(d), .Y(n1));
 sg13g2_sdfrbpq_1 \r[0]$_DFF_PP0_  (.CLK(clknet_0_clk), .D(n2), .Q(q), .RESET_B(1'b1));
endmodule
