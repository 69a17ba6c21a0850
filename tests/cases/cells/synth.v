// ==========================================================================
// synth.v : synthesized netlist of the cell-count cases
// ==========================================================================
module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 sg13g2_inv_1 _1_ (.A(d), .Y(n1));
 sg13g2_dfrbpq_1 \r[0]$_DFF_PP0_  (.CLK(clk), .D(n1), .Q(q), .RESET_B(1'b1));
endmodule
