// ===========================================================================
// ch_code_nco.sv : code phase NCO and chip step strobe
// ===========================================================================

module ch_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_phase,
  input  logic        load_rate,
  input  logic        load_advance,
  input  logic [63:0] state_word,
  input  logic        sample_valid,
  output logic [31:0] rate,
  output logic        chip_valid,
  output logic        chip_step
);

  logic [15:0] chip_index;
  logic [31:0] fraction_next;
  logic        carry_next;
  logic [32:0] advance;
  logic        rate_clk;

  // The rate is below one chip, so the next chip index is this one plus the fraction's carry
  // and the 32-bit fraction add is the only carry chain. Index 7FFF wraps negative and does not step.
  assign chip_valid = ~chip_index[15];
  assign chip_step  = sample_valid & chip_valid & carry_next & (chip_index != 16'h7FFF);

  assign advance = {1'b0, fraction_next} + {1'b0, rate};

  // Word 1 holds the phase above bit 16 and word 2 the bits below. The fraction is kept one
  // sample ahead, and load_advance moves it into place like a sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index    <= '0;
      fraction_next <= '0;
      carry_next    <= 1'b0;
    end else if (load_phase) begin
      chip_index           <= state_word[31:16];
      fraction_next[31:16] <= state_word[15:0];
      carry_next           <= 1'b0;
    end else if (load_rate) begin
      fraction_next[15:0] <= state_word[31:16];
    end else if (load_advance || sample_valid) begin
      chip_index    <= chip_index + {15'd0, carry_next};
      fraction_next <= advance[31:0];
      carry_next    <= advance[32];
    end
  end

  lib_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_rate),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= state_word[63:32];
    end
  end

endmodule
