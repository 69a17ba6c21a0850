// ===========================================================================
// ch_code_gen.sv : 1023-chip transmitter code generator
// ===========================================================================

module ch_code_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [9:0] code_select,
  input  logic       sample_valid,
  input  logic       sample_chip_valid,
  input  logic       chip_step,
  output logic       chip_valid,
  output logic       chip_value
);

  // Stage s of each register is bit s-1
  logic [9:0] g1;
  logic [9:0] g2;
  logic       g1_feedback;
  logic       g2_feedback;

  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '1;
      g2 <= '0;
    end else if (restart) begin
      g1 <= '1;
      g2 <= code_select;
    end else if (chip_step) begin
      g1 <= {g1[8:0], g1_feedback};
      g2 <= {g2[8:0], g2_feedback};
    end
  end

  // Chip for the mixed sample register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_value <= 1'b0;
    end else if (sample_valid) begin
      chip_valid <= sample_chip_valid;
      chip_value <= g1[9] ^ g2[9];
    end
  end

endmodule
