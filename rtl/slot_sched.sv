// ===========================================================================
// slot_sched.sv : frame and slot timing, slot table
// ===========================================================================

module slot_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Samples from the ADC FIFO
  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic        adc_restart,

  // Control
  input  logic        run,
  input  logic [1:0]  adj_ch,
  input  logic        adj_host,
  input  logic [3:0]  adj_slot,
  input  logic [3:0]  int_period_cfg,
  input  logic        host_adj_write,
  input  logic [1:0]  host_adj,
  input  logic        phase_write,
  input  logic [15:0] phase_value,

  // Slot table access
  input  logic        tbl_write,
  input  logic [3:0]  tbl_slot,
  input  logic [1:0]  tbl_reg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tbl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] tbl_rdata,

  // Frame adjustment requests
  input  logic [3:0]  req_valid,
  input  logic [7:0]  req_adj,
  input  logic [15:0] req_slot,

  // To the channels
  output logic        smp_valid,
  output logic [31:0] smp_word,
  output logic [15:0] smp_index,
  output logic        smp_corr,
  output logic        smp_blank,
  output logic        smp_first,
  output logic        smp_last,
  output logic [3:0]  win_tx,
  output logic [9:0]  win_code,
  output logic [3:0]  win_slot,
  output logic [1:0]  frame_adj,
  output logic [15:0] frame_number,
  output logic        frame_valid,
  output logic [3:0]  int_period,

  // To the filter and the register file
  output logic        frame_start,
  output logic        aligned
);

  localparam int          SLOTS       = 12;
  localparam logic [11:0] SLOT_LENGTH = 12'd3410;

  // ===========================================================================
  // Slot table
  // ===========================================================================

  // Entry layout: [62:48] {code, enable, tx}, [47:24] {corr length, corr start},
  // [23:0] {blank length, blank start}, as the host writes the three words
  logic [SLOTS-1:0][62:0] shadow_entry;
  logic [SLOTS-1:0][62:0] active_entry;
  logic        boundary;
  logic        active_clk;

  lib_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  for (genvar slot_index = 0; slot_index < SLOTS; slot_index++) begin : g_slot
    logic        slot_write;
    logic        tx_clk;
    logic        corr_clk;
    logic        blank_clk;
    logic [14:0] shadow_tx;
    logic [23:0] shadow_corr;
    logic [23:0] shadow_blank;
    logic [62:0] active;

    assign slot_write = tbl_write & (tbl_slot == 4'(slot_index));

    lib_clock_gate u_gate_tx (
      .clk         (clk),
      .enable      (slot_write & (tbl_reg == 2'd0)),
      .test_enable (scan_en),
      .gclk        (tx_clk)
    );

    lib_clock_gate u_gate_corr (
      .clk         (clk),
      .enable      (slot_write & (tbl_reg == 2'd1)),
      .test_enable (scan_en),
      .gclk        (corr_clk)
    );

    lib_clock_gate u_gate_blank (
      .clk         (clk),
      .enable      (slot_write & (tbl_reg == 2'd2)),
      .test_enable (scan_en),
      .gclk        (blank_clk)
    );

    // Shadow copy
    always_ff @(posedge tx_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_tx <= 15'd0;
      end else begin
        shadow_tx <= {tbl_wdata[25:16], tbl_wdata[4:0]};
      end
    end

    always_ff @(posedge corr_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_corr <= 24'd0;
      end else begin
        shadow_corr <= {tbl_wdata[27:16], tbl_wdata[11:0]};
      end
    end

    always_ff @(posedge blank_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_blank <= 24'd0;
      end else begin
        shadow_blank <= {tbl_wdata[27:16], tbl_wdata[11:0]};
      end
    end

    // Active copy
    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 63'd0;
      end else begin
        active <= shadow_entry[slot_index];
      end
    end

    assign shadow_entry[slot_index] = {shadow_tx, shadow_corr, shadow_blank};
    assign active_entry[slot_index] = active;
  end

  // Host read of the shadow copy
  logic [62:0] read_entry;

  assign read_entry = shadow_entry[tbl_slot];

  // The read word is registered, so it follows the address by one cycle.
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (tbl_slot < 4'd12) begin
      case (tbl_reg)
        2'd0:    read_word = {6'd0, read_entry[62:53], 11'd0, read_entry[52:48]};
        2'd1:    read_word = {4'd0, read_entry[47:36], 4'd0, read_entry[35:24]};
        2'd2:    read_word = {4'd0, read_entry[23:12], 4'd0, read_entry[11:0]};
        default: read_word = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= 32'd0;
    end else begin
      tbl_rdata <= read_word;
    end
  end

  // ===========================================================================
  // Frame phase load
  // ===========================================================================

  logic        phase_pending;
  logic        phase_load;
  logic [15:0] phase_index;
  logic [3:0]  phase_slot;
  logic [11:0] phase_offset;
  logic [3:0]  phase_slot_next;

  // Slot of the written index, by comparison with the slot starts
  always_comb begin
    phase_slot_next = 4'd0;
    for (int slot_index = 1; slot_index < SLOTS; slot_index++) begin
      if (phase_value >= 16'(slot_index * 3410)) begin
        phase_slot_next = 4'(slot_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_pending <= 1'b0;
      phase_index   <= 16'd0;
      phase_slot    <= 4'd0;
    end else begin
      phase_pending <= phase_write;
      if (phase_write) begin
        phase_index <= phase_value;
        phase_slot  <= phase_slot_next;
      end
    end
  end

  assign phase_load   = phase_pending;
  assign phase_offset = 12'(phase_index - 16'(phase_slot) * 16'd3410);

  // ===========================================================================
  // Sample counter
  // ===========================================================================

  logic        counting;
  logic        run_start;
  logic        advance;
  logic [15:0] index;
  logic [3:0]  slot;
  logic [11:0] offset;
  logic        last_slot;
  logic [11:0] slot_last;
  logic        slot_end;
  logic        frame_end;
  logic [1:0]  adj_current;
  logic        frame_valid_current;
  logic [15:0] frame_count;
  logic        aligned_next;

  assign run_start = run & ~counting;
  assign advance   = in_valid & run & counting;
  assign slot_last = last_slot ? 12'(SLOT_LENGTH - 12'd1 + {{10{adj_current[1]}}, adj_current}) : SLOT_LENGTH - 12'd1;
  assign slot_end  = (offset >= slot_last);
  assign frame_end = slot_end & last_slot;
  assign boundary  = run_start | (advance & frame_end) | (phase_load & run & (phase_index == 16'd0));

  // last_slot is kept apart from slot, whose lookup fanout is large, to keep
  // the frame-end decode short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting  <= 1'b0;
      index     <= 16'd0;
      slot      <= 4'd0;
      last_slot <= 1'b0;
      offset    <= 12'd0;
    end else begin
      counting <= run;
      if (!run) begin
        index     <= 16'd0;
        slot      <= 4'd0;
        last_slot <= 1'b0;
        offset    <= 12'd0;
      end else if (phase_load) begin
        index     <= phase_index;
        slot      <= phase_slot;
        last_slot <= (phase_slot == 4'd11);
        offset    <= phase_offset;
      end else if (advance) begin
        if (frame_end) begin
          index     <= 16'd0;
          slot      <= 4'd0;
          last_slot <= 1'b0;
          offset    <= 12'd0;
        end else if (slot_end) begin
          index     <= index + 16'd1;
          slot      <= slot + 4'd1;
          last_slot <= (slot == 4'd10);
          offset    <= 12'd0;
        end else begin
          index  <= index + 16'd1;
          offset <= offset + 12'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Frame adjustment and alignment
  // ===========================================================================

  logic       host_pending;
  logic [1:0] host_value;
  logic       loop_pending;
  logic [1:0] loop_value;
  logic       request_hit;
  logic [1:0] request_value;
  logic [3:0] request_slot;

  assign request_value = req_adj[2*adj_ch +: 2];
  assign request_slot  = req_slot[4*adj_ch +: 4];
  assign request_hit   = req_valid[adj_ch] & (request_slot == adj_slot);
  assign aligned_next  = phase_load | (aligned & ~adc_restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending        <= 1'b0;
      host_value          <= 2'd0;
      loop_pending        <= 1'b0;
      loop_value          <= 2'd0;
      adj_current         <= 2'd0;
      frame_valid_current <= 1'b0;
      frame_count         <= 16'd0;
      aligned             <= 1'b0;
    end else begin
      aligned <= aligned_next;

      // Requests replace each other within a frame. The code 2'b10 is no
      // valid adjustment and is taken as 0.
      if (host_adj_write) begin
        host_pending <= 1'b1;
        host_value   <= (host_adj == 2'b10) ? 2'b00 : host_adj;
      end else if (boundary) begin
        host_pending <= 1'b0;
      end
      if (request_hit) begin
        loop_pending <= 1'b1;
        loop_value   <= (request_value == 2'b10) ? 2'b00 : request_value;
      end else if (boundary) begin
        loop_pending <= 1'b0;
      end

      // Values taken for the new frame
      if (boundary) begin
        frame_valid_current <= aligned_next;
        if (adj_host) begin
          adj_current <= host_pending ? host_value : 2'd0;
        end else begin
          adj_current <= loop_pending ? loop_value : 2'd0;
        end
        if (run_start) begin
          frame_count <= 16'd0;
        end else begin
          frame_count <= frame_count + 16'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Window lookup
  // ===========================================================================

  logic        lookup_valid;
  logic [31:0] lookup_word;
  logic [15:0] lookup_index;
  logic [11:0] lookup_offset;
  logic [3:0]  lookup_slot;
  logic        lookup_enable;
  logic [3:0]  lookup_tx;
  logic [9:0]  lookup_code;
  logic [11:0] lookup_offset_next;
  logic [11:0] lookup_corr_start;
  logic [11:0] lookup_corr_length;
  logic [11:0] lookup_blank_start;
  logic [11:0] lookup_blank_length;
  logic [1:0]  lookup_adj;
  logic [15:0] lookup_frame;
  logic        lookup_frame_valid;
  logic [62:0] slot_entry;

  assign slot_entry = active_entry[slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid       <= 1'b0;
      lookup_word        <= 32'd0;
      lookup_index       <= 16'd0;
      lookup_offset      <= 12'd0;
      lookup_slot        <= 4'd0;
      lookup_enable      <= 1'b0;
      lookup_tx          <= 4'd0;
      lookup_code        <= 10'd0;
      lookup_offset_next  <= 12'd0;
      lookup_corr_start   <= 12'd0;
      lookup_corr_length  <= 12'd0;
      lookup_blank_start  <= 12'd0;
      lookup_blank_length <= 12'd0;
      lookup_adj         <= 2'd0;
      lookup_frame       <= 16'd0;
      lookup_frame_valid <= 1'b0;
    end else begin
      lookup_valid       <= advance;
      lookup_word        <= in_word;
      lookup_index       <= index;
      lookup_offset      <= offset;
      lookup_slot        <= slot;
      lookup_enable      <= slot_entry[52];
      lookup_tx          <= slot_entry[51:48];
      lookup_code        <= slot_entry[62:53];
      lookup_offset_next  <= offset + 12'd1;
      lookup_corr_start   <= slot_entry[35:24];
      lookup_corr_length  <= slot_entry[47:36];
      lookup_blank_start  <= slot_entry[11:0];
      lookup_blank_length <= slot_entry[23:12];
      lookup_adj         <= adj_current;
      lookup_frame       <= frame_count;
      lookup_frame_valid <= frame_valid_current;
    end
  end

  // ===========================================================================
  // Sample flags to the channels
  // ===========================================================================

  // Positions relative to the window starts, negative before the start
  logic [12:0] corr_position;
  logic [12:0] corr_position_next;
  logic [12:0] blank_position;
  logic        in_corr;
  logic        in_blank;

  assign corr_position      = {1'b0, lookup_offset} - {1'b0, lookup_corr_start};
  assign corr_position_next = {1'b0, lookup_offset_next} - {1'b0, lookup_corr_start};
  assign blank_position     = {1'b0, lookup_offset} - {1'b0, lookup_blank_start};
  assign in_corr            = lookup_enable & ~corr_position[12] & (corr_position[11:0] < lookup_corr_length);
  assign in_blank           = lookup_enable & ~blank_position[12] & (blank_position[11:0] < lookup_blank_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid    <= 1'b0;
      smp_word     <= 32'd0;
      smp_index    <= 16'd0;
      smp_corr     <= 1'b0;
      smp_blank    <= 1'b0;
      smp_first    <= 1'b0;
      smp_last     <= 1'b0;
      win_tx       <= 4'd0;
      win_code     <= 10'd0;
      win_slot     <= 4'd0;
      frame_adj    <= 2'd0;
      frame_number <= 16'd0;
      frame_valid  <= 1'b0;
      int_period   <= 4'd0;
      frame_start  <= 1'b0;
    end else begin
      smp_valid    <= lookup_valid;
      frame_start  <= lookup_valid & (lookup_index == 16'd0);
      smp_word     <= lookup_word;
      smp_index    <= lookup_index;
      smp_corr     <= lookup_valid & in_corr;
      smp_blank    <= lookup_valid & in_blank;
      smp_first    <= lookup_valid & in_corr & (corr_position == 13'd0);
      smp_last     <= lookup_valid & in_corr & (corr_position_next == {1'b0, lookup_corr_length});
      win_tx       <= lookup_tx;
      win_code     <= lookup_code;
      win_slot     <= lookup_slot;
      frame_adj    <= lookup_adj;
      frame_number <= lookup_frame;
      frame_valid  <= lookup_frame_valid & aligned;
      int_period   <= int_period_cfg;
    end
  end

endmodule
