// ===========================================================================
// ch_correlator.sv : tap accumulators with spine-fed delay line
// ===========================================================================

module ch_correlator #(
  parameter int TAPS = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          mix_valid,
  input  logic                          mix_first,
  input  logic [7:0]                    mix_i,
  input  logic [7:0]                    mix_q,
  input  logic                          chip_valid,
  input  logic                          chip_value,
  input  logic [$clog2(TAPS/2)-1:0]     read_tap,
  output logic [39:0]                   read_low,
  output logic [39:0]                   read_high,
  output logic [19:0]                   early_i,
  output logic [19:0]                   early_q,
  output logic [19:0]                   prompt_i,
  output logic [19:0]                   prompt_q,
  output logic [19:0]                   late_i,
  output logic [19:0]                   late_q,
  output logic                          idle
);

  localparam int HALF   = TAPS / 2;
  localparam int GROUP  = 4;
  localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;
  localparam int TAP_BITS = $clog2(TAPS);

  logic [GROUPS-1:0] strobe;
  logic [GROUPS-1:0] first;
  logic [7:0]        data_i [GROUPS];
  logic [7:0]        data_q [GROUPS];
  logic [GROUPS-1:0] gclk;
  logic [GROUPS-1:0] boundary_valid;
  logic [GROUPS-1:0] boundary_value;

  logic [TAPS-1:0]   line_valid;
  logic [TAPS-1:0]   line_value;
  logic [19:0]       acc_i [TAPS];
  logic [19:0]       acc_q [TAPS];

  // Spine head
  assign strobe[0] = mix_valid;
  assign first[0]  = mix_first;
  assign data_i[0] = mix_i;
  assign data_q[0] = mix_q;

  assign boundary_valid[0] = chip_valid;
  assign boundary_value[0] = chip_value;

  // Spine stages, one per tap group
  for (genvar g = 1; g < GROUPS; g++) begin : g_spine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe[g] <= 1'b0;
        first[g]  <= 1'b0;
        data_i[g] <= '0;
        data_q[g] <= '0;
      end else begin
        strobe[g] <= strobe[g-1];
        first[g]  <= first[g-1];
        data_i[g] <= data_i[g-1];
        data_q[g] <= data_q[g-1];
      end
    end

    // Group g-1 hands its last stage over before it shifts, so group g sees the older chip a cycle later.
    always_ff @(posedge gclk[g-1] or negedge rst_n) begin
      if (!rst_n) begin
        boundary_valid[g] <= 1'b0;
        boundary_value[g] <= 1'b0;
      end else begin
        boundary_valid[g] <= line_valid[g*GROUP-1];
        boundary_value[g] <= line_value[g*GROUP-1];
      end
    end
  end

  // Group clock gates
  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (strobe[g]),
      .test_enable (scan_en),
      .gclk        (gclk[g])
    );
  end

  // Taps
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int G = k / GROUP;

    logic        in_valid;
    logic        in_value;
    logic        next_valid;
    logic        next_value;
    logic        negate;
    logic [7:0]  term_i;
    logic [7:0]  term_q;
    logic [19:0] base_i;
    logic [19:0] base_q;
    logic        stage_valid;
    logic        stage_value;
    logic [19:0] sum_i;
    logic [19:0] sum_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] wide_i;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] wide_q;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == G * GROUP) begin : g_head
      assign in_valid = boundary_valid[G];
      assign in_value = boundary_value[G];
    end else begin : g_body
      assign in_valid = line_valid[k-1];
      assign in_value = line_value[k-1];
    end

    // Only stage 0 is valid at the window's first sample
    assign next_valid = (k != 0 && first[G]) ? 1'b0 : in_valid;
    assign next_value = in_value;
    assign negate     = next_valid & next_value;
    assign term_i     = (next_valid ? data_i[G] : 8'd0) ^ {8{negate}};
    assign term_q     = (next_valid ? data_q[G] : 8'd0) ^ {8{negate}};
    assign base_i     = first[G] ? 20'd0 : acc_i[k];
    assign base_q     = first[G] ? 20'd0 : acc_q[k];

    // The negate carry enters through an extra low bit
    assign wide_i = {base_i, 1'b1} + {{12{term_i[7]}}, term_i, negate};
    assign wide_q = {base_q, 1'b1} + {{12{term_q[7]}}, term_q, negate};

    always_ff @(posedge gclk[G] or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        stage_value <= 1'b0;
        sum_i       <= '0;
        sum_q       <= '0;
      end else begin
        stage_valid <= next_valid;
        stage_value <= next_value;
        sum_i       <= wide_i[20:1];
        sum_q       <= wide_q[20:1];
      end
    end

    assign line_valid[k] = stage_valid;
    assign line_value[k] = stage_value;
    assign acc_i[k]      = sum_i;
    assign acc_q[k]      = sum_q;
  end

  // Dump readout
  logic [TAP_BITS-1:0] low_index;
  logic [TAP_BITS-1:0] high_index;

  assign low_index  = TAP_BITS'(read_tap);
  assign high_index = TAP_BITS'(HALF) + TAP_BITS'(read_tap);
  assign read_low   = {acc_i[low_index], acc_q[low_index]};
  assign read_high  = {acc_i[high_index], acc_q[high_index]};

  // Discriminator taps
  assign early_i  = acc_i[HALF-2];
  assign early_q  = acc_q[HALF-2];
  assign prompt_i = acc_i[HALF];
  assign prompt_q = acc_q[HALF];
  assign late_i   = acc_i[HALF+2];
  assign late_q   = acc_q[HALF+2];

  assign idle = ~|strobe;

endmodule
