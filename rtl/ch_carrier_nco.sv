// ===========================================================================
// ch_carrier_nco.sv : carrier NCO and complex mixer
// ===========================================================================

module ch_carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_word,
  input  logic [63:0] state_word,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,
  output logic [31:0] frequency,
  output logic        mix_valid,
  output logic        mix_first,
  output logic [7:0]  mix_i,
  output logic [7:0]  mix_q
);

  logic [31:0]       phase;
  logic signed [3:0] cosine;
  logic signed [3:0] sine;
  logic signed [7:0] product_ic;
  logic signed [7:0] product_qs;
  logic signed [7:0] product_qc;
  logic signed [7:0] product_is;
  logic              frequency_clk;

  // Phase and frequency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load_word) begin
      phase <= state_word[63:32];
    end else if (sample_valid) begin
      phase <= phase + frequency;
    end
  end

  lib_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (scan_en),
    .gclk        (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= state_word[31:0];
    end
  end

  // Mixer table, 16 phase sectors
  always_comb begin
    case (phase[31:28])
      4'd0:    cosine =  4'sd7;
      4'd1:    cosine =  4'sd6;
      4'd2:    cosine =  4'sd4;
      4'd3:    cosine =  4'sd1;
      4'd4:    cosine = -4'sd1;
      4'd5:    cosine = -4'sd4;
      4'd6:    cosine = -4'sd6;
      4'd7:    cosine = -4'sd7;
      4'd8:    cosine = -4'sd7;
      4'd9:    cosine = -4'sd6;
      4'd10:   cosine = -4'sd4;
      4'd11:   cosine = -4'sd1;
      4'd12:   cosine =  4'sd1;
      4'd13:   cosine =  4'sd4;
      4'd14:   cosine =  4'sd6;
      default: cosine =  4'sd7;
    endcase
  end

  always_comb begin
    case (phase[31:28])
      4'd0:    sine =  4'sd1;
      4'd1:    sine =  4'sd4;
      4'd2:    sine =  4'sd6;
      4'd3:    sine =  4'sd7;
      4'd4:    sine =  4'sd7;
      4'd5:    sine =  4'sd6;
      4'd6:    sine =  4'sd4;
      4'd7:    sine =  4'sd1;
      4'd8:    sine = -4'sd1;
      4'd9:    sine = -4'sd4;
      4'd10:   sine = -4'sd6;
      4'd11:   sine = -4'sd7;
      4'd12:   sine = -4'sd7;
      4'd13:   sine = -4'sd6;
      4'd14:   sine = -4'sd4;
      default: sine = -4'sd1;
    endcase
  end

  assign product_ic = $signed(sample_i) * cosine;
  assign product_qs = $signed(sample_q) * sine;
  assign product_qc = $signed(sample_q) * cosine;
  assign product_is = $signed(sample_i) * sine;

  // Mixed sample register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_first <= 1'b0;
      mix_i     <= '0;
      mix_q     <= '0;
    end else begin
      mix_valid <= sample_valid;
      mix_first <= sample_valid & sample_first;
      if (sample_valid) begin
        mix_i <= product_ic + product_qs;
        mix_q <= product_qc - product_is;
      end
    end
  end

endmodule
