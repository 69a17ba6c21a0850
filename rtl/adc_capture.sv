// ===========================================================================
// adc_capture.sv : ADC sample FIFO into the core clock
// ===========================================================================

module adc_capture (
  input  logic        scan_en,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [31:0] adc_word,
  input  logic        clk,
  input  logic        rst_n,
  output logic        smp_valid,
  output logic [31:0] smp_word,
  output logic        adc_run,
  output logic        adc_restart
);

  localparam int DEPTH = 8;

  // ===========================================================================
  // Write side (adc_clk)
  // ===========================================================================

  logic [31:0] sample_in;
  logic [32*DEPTH-1:0] fifo_mem;
  logic [2:0]  wr_addr;
  logic [2:0]  wr_gray;
  logic [2:0]  wr_addr_next;
  logic        wr_run;
  logic [1:0]  stop_count;
  logic        core_up;
  logic        core_up_adc;

  lib_sync2 u_sync_core_up (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (core_up),
    .q     (core_up_adc)
  );

  // Run control
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample_in  <= 32'd0;
      stop_count <= 2'd0;
      wr_run     <= 1'b0;
    end else begin
      sample_in <= adc_word;
      if (wr_run) begin
        stop_count <= 2'd0;
      end else if (stop_count != 2'd3) begin
        stop_count <= stop_count + 2'd1;
      end
      wr_run <= core_up_adc & (wr_run | (stop_count == 2'd3));
    end
  end

  assign wr_addr_next = wr_addr + 3'd1;

  // The pointer and the memory are sampled by the clk side, so they have no
  // asynchronous reset. The pointer is cleared once wr_run has been low for
  // two edges, when the read side has already stopped.
  always_ff @(posedge adc_clk) begin
    if (stop_count == 2'd2) begin
      wr_addr <= 3'd0;
      wr_gray <= 3'd0;
    end else if (wr_run) begin
      wr_addr <= wr_addr_next;
      wr_gray <= wr_addr_next ^ (wr_addr_next >> 1);
    end
  end

  for (genvar word_index = 0; word_index < DEPTH; word_index++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_data;

    assign word_enable = wr_run & (wr_addr == 3'(word_index));

    lib_clock_gate u_gate (
      .clk         (adc_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= sample_in;
    end

    assign fifo_mem[32*word_index +: 32] = word_data;
  end

  // ===========================================================================
  // Read side (clk)
  // ===========================================================================

  logic       wr_run_sync;
  logic       wr_run_seen;
  logic [2:0] wr_gray_sync;
  logic [1:0] settle_count;
  logic       rd_run;
  logic       started;
  logic [2:0] rd_addr;
  logic [2:0] rd_gray;
  logic       rd_enable;

  lib_sync2 u_sync_wr_run (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_run),
    .q     (wr_run_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_sync_gray
    lib_sync2 u_sync_gray (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

  // Handshake with the write side. core_up rises only after a low wr_run has
  // been seen past the synchronizer's own reset, so the write side always
  // restarts after a core reset, however short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      core_up      <= 1'b0;
      wr_run_seen  <= 1'b0;
      rd_run       <= 1'b0;
      started      <= 1'b0;
      adc_restart  <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      if ((settle_count == 2'd3) && !wr_run_sync) begin
        core_up <= 1'b1;
      end
      wr_run_seen <= wr_run_sync;
      adc_restart <= 1'b0;
      if (!wr_run_sync) begin
        rd_run <= 1'b0;
      end else if (core_up && !wr_run_seen && !rd_run) begin
        rd_run      <= 1'b1;
        started     <= 1'b1;
        adc_restart <= started;
      end
    end
  end

  // Read port
  assign rd_gray   = rd_addr ^ (rd_addr >> 1);
  assign rd_enable = rd_run & (wr_gray_sync != rd_gray);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr   <= 3'd0;
      smp_valid <= 1'b0;
      smp_word  <= 32'd0;
    end else begin
      smp_valid <= rd_enable;
      if (!rd_run) begin
        rd_addr <= 3'd0;
      end else if (rd_enable) begin
        rd_addr  <= rd_addr + 3'd1;
        smp_word <= fifo_mem[32*rd_addr +: 32];
      end
    end
  end

  assign adc_run = rd_run;

endmodule
