// ===========================================================================
// ch_blanker.sv : sample blanking and window sample counts
// ===========================================================================

module ch_blanker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_blank,
  input  logic [7:0]  sample_data,
  output logic [3:0]  blanked_i,
  output logic [3:0]  blanked_q,
  output logic [15:0] correlated_count,
  output logic [15:0] blanked_count
);

  logic count_clk;

  assign blanked_i = sample_blank ? 4'd0 : sample_data[7:4];
  assign blanked_q = sample_blank ? 4'd0 : sample_data[3:0];

  lib_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  // Window counts
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlated_count <= '0;
      blanked_count    <= '0;
    end else begin
      if (sample_first) begin
        correlated_count <= {15'd0, ~sample_blank};
        blanked_count    <= {15'd0, sample_blank};
      end else begin
        correlated_count <= correlated_count + {15'd0, ~sample_blank};
        blanked_count    <= blanked_count + {15'd0, sample_blank};
      end
    end
  end

endmodule
