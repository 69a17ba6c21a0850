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

  logic [31:0] phase;
  logic [31:0] phase_next;
  logic [31:0] advance;
  logic [31:0] advance_base;
  logic        rate_clk;

  // The phase one sample ahead is kept in a register, so the step compare starts from flops.
  assign chip_valid = ~phase[31];
  assign chip_step  = sample_valid & chip_valid & ($signed(phase_next[31:16]) > $signed(phase[31:16]));

  // One adder serves both the load and the per-sample advance
  assign advance_base = load_advance ? phase : phase_next;
  assign advance      = advance_base + rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      phase_next <= '0;
    end else if (load_phase) begin
      phase <= state_word[31:0];
    end else if (load_advance || sample_valid) begin
      phase_next <= advance;
      if (sample_valid) begin
        phase <= phase_next;
      end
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
